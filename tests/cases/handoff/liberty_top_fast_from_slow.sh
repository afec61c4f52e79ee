#!/bin/bash
# =============================================================================
# liberty_top_fast_from_slow.sh
# Top FF view that carries the SS delays
# =============================================================================
# check: liberty
# level: src_top
set -euo pipefail
views=$1/src_top

for mode in func shift; do
  sed "s/^library (src_top_${mode}_ss)/library (src_top_${mode}_ff)/" \
    "$views/src_top_${mode}_ss.lib" > "$views/src_top_${mode}_ff.lib.bad"
  mv "$views/src_top_${mode}_ff.lib.bad" "$views/src_top_${mode}_ff.lib"
done

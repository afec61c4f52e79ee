#!/bin/bash
# =============================================================================
# liberty_fast_from_slow.sh
# Slice FF view that carries the SS delays
# =============================================================================
# check: liberty
# level: src_slice
set -euo pipefail
views=$1/src_slice

# The same fault as a view written with both corners loaded
for mode in func shift; do
  sed "s/^library (src_slice_${mode}_ss)/library (src_slice_${mode}_ff)/" \
    "$views/src_slice_${mode}_ss.lib" > "$views/src_slice_${mode}_ff.lib.bad"
  mv "$views/src_slice_${mode}_ff.lib.bad" "$views/src_slice_${mode}_ff.lib"
done

#!/bin/bash
# =============================================================================
# lef_obstruction_dropped.sh
# Slice abstract without its M3 obstructions
# =============================================================================
# check: lef
# level: src_slice
set -euo pipefail
lef=$1/src_slice/src_slice.lef

awk '/^  OBS$/ { obstructions = 1 }
     obstructions && $1 == "LAYER" { skip = ($2 == "M3") }
     obstructions && skip { next }
     { print }' "$lef" > "$lef.bad"
mv "$lef.bad" "$lef"

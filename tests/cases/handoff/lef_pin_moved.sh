#!/bin/bash
# =============================================================================
# lef_pin_moved.sh
# Slice abstract with one pin two tracks off its place
# =============================================================================
# check: lef
# level: src_slice
set -euo pipefail
lef=$1/src_slice/src_slice.lef

awk '/^  PIN ret_pop\[0\]$/ { inside = 1 }
     inside && $1 == "RECT" { $2 += 0.096; $4 += 0.096; $0 = "        " $0; inside = 0 }
     { print }' "$lef" > "$lef.bad"
mv "$lef.bad" "$lef"

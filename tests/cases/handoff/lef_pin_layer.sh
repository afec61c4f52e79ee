#!/bin/bash
# =============================================================================
# lef_pin_layer.sh
# Slice abstract with the clock pin on M4
# =============================================================================
# check: lef
# level: src_slice
set -euo pipefail
lef=$1/src_slice/src_slice.lef

awk '/^  PIN clk$/ { inside = 1 }
     inside && $1 == "LAYER" { sub(/M5/, "M4"); inside = 0 }
     { print }' "$lef" > "$lef.bad"
mv "$lef.bad" "$lef"

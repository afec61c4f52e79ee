#!/bin/bash
# =============================================================================
# lef_pin_extension_off_wire.sh
# Slice abstract with one pin extension wider than its wire
# =============================================================================
# check: lef
# level: src_slice
set -euo pipefail
lef=$1/src_slice/src_slice.lef

# The second M5 rectangle of the first pin that has two is its extension
# along its own wire. Widened by 30 nm, it covers metal that is not there.
awk '/^  PIN / { rects = 0; layer = "" }
     $1 == "LAYER" { layer = $2 }
     layer == "M5" && $1 == "RECT" && !done { rects++
       if (rects == 2) { $4 += 0.030; $0 = "        " $0; done = 1 } }
     { print }' "$lef" > "$lef.bad"
cmp -s "$lef" "$lef.bad" && exit 1
mv "$lef.bad" "$lef"

#!/bin/bash
# =============================================================================
# gds_slices_missing.sh
# Top GDS whose slices hold no layout
# =============================================================================
# check: lef
# level: src_top
set -euo pipefail
gds=$1/src_top/src_top.gds

python3 - "$gds" <<'PYTHON'
import sys
import pya

layout = pya.Layout()
layout.read(sys.argv[1])
layout.cell("src_slice").prune_subcells()
layout.cell("src_slice").clear_shapes()
layout.write(sys.argv[1] + ".bad.gds")
PYTHON
mv "$gds.bad.gds" "$gds"

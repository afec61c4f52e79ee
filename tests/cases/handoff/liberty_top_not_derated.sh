#!/bin/bash
# =============================================================================
# liberty_top_not_derated.sh
# Top cell left out of the chip's derates
# =============================================================================
# check: liberty
# level: src_top
# view sdc: chip_derates.sdc
set -euo pipefail

cat > "$1/chip_derates.sdc" <<'SDC'
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */src_top]
set_timing_derate -late  1.0 -cell_delay [get_lib_cells */src_top]
SDC

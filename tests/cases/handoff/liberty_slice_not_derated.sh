#!/bin/bash
# =============================================================================
# liberty_slice_not_derated.sh
# Slice cell left out of the top's derates
# =============================================================================
# check: liberty
# level: src_slice
# view sdc: chip_derates.sdc
set -euo pipefail

# The view's delays carry no derate of their own, so its outputs then read fast
cat > "$1/chip_derates.sdc" <<'SDC'
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */src_slice]
set_timing_derate -late  1.0 -cell_delay [get_lib_cells */src_slice]
SDC

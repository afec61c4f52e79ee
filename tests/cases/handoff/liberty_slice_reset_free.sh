#!/bin/bash
# =============================================================================
# liberty_slice_reset_free.sh
# Slice func views written with the reset free
# =============================================================================
# check: liberty
# level: src_slice
set -euo pipefail
views=$1/src_slice
build=$HANDOFF_BUILD

# The gate that dsc_wdata[16] reaches on both inputs then loses its joint switching
for corner in SS FF; do
  view=$(echo $corner | tr A-Z a-z)
  rm -f "$views/src_slice_func_$view.lib" "$views/src_slice_clocks_func_$view.txt"
  LEVEL=src_slice PNR_DIR=$build/src_slice/pnr FINAL_DIR=$build/src_slice/final HANDOFF_DIR=$views \
    MODE=func CORNER=$corner VIEW_SDC=$views/work/src_slice_func.sdc HELD_RESETS= HELD_RULE= \
    VIEW_LIB=$views/src_slice_func_$view.lib $HANDOFF_PNR flow/handoff/timing.tcl
done

#!/bin/bash
# =============================================================================
# liberty_top_shift_reset_free.sh
# Top shift views written with the reset free
# =============================================================================
# check: liberty
# level: src_top
set -euo pipefail
views=$1/src_top
build=$HANDOFF_BUILD

# The model writer then times the request paths through the core reset as switching together
for corner in SS FF; do
  view=$(echo $corner | tr A-Z a-z)
  rm -f "$views/src_top_shift_$view.lib" "$views/src_top_clocks_shift_$view.txt"
  LEVEL=src_top PNR_DIR=$build/src_top/pnr FINAL_DIR=$build/src_top/final HANDOFF_DIR=$views \
    ABSTRACT_DIR=$views/slice_shift MODE=shift CORNER=$corner VIEW_SDC=$views/work/src_top_shift.sdc \
    HELD_RESETS= HELD_RULE= VIEW_LIB=$views/src_top_shift_$view.lib $HANDOFF_PNR flow/handoff/timing.tcl
done

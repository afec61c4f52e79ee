#!/bin/bash
# =============================================================================
# liberty_driving_cell.sh
# Slice views written from the SDC with its port drivers
# =============================================================================
# check: liberty
# level: src_slice
# miss: the router's model writer leaves the port drivers out by itself, so these views came out
# miss: the same as those of the flow and the check has nothing to catch
set -euo pipefail
views=$1/src_slice
build=$HANDOFF_BUILD

# Each arc then counts the clock port's driver
for mode in func shift; do
  held=HANDOFF_HELD_src_slice_$mode
  rule=HANDOFF_RULE_src_slice_$mode
  for corner in SS FF; do
    view=$(echo $corner | tr A-Z a-z)
    # The session also writes the clock file, whose link would lead it into the hand-off views
    rm -f "$views/src_slice_${mode}_$view.lib" "$views/src_slice_clocks_${mode}_$view.txt"
    LEVEL=src_slice PNR_DIR=$build/src_slice/pnr FINAL_DIR=$build/src_slice/final HANDOFF_DIR=$views \
      MODE=$mode CORNER=$corner VIEW_SDC=constraints/src_slice$GRADE_SUFFIX.$mode.sdc \
      HELD_RESETS="${!held-}" HELD_RULE="${!rule-}" \
      VIEW_LIB=$views/src_slice_${mode}_$view.lib $HANDOFF_PNR flow/handoff/timing.tcl
  done
done

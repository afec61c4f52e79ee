#!/bin/bash
# =============================================================================
# cells_excluded.sh
# Routed slice netlist with one inverter of sub-x1 drive
# =============================================================================
# check: cells_view
# level: src_slice
set -euo pipefail
views=$1/src_slice

for netlist in src_slice.v src_slice_pg.v; do
  sed '0,/^ INVx1_ASAP7_75t_R /s// INVxp33_ASAP7_75t_R /' "$views/$netlist" > "$views/$netlist.bad"
  mv "$views/$netlist.bad" "$views/$netlist"
done

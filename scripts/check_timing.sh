#!/bin/bash
# =============================================================================
# check_timing.sh
# Flat timing of one level in both modes and corners
# =============================================================================

set -u
mkdir -p "$OUT"
table=$OUT/timing.txt
printf "%-6s %-6s %10s %12s %10s %12s  %s\n" Mode Corner "WNS (ps)" "TNS (ps)" "Hold WNS" "Hold TNS" Parasitics > "$table"

failed=0
missing=0
unannotated=0
worst_setup=""
worst_hold=""

# -----------------------------------------------------------------------------
# One session per mode and corner
# -----------------------------------------------------------------------------
for mode in func shift; do
  for corner in SS FF; do
    spef_name=SPEF_$corner
    log=$OUT/${mode}_${corner}.log
    MODE=$mode CORNER=$corner SPEF=${!spef_name} PROPAGATED=$([ -n "${!spef_name}" ] && echo 1 || echo 0) \
      $PNR scripts/check_timing.tcl > "$log" 2>&1
    line=$(grep -E "^RESULT $LEVEL $mode $corner " "$log")
    if [ -z "$line" ]; then
      echo "ERROR no result for $mode at $corner, see $log"
      missing=1
      continue
    fi
    read -r _ _ _ _ _ setup_wns _ setup_tns _ hold_wns _ hold_tns _ parasitics _ clocks <<< "$line"
    printf "%-6s %-6s %10s %12s %10s %12s  %s, clocks %s\n" "$mode" "$corner" \
      "$setup_wns" "$setup_tns" "$hold_wns" "$hold_tns" "${parasitics//_/ }" "$clocks" >> "$table"
    if awk -v s="$setup_wns" -v h="$hold_wns" 'BEGIN { exit !(s < 0 || h < 0) }'; then
      failed=1
    fi

    # A driver without parasitics leaves its paths timed on pin loads alone.
    if [[ $parasitics =~ unannotated_drivers_([0-9]+) ]] && [ "${BASH_REMATCH[1]}" -gt 0 ]; then
      echo "ERROR $mode $corner: ${BASH_REMATCH[1]} drivers without parasitics"
      unannotated=1
    fi
    worst_setup=$(awk -v a="$setup_wns" -v b="${worst_setup:-$setup_wns}" 'BEGIN { print (a < b ? a : b) }')
    worst_hold=$(awk -v a="$hold_wns" -v b="${worst_hold:-$hold_wns}" 'BEGIN { print (a < b ? a : b) }')
  done
done

cat "$table"

if [ "$missing" -ne 0 ]; then
  echo "CHECK timing $LEVEL FAIL a mode or corner gave no result"
  exit 1
fi

summary=$(awk 'NR > 1 { printf "%s%s/%s %s/%s hold %s/%s", (NR > 2 ? "; " : ""), $1, $2, $3, $4, $5, $6 }' "$table")
parasitics=$([ -n "$SPEF_SS" ] && echo "extracted parasitics" || echo "no parasitics, ideal clocks")
if [ "$unannotated" -ne 0 ]; then
  parasitics="$parasitics, some drivers without"
  failed=1
fi
verdict=$([ "$failed" -eq 0 ] && echo PASS || echo FAIL)
echo "CHECK timing $LEVEL $verdict setup WNS $worst_setup ps, hold WNS $worst_hold ps ($parasitics; WNS/TNS ps: $summary)"
[ "$failed" -eq 0 ]

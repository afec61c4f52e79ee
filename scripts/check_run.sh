#!/bin/bash
# =============================================================================
# check_run.sh
# Runs one check and keeps its single result line
# =============================================================================

name=$1
level=$2
shift 2

dir=${CHECK_DIR:-build/checks}/$level
mkdir -p "$dir"
log=$dir/$name.log
result=$dir/$name.result
rm -f "$result"

"$@" > "$log" 2>&1
status=$?

pattern="^CHECK $name $level (PASS|FAIL)( |$)"
count=$(grep -cE "$pattern" "$log")
line=$(grep -E "$pattern" "$log" | tail -n 1)

if [ "$status" -eq 0 ] && [ "$count" -eq 1 ] && [[ $line == "CHECK $name $level PASS"* ]]; then
  echo "$line" | tee "$result"
  exit 0
fi

# A crash, a missing input or a second verdict is a failure, whatever was printed.
if [ "$count" -ne 1 ] || [[ $line != "CHECK $name $level FAIL"* ]]; then
  reason=$(grep -m 1 -iE '^(ERROR|Error:|.*: error:)' "$log" | cut -c 1-160)
  line="CHECK $name $level FAIL could not run (exit $status): ${reason:-see $log}"
fi
echo "$line" | tee "$result"
exit 1

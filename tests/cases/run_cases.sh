#!/bin/bash
# =============================================================================
# run_cases.sh
# Runs each project check on its bad input
# =============================================================================
# Each case file names a check and a level, writes its bad input into $BAD with
# make_bad, and gives in MAKE_ARGS the make variables that point the check at
# it. The check
# must end FAIL with a figure. A pass, or a failure to run at all, is a miss.

set -u
cd "$(dirname "$0")/../.."

BUILD=${BUILD:-build}
CASES_DIR=$BUILD/checks/cases
cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  cases=(tests/cases/*.case)
fi

misses=0
for case_file in "${cases[@]}"; do
  name=$(basename "$case_file" .case)
  BAD=$CASES_DIR/$name
  rm -rf "$BAD"
  mkdir -p "$BAD"

  (
    set -e
    source "$case_file"
    make_bad > "$BAD/make_bad.log" 2>&1

    # read again, since some variables name files that make_bad wrote
    source "$case_file"
    make -s "check-$CHECK-$LEVEL" CHECK_DIR="$BAD/out" "${MAKE_ARGS[@]}" > "$BAD/check.log" 2>&1 || true
    result=$(cat "$BAD/out/$LEVEL/$CHECK.result" 2>/dev/null)
    echo "$result" > "$BAD/result"
  ) || echo "could not make the bad input" > "$BAD/result"

  result=$(cat "$BAD/result")
  if [[ $result == "CHECK "*" FAIL "* && $result != *"could not run"* ]]; then
    echo "SEEN  $name: $result"
  else
    echo "MISS  $name: ${result:-no result}"
    misses=$((misses + 1))
  fi
done

echo "$misses of ${#cases[@]} cases missed"
test $misses -eq 0

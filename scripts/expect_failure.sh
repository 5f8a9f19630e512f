#!/bin/sh
# Expected failure of a layout check
# Usage: expect_failure.sh LOG EXPECTED -- COMMAND...
# Passes only when COMMAND fails and every line of EXPECTED, a fixed string, is found in
# LOG or in the file that CHECK_REPORT names.

log=$1
expected=$2
shift 2
[ "$1" = "--" ] || { echo "fault: usage: expect_failure.sh LOG EXPECTED -- COMMAND..."; exit 2; }
shift
[ -s "$expected" ] || { echo "fault: no expected lines in $expected"; exit 2; }

# Run the check on the faulty copy
echo "fault: running $* > $log"
"$@" > "$log" 2>&1
status=$?
grep -E '^(pass|FAIL):' "$log"
if [ $status -eq 0 ]; then
  echo "fault: the check passed a planted fault"
  exit 1
fi

# Look for every expected line
files=$log
if [ -n "$CHECK_REPORT" ] && [ -f "$CHECK_REPORT" ]; then
  files="$log $CHECK_REPORT"
fi
missing=0
while IFS= read -r line; do
  [ -z "$line" ] && continue
  if cat $files | grep -q -F -- "$line"; then
    echo "fault: found '$line'"
  else
    echo "fault: missing '$line'"
    missing=$((missing + 1))
  fi
done < "$expected"
if [ $missing -ne 0 ]; then
  echo "fault: $missing expected lines missing, exit $status"
  exit 1
fi
echo "fault: the check failed on the planted faults (exit $status)"

#!/bin/bash
# Whole sign-off run
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# run one step and count it
step() {
  local name=$1
  shift
  echo "signoff: step $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "signoff: step $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff: step $name FAILED after $((SECONDS - start)) s"
  fi
}

config=signoff/ephraim_tld.toml
release=build/flow/finish
parasitics=build/signoff/ephraim_tld/parasitics

# pass only on SIGNOFF PASS, keep the verdict line, and record the figures in runs/signoff.csv
command_verdict() {
  local log=build/signoff/command.log
  signoff run $config -j 4 --record 2>&1 | tee "$log"
  local last
  last=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -1)
  echo "signoff: verdict: ${last:-none}"
  [[ "$last" == "SIGNOFF PASS"* ]]
}

mkdir -p build/signoff

# layout to GDS, and the hand-off views
step layout make gds
step views make views

# the sign-off command
step command command_verdict

# the project's own checks of what the command does not measure
step floorplan-targets make check-floorplan
step four-state make four-state
step scan-shift make scan-shift
step rule-report make rule-report
step slvt-share make slvt-share
step spares make check-spares
step clock-skew make clock-skew CHECK_DATABASE=$release/final.odb FLOW_SPEF=$parasitics/SS.spef

echo "signoff: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

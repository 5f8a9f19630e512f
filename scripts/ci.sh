#!/bin/bash
# Continuous integration steps
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# run one step and count it
step() {
  local name=$1
  shift
  echo "ci: step $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: step $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: step $name FAILED after $((SECONDS - start)) s"
  fi
}

# check that a sign-off run ended in an accepted verdict
verdict() {
  local log=$1
  shift
  "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  local last
  last=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -1)
  echo "ci: verdict: ${last:-none}"
  [ "$status" -eq 0 ] && [ -n "$last" ] && [[ "$last" != *FAIL* ]] && [[ "$last" != *ERROR* ]]
}

# pass only when a check fails on its planted fault with the expected message
fails() {
  local message=$1
  shift
  local log=build/ci/fault_$(echo "$*" | tr -c 'A-Za-z0-9\n' '_').log
  if "$@" > "$log" 2>&1; then
    echo "ci: the check passed its planted fault, see $log"
    return 1
  fi
  grep -F -- "$message" "$log" || { echo "ci: no '$message' in $log"; return 1; }
}

mkdir -p build/ci

# unit testbenches
step unit-tests make unit-tests

# planted faults in the tracker, lamp output and register interface, which stand in for the
# open mutant check
step unit-faults tests/unit/tracker/run.sh --mutants

# sources, bench, coverage and mutants
step function verdict build/ci/function.log \
  signoff run signoff/ephraim_tld.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function

# four-state run after reset, and its planted fault
step four-state make four-state
step four-state-fault fails "FOUR-STATE FAIL" make four-state-fault

# synthesis, floorplan and placement at full size
step synthesis make synth
step placement make place
step floorplan-targets make check-floorplan

# constraints and taps on the placed design
step early verdict build/ci/early.log make signoff-early

# clock tree and routing at full size
step clock-tree make cts
step routing make route

# router violations, unrouted nets and slack on the routed design, against the pending list
step routed verdict build/ci/routed.log \
  signoff run signoff/ephraim_tld.toml --only routing,slack -j 8 --out build/signoff/routed

# scan shift through every chain of the routed netlist, and a broken chain
step scan-shift make scan-shift
step scan-shift-fault fails "SCAN FAIL" make scan-shift-fault

# the last netlist against the RTL
step equivalence make equiv EQUIV_NETLIST=build/flow/final.v

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/bin/bash
# Continuous integration steps
cd "$(dirname "$0")/.."

# Pin the thread counts, because the layout repeats exactly only at a fixed count
flow_threads=8
synth_threads=4
function_cores=6
routing_cores=4
slack_cores=3

steps=(unit-tests unit-faults function four-state four-state-fault synthesis placement floorplan-targets
       early clock-tree routing finish routed spares spares-fault scan-shift scan-shift-fault equivalence)
netlist=build/synth/ephraim_tld.v
placed=build/flow/placed.odb

config=signoff/ephraim_tld.toml
release=build/flow/finish

mkdir -p build/ci
rm -f build/ci/*.result
started=$SECONDS

# outcome of a finished step: passed or failed
outcome() {
  local result
  read -r result _ 2> /dev/null < "build/ci/$1.result"
  echo "${result:-failed}"
}

# run one step once the steps it needs have passed: step NAME [NEEDED ...] -- COMMAND ...
step() {
  local name=$1
  shift
  local needed=()
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    needed+=("$1")
    shift
  done
  shift
  local step_log=build/ci/$name.log
  local start=$SECONDS
  local result=passed
  local other
  : > "$step_log"
  for other in "${needed[@]}"; do
    if [ "$(outcome "$other")" != passed ]; then
      echo "ci: step $name cannot run, because step $other did not pass" >> "$step_log"
      result=failed
    fi
  done
  if [ $result = passed ]; then
    echo "ci: step $name started: $*"
    "$@" >> "$step_log" 2>&1 < /dev/null || result=failed
  fi
  local seconds=$((SECONDS - start))
  echo "$result $seconds" > "build/ci/$name.result"

  # print the whole log at once, so that steps running side by side do not interleave
  {
    flock 9
    echo "ci: log of step $name, in $step_log"
    cat "$step_log"
    if [ $result = passed ]; then
      echo "ci: step $name passed in $seconds s"
    else
      echo "ci: step $name FAILED after $seconds s"
    fi
  } 9> build/ci/print.lock
}

# check that a sign-off run ended in an accepted verdict
# The verdict is read from the log of the step that runs it.
verdict() {
  "$@" 2>&1
  local status=$?
  local last
  last=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$step_log" | tail -1)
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

# router violations and unrouted nets beside slack, as two sign-off runs
# The router's checker works strip by strip, one after the other, and within one run its
# strips wait while five timing runs hold the memory. A run of its own keeps them going. Three
# cores for slack take its six timing runs in two rounds, as five would. Slack starts only
# when the early checks are done, to keep the two sets of timing runs apart in memory.
routed_checks() {
  step_log=build/ci/routed_routing.log verdict signoff run $config --only routing \
    -j $routing_cores --out build/signoff/routed_routing > build/ci/routed_routing.log 2>&1 &
  local routing=$!
  wait "$early_checks"
  step_log=build/ci/routed_slack.log verdict signoff run $config --only slack \
    -j $slack_cores --out build/signoff/routed_slack > build/ci/routed_slack.log 2>&1 &
  local slack=$!
  local result=0
  wait $routing || result=1
  wait $slack || result=1
  cat build/ci/routed_routing.log build/ci/routed_slack.log
  return $result
}

# Stop every running step when CI is cancelled
# Each lane has a process group of its own, so that one signal stops every step in it.
set -m
lanes=()
trap 'trap - INT TERM; for lane in "${lanes[@]}"; do kill -TERM -- "-$lane" 2> /dev/null; done; exit 130' INT TERM

# Run the sources, bench, coverage and mutants beside the layout, which they do not read
step function -- verdict signoff run $config --only lock,design,bench,coverage,mutants \
  -j $function_cores --out build/signoff/function &
lanes+=($!)

# Run the unit testbenches, then the planted faults in the tracker, lamp output and register
# interface, which stand in for the open mutant check
# Both use the tracker's build folder, so they run one after the other.
{
  step unit-tests -- make unit-tests
  step unit-faults -- tests/unit/tracker/run.sh --mutants
} &
lanes+=($!)

# Build the layout at full size, with the checks that read each stage beside the next stage
# Checks beside a running stage get make's -o on the database they read, so that they
# neither rebuild it nor rewrite the input stamps that the running stage reads.
{
  step synthesis -- make synth SYNTH_THREADS=$synth_threads

  # four-state run after reset, and its planted fault
  # Each planted fault runs only after its clean run has passed, and must fail exactly where it
  # was planted, so that a check broken for another reason cannot pass as a caught fault.
  {
    step four-state synthesis -- make four-state -o $netlist
    step four-state-fault four-state -- fails "FOUR-STATE FAIL: 2 of 2 runs" make four-state-fault -o $netlist SYNTH_THREADS=$synth_threads
  } &

  step placement synthesis -- make place THREADS=$flow_threads

  # floorplan targets, then constraints and taps on the placed design
  {
    step floorplan-targets placement -- make check-floorplan -o $placed THREADS=$flow_threads
    step early placement -- verdict make signoff-early -o $placed
  } &
  early_checks=$!

  step clock-tree placement -- make cts THREADS=$flow_threads
  step routing clock-tree -- make route THREADS=$flow_threads
  step finish routing -- make finish THREADS=$flow_threads

  # The checks below run side by side on the finished database, so each gets make's -o on it,
  # and none of them rewrites the input stamps that the others read.

  # spare islands, and the check on a copy with one island gone and one spare connected
  {
    step spares finish -- make check-spares -o $release/final.odb THREADS=$routing_cores
    step spares-fault spares -- make check-spares-fault -o $release/final.odb THREADS=$routing_cores
  } &

  # scan shift through every chain of the routed netlist, and a broken chain
  # The two share the scan build folder, so they run one after the other.
  {
    step scan-shift finish -- make scan-shift -o $release/final.odb
    step scan-shift-fault scan-shift -- fails "SCAN FAIL: 1 of 16 chains" make scan-shift-fault -o $release/final.odb
  } &

  # the last netlist against the RTL
  step equivalence finish -- make equiv EQUIV_NETLIST=$release/final.v -o $release/final.odb &

  # router violations, unrouted nets and slack on the routed design
  step routed finish -- routed_checks
  wait
} &
lanes+=($!)

wait

# Report every step in its usual order
passed=0
failed=0
failures=()
for name in "${steps[@]}"; do
  read -r result seconds 2> /dev/null < "build/ci/$name.result"
  if [ "${result:-}" = passed ]; then
    passed=$((passed + 1))
    echo "ci: $name passed in $seconds s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED${seconds:+ after $seconds s}"
  fi
  result=
  seconds=
done
echo "ci: all steps took $((SECONDS - started)) s"
echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

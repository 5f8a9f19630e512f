#!/usr/bin/env bash
# Four-state simulation after reset
set -u
cd "$(dirname "$0")/.."

build=${FOUR_STATE_BUILD:-build/four_state}
netlist=${FOUR_STATE_NETLIST:-build/synth/ephraim_tld.v}
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
bench=tests/four_state/four_state_tb.sv
fault=0
if [ "${1:-}" = "--fault" ]; then
  fault=1
elif [ $# -gt 0 ]; then
  echo "FOUR-STATE FAIL: unknown argument $1"
  exit 1
fi
mkdir -p "$build"

if [ -z "${FOUR_STATE_SIM:-}" ]; then
  echo "FOUR-STATE FAIL: FOUR_STATE_SIM is not set; run through make"
  exit 1
fi
read -r -a simulator <<< "$FOUR_STATE_SIM"

read -r -a rtl_files <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"
macro_models=(models/*.v)

# Copy the RTL with the live-bit reset of the tracker removed
# This is the negative test: with --fault both runs must fail.
if [ $fault -eq 1 ]; then
  copy=$build/fault/rtl
  mkdir -p "$copy"
  sed "/live\[stream\] *<= '0;/d" rtl/tld_tracker.sv > "$copy/tld_tracker.sv"
  if cmp -s rtl/tld_tracker.sv "$copy/tld_tracker.sv"; then
    echo "FOUR-STATE FAIL: the fault changed nothing in tld_tracker.sv"
    exit 1
  fi
  rtl_files=("${rtl_files[@]/#rtl\/tld_tracker.sv/$copy/tld_tracker.sv}")
  echo "four-state: fault copy $copy/tld_tracker.sv, live bits without reset"

  # Synthesize the copy, because the RTL run hides the fault (see below)
  netlist=$build/fault/synth/ephraim_tld.v
  echo "four-state: synthesizing the fault copy into $netlist"
  if ! ${MAKE:-make} --no-print-directory synth SYNTH_DIR="$build/fault/synth" RTL_FILES="${rtl_files[*]}" \
       > "$build/fault_synth.log" 2>&1; then
    tail -20 "$build/fault_synth.log"
    echo "FOUR-STATE FAIL: synthesis of the fault copy failed"
    exit 1
  fi
fi

# Write cell models for every threshold voltage in use
# The kit models RVT cells only, so the others get renamed copies. The RTL needs the LVT
# clock gate from them.
kit_files=()
for group in INVBUF SIMPLE AO OA SEQ; do
  found=("$kit_models"/asap7sc7p5t_${group}_RVT_*.v)
  if [ ${#found[@]} -ne 1 ] || [ ! -f "${found[0]}" ]; then
    echo "FOUR-STATE FAIL: no single kit model for $group in $kit_models"
    exit 1
  fi
  kit_files+=("${found[0]}")
done
if [ ! -f "$netlist" ]; then
  echo "FOUR-STATE FAIL: no netlist $netlist"
  exit 1
fi
flavours=$( { echo L; grep -o '_ASAP7_75t_[A-Z]*\b' "$netlist" | sed 's/_ASAP7_75t_//'; } | sort -u)
cell_files=()
for flavour in $flavours; do
  cat "${kit_files[@]}" | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" > "$build/cells_$flavour.v"
  cell_files+=("$build/cells_$flavour.v")
done

failed=0

# Simulate one design: name, files
run() {
  local name=$1
  shift
  local log=$build/$name.log
  local start=$SECONDS
  echo "four-state: $name, log in $log"
  "${simulator[@]}" "${cell_files[@]}" "${macro_models[@]}" "$@" "$bench" --top four_state_tb > "$log" 2>&1
  local status=$?
  grep -E '^(four-state:|FAIL:|FOUR-STATE)' "$log"
  if [ $status -ne 0 ] || ! grep -q '^FOUR-STATE PASS' "$log"; then
    if ! grep -q '^FOUR-STATE FAIL' "$log"; then
      tail -20 "$log"
      echo "FOUR-STATE FAIL: $name ended without a verdict (exit $status)"
    fi
    failed=$((failed + 1))
  fi
  echo "four-state: $name took $((SECONDS - start)) s"
}

# Run the RTL, then the synthesized netlist
# In the RTL an unknown condition takes the else branch of an if, so an unknown live bit
# shows only as a missing record there. The gate netlist carries the unknown to lamp_valid.
suffix=""
if [ $fault -eq 1 ]; then
  suffix=_fault
fi
run "rtl$suffix" "${rtl_files[@]}"
run "netlist$suffix" "$netlist"

if [ $failed -ne 0 ]; then
  echo "FOUR-STATE FAIL: $failed of 2 runs"
  exit 1
fi
echo "FOUR-STATE PASS: RTL and $netlist"

#!/bin/bash
# Front-end unit tests: pixel input, normalizer, band registers, chain front end.
# Usage: tests/unit/front/run.sh [seed ...]
# SIMULATOR=four-state runs them in the four-state simulator, whose command FOUR_STATE_SIM gives
# (tools/tools.mk sets it); LABELLER=standin tests the chain without the labeller.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit_front
package=${PACKAGE:-$root/rtl/tld_pkg.sv}
simulator=${SIMULATOR:-verilator}
if [ "$simulator" = four-state ] && [ -z "${FOUR_STATE_SIM:-}" ]; then
  echo "FAIL front: FOUR_STATE_SIM names no simulator command"
  exit 1
fi
seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2 3)
fi
mkdir -p "$build"

# use the labeller when it is there, else a stand-in that takes the mask
labeller=("$root"/rtl/tld_labeller.sv "$root"/rtl/tld_label_*.sv "$root"/rtl/tld_merge_*.sv \
  "$root"/rtl/tld_feature_*.sv "$root"/rtl/tld_run_*.sv "$root"/rtl/tld_closer*.sv)
present=()
for file in "${labeller[@]}"; do
  [ -f "$file" ] && present+=("$file")
done
if [ ! -f "$root/rtl/tld_labeller.sv" ] || [ "${LABELLER:-}" = standin ]; then
  echo "front: the chain test uses a stand-in for the labeller"
  cat > "$build/tld_labeller_standin.sv" <<'STANDIN'
module tld_labeller
  import tld_pkg::*;
(
  input  logic    clk,
  input  logic    rst_n,
  input  logic    test_enable,
  input  mask_t   mask_in,
  input  limits_t limits [2],
  output blob_t   blob_out,
  output logic    blob_valid,
  input  logic    blob_ready,
  output logic    run_drop
);
  assign blob_out   = '0;
  assign blob_valid = 1'b0;
  assign run_drop   = 1'b0;
endmodule
STANDIN
  present=("$build/tld_labeller_standin.sv")
fi

# The kit models its clock gates in RVT only, so the LVT gate of the RTL gets a
# renamed copy of that model
kit_cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if [ ! -f "$kit_cells" ]; then
  echo "FAIL front: no clock-gate model at $kit_cells"
  exit 1
fi
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$kit_cells" > "$build/cells_lvt.v"

memories=("$root"/rtl/tld_sram_*.sv "$root"/rtl/tld_regfile_*.sv "$root"/rtl/tld_clock_gate.sv "$root"/rtl/tld_gated_register.sv "$root"/models/*.v
          "$build/cells_lvt.v")

declare -A sources
sources[tb_normalizer]="$root/rtl/tld_divider.sv $root/rtl/tld_normalizer.sv"
sources[tb_pix_in]="$root/rtl/tld_pix_in.sv"
sources[tb_band]="$root/rtl/tld_band.sv"
sources[tb_chain]="$root/rtl/tld_band.sv $root/rtl/tld_threshold.sv $root/rtl/tld_eroder.sv $root/rtl/tld_chain.sv ${present[*]} ${memories[*]}"

failures=0
for bench in tb_normalizer tb_pix_in tb_band tb_chain; do
  files="$package ${sources[$bench]} $root/tests/unit/front/$bench.sv"
  directory=$build/$simulator/$bench
  mkdir -p "$directory"
  echo "front: building $bench with $simulator"
  if [ "$simulator" = verilator ]; then
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
        --top-module "$bench" -Mdir "$directory" -o sim $files > "$directory/build.log" 2>&1; then
      echo "FAIL $bench: build failed, see $directory/build.log"
      failures=$((failures + 1))
      continue
    fi
  fi
  for seed in "${seeds[@]}"; do
    log=$directory/seed_$seed.log
    if [ "$simulator" = verilator ]; then
      "$directory/sim" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1
    else
      $FOUR_STATE_SIM $files --top "$bench" --seed "$seed" > "$log" 2>&1
    fi
    status=$?
    grep -E '^[a-z_]+: ' "$log" | sed 's/^/  /'
    if [ $status -eq 0 ] && grep -q "^PASS $bench" "$log" && ! grep -q "FAIL" "$log"; then
      echo "PASS $bench seed $seed"
    else
      echo "FAIL $bench seed $seed (exit $status), see $log"
      grep -m 5 -E 'FAIL|Error|error' "$log" | sed 's/^/  /'
      failures=$((failures + 1))
    fi
    # the directed benches do not depend on the seed beyond their data
    if [ "$simulator" = four-state ]; then
      break
    fi
  done
done

if [ $failures -eq 0 ]; then
  echo "PASS front unit tests"
  exit 0
fi
echo "FAIL front unit tests: $failures failing runs"
exit 1

#!/bin/bash
# Labeller unit test: lint, build and run against the testbench's model.
# SEED sets the seed, PLUSARGS adds run options (+break_model disturbs the model).
# SIMULATOR=four-state also runs it in the four-state simulator, whose command
# FOUR_STATE_SIM gives (tools/tools.mk sets it).
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit_labeller"
seed=${SEED:-1}
mkdir -p "$build"

# The kit models its clock gates in RVT only, so the LVT gate of the RTL gets a
# renamed copy of that model
kit_cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if [ ! -f "$kit_cells" ]; then
  echo "FAIL labeller: no clock-gate model at $kit_cells"
  exit 1
fi
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$kit_cells" > "$build/cells_lvt.v"

# lint against the port list of the clock-gate cell alone
cat > "$build/gate_ports.sv" <<'PORTS'
module ICGx1_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  assign GCLK = CLK & (ENA | SE);
endmodule
PORTS

sources=(
  "$root/rtl/tld_pkg.sv"
  "$root/rtl/tld_sram_256x34.sv"
  "$root/rtl/tld_sram_256x128.sv"
  "$root/rtl/tld_clock_gate.sv"
  "$root/rtl/tld_gated_register.sv"
  "$build/cells_lvt.v"
  "$root/models/fakeram7_256x34.v"
  "$root/models/fakeram_256x128.v"
  "$root/rtl/tld_labeller.sv"
  "$root/tests/unit/labeller/tb_labeller.sv"
)

echo "labeller: lint"
verilator --lint-only -Wall "$root/tests/unit/labeller/lint.vlt" \
  "$root/rtl/tld_pkg.sv" "$root/rtl/tld_labeller.sv" \
  "$root/rtl/tld_sram_256x34.sv" "$root/rtl/tld_sram_256x128.sv" \
  "$root/rtl/tld_clock_gate.sv" "$root/rtl/tld_gated_register.sv" "$build/gate_ports.sv" \
  "$root/models/fakeram7_256x34.v" "$root/models/fakeram_256x128.v" \
  --top-module tld_labeller

echo "labeller: build"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -j 4 --Mdir "$build/obj" \
  --top-module tb_labeller -o tb_labeller "${sources[@]}" > "$build/build.log" 2>&1 \
  || { tail -40 "$build/build.log"; exit 1; }

echo "labeller: run, seed $seed"
"$build/obj/tb_labeller" +verilator+seed+"$seed" +verilator+rand+reset+2 ${PLUSARGS:-} \
  | tee "$build/run.log"
grep -q "^[0-9]* passed, 0 failed$" "$build/run.log"

if [ "${SIMULATOR:-}" = four-state ]; then
  if [ -z "${FOUR_STATE_SIM:-}" ]; then
    echo "FAIL labeller: FOUR_STATE_SIM names no simulator command"
    exit 1
  fi
  echo "labeller: run in four states, seed $seed"
  $FOUR_STATE_SIM "${sources[@]}" --top tb_labeller --seed "$seed" ${PLUSARGS:-} \
    | tee "$build/run4.log"
  grep -q "^[0-9]* passed, 0 failed$" "$build/run4.log"
fi

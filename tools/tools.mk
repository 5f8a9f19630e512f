# Ephraim-TLD tool commands, included by the Makefile

# Leave the default goal to the including Makefile
tools_outer_goal := $(.DEFAULT_GOAL)

# Names shared with the Makefile
SYNTH_EXE := gatesyn
PNR_EXE := laypnr
SIM_EXE := poppy
EQUIV_EXE := eqcheck

# The layout scripts take the router's own options from this file
export FLOW_HOOKS := tools/layout_hooks.tcl

# The unit tests take the four-state simulator's command from here
export FOUR_STATE_SIM := $(SIM_EXE) sim -nospecify
DESIGN_TOP := ephraim_tld
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/ephraim_tld.v
SYNTH_SDC := constraints/func.sdc
LAYOUT_NETLIST ?= build/flow/final.v
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR := $(SYNTH_DIR)/equiv
SIM_DIR := build/sim

# Sources, in the order of design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')

# Slow-corner libraries, LVT first, memories last
FLOW_HOME ?= /opt/orfs/flow
SYNTH_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VT := LVT RVT
SYNTH_CELL_GROUPS := INVBUF SIMPLE AO OA SEQ
SYNTH_MACROS := fakeram_256x128 fakeram7_256x34 fakeram7_256x256 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64
SYNTH_CELL_LIBS := $(foreach vt,$(SYNTH_VT),$(foreach group,$(SYNTH_CELL_GROUPS),$(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SYNTH_MACRO_LIBS := $(foreach macro,$(SYNTH_MACROS),$(SYNTH_LIB_DIR)/$(macro).lib)
SYNTH_LIBS := $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)

# The layout adds SLVT cells in the clock trunk, so equivalence reads every threshold voltage
EQUIV_CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,$(SYNTH_CELL_GROUPS),$(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
EQUIV_LIBS := $(EQUIV_CELL_LIBS) $(SYNTH_MACRO_LIBS)
SYNTH_THREADS ?= 4
SYNTH_PARAMETERS ?=

.PHONY: synth synth-units equiv bench-sim

# Synthesis
# run_synth: output folder, 1 to keep the units apart for a count by unit
define run_synth
	@mkdir -p $(1)
	@echo "synthesis: $(DESIGN_TOP) into $(1), log in $(1)/synth.log"
	@SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_SOURCES="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) \
	  SYNTH_OUT=$(1) SYNTH_UNITS=$(2) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	  $(SYNTH_EXE) tools/synth.tcl > $(1)/synth.log 2>&1 \
	  || { grep "^ERROR" $(1)/synth.log || tail -30 $(1)/synth.log; exit 1; }
	@grep -h "FLOW-040\|^synth: [0-9]" $(1)/synth.log
endef

synth: $(SYNTH_NETLIST)

# Redo synthesis only when the content of its inputs changes
$(SYNTH_DIR)/inputs.sum: FORCE
	$(call stamp,$(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl design.json,SYNTH_PARAMETERS=$(SYNTH_PARAMETERS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sum
	$(call run_synth,$(SYNTH_DIR),0)

# Cell count by unit, from a second build that keeps the units apart
synth-units: $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl design.json
	$(call run_synth,$(SYNTH_DIR)/units,1)
	@cat $(SYNTH_DIR)/units/unit_counts.txt

# Equivalence of a netlist with the RTL
# The checker refuses inputs in its working folder and paths through links, so it runs
# in the real folder with its inputs one level below. Scan outputs are taken off both
# designs, and scan_en is held low. The stages of the last synthesis guide the search;
# they must come from the same RTL as the netlist.
equiv: $(EQUIV_NETLIST)
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@echo "equivalence: $(EQUIV_NETLIST) against the RTL"
	@$(SYNTH_EXE) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -30 $(EQUIV_DIR)/ref.log; exit 1; }
	@tclsh tools/remove_port.tcl scan_out $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
	@if [ -d $(SYNTH_DIR)/stages ]; then cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages; fi
	@tclsh tools/equiv_job.tcl $(EQUIV_DIR)/job.yaml $(DESIGN_TOP) "clk reg_clk" $(EQUIV_LIBS)
	@cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -20 equiv.log; echo "equivalence: exit $$status"; exit $$status

# Testbench in the simulator, one run per plusargs entry of design.json
# The kit models its clock gates in RVT only, so the LVT gate of the RTL gets a renamed
# run-time copy of that model.
BENCH_KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_CELLS := $(SIM_DIR)/cells_lvt.v
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
SIM_SEED ?= 1

$(BENCH_CELLS): $(BENCH_KIT_MODELS)
	@mkdir -p $(SIM_DIR)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

bench-sim: $(RTL_FILES) $(BENCH_FILES) $(BENCH_CELLS)
	@for run in $(BENCH_RUNS); do \
	  log=$(SIM_DIR)/$$(echo $$run | sed 's/^+//' | tr -c 'A-Za-z0-9_=\n' '_').log; \
	  echo "bench: $$run, log in $$log"; \
	  $(SIM_EXE) sim -nospecify --seed $(SIM_SEED) $(BENCH_CELLS) $(wildcard models/*.v) $(RTL_FILES) $(BENCH_FILES) \
	    --top $(BENCH_TOP) $$(echo $$run | tr ',' ' ') +period_ns=0.689 > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep -q "^BENCH PASS" $$log || { tail -20 $$log; exit 1; }; \
	  tail -1 $$log; \
	done

# Strong-pixel sum of 2^21 in one blob, in the four-state simulator
# The run takes about two million cycles, too long for Verilator in the sign-off bench check.
BIG_BLOB_FILES := tb/tld_model_pkg.sv tb/tld_scene_pkg.sv tb/ephraim_tld_big_blob_tb.sv
.PHONY: bench-big-blob
bench-big-blob: $(RTL_FILES) $(BIG_BLOB_FILES) $(BENCH_CELLS)
	@echo "bench: big blob, log in $(SIM_DIR)/big_blob.log"
	@$(SIM_EXE) sim -nospecify --seed 1 $(BENCH_CELLS) $(wildcard models/*.v) $(RTL_FILES) $(BIG_BLOB_FILES) \
	  --top ephraim_tld_big_blob_tb +test=big_blob +period_ns=0.689 > $(SIM_DIR)/big_blob.log 2>&1 \
	  || { tail -20 $(SIM_DIR)/big_blob.log; exit 1; }
	@grep -q "^BENCH PASS" $(SIM_DIR)/big_blob.log || { tail -20 $(SIM_DIR)/big_blob.log; exit 1; }
	@tail -1 $(SIM_DIR)/big_blob.log

# Bench seeds in both simulators, and the mutant proof on the tracker
include tools/sim_compare.mk
include tools/mutant_proof.mk

.DEFAULT_GOAL := $(tools_outer_goal)

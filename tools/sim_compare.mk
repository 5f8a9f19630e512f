# Bench seeds in both simulators, included by tools.mk

# Every bench run with each seed in Verilator and Poppy, compared run by run
COMPARE_DIR       ?= build/sim_compare
COMPARE_SEEDS     ?= 1 2 3
COMPARE_JOBS      ?= 4
COMPARE_CELLS     := $(COMPARE_DIR)/cells_lvt.v
COMPARE_VERILATOR := $(COMPARE_DIR)/verilator/obj/bench
COMPARE_PASS      := $(COMPARE_DIR)/compare.pass
COMPARE_FAULT     := $(COMPARE_DIR)/fault

.PHONY: sim-compare sim-compare-fault

# The kit models its clock gates in RVT only, as for bench-sim
$(COMPARE_CELLS): $(BENCH_KIT_MODELS)
	@mkdir -p $(COMPARE_DIR)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

# Build the bench as the sign-off bench check does, but for the C++ optimization. The test
# sequence's initial block becomes one C++ file of about 15 MB, which took over 15 minutes at
# -O1, so the fast code is compiled at -O0 and runs about three times slower.
COMPARE_OPT ?= -O0

$(COMPARE_VERILATOR): $(RTL_FILES) $(BENCH_FILES) $(wildcard models/*.v) $(COMPARE_CELLS)
	@mkdir -p $(COMPARE_DIR)/verilator
	@echo "sim-compare: Verilator build, log in $(COMPARE_DIR)/verilator/build.log"
	@verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  --output-groups $(COMPARE_JOBS) --output-split-cfuncs 1000 -j $(COMPARE_JOBS) --build-jobs $(COMPARE_JOBS) \
	  -MAKEFLAGS "OPT_FAST=$(COMPARE_OPT) OPT_GLOBAL=-O1" --Mdir $(COMPARE_DIR)/verilator/obj --top-module $(BENCH_TOP) -o bench \
	  $(COMPARE_CELLS) $(wildcard models/*.v) $(RTL_FILES) $(BENCH_FILES) > $(COMPARE_DIR)/verilator/build.log 2>&1 \
	  || { tail -20 $(COMPARE_DIR)/verilator/build.log; exit 1; }

sim-compare: $(COMPARE_PASS)

$(COMPARE_PASS): $(COMPARE_VERILATOR) $(COMPARE_CELLS) tools/sim_compare.sh scripts/compare_sim_logs.py FORCE
	@rm -f $@
	@COMPARE_DIR=$(COMPARE_DIR) COMPARE_SEEDS="$(COMPARE_SEEDS)" COMPARE_JOBS=$(COMPARE_JOBS) \
	  COMPARE_CELLS=$(COMPARE_CELLS) COMPARE_VERILATOR=$(COMPARE_VERILATOR) COMPARE_RUNS="$(BENCH_RUNS)" \
	  COMPARE_RTL="$(RTL_FILES)" COMPARE_BENCH="$(BENCH_FILES)" COMPARE_TOP=$(BENCH_TOP) tools/sim_compare.sh
	@touch $@

# The compare step on a planted difference and a cut log, which must fail; it runs after a
# clean comparison, whose seed 1 logs it copies
COMPARE_FAULT_LINES := "'bench: \# records received" "no verdict" "COMPARE FAIL: 2 of 2 runs"

sim-compare-fault:
	@test -f $(COMPARE_PASS) || { echo "sim-compare-fault: no clean comparison in $(COMPARE_DIR)"; exit 1; }
	@rm -rf $(COMPARE_FAULT)
	@mkdir -p $(COMPARE_FAULT)
	sed 's/^bench: \([0-9]*\) records received/bench: 1\1 records received/' \
	  $(COMPARE_DIR)/seed1/verilator/test=workload.log > $(COMPARE_FAULT)/test=workload.log
	grep -v "^BENCH PASS" $(COMPARE_DIR)/seed1/verilator/test=runs.log > $(COMPARE_FAULT)/test=runs.log
	@printf '%s\n' $(COMPARE_FAULT_LINES) > $(COMPARE_FAULT).expect
	scripts/expect_failure.sh $(COMPARE_FAULT)/compare.log $(COMPARE_FAULT).expect -- scripts/compare_sim_logs.py \
	  --pair planted,test=workload $(COMPARE_FAULT)/test=workload.log $(COMPARE_DIR)/seed1/four_state/test=workload.log \
	  --pair cut,test=runs $(COMPARE_FAULT)/test=runs.log $(COMPARE_DIR)/seed1/four_state/test=runs.log

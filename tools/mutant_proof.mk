# Mutant proof on the tracker unit, included by tools.mk

# A mutant is FILE:LINE:VALUE, the condition of the 'if' on that line held at VALUE
MUTANT        ?= tld_tracker.sv:338:1
MUTANT_FAULT  ?= tld_tracker.sv:338:0
MUTANT_BUDGET ?= 900
MUTANT_THREADS ?= 4

MUTANT_DIR    := build/mutant_proof
export MUTANT_TOP     := tld_tracker
export MUTANT_SOURCES := $(addprefix rtl/,tld_pkg.sv tld_tracker.sv tld_tracker_config.sv tld_tracker_match.sv tld_sram_128x64.sv)
export MUTANT_LIBS    := $(SYNTH_CELL_LIBS) $(SYNTH_LIB_DIR)/fakeram7_128x64.lib
export MUTANT_BUDGET MUTANT_THREADS SYNTH_EXE EQUIV_EXE

.PHONY: mutant-proof mutant-proof-fault

# Passes only on a full proof that the mutant changes no port of the unit
mutant-proof:
	@echo "mutant-proof: $(MUTANT), work in $(MUTANT_DIR)/mutant"
	@MUTANT_DIR=$(MUTANT_DIR)/mutant sh tools/mutant_proof.sh $(MUTANT)

# The same on a mutant that changes a port, which must end as not equivalent
mutant-proof-fault:
	@echo "mutant-proof: planted $(MUTANT_FAULT), work in $(MUTANT_DIR)/fault"
	@MUTANT_DIR=$(MUTANT_DIR)/fault sh tools/mutant_proof.sh $(MUTANT_FAULT) --expect-difference

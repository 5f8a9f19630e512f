# Ephraim-TLD build

DESIGN       := ephraim_tld
CHAINS       ?= 4
THREADS      ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD        := build/flow
KIT          := $(BUILD)/kit
PICTURE      ?= doc/layout.png

# Tool commands and the synthesis rule
include tools/tools.mk
NETLIST      ?= $(SYNTH_NETLIST)
SDC          ?= constraints/func.sdc
PNR          ?= $(PNR_EXE) -exit -no_init
VIEWER       ?= openroad -exit -no_init
SIGNOFF      ?= signoff

# Engineering change on a routed database
# Each change has a folder in eco/ with its change script and a make include that names its
# kind (physical or metal) and the database it starts from. `make eco ECO=NAME` applies one to
# a copy. The release's own layout is the base flow's, so no change is part of the build.
ECO          ?=
ifneq ($(ECO),)
ECO_DIR      ?= eco/$(ECO)
include $(ECO_DIR)/eco.mk
ECO_BUILD    := build/eco/$(ECO)
ECO_SCRIPTS   = $(addprefix flow/,settings.tcl rules.tcl spares.tcl eco.tcl) $(ECO_DIR)/change.tcl $(ECO_DIR)/eco.mk $(FLOW_HOOKS)
ECO_ENV       = FLOW_RESULTS=$(ECO_BUILD) ECO_BASE=$(ECO_BASE) ECO_CHANGE=$(ECO_DIR)/change.tcl ECO_KIND=$(ECO_KIND) \
                ECO_TYPICAL_LIBS="$(TYPICAL_LIBS)"
endif

export FLOW_KIT     := $(KIT)
export FLOW_RESULTS := $(BUILD)
export FLOW_THREADS := $(THREADS)
export FLOW_NETLIST := $(NETLIST)
export FLOW_SDC     := $(SDC)
export CHAINS

.PHONY: all kit floorplan place cts route finish picture check-floorplan signoff-early trunk-delay clean FORCE
all: place

# Kit views for the run-time copy
VTS        := L R SL
LIB_DIR    := $(PLATFORM_DIR)/lib/NLDM
MACROS     := fakeram_256x128 fakeram7_256x34 fakeram7_256x256 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64
TECH_LEF   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS  := $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
corner_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(group))) \
              $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
SLOW_LIBS  := $(call corner_libs,SS)
FAST_LIBS  := $(call corner_libs,FF)
KIT_SOURCES := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SLOW_LIBS) $(FAST_LIBS) $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules

# Stamp a stage's inputs by content: the stamp changes only when a checksum does
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $@ changed"; fi
endef

$(KIT)/inputs.sum: FORCE
	$(call stamp,$(KIT_SOURCES),PLATFORM_DIR=$(PLATFORM_DIR))

$(KIT)/kit.done: $(KIT)/inputs.sum
	rm -rf $(KIT)/cells $(KIT)/macros $(KIT)/slow $(KIT)/fast
	mkdir -p $(KIT)/cells $(KIT)/macros $(KIT)/slow $(KIT)/fast
	cp $(TECH_LEF) $(KIT)/tech.lef
	cp $(CELL_LEFS) $(KIT)/cells/
	cp $(MACRO_LEFS) $(KIT)/macros/
	cp $(SLOW_LIBS) $(KIT)/slow/
	cp $(FAST_LIBS) $(KIT)/fast/
	cp $(PLATFORM_DIR)/setRC.tcl $(KIT)/rc.tcl
	cp $(PLATFORM_DIR)/rcx_patterns.rules $(KIT)/rcx_patterns.rules
	touch $@

kit: $(KIT)/kit.done

FLOORPLAN_SCRIPTS := $(addprefix flow/,settings.tcl rules.tcl macros.tcl pins.tcl power.tcl scan.tcl floorplan.tcl)
PLACE_SCRIPTS     := $(addprefix flow/,settings.tcl rules.tcl scan.tcl timing.tcl place.tcl)
CTS_SCRIPTS       := $(addprefix flow/,settings.tcl rules.tcl trunk.tcl leaves.tcl timing.tcl cts.tcl) $(FLOW_HOOKS)
ROUTE_SCRIPTS     := $(addprefix flow/,settings.tcl rules.tcl trunk.tcl spares.tcl timing.tcl route.tcl) $(FLOW_HOOKS)

$(BUILD)/floorplan.sum: FORCE $(NETLIST) | $(KIT)/kit.done
	$(call stamp,$(NETLIST) $(FLOORPLAN_SCRIPTS) $(KIT)/inputs.sum,CHAINS=$(CHAINS))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sum
	$(PNR) -threads $(THREADS) -log $(BUILD)/floorplan.log flow/floorplan.tcl

$(BUILD)/place.sum: FORCE $(BUILD)/floorplan.odb $(SDC)
	$(call stamp,$(BUILD)/floorplan.def $(SDC) $(PLACE_SCRIPTS),CHAINS=$(CHAINS))

$(BUILD)/placed.odb: $(BUILD)/place.sum
	$(PNR) -threads $(THREADS) -log $(BUILD)/place.log flow/place.tcl

$(BUILD)/cts.sum: FORCE $(BUILD)/placed.odb $(SDC)
	$(call stamp,$(BUILD)/placed.def $(SDC) $(CTS_SCRIPTS),CHAINS=$(CHAINS))

$(BUILD)/cts.odb: $(BUILD)/cts.sum
	$(PNR) -threads $(THREADS) -log $(BUILD)/cts.log flow/cts.tcl

$(BUILD)/route.sum: FORCE $(BUILD)/cts.odb $(SDC)
	$(call stamp,$(BUILD)/cts.def $(SDC) $(ROUTE_SCRIPTS),CHAINS=$(CHAINS))

$(BUILD)/final.odb: $(BUILD)/route.sum
	$(PNR) -threads $(THREADS) -log $(BUILD)/route.log flow/route.tcl

# Repair the last hold misses on the extracted wires of the routed database
# The engineering change script runs it, so that no routed cell moves or changes size and
# only the nets of the new buffers are routed again.
FINISH         := $(BUILD)/finish
FINISH_SCRIPTS := $(addprefix flow/,settings.tcl rules.tcl spares.tcl eco.tcl finish.tcl) $(FLOW_HOOKS)
$(FINISH)/final.def $(FINISH)/final.v: $(FINISH)/final.odb ;

$(FINISH)/finish.sum: FORCE $(BUILD)/final.odb $(SDC)
	$(call stamp,$(BUILD)/final.def $(SDC) $(FINISH_SCRIPTS) $(KIT)/inputs.sum,)

$(FINISH)/final.odb: $(FINISH)/finish.sum
	FLOW_RESULTS=$(FINISH) ECO_BASE=$(BUILD) ECO_CHANGE=flow/finish.tcl ECO_KIND=physical ECO_TYPICAL_LIBS="$(TYPICAL_LIBS)" \
	  $(PNR) -threads $(THREADS) -log $(FINISH)/finish.log flow/eco.tcl > $(FINISH)/finish.out 2>&1 \
	  || { tail -20 $(FINISH)/finish.out; exit 1; }
	@grep "^eco: " $(FINISH)/finish.out

floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/placed.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/final.odb
finish: $(FINISH)/final.odb

# Picture of the routed layout
picture: $(FINISH)/final.odb
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$(FINISH)/final.def FLOW_PICTURE=$(abspath $(BUILD)/layout.png) $(VIEWER) flow/picture.tcl
	convert $(BUILD)/layout.png -resize 720x -colors 16 $(PICTURE)

check-floorplan: $(BUILD)/placed.odb
	$(PNR) -threads $(THREADS) scripts/check_floorplan.tcl

signoff-early: $(BUILD)/placed.odb
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(BUILD)/placed.def

trunk-delay: $(KIT)/kit.done
	$(PNR) -threads $(THREADS) -log $(BUILD)/trunk_delay.log flow/trunk_delay.tcl

clean:
	rm -rf $(BUILD) $(VIEWS)

# Continuous integration, the README's test command
.PHONY: ci
ci:
	scripts/ci.sh

# Placed timing of the lamp and register ports at both corners
.PHONY: port-timing
port-timing: $(BUILD)/placed.odb
	PORT_CORNER=slow $(PNR) -threads $(THREADS) scripts/port_timing.tcl
	PORT_CORNER=fast $(PNR) -threads $(THREADS) scripts/port_timing.tcl

# Unit testbenches
.PHONY: unit-tests
unit-tests:
	tests/unit/front/run.sh
	tests/unit/labeller/run.sh
	tests/unit/verifier/run.sh
	tests/unit/tracker/run.sh

# Scan shift through every chain of a gate netlist
# Each clean run leaves a pass mark beside its inputs, and its planted fault runs only
# after it, so that a check that fails for another reason cannot pass as a caught fault.
SCAN_NETLIST ?= $(FINISH)/final.v
SCAN_PASS    := $(SCAN_NETLIST).scan_shift.pass
.PHONY: scan-shift scan-shift-fault four-state four-state-fault
scan-shift: $(SCAN_PASS)

$(SCAN_PASS): $(SCAN_NETLIST) scripts/scan_shift.py
	@rm -f $@
	scripts/scan_shift.py $(SCAN_NETLIST)
	@touch $@

# The same with one flop bypassed in a copy of the netlist, which must fail
scan-shift-fault: $(SCAN_PASS)
	scripts/scan_shift.py --fault $(SCAN_NETLIST)

# Four-state run after reset, on the RTL and the synthesized netlist
FOUR_STATE_PASS := build/four_state/clean.pass

four-state: $(FOUR_STATE_PASS)

$(FOUR_STATE_PASS): $(SYNTH_NETLIST) $(RTL_FILES) $(wildcard models/*.v) scripts/four_state.sh tests/four_state/four_state_tb.sv
	@rm -f $@
	scripts/four_state.sh
	@mkdir -p $(dir $@)
	@touch $@

# The same with the tracker's live bits left without reset, which must fail
four-state-fault: $(FOUR_STATE_PASS)
	scripts/four_state.sh --fault

# GDS of the final layout, merged with the kit's cell layouts
PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: gds views
gds: $(FINISH)/final.gds

$(FINISH)/final.gds: $(FINISH)/final.odb flow/gds.py | $(KIT)/kit.done
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) flow/gds.py $(FINISH)/final.def $@ > $(FINISH)/gds.log 2>&1 \
	  || { tail -20 $(FINISH)/gds.log; exit 1; }
	@grep "^gds: " $(FINISH)/gds.log

# Hand-off views: GDS, abstract, timing models and parasitics by corner, netlist, scan chains
# and standalone constraints by mode. VIEWS_FROM names the folder of the routed database, so
# that the views can also be made from a copy of it.
VIEWS        ?= build/views
VIEWS_FROM   ?= $(FINISH)
VIEWS_WORK   ?= $(BUILD)/views_work
VIEWS_FAULT  ?= $(VIEWS_WORK)/fault
TYPICAL_LIBS := $(call corner_libs,TT)
VIEWS_ENV     = VIEWS_DIR=$(VIEWS) VIEWS_WORK=$(VIEWS_WORK) VIEWS_DATABASE=$(VIEWS_FROM)/final.odb \
                VIEWS_DEF=$(VIEWS_FROM)/final.def VIEWS_SLOW_LIBS=$(KIT)/slow VIEWS_FAST_LIBS=$(KIT)/fast \
                VIEWS_TYPICAL_LIBS=$(VIEWS_WORK)/typical VIEWS_CONSTRAINTS=constraints
VIEWS_PARTS  := slow typical fast design func shift

.PHONY: views-fault port-table
views: $(VIEWS_WORK)/views.done

# Copy the kit's typical libraries, which the flow's own kit leaves out
$(VIEWS_WORK)/typical.done: $(TYPICAL_LIBS)
	rm -rf $(VIEWS_WORK)/typical
	mkdir -p $(VIEWS_WORK)/typical
	cp $(TYPICAL_LIBS) $(VIEWS_WORK)/typical/
	touch $@

# Write each corner in a session of its own, then the constraints, which read every corner
$(VIEWS_WORK)/views.done: $(VIEWS_FROM)/final.odb $(VIEWS_FROM)/final.gds flow/views.tcl scripts/check_views.tcl \
  constraints/func.sdc constraints/shift.sdc $(VIEWS_WORK)/typical.done | $(KIT)/kit.done
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp $(VIEWS_FROM)/final.gds $(VIEWS)/$(DESIGN).gds
	@for part in $(VIEWS_PARTS); do \
	  echo "views: $$part, log in $(VIEWS_WORK)/views_$$part.log"; \
	  $(VIEWS_ENV) VIEWS_PART=$$part $(PNR) -threads $(THREADS) -log $(VIEWS_WORK)/views_$$part.log flow/views.tcl \
	    > /dev/null 2>&1 || { tail -20 $(VIEWS_WORK)/views_$$part.log; exit 1; }; \
	  grep "^views: wrote" $(VIEWS_WORK)/views_$$part.log; \
	done
	$(VIEWS_ENV) VIEWS_CHECK=func $(PNR) -threads $(THREADS) -log $(VIEWS_WORK)/views_check.log scripts/check_views.tcl
	$(VIEWS_ENV) VIEWS_CHECK=shift $(PNR) -threads $(THREADS) -log $(VIEWS_WORK)/views_check_shift.log scripts/check_views.tcl
	touch $@

# The view check on a damaged copy of the views, which must fail: an obstruction over the
# first reserved M6 track, a slow model without its corner, and constraints that source a file
VIEWS_FAULT_LINES := "FAIL: abstract leaves M6 open on" "FAIL: ephraim_tld_slow.lib gives its corner" \
                     "FAIL: ephraim_tld_func.sdc sources no file"

views-fault: $(VIEWS_WORK)/views.done
	rm -rf $(VIEWS_FAULT)
	mkdir -p $(VIEWS_FAULT)
	for file in $(abspath $(VIEWS))/*; do ln -s $$file $(VIEWS_FAULT)/; done
	rm $(VIEWS_FAULT)/$(DESIGN).lef $(VIEWS_FAULT)/$(DESIGN)_slow.lib $(VIEWS_FAULT)/$(DESIGN)_func.sdc
	sed -e '/^  OBS/,/^  END/{' -e '/^ *LAYER M6 ;/a\     RECT  0 0.250 10.000 0.300 ;' -e '}' \
	  $(VIEWS)/$(DESIGN).lef > $(VIEWS_FAULT)/$(DESIGN).lef
	sed -e '/nom_voltage\|nom_temperature\|default_operating_conditions/d' -e '/^  operating_conditions/,/^  }/d' \
	  $(VIEWS)/$(DESIGN)_slow.lib > $(VIEWS_FAULT)/$(DESIGN)_slow.lib
	{ echo "source /opt/signoff/sdc.tcl"; cat $(VIEWS)/$(DESIGN)_func.sdc; } > $(VIEWS_FAULT)/$(DESIGN)_func.sdc
	printf '%s\n' $(VIEWS_FAULT_LINES) > $(VIEWS_FAULT).expect
	$(VIEWS_ENV) VIEWS_DIR=$(VIEWS_FAULT) VIEWS_CHECK=func scripts/expect_failure.sh $(VIEWS_WORK)/views_fault.log \
	  $(VIEWS_FAULT).expect -- $(PNR) -threads $(THREADS) scripts/check_views.tcl

# Die size and the port, supply, reserved-track, clock and scan tables of the integration notes,
# from the routed DEF and the views
port-table: $(VIEWS_WORK)/views.done
	$(VIEWS_ENV) PORT_TABLE_DOC=doc/integration.rst $(PNR) -threads $(THREADS) -log $(VIEWS_WORK)/port_table.log \
	  scripts/port_table.tcl

# Engineering change on the routed database
.PHONY: eco eco-gds check-spares check-spares-fault
ifneq ($(ECO),)
eco: $(ECO_BUILD)/final.odb
eco-gds: $(ECO_BUILD)/final.gds
$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v: $(ECO_BUILD)/final.odb ;

$(ECO_BUILD)/eco.sum: FORCE $(ECO_BASE)/final.odb $(SDC)
	$(call stamp,$(ECO_BASE)/final.def $(SDC) $(ECO_SCRIPTS) $(KIT)/inputs.sum,ECO_KIND=$(ECO_KIND))

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/eco.sum
	$(ECO_ENV) $(PNR) -threads $(THREADS) -log $(ECO_BUILD)/eco.log flow/eco.tcl > $(ECO_BUILD)/eco.out 2>&1 \
	  || { tail -20 $(ECO_BUILD)/eco.out; exit 1; }
	@grep "^eco: " $(ECO_BUILD)/eco.out

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb flow/gds.py | $(KIT)/kit.done
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) flow/gds.py $(ECO_BUILD)/final.def $@ > $(ECO_BUILD)/gds.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/gds.log; exit 1; }
	@grep "^gds: " $(ECO_BUILD)/gds.log
else
eco eco-gds:
	@echo "make: name the change, as in make eco ECO=NAME (see eco/README.rst)"
	@exit 1
endif

# Spare islands present, complete and unconnected, and the same with one island taken out
# and one spare input moved onto a register's data net, which must fail
check-spares: $(FINISH)/final.odb
	CHECK_DATABASE=$< CHECK_REPORT=$(FINISH)/spares.txt $(PNR) -threads $(THREADS) scripts/check_spares.tcl

check-spares-fault: $(FINISH)/final.odb
	@mkdir -p $(CHECKS)
	FAULT_KIND=spares FAULT_SOURCE=$< FAULT_DATABASE=$(CHECKS)/spares_fault.odb $(PNR) -threads $(THREADS) scripts/plant_fault.tcl
	CHECK_DATABASE=$(CHECKS)/spares_fault.odb CHECK_REPORT=$(CHECKS)/spares.txt scripts/expect_failure.sh \
	  $(CHECKS)/spares.log $(CHECKS)/spares_fault.odb.expect -- $(PNR) -threads $(THREADS) scripts/check_spares.tcl

# Layout checks on the routed and clock databases, and their planted faults
CHECKS := build/flow_checks
.PHONY: rule-report rule-report-fault slvt-share slvt-share-fault clock-skew clock-skew-fault

rule-report: $(FINISH)/final.odb
	CHECK_DATABASE=$< CHECK_REPORT=$(FINISH)/rule_report.txt $(PNR) -threads $(THREADS) scripts/rule_report.tcl

rule-report-fault: $(FINISH)/final.odb
	@mkdir -p $(CHECKS)
	FAULT_KIND=rules FAULT_SOURCE=$< FAULT_DATABASE=$(CHECKS)/rules_fault.odb $(PNR) -threads $(THREADS) scripts/plant_fault.tcl
	CHECK_DATABASE=$(CHECKS)/rules_fault.odb CHECK_REPORT=$(CHECKS)/rule_report.txt scripts/expect_failure.sh \
	  $(CHECKS)/rule_report.log $(CHECKS)/rules_fault.odb.expect -- $(PNR) -threads $(THREADS) scripts/rule_report.tcl

slvt-share: $(FINISH)/final.odb
	CHECK_DATABASE=$< CHECK_REPORT=$(FINISH)/slvt_share.txt $(PNR) -threads $(THREADS) scripts/slvt_share.tcl

slvt-share-fault: $(FINISH)/final.odb
	@mkdir -p $(CHECKS)
	FAULT_KIND=slvt FAULT_SOURCE=$< FAULT_DATABASE=$(CHECKS)/slvt_fault.odb $(PNR) -threads $(THREADS) scripts/plant_fault.tcl
	CHECK_DATABASE=$(CHECKS)/slvt_fault.odb CHECK_REPORT=$(CHECKS)/slvt_share.txt scripts/expect_failure.sh \
	  $(CHECKS)/slvt_share.log $(CHECKS)/slvt_fault.odb.expect -- $(PNR) -threads $(THREADS) scripts/slvt_share.tcl

clock-skew: $(BUILD)/cts.odb
	$(PNR) -threads $(THREADS) scripts/clock_skew.tcl

clock-skew-fault: $(BUILD)/cts.odb
	@mkdir -p $(CHECKS)
	FAULT_KIND=clock FAULT_SOURCE=$< FAULT_DATABASE=$(CHECKS)/clock_fault.odb $(PNR) -threads $(THREADS) scripts/plant_fault.tcl
	CHECK_DATABASE=$(CHECKS)/clock_fault.odb CHECK_REPORT=$(CHECKS)/clock_skew.txt scripts/expect_failure.sh \
	  $(CHECKS)/clock_skew.log $(CHECKS)/clock_fault.odb.expect -- $(PNR) -threads $(THREADS) scripts/clock_skew.tcl

# Whole sign-off: the layout to GDS, the sign-off command and the project's own checks
.PHONY: signoff
signoff:
	scripts/signoff.sh

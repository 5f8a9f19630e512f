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

export FLOW_KIT     := $(KIT)
export FLOW_RESULTS := $(BUILD)
export FLOW_THREADS := $(THREADS)
export FLOW_NETLIST := $(NETLIST)
export FLOW_SDC     := $(SDC)
export CHAINS

.PHONY: all kit floorplan place cts route picture check-floorplan signoff-early trunk-delay clean FORCE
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
CTS_SCRIPTS       := $(addprefix flow/,settings.tcl rules.tcl trunk.tcl timing.tcl cts.tcl) $(FLOW_HOOKS)
ROUTE_SCRIPTS     := $(addprefix flow/,settings.tcl rules.tcl timing.tcl route.tcl) $(FLOW_HOOKS)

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

floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/placed.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/final.odb

# Picture of the routed layout
picture: $(BUILD)/final.odb
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$(BUILD)/final.def FLOW_PICTURE=$(abspath $(BUILD)/layout.png) $(VIEWER) flow/picture.tcl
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
SCAN_NETLIST ?= $(BUILD)/final.v
.PHONY: scan-shift scan-shift-fault four-state four-state-fault
scan-shift:
	scripts/scan_shift.py $(SCAN_NETLIST)

# The same with one flop bypassed in a copy of the netlist, which must fail
scan-shift-fault:
	scripts/scan_shift.py --fault $(SCAN_NETLIST)

# Four-state run after reset, on the RTL and the synthesized netlist
four-state: $(SYNTH_NETLIST)
	scripts/four_state.sh

# The same with the tracker's live bits left without reset, which must fail
four-state-fault:
	scripts/four_state.sh --fault

# GDS of the final layout, merged with the kit's cell layouts
PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: gds views
gds: $(BUILD)/final.gds

$(BUILD)/final.gds: $(BUILD)/final.odb flow/gds.py | $(KIT)/kit.done
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) flow/gds.py $(BUILD)/final.def $@ > $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }
	@grep "^gds: " $(BUILD)/gds.log

# Hand-off views: abstract, timing models and parasitics by corner, netlist, constraints and GDS
VIEWS      ?= build/views
VIEWS_ENV  := VIEWS_DIR=$(VIEWS) VIEWS_DATABASE=$(BUILD)/final.odb VIEWS_DEF=$(BUILD)/final.def

views: $(BUILD)/views.done

$(BUILD)/views.done: $(BUILD)/final.odb $(BUILD)/final.gds flow/views.tcl scripts/check_views.tcl constraints/func.sdc constraints/shift.sdc | $(KIT)/kit.done
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp constraints/func.sdc constraints/shift.sdc $(VIEWS)/
	cp $(BUILD)/final.gds $(VIEWS)/$(DESIGN).gds
	$(VIEWS_ENV) VIEWS_PART=slow $(PNR) -threads $(THREADS) -log $(BUILD)/views_slow.log flow/views.tcl
	$(VIEWS_ENV) VIEWS_PART=fast $(PNR) -threads $(THREADS) -log $(BUILD)/views_fast.log flow/views.tcl
	$(VIEWS_ENV) VIEWS_PART=design $(PNR) -threads $(THREADS) -log $(BUILD)/views_design.log flow/views.tcl
	$(VIEWS_ENV) $(PNR) -threads $(THREADS) -log $(BUILD)/views_check.log scripts/check_views.tcl
	touch $@

# Layout checks on the routed and clock databases, and their planted faults
CHECKS := build/flow_checks
.PHONY: rule-report rule-report-fault slvt-share slvt-share-fault clock-skew clock-skew-fault

rule-report: $(BUILD)/final.odb
	$(PNR) -threads $(THREADS) scripts/rule_report.tcl

rule-report-fault: $(BUILD)/final.odb
	@mkdir -p $(CHECKS)
	FAULT_KIND=rules FAULT_SOURCE=$< FAULT_DATABASE=$(CHECKS)/rules_fault.odb $(PNR) -threads $(THREADS) scripts/plant_fault.tcl
	CHECK_DATABASE=$(CHECKS)/rules_fault.odb CHECK_REPORT=$(CHECKS)/rule_report.txt scripts/expect_failure.sh \
	  $(CHECKS)/rule_report.log $(CHECKS)/rules_fault.odb.expect -- $(PNR) -threads $(THREADS) scripts/rule_report.tcl

slvt-share: $(BUILD)/final.odb
	$(PNR) -threads $(THREADS) scripts/slvt_share.tcl

slvt-share-fault: $(BUILD)/final.odb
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

DESIGN ?= erc_slice
FLOW_BUILD ?= build/$(DESIGN)
FLOW_RTL ?= $(sort $(wildcard rtl/*.sv))
FLOW_PARAMETERS ?=
FLOW_THREADS ?= 8
FLOW_CLOCK_PS ?= 1250
FLOW_QUICK ?= 0
FLOW_TIMING_DRIVEN ?= 1

export DESIGN FLOW_BUILD FLOW_RTL FLOW_PARAMETERS FLOW_THREADS FLOW_CLOCK_PS FLOW_QUICK FLOW_TIMING_DRIVEN

FLOW_LOGS = $(FLOW_BUILD)/logs
FLOW_SETUP = flow/setup.tcl constraints/func.sdc
OPENROAD = openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)

.PHONY: synth floorplan place cts route final flow-clean

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: $(FLOW_BUILD)/3_place.odb
cts: $(FLOW_BUILD)/4_cts.odb
route: $(FLOW_BUILD)/5_route.odb
final: $(FLOW_BUILD)/6_final.odb

# A stage is redone when the contents of its inputs or the settings change, not their dates: each
# stage depends on a stamp whose digest is rewritten only when it differs.
FLOW_SETTINGS = $(DESIGN) $(FLOW_PARAMETERS) $(FLOW_QUICK) $(FLOW_TIMING_DRIVEN) $(FLOW_CLOCK_PS) $(FLOW_THREADS)
STAMPS = $(FLOW_BUILD)/stamps

define stamp
	@mkdir -p $(@D)
	@{ echo "$(FLOW_SETTINGS)"; cat $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE

$(STAMPS)/1_synth: $(FLOW_RTL) flow/synth.tcl FORCE
	$(stamp)

$(STAMPS)/2_floorplan: $(FLOW_BUILD)/1_synth.v $(FLOW_SETUP) flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl flow/layers.tcl FORCE
	$(stamp)

$(STAMPS)/3_place: $(FLOW_BUILD)/2_floorplan.odb $(FLOW_SETUP) flow/place.tcl flow/scan.tcl FORCE
	$(stamp)

$(STAMPS)/4_cts: $(FLOW_BUILD)/3_place.odb $(FLOW_SETUP) flow/cts.tcl FORCE
	$(stamp)

$(STAMPS)/5_route: $(FLOW_BUILD)/4_cts.odb $(FLOW_SETUP) flow/route.tcl FORCE
	$(stamp)

$(STAMPS)/6_final: $(FLOW_BUILD)/5_route.odb $(FLOW_SETUP) flow/final.tcl FORCE
	$(stamp)

$(FLOW_BUILD)/1_synth.v: $(STAMPS)/1_synth
	mkdir -p $(FLOW_LOGS) $(FLOW_BUILD)/reports
	yosys -q -l $(FLOW_LOGS)/1_synth.log -c flow/synth.tcl

$(FLOW_BUILD)/2_floorplan.odb: $(STAMPS)/2_floorplan
	$(OPENROAD) -log $(FLOW_LOGS)/2_floorplan.log flow/floorplan.tcl

$(FLOW_BUILD)/3_place.odb: $(STAMPS)/3_place
	$(OPENROAD) -log $(FLOW_LOGS)/3_place.log flow/place.tcl

$(FLOW_BUILD)/4_cts.odb: $(STAMPS)/4_cts
	$(OPENROAD) -log $(FLOW_LOGS)/4_cts.log flow/cts.tcl

$(FLOW_BUILD)/5_route.odb: $(STAMPS)/5_route
	$(OPENROAD) -log $(FLOW_LOGS)/5_route.log flow/route.tcl

$(FLOW_BUILD)/6_final.odb: $(STAMPS)/6_final
	$(OPENROAD) -log $(FLOW_LOGS)/6_final.log flow/final.tcl

flow-clean:
	rm -rf $(FLOW_BUILD)

# floorplan, pin, scan and Vt targets on the placed database
.PHONY: check-floorplan check-floorplan-faults
check-floorplan: $(FLOW_BUILD)/3_place.odb
	ODB=$< openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	ODB=$< openroad -no_init -no_splash -exit scripts/vt_share.tcl

# the check must fail on a database with known faults
check-floorplan-faults: $(FLOW_BUILD)/3_place.odb
	ODB=$< FAULTS_ODB=$(FLOW_BUILD)/faults.odb openroad -no_init -no_splash -exit tests/cases/floorplan_faults.tcl
	! ODB=$(FLOW_BUILD)/faults.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# CI: the flow to a legal placement without repair, its checks, and the early sign-off on it
.PHONY: flow-ci
flow-ci:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) place FLOW_QUICK=1 FLOW_TIMING_DRIVEN=0
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-floorplan
	signoff run signoff/erc_slice.toml --early $(FLOW_BUILD)/3_place.odb

# the flow's checks must stop on each planted fault
.PHONY: flow-faults
flow-faults: $(FLOW_BUILD)/2_floorplan.odb
	$(OPENROAD) -log $(FLOW_LOGS)/flow_faults.log tests/cases/flow_faults.tcl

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

$(FLOW_BUILD)/1_synth.v: $(FLOW_RTL) flow/synth.tcl
	mkdir -p $(FLOW_LOGS) $(FLOW_BUILD)/reports
	yosys -q -l $(FLOW_LOGS)/1_synth.log -c flow/synth.tcl

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/1_synth.v $(FLOW_SETUP) flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl
	$(OPENROAD) -log $(FLOW_LOGS)/2_floorplan.log flow/floorplan.tcl

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/2_floorplan.odb $(FLOW_SETUP) flow/place.tcl flow/scan.tcl
	$(OPENROAD) -log $(FLOW_LOGS)/3_place.log flow/place.tcl

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/3_place.odb $(FLOW_SETUP) flow/cts.tcl
	$(OPENROAD) -log $(FLOW_LOGS)/4_cts.log flow/cts.tcl

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/4_cts.odb $(FLOW_SETUP) flow/route.tcl
	$(OPENROAD) -log $(FLOW_LOGS)/5_route.log flow/route.tcl

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/5_route.odb $(FLOW_SETUP) flow/final.tcl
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

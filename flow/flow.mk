DESIGN ?= erc_slice
FLOW_BUILD ?= build/$(DESIGN)
FLOW_RTL ?= $(sort $(wildcard rtl/*.sv))
FLOW_PARAMETERS ?=
FLOW_THREADS ?= 8
# Detailed routing has its own pinned count: its memory is set by the design, not the threads, and
# it is the longest stage.
FLOW_ROUTE_THREADS ?= 12
# Iterations of the detailed router (0 to this one). On the padded placement the count fell to 30
# by iteration 8 and iteration 9 left the same 30, so the pass ends there and the closing stage and
# sign-off take what is left.
FLOW_ROUTE_ITERATIONS ?= 8
# The post-route repair stage's router goes two iterations further: both routings of the closing
# stage ended on one marker that iterations 7 and 8 left as it was, and such late iterations take
# under a minute.
FLOW_REPAIR_ROUTE_ITERATIONS ?= 10
# The closing stage (clock-pin, slew and hold repair on the extracted layout, then global and
# detailed routing of every net from fresh guides) can run between routing and the post-route
# repair stage. By default it does not: the repair stage takes the routing stage's database with the
# closing stage's margins and routes on the guides that the database holds, which saves one whole
# routing from fresh guides (the routing stage took 9,736 s in the run record Routing stage of the
# current tree).
FLOW_FIX ?= 0
# The post-route repair stage repairs on the extraction of the routed database, and routes every
# net again on the guides that the database holds (new nets on new guides).
FLOW_REPAIR ?= 1
FLOW_REPAIR_INPUT = $(if $(filter 1,$(FLOW_FIX)),5_3_fix,5_route)
FLOW_FINAL_INPUT = $(if $(filter 1,$(FLOW_REPAIR)),5_4_repair,$(FLOW_REPAIR_INPUT))
FLOW_CLOCK_PS ?= 1250
FLOW_QUICK ?= 0
FLOW_TIMING_DRIVEN ?= 1

export DESIGN FLOW_BUILD FLOW_RTL FLOW_PARAMETERS FLOW_THREADS FLOW_ROUTE_THREADS FLOW_ROUTE_ITERATIONS FLOW_REPAIR_ROUTE_ITERATIONS FLOW_REPAIR_INPUT FLOW_FINAL_INPUT FLOW_CLOCK_PS FLOW_QUICK FLOW_TIMING_DRIVEN

FLOW_LOGS = $(FLOW_BUILD)/logs
FLOW_SETUP = flow/setup.tcl constraints/func.sdc
OPENROAD = openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)

.PHONY: synth floorplan place cts route fix repair final gds flow-clean

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: $(FLOW_BUILD)/3_place.odb
cts: $(FLOW_BUILD)/4_cts.odb
route: $(FLOW_BUILD)/5_route.odb
fix: $(FLOW_BUILD)/5_3_fix.odb
repair: $(FLOW_BUILD)/5_4_repair.odb
final: $(FLOW_BUILD)/6_final.odb
gds: $(FLOW_BUILD)/6_final.gds

# A stage is redone when the contents of its inputs or the settings change, not their dates: each
# stage depends on a stamp whose digest is rewritten only when it differs.
FLOW_SETTINGS = $(DESIGN) $(FLOW_PARAMETERS) $(FLOW_QUICK) $(FLOW_TIMING_DRIVEN) $(FLOW_CLOCK_PS) $(FLOW_THREADS)
STAMPS = $(FLOW_BUILD)/stamps
# settings of one stage only (not a target-specific variable, which its prerequisites would inherit)
STAGE_SETTINGS_5_route = :route $(FLOW_ROUTE_THREADS) $(FLOW_ROUTE_ITERATIONS)
STAGE_SETTINGS_5_3_fix = :route $(FLOW_ROUTE_THREADS) $(FLOW_ROUTE_ITERATIONS)
STAGE_SETTINGS_5_4_repair = :route $(FLOW_ROUTE_THREADS) $(FLOW_REPAIR_ROUTE_ITERATIONS) :from $(FLOW_REPAIR_INPUT)
STAGE_SETTINGS_6_final = :from $(FLOW_FINAL_INPUT)

define stamp
	@mkdir -p $(@D)
	@{ echo "$(FLOW_SETTINGS)$(STAGE_SETTINGS_$(@F))"; cat $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE

$(STAMPS)/1_synth: $(FLOW_RTL) flow/synth.tcl FORCE
	$(stamp)

$(STAMPS)/2_floorplan: $(FLOW_BUILD)/1_synth.v $(FLOW_SETUP) flow/floorplan.tcl flow/scan.tcl flow/query.tcl flow/tie_rule.tcl flow/pdn.tcl flow/layers.tcl FORCE
	$(stamp)

$(STAMPS)/3_place: $(FLOW_BUILD)/2_floorplan.odb $(FLOW_SETUP) flow/place.tcl flow/scan.tcl flow/query.tcl flow/tie_rule.tcl FORCE
	$(stamp)

$(STAMPS)/4_cts: $(FLOW_BUILD)/3_place.odb $(FLOW_SETUP) flow/cts.tcl flow/clock.tcl flow/scan.tcl flow/query.tcl flow/tie_rule.tcl FORCE
	$(stamp)

$(STAMPS)/5_route: $(FLOW_BUILD)/4_cts.odb $(FLOW_SETUP) flow/route.tcl flow/query.tcl flow/tie_rule.tcl FORCE
	$(stamp)

$(STAMPS)/5_3_fix: $(FLOW_BUILD)/5_route.odb $(FLOW_SETUP) flow/fix.tcl flow/clock.tcl flow/clock_pins.tcl flow/extract.tcl flow/names.tcl flow/query.tcl flow/tie_rule.tcl FORCE
	$(stamp)

$(STAMPS)/5_4_repair: $(FLOW_BUILD)/$(FLOW_REPAIR_INPUT).odb $(FLOW_SETUP) flow/repair.tcl flow/clock.tcl flow/clock_pins.tcl flow/repair_route.tcl flow/repair_route.sh flow/repair_swap.tcl flow/extract.tcl flow/names.tcl flow/query.tcl flow/tie_rule.tcl FORCE
	$(stamp)

$(STAMPS)/6_final: $(FLOW_BUILD)/$(FLOW_FINAL_INPUT).odb $(FLOW_SETUP) flow/final.tcl flow/names.tcl flow/clock.tcl flow/clock_trim.tcl flow/extract.tcl FORCE
	$(stamp)

$(STAMPS)/6_final_gds: $(FLOW_BUILD)/6_final.odb FORCE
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
	FLOW_THREADS=$(FLOW_ROUTE_THREADS) openroad -no_init -no_splash -exit -threads $(FLOW_ROUTE_THREADS) \
	  -log $(FLOW_LOGS)/5_route.log flow/route.tcl

$(FLOW_BUILD)/5_3_fix.odb: $(STAMPS)/5_3_fix
	FLOW_THREADS=$(FLOW_ROUTE_THREADS) openroad -no_init -no_splash -exit -threads $(FLOW_ROUTE_THREADS) \
	  -log $(FLOW_LOGS)/5_3_fix.log flow/fix.tcl

# edits in one session, detailed routing in sessions of their own (flow/repair_route.sh), then the
# threshold-voltage swaps on the new routing's extraction
$(FLOW_BUILD)/5_4_repair.odb: $(STAMPS)/5_4_repair
	$(OPENROAD) -log $(FLOW_LOGS)/5_4_repair.log flow/repair.tcl
	sh flow/repair_route.sh $(FLOW_BUILD) $(FLOW_ROUTE_THREADS)
	$(OPENROAD) -log $(FLOW_LOGS)/5_4_repair_swap.log flow/repair_swap.tcl

$(FLOW_BUILD)/6_final.odb: $(STAMPS)/6_final
	$(OPENROAD) -log $(FLOW_LOGS)/6_final.log flow/final.tcl

# The layer map's LEF paths count from the DEF's folder: from anywhere else the stream loses its vias
# with only a warning. The memories have no layout and stay empty cells.
FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7
FLOW_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_PLATFORM)/lef/fakeram7_256x256.lef $(FLOW_PLATFORM)/lef/fakeregfile_128x64.lef
FLOW_CELL_GDS = $(foreach vt,R L SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# the final DEF of the build folder $(1) streamed to its 6_final.gds
define stream_gds
	mkdir -p $(1)/logs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --lef-files $(FLOW_LEFS) --reference-dir $(1)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(1)/6_final.def \
	  -rd in_files="$(FLOW_CELL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$(1)/6_final.gds \
	  -rd tech_file=$(1)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(1)/logs/6_final_gds.log
endef

$(FLOW_BUILD)/6_final.gds: $(STAMPS)/6_final_gds
	$(call stream_gds,$(FLOW_BUILD))

# hand-off views of a build folder, in its views folder
# The kit has one set of extraction rules, which sign-off uses at every corner, so the SPEF of each
# corner is the final stage's one extraction under that corner's name: the three files are equal.
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
view_files = $(addprefix $(1)/views/$(DESIGN),.gds .v .lef $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),_$(mode).sdc))
VIEW_SCRIPTS = flow/views.tcl flow/view_derates.tcl flow/corner_views.tcl

.PHONY: views base-views check-views check-views-fault
# make views writes the views of both revisions; base-views those of the base alone
views: base-views eco-views
base-views: $(call view_files,$(FLOW_BUILD))

%/views/$(DESIGN).gds: %/6_final.gds
	mkdir -p $(@D)
	cp $< $@
%/views/$(DESIGN).v: %/6_final.odb
	mkdir -p $(@D)
	cp $*/6_final.v $@
%/views/$(DESIGN).lef: %/6_final.odb
	mkdir -p $(@D)
	cp $*/$(DESIGN).lef $@
%/views/$(DESIGN)_SS.spef %/views/$(DESIGN)_TT.spef %/views/$(DESIGN)_FF.spef: %/6_final.odb
	mkdir -p $(@D)
	for corner in $(VIEW_CORNERS); do cp $*/6_final.spef $*/views/$(DESIGN)_$$corner.spef; done

# Liberty, one corner a session
%/views/$(DESIGN)_SS.lib: %/6_final.odb $(VIEW_SCRIPTS) constraints/func.sdc
	FLOW_BUILD=$* VIEW_CORNER=slow $(OPENROAD) -log $*/logs/views_slow.log flow/views.tcl
%/views/$(DESIGN)_TT.lib: %/6_final.odb $(VIEW_SCRIPTS) constraints/func.sdc
	FLOW_BUILD=$* VIEW_CORNER=typical $(OPENROAD) -log $*/logs/views_typical.log flow/views.tcl
%/views/$(DESIGN)_FF.lib: %/6_final.odb $(VIEW_SCRIPTS) constraints/func.sdc
	FLOW_BUILD=$* VIEW_CORNER=fast $(OPENROAD) -log $*/logs/views_fast.log flow/views.tcl

# constraints of each mode as read on the final layout
%/views/$(DESIGN)_func.sdc: %/6_final.odb $(VIEW_SCRIPTS) constraints/func.sdc
	FLOW_BUILD=$* VIEW_MODE=func $(OPENROAD) -log $*/logs/views_func.log flow/views.tcl
%/views/$(DESIGN)_shift.sdc: %/6_final.odb $(VIEW_SCRIPTS) constraints/shift.sdc
	FLOW_BUILD=$* VIEW_MODE=shift $(OPENROAD) -log $*/logs/views_shift.log flow/views.tcl

check-views: base-views
	VIEWS_BUILD=$(FLOW_BUILD) openroad -no_init -no_splash -exit -threads 4 scripts/check_views.tcl

# the check must fail on a LEF of the wrong size and a Liberty with a pin removed
check-views-fault: $(call view_files,$(FLOW_BUILD))
	VIEWS_BUILD=$(FLOW_BUILD) sh tests/cases/check_views_fault.sh

# picture of the final layout for the run records
.PHONY: layout-picture
layout-picture: $(FLOW_BUILD)/6_final.gds
	klayout -zz -rd gds=$< -rd png=runs/layout.png -rd width=1000 -r scripts/layout_picture.py

flow-clean:
	rm -rf $(FLOW_BUILD)

# floorplan, pin, scan and Vt targets on the placed database
.PHONY: check-floorplan check-floorplan-faults
check-floorplan: $(FLOW_BUILD)/3_place.odb
	ODB=$< openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	ODB=$< openroad -no_init -no_splash -exit scripts/vt_share.tcl

# the check must fail on a database with known faults, and name each one
check-floorplan-faults: $(FLOW_BUILD)/3_place.odb
	ODB=$< FAULTS_ODB=$(FLOW_BUILD)/faults.odb openroad -no_init -no_splash -exit tests/cases/floorplan_faults.tcl
	! ODB=$(FLOW_BUILD)/faults.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(FLOW_BUILD)/reports/floorplan_faults.txt
	cat $(FLOW_BUILD)/reports/floorplan_faults.txt
	grep -q '^FAIL .* is R180' $(FLOW_BUILD)/reports/floorplan_faults.txt
	grep -q '^FAIL lkp_valid is not on the north edge' $(FLOW_BUILD)/reports/floorplan_faults.txt
	grep -q '^FAIL [0-9]* scan flops are on no chain' $(FLOW_BUILD)/reports/floorplan_faults.txt
	grep -q '^FAIL synchronizer flop u_apb_bridge.u_request_sync.q_reg is a scan flop' $(FLOW_BUILD)/reports/floorplan_faults.txt
	grep -q '^FAIL synchronizer flop u_apb_bridge.u_request_sync.q_reg is on chain 0' $(FLOW_BUILD)/reports/floorplan_faults.txt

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

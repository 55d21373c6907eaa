ECO_BUILD = build/erc_slice_eco
ECO_SOURCE = $(ECO_BUILD)/src
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_PATCHES = eco/rtl.patch $(wildcard eco/bench.patch)
ECO_SPEC = doc/specification.rst
ECO_COPIED := $(sort $(shell find rtl tb models -type f)) design.json $(ECO_SPEC)
ECO_RTL := $(addprefix $(ECO_SOURCE)/,$(sort $(wildcard rtl/*.sv)))

.PHONY: eco-source eco-synth

eco-source: $(ECO_SOURCE)/design.json
eco-synth: $(ECO_BUILD)/1_synth.v

# the names of the copied files go into the stamp too, so that an added or renamed file redoes the copy
STAGE_SETTINGS_eco_source = :files $(ECO_COPIED)

$(ECO_STAMPS)/eco_source: $(ECO_COPIED) $(ECO_PATCHES) eco/eco.mk FORCE
	$(stamp)

$(ECO_STAMPS)/1_synth: $(ECO_RTL) flow/synth.tcl FORCE
	$(stamp)

# design.json of the copy, with every source, bench, spec and model path moved into the copy
define ECO_DESIGN_SCRIPT
import json, os, sys

design = json.load(open(sys.argv[1]))
root = sys.argv[2]

def moved(path):
    copy = os.path.join(root, path)
    if not os.path.exists(copy):
        sys.exit(f"{copy}: not in the patched copy")
    return copy

for group in (design, design["bench"]):
    for key in ("files", "inc", "data"):
        if key in group:
            group[key] = [moved(path) for path in group[key]]

for key in ("spec", "model"):
    if design[key] is not None:
        design[key] = moved(design[key])

json.dump(design, sys.stdout, indent=2)
print()
endef
export ECO_DESIGN_SCRIPT

# Hunks must match with no fuzz, and a patch that is already applied or leaves a reject fails.
# design.json of the copy is written from the base's last, so a failed patch leaves the target missing.
$(ECO_SOURCE)/design.json: $(ECO_STAMPS)/eco_source
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/$(dir $(ECO_SPEC))
	cp -R rtl tb models $(ECO_SOURCE)/
	cp $(ECO_SPEC) $(ECO_SOURCE)/$(ECO_SPEC)
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -d $(ECO_SOURCE) -i $(CURDIR)/$$patch --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- || exit 1; \
	done
	python3 -c "$$ECO_DESIGN_SCRIPT" design.json $(ECO_SOURCE) > $@.new
	mv $@.new $@

$(ECO_RTL): $(ECO_SOURCE)/design.json ;

# the base's synthesis script on the patched copy
$(ECO_BUILD)/1_synth.v: $(ECO_STAMPS)/1_synth
	mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	FLOW_BUILD=$(ECO_BUILD) FLOW_RTL="$(ECO_RTL)" yosys -q -l $(ECO_BUILD)/logs/1_synth.log -c flow/synth.tcl

# The ECO on the base revision's final database: the spares' connections and global routing of the
# changed nets in one session, detailed routing of those nets in others, then the base's final
# stage and stream on the ECO's build folder.
ECO_START ?= $(FLOW_BUILD)/6_final
ECO_LOGS = $(ECO_BUILD)/logs

.PHONY: eco-layout eco-views
eco-layout: $(ECO_BUILD)/6_final.gds
eco-views: $(call view_files,$(ECO_BUILD))

# the ECO routes only the nets that it changes, around the held wires, in sessions of 10 to 16 GB
ECO_ROUTE_THREADS ?= 8
STAGE_SETTINGS_5_eco = :route $(ECO_ROUTE_THREADS) $(FLOW_REPAIR_ROUTE_ITERATIONS)
STAGE_SETTINGS_eco_final = :from 5_eco

# the final stage writes the SPEF with the database
$(ECO_START).spef: $(ECO_START).odb ;

$(ECO_STAMPS)/5_eco: $(ECO_START).odb $(ECO_START).spef $(FLOW_SETUP) eco/eco.tcl eco/eco_route.sh eco/eco_route.tcl eco/eco_splice.py eco/eco_merge.tcl eco/eco_check.tcl eco/eco_markers.py eco/eco_repair.tcl eco/eco_util.tcl flow/query.tcl FORCE
	$(stamp)

$(ECO_STAMPS)/eco_final: $(ECO_BUILD)/5_eco.odb $(FLOW_SETUP) flow/final.tcl flow/names.tcl FORCE
	$(stamp)

$(ECO_STAMPS)/eco_gds: $(ECO_BUILD)/6_final.odb FORCE
	$(stamp)

$(ECO_BUILD)/5_eco.odb: $(ECO_STAMPS)/5_eco
	mkdir -p $(ECO_LOGS)
	ECO_START=$(ECO_START).odb ECO_START_SPEF=$(ECO_START).spef FLOW_BUILD=$(ECO_BUILD) \
	  $(OPENROAD) -log $(ECO_LOGS)/5_eco.log eco/eco.tcl
	sh eco/eco_route.sh $(ECO_BUILD) $(ECO_ROUTE_THREADS)

$(ECO_BUILD)/6_final.odb: $(ECO_STAMPS)/eco_final
	FLOW_BUILD=$(ECO_BUILD) FLOW_FINAL_INPUT=5_eco $(OPENROAD) -log $(ECO_LOGS)/6_final.log flow/final.tcl

$(ECO_BUILD)/6_final.gds: $(ECO_STAMPS)/eco_gds
	$(call stream_gds,$(ECO_BUILD))

# The views are written by the base's rules on the ECO's build folder.
.PHONY: eco-check-views
eco-check-views: eco-views
	VIEWS_BUILD=$(ECO_BUILD) openroad -no_init -no_splash -exit -threads 4 scripts/check_views.tcl

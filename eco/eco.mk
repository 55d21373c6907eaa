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

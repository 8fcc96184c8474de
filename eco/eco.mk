# release 3.1: the burst-end remedy as a functional ECO on release 3.0. The tree stays release
# 3.0's, and every change of the RTL, model, cases and tests is a patch in eco/, applied in order
# to a copy of the tracked files
ECO_BUILD := $(BUILD)/release31
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-source

eco-source: $(ECO_SOURCE)/.applied

# the copy follows the content of the tracked files and the patches, not their dates
$(ECO_BUILD)/source.sha: $(ECO_PATCHES) FORCE
	@mkdir -p $(@D)
	@{ git ls-files -z | grep -zv '^eco/' | xargs -0 sha256sum; sha256sum $(ECO_PATCHES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# a patch must apply exactly, without fuzz or offset, to the release's files
$(ECO_SOURCE)/.applied: $(ECO_BUILD)/source.sha
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	git ls-files -z | grep -zv '^eco/' | rsync -a --from0 --files-from=- ./ $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	    report=$$(patch -p1 -N --fuzz=0 -r - -d $(ECO_SOURCE) < $$patch 2>&1) || { echo "$$report"; exit 1; }; \
	    if echo "$$report" | grep -E 'offset|fuzz'; then echo "$$patch does not apply exactly"; exit 1; fi; \
	done
	touch $@

# the layout of release 3.1: the patched RTL synthesized as release 3.0 was, its netlist
# compared with release 3.0's final database, and the edits made on that database; each stage
# reruns when the content of its inputs changes
ECO_RTL = python3 -c 'import json; print(" ".join("$(ECO_SOURCE)/" + f for f in json.load(open("$(ECO_SOURCE)/design.json"))["files"]))'
ECO_FINAL := $(ECO_BUILD)/final
.PHONY: eco-synth eco-edits eco-layout eco-equiv eco-prove

eco-synth: $(ECO_SOURCE)/.applied
	$(MAKE) synth BUILD=$(ECO_BUILD) RTL_FILES="$$($(ECO_RTL))"

# inputs that the proof of an earlier round found different are copied whole in the next
ECO_FORCED := $(ECO_BUILD)/eco/forced.txt

eco-edits: eco-synth
	mkdir -p $(ECO_BUILD)/eco
	touch $(ECO_FORCED)
	$(MAKE) $(ECO_BUILD)/eco/edits.tcl

$(ECO_BUILD)/eco/inputs.sha: $(ECO_BUILD)/synth/$(DESIGN).v $(BUILD)/final/$(DESIGN).odb $(ECO_FORCED) flow/eco_diff.py \
    flow/eco_netlist.py FORCE
	$(call hash_inputs)

$(ECO_BUILD)/eco/edits.tcl: $(ECO_BUILD)/eco/inputs.sha
	ECO_FORCE=$(ECO_FORCED) python3 flow/eco_diff.py $(BUILD)/final/$(DESIGN).v $(ECO_BUILD)/synth/$(DESIGN).v $@ $(ECO_BUILD)/eco/diff.json \
	    $(SYNTH_LIBERTY) $(call stage_log,release31/eco,diff)

# on release 3.0's final database and sign-off wires, as make rebuilds them
$(ECO_FINAL)/inputs.sha: $(ECO_BUILD)/eco/edits.tcl $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).slow.spef \
    $(BUILD)/final/$(DESIGN).fast.spef $(BUILD)/place/scan_chains.txt flow/functional_eco.tcl $(FLOW_LIB) FORCE
	$(call hash_inputs)

$(ECO_FINAL)/$(DESIGN).odb: $(ECO_FINAL)/inputs.sha
	BUILD_DIR=$(ECO_BUILD) ECO_BASE=$(BUILD)/final ECO_SPEF=$(BUILD)/final/$(DESIGN) \
	    ECO_EDITS=$(ECO_BUILD)/eco/edits.tcl ECO_OUT=$(ECO_BUILD)/eco ECO_CHAINS=$(BUILD)/place/scan_chains.txt \
	    $(PNR) flow/functional_eco.tcl $(call stage_log,release31/eco,layout)
	mkdir -p $(ECO_BUILD)/place
	cp $(ECO_BUILD)/eco/scan_chains.txt $(ECO_BUILD)/place/scan_chains.txt

$(ECO_FINAL)/$(DESIGN).spef: $(ECO_FINAL)/$(DESIGN).odb flow/extract.tcl
	$(call EXTRACT,$(ECO_FINAL)/$(DESIGN).def,$@) $(call stage_log,release31/final,extract)

$(ECO_FINAL)/$(DESIGN).%.spef: $(ECO_FINAL)/$(DESIGN).spef
	$(call corner_spef,$<,$*,$@)

$(ECO_FINAL)/report.txt: $(ECO_FINAL)/$(DESIGN).slow.spef $(ECO_FINAL)/$(DESIGN).fast.spef flow/final_report.tcl
	BUILD_DIR=$(ECO_BUILD) FINAL_SPEF=$(ECO_FINAL)/$(DESIGN) $(PNR) flow/final_report.tcl $(call stage_log,release31/final,report)

$(ECO_FINAL)/$(DESIGN).gds: $(ECO_FINAL)/$(DESIGN).odb flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py $(ECO_FINAL)/$(DESIGN).def $@ $(DESIGN) $(call stage_log,release31/final,merge_gds)

eco-layout: eco-edits
	$(MAKE) $(ECO_FINAL)/$(DESIGN).gds $(ECO_FINAL)/report.txt

# the ECO's netlist against the patched RTL, through the patched synthesis
eco-equiv: eco-layout
	$(MAKE) equiv BUILD=$(ECO_BUILD) RTL_FILES="$$($(ECO_RTL))" EQUIV_NETLIST=$(ECO_FINAL)/$(DESIGN).v

# rounds of layout and proof: the registers that a failed proof names get their whole cones in
# the next round, until the proof passes, a round names nothing new, or the rounds run out
ECO_ROUNDS ?= 5
eco-prove:
	rm -f $(ECO_FORCED)
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	    echo "eco round $$round"; \
	    $(MAKE) eco-equiv && exit 0; \
	    $(MAKE) equiv-points BUILD=$(ECO_BUILD) EQUIV_POINTS_FILE=$(abspath $(ECO_FORCED)) || exit 1; \
	done; \
	echo "eco: not proved after $(ECO_ROUNDS) rounds"; exit 1

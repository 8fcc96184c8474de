# the tracked files with a change applied: every patch must apply exactly, without fuzz or offset
define apply_patches
rm -rf $(1)
mkdir -p $(1)
git ls-files -z | grep -zv '^eco/' | rsync -a --from0 --files-from=- ./ $(1)/
for patch in $(2); do \
    report=$$(patch -p1 -N --fuzz=0 -r - -d $(1) < $$patch 2>&1) || { echo "$$report"; exit 1; }; \
    if echo "$$report" | grep -E 'offset|fuzz'; then echo "$$patch does not apply exactly"; exit 1; fi; \
done
touch $(1)/.applied
endef

# the copy follows the content of the tracked files and the patches, not their dates
define source_digest
@mkdir -p $(@D)
@{ git ls-files -z | grep -zv '^eco/' | xargs -0 sha256sum; $(if $(1),sha256sum $(1);) } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

source_rtl = python3 -c 'import json; print(" ".join("$(1)/" + f for f in json.load(open("$(1)/design.json"))["files"]))'

# all-layer form: the patches in eco/ on the release's tree, synthesized, matched cone by cone
# against the release's final netlist and copied into its database as new, placed cells
ECO_BUILD := $(BUILD)/eco_all
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-source

eco-source: $(ECO_SOURCE)/.applied

$(ECO_BUILD)/source.sha: $(ECO_PATCHES) FORCE
	$(call source_digest,$(ECO_PATCHES))

$(ECO_SOURCE)/.applied: $(ECO_BUILD)/source.sha
	$(call apply_patches,$(ECO_SOURCE),$(ECO_PATCHES))

ECO_RTL = $(call source_rtl,$(ECO_SOURCE))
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
	    $(SYNTH_LIBERTY) $(call stage_log,eco_all/eco,diff)

# on the release's final database and sign-off wires, as make rebuilds them
$(ECO_FINAL)/inputs.sha: $(ECO_BUILD)/eco/edits.tcl $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).slow.spef \
    $(BUILD)/final/$(DESIGN).fast.spef $(BUILD)/place/scan_chains.txt flow/functional_eco.tcl $(FLOW_LIB) FORCE
	$(call hash_inputs)

$(ECO_FINAL)/$(DESIGN).odb: $(ECO_FINAL)/inputs.sha
	BUILD_DIR=$(ECO_BUILD) ECO_BASE=$(BUILD)/final ECO_SPEF=$(BUILD)/final/$(DESIGN) \
	    ECO_EDITS=$(ECO_BUILD)/eco/edits.tcl ECO_OUT=$(ECO_BUILD)/eco ECO_CHAINS=$(BUILD)/place/scan_chains.txt \
	    $(PNR) flow/functional_eco.tcl $(call stage_log,eco_all/eco,layout)
	mkdir -p $(ECO_BUILD)/place
	cp $(ECO_BUILD)/eco/scan_chains.txt $(ECO_BUILD)/place/scan_chains.txt

$(ECO_FINAL)/$(DESIGN).spef: $(ECO_FINAL)/$(DESIGN).odb flow/extract.tcl
	$(call EXTRACT,$(ECO_FINAL)/$(DESIGN).def,$@) $(call stage_log,eco_all/final,extract)

$(ECO_FINAL)/$(DESIGN).%.spef: $(ECO_FINAL)/$(DESIGN).spef
	$(call corner_spef,$<,$*,$@)

$(ECO_FINAL)/report.txt: $(ECO_FINAL)/$(DESIGN).slow.spef $(ECO_FINAL)/$(DESIGN).fast.spef flow/final_report.tcl
	BUILD_DIR=$(ECO_BUILD) FINAL_SPEF=$(ECO_FINAL)/$(DESIGN) $(PNR) flow/final_report.tcl $(call stage_log,eco_all/final,report)

$(ECO_FINAL)/$(DESIGN).gds: $(ECO_FINAL)/$(DESIGN).odb flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py $(ECO_FINAL)/$(DESIGN).def $@ $(DESIGN) $(call stage_log,eco_all/final,merge_gds)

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

# metal-only form: a hand-written edit list carried on the spare cells of the final database,
# with every other cell and wire left as it is
DRILL ?= control
DRILL_BUILD := $(BUILD)/drills/$(DRILL)
DRILL_SOURCE := $(DRILL_BUILD)/source
DRILL_FINAL := $(DRILL_BUILD)/final
DRILL_PATCH := eco/drills/$(DRILL)/change.patch
DRILL_EDITS ?= eco/drills/$(DRILL)/edits.txt
DRILL_BASE ?= $(BUILD)/final
DRILL_SPARES ?= flow/$(DESIGN)/spares.csv
DRILL_JOBS ?= 4
DRILL_CHECKS := frozen,equiv,rtl,structure,crossings,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,placement,macros,grid,routing,antenna,drc,lvs

.PHONY: drill drill-source drill-synth drill-layout drill-equiv drill-signoff

drill-source: $(DRILL_SOURCE)/.applied

$(DRILL_BUILD)/source.sha: $(DRILL_PATCH) FORCE
	$(call source_digest,$(DRILL_PATCH))

# sign-off reads a design's files from the project's root, so the drill's design.json names the
# changed copy's RTL by its path from there
$(DRILL_SOURCE)/.applied: $(DRILL_BUILD)/source.sha
	$(call apply_patches,$(DRILL_SOURCE),$(DRILL_PATCH))
	python3 -c 'import json; d = json.load(open("$(DRILL_SOURCE)/design.json")); \
	    d["files"] = ["$(DRILL_SOURCE)/" + f for f in d["files"]]; json.dump(d, open("$(DRILL_BUILD)/design.json", "w"), indent=2)'

# the changed RTL synthesized as the release was, which sign-off's equivalence takes as its
# reference; with DRILL_LIKE=1 the operators are built as in the release's synthesis, where a fresh
# build of an unchanged unit's arithmetic leaves points that the proof cannot decide
DRILL_LIKE ?=
DRILL_CHOICES := $(BUILD)/synth/choices.txt

$(DRILL_CHOICES): $(BUILD)/synth/$(DESIGN).v

drill-synth: $(DRILL_SOURCE)/.applied $(if $(DRILL_LIKE),$(DRILL_CHOICES))
	$(MAKE) synth BUILD=$(DRILL_BUILD) RTL_FILES="$$($(call source_rtl,$(DRILL_SOURCE)))" \
	    $(if $(DRILL_LIKE),SYNTH_LIKE=$(abspath $(DRILL_CHOICES)))

$(DRILL_FINAL)/inputs.sha: $(DRILL_EDITS) $(DRILL_BASE)/$(DESIGN).odb $(DRILL_BASE)/$(DESIGN).slow.spef \
    $(DRILL_BASE)/$(DESIGN).fast.spef $(DRILL_SPARES) flow/eco_spares.tcl $(FLOW_LIB) FORCE
	$(call hash_inputs)

$(DRILL_FINAL)/$(DESIGN).odb: $(DRILL_FINAL)/inputs.sha
	ECO_STEP=edit ECO_BASE=$(DRILL_BASE) ECO_EDITS=$(DRILL_EDITS) ECO_SPARES=$(DRILL_SPARES) ECO_OUT=$(DRILL_FINAL) \
	    $(PNR) flow/eco_spares.tcl $(call stage_log,drills/$(DRILL)/final,edit)

$(DRILL_FINAL)/$(DESIGN).spef: $(DRILL_FINAL)/$(DESIGN).odb flow/extract.tcl
	$(call EXTRACT,$(DRILL_FINAL)/$(DESIGN).def,$@) $(call stage_log,drills/$(DRILL)/final,extract)

$(DRILL_FINAL)/$(DESIGN).%.spef: $(DRILL_FINAL)/$(DESIGN).spef
	$(call corner_spef,$<,$*,$@)

$(DRILL_FINAL)/report.txt: $(DRILL_FINAL)/$(DESIGN).slow.spef $(DRILL_FINAL)/$(DESIGN).fast.spef flow/eco_spares.tcl
	ECO_STEP=report ECO_OUT=$(DRILL_FINAL) $(PNR) flow/eco_spares.tcl $(call stage_log,drills/$(DRILL)/final,report)

$(DRILL_FINAL)/$(DESIGN).gds: $(DRILL_FINAL)/$(DESIGN).odb flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py $(DRILL_FINAL)/$(DESIGN).def $@ $(DESIGN) $(call stage_log,drills/$(DRILL)/final,merge_gds)

drill-layout: $(DRILL_FINAL)/$(DESIGN).gds $(DRILL_FINAL)/report.txt

drill: drill-synth
	$(MAKE) drill-layout

# the project's own two-job proof of the drill's netlist, through the changed RTL's synthesis
drill-equiv:
	$(MAKE) equiv BUILD=$(DRILL_BUILD) RTL_FILES="$$($(call source_rtl,$(DRILL_SOURCE)))" EQUIV_NETLIST=$(DRILL_FINAL)/$(DESIGN).v

# the drill's own judgement, against the final database it started from; never part of make test
drill-signoff:
	signoff run signoff/drill.toml -D drill=$(DRILL) -D build=$(BUILD) -D base=$(DRILL_BASE) --only $(DRILL_CHECKS) \
	    --out $(DRILL_BUILD)/signoff -j $(DRILL_JOBS)

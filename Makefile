DESIGN := mignonette_eq
BUILD ?= build
THREADS ?= 8

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_CELL_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACROS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC ?= constraints/func.sdc
FLOW_DIR := flow
DESIGN_SETUP := flow/$(DESIGN)/setup.tcl
include tools/tools.mk
include tools/equiv.mk
include scripts/checks.mk
include scripts/views.mk
include eco/eco.mk
include tests/test.mk
FLOW_LIB := $(wildcard flow/lib/*.tcl) $(DESIGN_SETUP)

# synthesis settings
export DESIGN THREADS FLOW_SDC FLOW_DIR DESIGN_SETUP RTL_FILES
export BUILD_DIR := $(BUILD)
export SYNTH_OUT := $(BUILD)/synth
export SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN).v
export SYNTH_SDC := constraints/synth.sdc
export SYNTH_LIBERTY := $(SLOW_CELL_LIB) $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
export TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
export SC_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export MACRO_LEFS := $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lef/$(m).lef)
export SYNTH_DONT_USE := sg13g2_sdf* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2
export SYNTH_KEEP_MODULES := registers ingest estimator factorizer whitener prefilter trellis traceback state_unit
export SDC_HELPER_DIR := /opt/signoff

.PHONY: flow synth floorplan place cts route eco finish handoff image picture check-floorplan spare-list spare-list-check clean-flow FORCE

flow: finish

# a stage reruns when the content of its inputs or settings changes, not their dates
define hash_inputs
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define stage_log
2>&1 | tee $(BUILD)/$(1)/$(2).log; test $${PIPESTATUS[0]} -eq 0
endef
SHELL := /bin/bash

# synthesis
synth: $(SYNTH_NETLIST)

$(BUILD)/synth/inputs.sha: $(RTL_FILES) $(FLOW_SDC) $(SYNTH_SDC) tools/synth.tcl FORCE
	$(call hash_inputs,$(SYNTHESIZE) $(TECH_LEF) $(SYNTH_DONT_USE) $(SYNTH_KEEP_MODULES))

$(SYNTH_NETLIST): $(BUILD)/synth/inputs.sha
	rm -rf $(BUILD)/synth/stages
	$(SYNTHESIZE) $(call stage_log,synth,synth)

# floorplan, scan swap and power grid
floorplan: $(BUILD)/floorplan/$(DESIGN).odb

# the option of the floorplan, when given in the environment, is part of the stage's inputs
$(BUILD)/floorplan/inputs.sha: $(SYNTH_NETLIST) $(FLOW_SDC) $(FLOW_LIB) flow/floorplan.tcl flow/scan_swap.tcl flow/power.tcl $(PIN_LIST) FORCE
	$(call hash_inputs,$(FLOORPLAN_OPTION))

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha
	$(PNR) flow/floorplan.tcl $(call stage_log,floorplan,floorplan)
	$(PNR) flow/power.tcl $(call stage_log,floorplan,power)

# placement, scan stitching and repair
place: $(BUILD)/place/$(DESIGN).odb

$(BUILD)/place/inputs.sha: $(BUILD)/floorplan/$(DESIGN).odb $(FLOW_SDC) $(FLOW_LIB) flow/place.tcl flow/port_buffers.tcl flow/sram_registers.tcl flow/spare_cells.tcl flow/scan_stitch.tcl $(PLACE_HOOK) FORCE
	$(call hash_inputs)

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha
	$(PNR) flow/place.tcl $(call stage_log,place,place)

# clock tree
cts: $(BUILD)/cts/$(DESIGN).odb

$(BUILD)/cts/inputs.sha: $(BUILD)/place/$(DESIGN).odb $(FLOW_SDC) $(FLOW_LIB) flow/clock.tcl $(CLOCK_HOOK) FORCE
	$(call hash_inputs)

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.sha
	$(PNR) flow/clock.tcl $(call stage_log,cts,cts)

# global and detailed routing
route: $(BUILD)/route/$(DESIGN).odb

$(BUILD)/route/inputs.sha: $(BUILD)/cts/$(DESIGN).odb $(FLOW_SDC) $(FLOW_LIB) flow/route.tcl FORCE
	$(call hash_inputs)

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sha
	$(PNR) flow/route.tcl $(call stage_log,route,route)

# repair of the last misses on the routed design, on the router's own extraction
eco: $(BUILD)/final/$(DESIGN).odb

$(BUILD)/eco/inputs.sha: $(BUILD)/route/$(DESIGN).odb $(FLOW_SDC) $(FLOW_LIB) flow/eco.tcl $(ECO_HOOK) FORCE
	$(call hash_inputs)

$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/eco/inputs.sha
	$(PNR) flow/eco.tcl $(call stage_log,eco,eco)

# sign-off's extraction of a layout, by the open tools
EXTRACT = EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) openroad -exit flow/extract.tcl

$(BUILD)/eco/$(DESIGN).spef: $(BUILD)/eco/$(DESIGN).odb flow/extract.tcl
	$(call EXTRACT,$(BUILD)/eco/$(DESIGN).def,$@) $(call stage_log,eco,extract)

# the kit's rules are nominal, so the slow and fast corners take 12% more and less capacitance,
# as sign-off gives them
CORNER_CAPACITANCE_slow := 1.12
CORNER_CAPACITANCE_fast := 0.88
define corner_spef
head -40 $(1) | grep -q '^\*C_UNIT 1 PF$$'
sed -e '1,40s/^\*C_UNIT 1 PF$$/*C_UNIT $(CORNER_CAPACITANCE_$(2)) PF/' $(1) > $(3)
endef

$(BUILD)/eco/$(DESIGN).%.spef: $(BUILD)/eco/$(DESIGN).spef
	$(call corner_spef,$<,$*,$@)

# the misses that sign-off's extraction shows, repaired, then the final database and its wires
$(BUILD)/final/inputs.sha: $(BUILD)/eco/$(DESIGN).odb $(BUILD)/eco/$(DESIGN).slow.spef $(BUILD)/eco/$(DESIGN).fast.spef \
    $(FLOW_SDC) $(FLOW_LIB) flow/final.tcl flow/port_buffers.tcl FORCE
	$(call hash_inputs)

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/inputs.sha
	ECO_SPEF=$(BUILD)/eco/$(DESIGN) $(PNR) flow/final.tcl $(call stage_log,final,final)

$(BUILD)/final/$(DESIGN).spef: $(BUILD)/final/$(DESIGN).odb flow/extract.tcl
	$(call EXTRACT,$(BUILD)/final/$(DESIGN).def,$@) $(call stage_log,final,extract)

$(BUILD)/final/$(DESIGN).%.spef: $(BUILD)/final/$(DESIGN).spef
	$(call corner_spef,$<,$*,$@)

$(BUILD)/final/report.txt: $(BUILD)/final/$(DESIGN).slow.spef $(BUILD)/final/$(DESIGN).fast.spef flow/final_report.tcl
	FINAL_SPEF=$(BUILD)/final/$(DESIGN) $(PNR) flow/final_report.tcl $(call stage_log,final,report)

# GDS
finish: $(BUILD)/final/$(DESIGN).gds $(BUILD)/final/report.txt

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).odb flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py $(BUILD)/final/$(DESIGN).def $@ $(DESIGN) $(call stage_log,final,merge_gds)

# hand-off views of the final layout: GDS, abstract, netlist, parasitics, constraints by mode
# and a timing model a corner; the models' constraints leave out the driving cell
HANDOFF := $(BUILD)/handoff
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(DESIGN),.gds .lef .v _slow.spef _fast.spef .func.sdc .shift.sdc _slow.lib _fast.lib)
HANDOFF_REPORTS := $(addprefix $(HANDOFF)/$(DESIGN),.loop_report.txt .clock_slow.txt .clock_fast.txt .scan_chains.txt)
handoff: $(HANDOFF_VIEWS) $(HANDOFF_REPORTS)

$(HANDOFF)/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN)_%.spef: $(BUILD)/final/$(DESIGN).%.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v &: $(BUILD)/final/$(DESIGN).odb flow/handoff.tcl
	@mkdir -p $(HANDOFF)
	HANDOFF_VIEW=layout $(PNR) flow/handoff.tcl $(call stage_log,handoff,layout)

$(HANDOFF)/$(DESIGN).%.sdc: $(BUILD)/final/$(DESIGN).odb constraints/%.sdc flow/handoff.tcl
	@mkdir -p $(@D)
	HANDOFF_VIEW=sdc_$* HANDOFF_SDC=constraints/$*.sdc $(PNR) flow/handoff.tcl $(call stage_log,handoff,sdc_$*)

# written again on every call and replaced only when its content changes, so the models
# follow the constraints' content and not their date
$(HANDOFF)/model.sdc: constraints/func.sdc FORCE
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF)/$(DESIGN)_%.spef $(HANDOFF)/model.sdc flow/handoff.tcl flow/reset_arcs.py
	HANDOFF_VIEW=lib_$* HANDOFF_SDC=$(HANDOFF)/model.sdc $(PNR) flow/handoff.tcl $(call stage_log,handoff,lib_$*)
	python3 flow/reset_arcs.py $(HANDOFF)/$(DESIGN)_$*.model.lib $(HANDOFF)/$(DESIGN)_$*.reset_latency.txt $@

# the loops of the final layout and its clock tree at each corner, on the final wires
FINAL_SPEF_PAIRS := slow=$(BUILD)/final/$(DESIGN).slow.spef fast=$(BUILD)/final/$(DESIGN).fast.spef

$(HANDOFF)/$(DESIGN).loop_report.txt: $(BUILD)/final/$(DESIGN).slow.spef $(BUILD)/final/$(DESIGN).fast.spef \
    constraints/func.sdc scripts/loop_report.tcl
	@mkdir -p $(@D)
	LOOP_DEF=$(BUILD)/final/$(DESIGN).def LOOP_SPEF='$(FINAL_SPEF_PAIRS)' LOOP_SDC=constraints/func.sdc LOOP_REPORT=$@ \
	    $(PNR) scripts/loop_report.tcl $(call stage_log,handoff,loop_report)

$(HANDOFF)/$(DESIGN).clock_%.txt: $(BUILD)/final/$(DESIGN).%.spef constraints/func.sdc scripts/clock_report.tcl
	@mkdir -p $(@D)
	CLOCK_DEF=$(BUILD)/final/$(DESIGN).def CLOCK_SPEF='$*=$<' CLOCK_CORNER=$* CLOCK_SDC=constraints/func.sdc CLOCK_REPORT=$@ \
	    $(PNR) scripts/clock_report.tcl $(call stage_log,handoff,clock_$*)

# scan chains in shift order, from scan_in to scan_out
$(HANDOFF)/$(DESIGN).scan_chains.txt: $(BUILD)/place/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

# pictures
image: $(BUILD)/place/placed.png $(BUILD)/final/layout.png

$(BUILD)/place/placed.png: $(BUILD)/place/$(DESIGN).odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/place/$(DESIGN).def IMAGE_PNG=$@ openroad -exit flow/image.tcl

$(BUILD)/final/layout.png: $(BUILD)/final/$(DESIGN).gds flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/final/$(DESIGN).def IMAGE_PNG=$@ openroad -exit flow/image.tcl

# the README's picture of the routed block, 3 um a pixel
picture: runs/layout.png

runs/layout.png: $(BUILD)/final/$(DESIGN).gds flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/final/$(DESIGN).def IMAGE_PNG=$@ IMAGE_RESOLUTION=3.0 openroad -exit flow/image.tcl

# floorplan and scan targets on the placed design
CHECK_DEF ?= $(BUILD)/place/$(DESIGN).def
check-floorplan: $(CHECK_DEF)
	CHECK_DEF=$(CHECK_DEF) CHECK_CHAINS=$(BUILD)/place/scan_chains.txt openroad -exit flow/check_floorplan.tcl

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/route $(BUILD)/eco $(BUILD)/final $(BUILD)/handoff

# the signal pins as release 4.1 placed them, which later layouts keep for the chip's sake; the
# list is written once from that release's final DEF and never from the layout that reads it
PIN_LIST := flow/$(DESIGN)/pins.csv
.PHONY: pin-list
pin-list: flow/pin_list.tcl
	test -n "$(PIN_DEF)" -a -n "$(PIN_SOURCE)"
	PIN_DEF=$(PIN_DEF) PIN_SOURCE="$(PIN_SOURCE)" PIN_LIST=$(PIN_LIST) openroad -exit flow/pin_list.tcl

# the spare cells of the final layout, the list that the ECO stage reads; the committed copy
# must be the one that the layout gives
SPARE_LIST := flow/$(DESIGN)/spares.csv
spare-list: $(BUILD)/final/$(DESIGN).odb $(BUILD)/place/scan_chains.txt flow/spare_list.tcl
	SPARE_DEF=$(BUILD)/final/$(DESIGN).def SPARE_CHAINS=$(BUILD)/place/scan_chains.txt SPARE_LIST=$(SPARE_LIST) \
	    openroad -exit flow/spare_list.tcl

spare-list-check: $(BUILD)/final/$(DESIGN).odb $(BUILD)/place/scan_chains.txt flow/spare_list.tcl
	SPARE_DEF=$(BUILD)/final/$(DESIGN).def SPARE_CHAINS=$(BUILD)/place/scan_chains.txt SPARE_LIST=$(BUILD)/final/spares.csv \
	    openroad -exit flow/spare_list.tcl
	diff $(BUILD)/final/spares.csv $(SPARE_LIST)

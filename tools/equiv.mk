# equivalence of the final netlist with the RTL: eqcheck 0.14.0, reference by gatesyn 0.19.0
EQUIV_NETLIST ?= $(BUILD)/final/$(DESIGN).v
EQUIV_SYNTH_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_STAGES ?= $(BUILD)/synth/stages
EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 900
EQUIV_REPORT ?= $(BUILD)/reports/equiv.txt

# eqcheck refuses a path through a symbolic link and inputs in its own folder
EQUIV_DIR = $(shell realpath -m $(BUILD))/equiv

EQUIV_MACRO_LIBERTY := $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
empty :=
space := $(empty) $(empty)
comma := ,
yaml_list = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(1))))

EQUIV_FILL = -e "s|@DESIGN@|$(DESIGN)|" \
  -e "s|@LIBERTY@|$(call yaml_list,$(SLOW_CELL_LIB) $(EQUIV_MACRO_LIBERTY))|" \
  -e "s|@HINTS@|$(call yaml_list,$(realpath $(EQUIV_STAGES)))|" \
  -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|"

# scan_out is tied low in the RTL and stitched by the flow, so it leaves both netlists; the proof
# pairs registers one to one, so the spare flops that no fix has taken leave the layout netlist,
# with their Q tied low, because in functional mode that Q reaches only a deselected SCD pin
EQUIV_STRIP_SCAN = sed -E -z -e 's/,\s*scan_out\s*\)/)/' -e 's/\(\s*scan_out\s*,/(/' -e 's/,\s*scan_out\s*,/,/' \
  -e 's/output\s*\[15:0\]\s*scan_out;/wire [15:0] scan_out;/'

# one proof from its job template; only exit 0 passes
define equiv_proof
sed $(EQUIV_FILL) tools/equiv_$(1).yaml > $(EQUIV_DIR)/$(1).yaml
cd $(EQUIV_DIR) && $(EQCHECK) $(1).yaml > out/$(1).txt 2>&1; status=$$?; \
  { echo "$(1): exit $$status after $$SECONDS s"; \
    grep -E '\] (Verdict|diagnosis)' out/$(1).txt | sed 's/^.*\[eqcheck\] /  /'; echo; } | tee -a $(abspath $(EQUIV_REPORT)); \
  exit $$status
endef

.PHONY: equiv equiv-points

# the compare points of a failed layout proof, added to the list that an ECO's next round forces
equiv-points:
	python3 tools/proof_points.py $(EQUIV_DIR)/out/layout.json $(EQUIV_POINTS_FILE)

equiv: tools/equiv_rtl.yaml tools/equiv_layout.yaml
	ls $(EQUIV_NETLIST) $(EQUIV_SYNTH_NETLIST) $(EQUIV_STAGES)/ladder.txt > /dev/null
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in $(EQUIV_DIR)/out $(dir $(EQUIV_REPORT))

	$(EQ_REFERENCE) $(foreach lib,$(EQUIV_MACRO_LIBERTY),--lib $(lib)) --threads $(EQUIV_THREADS) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
	$(EQUIV_STRIP_SCAN) $(EQUIV_SYNTH_NETLIST) > $(EQUIV_DIR)/in/synth.v
	$(EQUIV_STRIP_SCAN) $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net_spares.v
	python3 tools/strip_spare_flops.py $(EQUIV_DIR)/in/net_spares.v $(EQUIV_DIR)/in/net.v
	! grep -q 'output.*scan_out' $(EQUIV_DIR)/in/synth.v $(EQUIV_DIR)/in/net.v

	printf 'rtl     %s\nsynth   %s\nlayout  %s\n\n' "$(RTL_FILES)" $(realpath $(EQUIV_SYNTH_NETLIST) $(EQUIV_NETLIST)) > $(EQUIV_REPORT)

# the layout job is the quicker one, so a stale layout fails before the rtl proof starts
	$(call equiv_proof,layout)
	$(call equiv_proof,rtl)

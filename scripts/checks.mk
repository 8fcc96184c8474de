# checks of our own, beside sign-off
REPORTS := $(BUILD)/reports
CHECK_THREADS ?= 2
CHECK_SDC ?= constraints/func.sdc

SRAM_MODELS := $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(m).v) \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: checks loop-report clock-report xcheck scan-shift assertions current-density

checks: xcheck loop-report clock-report scan-shift

# trellis loops on a placed or routed layout
LOOP_DEF ?= $(BUILD)/place/$(DESIGN).def
LOOP_SPEF ?=

loop-report: $(LOOP_DEF) $(CHECK_SDC) scripts/loop_report.tcl
	@mkdir -p $(REPORTS)
	LOOP_DEF=$(LOOP_DEF) LOOP_SPEF='$(LOOP_SPEF)' LOOP_SDC=$(CHECK_SDC) LOOP_REPORT=$(REPORTS)/loop_report.txt \
	    THREADS=$(CHECK_THREADS) $(PNR) scripts/loop_report.tcl 2>&1 | tee $(REPORTS)/loop_report.log; \
	    test $${PIPESTATUS[0]} -eq 0

# clock tree insertion, skew and SRAM alignment
CLOCK_DEF ?= $(BUILD)/cts/$(DESIGN).def
CLOCK_SPEF ?=

clock-report: $(CLOCK_DEF) $(CHECK_SDC) scripts/clock_report.tcl
	@mkdir -p $(REPORTS)
	CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF='$(CLOCK_SPEF)' CLOCK_SDC=$(CHECK_SDC) CLOCK_REPORT=$(REPORTS)/clock_report.txt \
	    THREADS=$(CHECK_THREADS) $(PNR) scripts/clock_report.tcl 2>&1 | tee $(REPORTS)/clock_report.log; \
	    test $${PIPESTATUS[0]} -eq 0

# current density of the supply grid from the static IR analysis of a sign-off run
SIGNOFF_DIR ?= $(BUILD)/signoff/$(DESIGN)

current-density: scripts/current_density.py
	@mkdir -p $(REPORTS)
	python3 scripts/current_density.py --def $(SIGNOFF_DIR)/layout/final.def --lef $(TECH_LEF) \
	    --report $(REPORTS)/current_density.txt $(SIGNOFF_DIR)/ir/VDD.current.csv $(SIGNOFF_DIR)/ir/VSS.current.csv

# control outputs after reset, in four states
xcheck: tests/xcheck_tb.sv $(RTL_FILES)
	@mkdir -p $(BUILD)/xcheck $(REPORTS)
	printf '%s\n' -DFUNCTIONAL $(RTL_FILES) $(foreach f,$(SRAM_MODELS) $(CELL_MODELS),'-v $(f)') \
	    tests/xcheck_tb.sv > $(BUILD)/xcheck/files.f
	$(call SIMULATE_RUN,$(BUILD)/xcheck/files.f,xcheck_tb,) 2>&1 \
	    | tee $(REPORTS)/xcheck.log; test $${PIPESTATUS[0]} -eq 0
	grep -q '^xcheck: pass' $(REPORTS)/xcheck.log

# scan chains of the stitched netlist, shifted end to end
SCAN_NETLIST ?= $(BUILD)/place/$(DESIGN).v
SCAN_CHAINS ?= $(BUILD)/place/scan_chains.txt

# the flops keep their Liberty function with nonblocking updates, so a clock gate's
# delta delay can't race the chain the way the kit's primitive models do
$(BUILD)/scan_shift/cells.v: $(SLOW_CELL_LIB)
	@mkdir -p $(@D)
	yosys -q -p 'read_liberty -ignore_miss_func $<; write_verilog -noattr $@'

scan-shift: $(BUILD)/scan_shift/cells.v $(SCAN_NETLIST) $(SCAN_CHAINS) tests/scan_shift_tb.sv
	@mkdir -p $(REPORTS)
	printf '%s\n' -DFUNCTIONAL '-v $(BUILD)/scan_shift/cells.v' $(foreach f,$(SRAM_MODELS),'-v $(f)') \
	    $(SCAN_NETLIST) tests/scan_shift_tb.sv > $(BUILD)/scan_shift/files.f
	$(call SIMULATE_RUN,$(BUILD)/scan_shift/files.f,scan_shift_tb,+chains=$(SCAN_CHAINS)) 2>&1 \
	    | tee $(REPORTS)/scan_shift.log; test $${PIPESTATUS[0]} -eq 0
	grep -q '^scan shift: pass' $(REPORTS)/scan_shift.log

# the routed design: legal macros, connected supplies, every net routed, no router violation,
# and no negative slack that the open list does not name
GATE_PENDING ?= signoff/pending

flow-gate: $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).slow.spef $(BUILD)/final/$(DESIGN).fast.spef scripts/flow_gate.tcl $(GATE_PENDING)
	@mkdir -p $(REPORTS)
	GATE_REPORT=$(REPORTS)/flow_gate.txt GATE_DRC=$(BUILD)/final/drc.rpt GATE_PENDING=$(GATE_PENDING) \
	    GATE_SPEF=$(BUILD)/final/$(DESIGN) \
	    $(PNR) scripts/flow_gate.tcl 2>&1 | tee $(REPORTS)/flow_gate.log; test $${PIPESTATUS[0]} -eq 0

# assertions on the register crossings and the ingest sample register, bound into the RTL
# and run under the bench's runs with traffic, register writes and junk on idle inputs
ASSERTION_RUNS ?= registers backpressure
assertions: tests/hold_assertions.sv tb/mignonette_eq_tb.sv $(RTL_FILES)
	@mkdir -p $(BUILD)/assertions $(REPORTS)
	printf '%s\n' -DFUNCTIONAL $(RTL_FILES) $(foreach f,$(SRAM_MODELS) $(CELL_MODELS),'-v $(f)') \
	    tests/hold_assertions.sv tb/mignonette_eq_tb.sv > $(BUILD)/assertions/files.f
	for run in $(ASSERTION_RUNS); do \
	    $(call SIMULATE_RUN,$(BUILD)/assertions/files.f,mignonette_eq_tb,+test=$$run) > $(BUILD)/assertions/$$run.log 2>&1; \
	    status=$$?; grep -m 4 -A 1 '^ERROR' $(BUILD)/assertions/$$run.log; tail -n 2 $(BUILD)/assertions/$$run.log; \
	    test $$status -eq 0 && tail -n 1 $(BUILD)/assertions/$$run.log | grep -q '^BENCH PASS' || exit 1; \
	done | tee $(REPORTS)/assertions.log; test $${PIPESTATUS[0]} -eq 0

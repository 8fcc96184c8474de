# what CI runs on every landing
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_JOBS ?= 8
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: test layout-check model-check cases-check function-check early-check bench-states8 bench-slow-clk

# the function checks run beside the flow, which is the long lane; the checks on the layout
# follow the flow in their own make, since equivalence reads the final netlist by name
test: model-check cases-check xcheck assertions bench-root bench-states8 bench-slow-clk bench-backpressure \
    bench-reset-crossing
	$(MAKE) -j2 function-check layout-check

# the floorplan check runs on the placed design for utilization and chains, and on the final
# one for the routing layers, which only the routed nets show
layout-check:
	$(MAKE) flow
	$(MAKE) check-floorplan flow-gate equiv early-check spare-list-check
	$(MAKE) check-floorplan CHECK_DEF=$(BUILD)/final/$(DESIGN).def

model-check:
	python3 model/check_model.py

# the committed cases must be what the generator writes
cases-check:
	rm -rf $(BUILD)/cases
	CASES_DIR=$(BUILD)/cases python3 model/make_cases.py
	diff -r $(BUILD)/cases tests/cases

# the testbench on the 8-state build, which keeps that state count legal
bench-states8: tb/mignonette_eq_tb.sv $(RTL_FILES)
	@mkdir -p $(BUILD)/bench_states8 $(REPORTS)
	printf '%s\n' -DFUNCTIONAL -DTRELLIS_STATES=8 $(RTL_FILES) $(foreach f,$(SRAM_MODELS) $(CELL_MODELS),'-v $(f)') \
	    tb/mignonette_eq_tb.sv > $(BUILD)/bench_states8/files.f
	$(call SIMULATE_RUN,$(BUILD)/bench_states8/files.f,mignonette_eq_tb,+test=states8) 2>&1 \
	    | tee $(REPORTS)/bench_states8.log; test $${PIPESTATUS[0]} -eq 0
	grep -q '^BENCH PASS' $(REPORTS)/bench_states8.log

# the resets and registers runs with clk slower than cfg_clk, which the register crossing must
# meet at any ratio of the periods; sign-off runs the bench at the nominal period
SLOW_CLK_NS ?= 30

# bench seed 5 has three of its six releases at 30 ns with the second clk edge after the third
# cfg_clk edge, and the target fails if a change to the bench leaves it none
SLOW_CLK_SEED ?= 5

bench-slow-clk: tb/mignonette_eq_tb.sv $(RTL_FILES)
	@mkdir -p $(BUILD)/bench_slow_clk $(REPORTS)
	printf '%s\n' -DFUNCTIONAL $(RTL_FILES) $(foreach f,$(SRAM_MODELS) $(CELL_MODELS),'-v $(f)') \
	    tb/mignonette_eq_tb.sv > $(BUILD)/bench_slow_clk/files.f
	$(call SIMULATE_RUN,$(BUILD)/bench_slow_clk/files.f,mignonette_eq_tb,+test=resets +seed=$(SLOW_CLK_SEED) \
	    +period_ns=$(SLOW_CLK_NS)) 2>&1 | tee $(REPORTS)/bench_slow_clk_resets.log; test $${PIPESTATUS[0]} -eq 0
	grep -q '^BENCH PASS' $(REPORTS)/bench_slow_clk_resets.log
	grep -Eq '^resets: .*, [1-9][0-9]* from the second clk edge' $(REPORTS)/bench_slow_clk_resets.log
	$(call SIMULATE_RUN,$(BUILD)/bench_slow_clk/files.f,mignonette_eq_tb,+test=registers +period_ns=$(SLOW_CLK_NS)) 2>&1 \
	    | tee $(REPORTS)/bench_slow_clk_registers.log; test $${PIPESTATUS[0]} -eq 0
	grep -q '^BENCH PASS' $(REPORTS)/bench_slow_clk_registers.log

.PHONY: bench-root bench-backpressure bench-reset-crossing stage-latency

# the reciprocal square root unit alone against the integer formula, over the pivot range
bench-root: tests/reciprocal_sqrt_tb.sv rtl/reciprocal_sqrt.v
	@mkdir -p $(BUILD)/bench_root $(REPORTS)
	printf '%s\n' rtl/reciprocal_sqrt.v tests/reciprocal_sqrt_tb.sv > $(BUILD)/bench_root/files.f
	$(call SIMULATE_RUN,$(BUILD)/bench_root/files.f,reciprocal_sqrt_tb,) 2>&1 \
	    | tee $(REPORTS)/bench_root.log; test $${PIPESTATUS[0]} -eq 0
	grep -q '^BENCH PASS' $(REPORTS)/bench_root.log


# back-to-back bursts behind a long soft_ready hold, released at once and then in random pulses
BACKPRESSURE_SEED ?= 1

bench-backpressure: tests/backpressure_tb.sv tests/unit_checks.sv tests/end_row_check.sv $(RTL_FILES)
	@mkdir -p $(BUILD)/bench_backpressure $(REPORTS)
	printf '%s\n' -DFUNCTIONAL $(RTL_FILES) $(foreach f,$(SRAM_MODELS) $(CELL_MODELS),'-v $(f)') \
	    tests/backpressure_tb.sv tests/unit_checks.sv tests/end_row_check.sv > $(BUILD)/bench_backpressure/files.f
	$(call SIMULATE_RUN,$(BUILD)/bench_backpressure/files.f,backpressure_tb,+release=full) 2>&1 \
	    | tee $(REPORTS)/bench_backpressure_full.log; test $${PIPESTATUS[0]} -eq 0
	grep -q '^BENCH PASS' $(REPORTS)/bench_backpressure_full.log
	$(call SIMULATE_RUN,$(BUILD)/bench_backpressure/files.f,backpressure_tb,+release=pulses +seed=$(BACKPRESSURE_SEED)) \
	    2>&1 | tee $(REPORTS)/bench_backpressure_pulses.log; test $${PIPESTATUS[0]} -eq 0
	grep -q '^BENCH PASS' $(REPORTS)/bench_backpressure_pulses.log

# each reset against the other domain: cfg_rst_n at random clk phases against sample_ready and the
# soft stream, rst_n at random cfg_clk phases against the register reads, one run a seed
RESET_CROSSING_SEEDS ?= 1 2

bench-reset-crossing: tests/reset_crossing_tb.sv $(RTL_FILES)
	@mkdir -p $(BUILD)/bench_reset_crossing $(REPORTS)
	printf '%s\n' -DFUNCTIONAL $(RTL_FILES) $(foreach f,$(SRAM_MODELS) $(CELL_MODELS),'-v $(f)') \
	    tests/reset_crossing_tb.sv > $(BUILD)/bench_reset_crossing/files.f
	for seed in $(RESET_CROSSING_SEEDS); do \
	    $(call SIMULATE_RUN,$(BUILD)/bench_reset_crossing/files.f,reset_crossing_tb,+seed=$$seed) 2>&1 \
	        | tee $(REPORTS)/bench_reset_crossing_$$seed.log; test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	    grep -q '^BENCH PASS' $(REPORTS)/bench_reset_crossing_$$seed.log || exit 1; \
	done

# cycles from a burst's last sample to each unit handshake, for the workload set; a measurement,
# so it stays out of make test, and it fails when a probe never fires
stage-latency: tests/stage_latency_tb.sv $(RTL_FILES)
	@mkdir -p $(BUILD)/stage_latency $(REPORTS)
	printf '%s\n' -DFUNCTIONAL $(RTL_FILES) $(foreach f,$(SRAM_MODELS) $(CELL_MODELS),'-v $(f)') \
	    tests/stage_latency_tb.sv > $(BUILD)/stage_latency/files.f
	$(call SIMULATE_RUN,$(BUILD)/stage_latency/files.f,stage_latency_tb,) 2>&1 \
	    | tee $(REPORTS)/stage_latency.log; test $${PIPESTATUS[0]} -eq 0
	grep -q '^BENCH PASS' $(REPORTS)/stage_latency.log

function-check:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function -j $(SIGNOFF_JOBS)

early-check: $(BUILD)/place/$(DESIGN).def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/$(DESIGN).def --out $(BUILD)/signoff/early -j $(SIGNOFF_JOBS)

# the whole sign-off, run outside CI, and the checks of our own beside it
.PHONY: signoff own-checks

signoff: $(BUILD)/final/$(DESIGN).gds
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/$(DESIGN) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
	    status=$$?; $(MAKE) own-checks; own=$$?; test $$status -eq 0 -a $$own -eq 0

# on the final layout, with the sign-off run's extracted wires where it left them
SIGNOFF_PARASITICS = $(BUILD)/signoff/$(DESIGN)/parasitics
SIGNOFF_SPEF = slow=$(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef fast=$(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef
own-checks:
	$(MAKE) -k xcheck assertions scan-shift loop-report clock-report SCAN_NETLIST=$(BUILD)/final/$(DESIGN).v \
	    LOOP_DEF=$(BUILD)/final/$(DESIGN).def CLOCK_DEF=$(BUILD)/final/$(DESIGN).def \
	    LOOP_SPEF='$(SIGNOFF_SPEF)' CLOCK_SPEF='$(SIGNOFF_SPEF)'
	$(MAKE) check-floorplan spare-list-check
	$(MAKE) check-floorplan CHECK_DEF=$(BUILD)/final/$(DESIGN).def

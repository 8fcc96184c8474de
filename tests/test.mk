# what CI runs on every landing
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_JOBS ?= 8
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: test model-check cases-check function-check early-check

test: model-check cases-check function-check xcheck flow check-floorplan flow-gate equiv early-check

model-check:
	python3 model/check_model.py

# the committed cases must be what the generator writes
cases-check:
	rm -rf $(BUILD)/cases
	CASES_DIR=$(BUILD)/cases python3 model/make_cases.py
	diff -r $(BUILD)/cases tests/cases

function-check:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function -j $(SIGNOFF_JOBS)

early-check: $(BUILD)/place/$(DESIGN).def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/$(DESIGN).def --out $(BUILD)/signoff/early -j $(SIGNOFF_JOBS)

# the whole sign-off, run outside CI, and the checks of our own beside it
.PHONY: signoff own-checks

signoff: $(BUILD)/final/$(DESIGN).gds
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/$(DESIGN) -j $(SIGNOFF_JOBS); \
	    status=$$?; $(MAKE) own-checks; exit $$status

own-checks:
	$(MAKE) xcheck
	$(MAKE) scan-shift
	$(MAKE) loop-report LOOP_DEF=$(BUILD)/final/$(DESIGN).def
	$(MAKE) clock-report CLOCK_DEF=$(BUILD)/final/$(DESIGN).def

# hand-off views against the routed layout
VIEWS_HANDOFF ?= $(BUILD)/handoff
VIEWS_FINAL ?= $(BUILD)/final
VIEWS_WORK = $(REPORTS)/check_views
# each corner is timed in a session of its own, since with both corners loaded the fast
# corner can take slow delays; the model step reads the figures of the block step before it
VIEWS_STEPS := abstract sdc_func sdc_shift block_slow model_slow block_fast model_fast

.PHONY: check-views

check-views: scripts/check_views.tcl
	@rm -rf $(VIEWS_WORK) && mkdir -p $(VIEWS_WORK)
	@for step in $(VIEWS_STEPS); do \
	    VIEWS_STEP=$$step VIEWS_HANDOFF=$(VIEWS_HANDOFF) VIEWS_FINAL=$(VIEWS_FINAL) VIEWS_WORK=$(VIEWS_WORK) \
	        THREADS=$(CHECK_THREADS) $(PNR) scripts/check_views.tcl > $(VIEWS_WORK)/$$step.log 2>&1; \
	    status=$$?; \
	    if [ ! -s $(VIEWS_WORK)/$$step.txt ] || { [ $$status -ne 0 ] && ! grep -q '^FAIL' $(VIEWS_WORK)/$$step.txt; }; then \
	        echo "FAIL $$step stopped with exit code $$status, see $(VIEWS_WORK)/$$step.log" >> $(VIEWS_WORK)/$$step.txt; \
	    fi; \
	    cat $(VIEWS_WORK)/$$step.txt; \
	done > $(REPORTS)/check_views.txt
	@if grep -q '^FAIL' $(REPORTS)/check_views.txt; then verdict=fail; else verdict=pass; fi; \
	    echo "check views: $$verdict" >> $(REPORTS)/check_views.txt; \
	    cat $(REPORTS)/check_views.txt; test $$verdict = pass

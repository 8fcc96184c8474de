# release 3.1: the burst-end remedy as a functional ECO on release 3.0. The tree stays release
# 3.0's, and every change of the RTL, model, cases and tests is a patch in eco/, applied in order
# to a copy of the tracked files
ECO_BUILD := $(BUILD)/release31
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-source eco-model-check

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

eco-model-check: $(ECO_SOURCE)/.applied
	cd $(ECO_SOURCE) && python3 model/check_model.py

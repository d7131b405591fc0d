# continuous integration: the function checks run beside the flow through placement
CI_OUT = $(BUILD)/ci
CI_CORES ?= 6
CI_STEPS = ci-model ci-unit ci-function-top ci-function-partition ci-flow
CHANNEL_PLACED = $(call results,channel_histogram)/3_place.odb
TOP_SYNTH = $(call results,histogram_unit)/1_2_yosys.v

.PHONY: ci $(CI_STEPS)

# each step logs to its own file; the summary line counts the steps
ci:
	@mkdir -p $(CI_OUT); rm -f $(CI_OUT)/*.status; \
	for step in $(CI_STEPS); do \
		( $(MAKE) --no-print-directory $$step > $(CI_OUT)/$$step.log 2>&1; echo $$? > $(CI_OUT)/$$step.status ) & \
	done; \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		if [ "$$(cat $(CI_OUT)/$$step.status 2>/dev/null)" = 0 ]; then \
			passed=$$((passed + 1)); echo "ci: $$step passed"; grep -E "^SIGNOFF|passed|PASS:" $(CI_OUT)/$$step.log | tail -3; \
		else \
			failed=$$((failed + 1)); echo "ci: $$step FAILED, last lines of $(CI_OUT)/$$step.log:"; tail -40 $(CI_OUT)/$$step.log; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	python3 -m pytest -q tests/model

ci-unit:
	$(MAKE) -C tests/unit/correction

# mutants join the bench at the top, where the partition's copies are tested
ci-function-top:
	signoff run signoff/histogram_unit.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/histogram_unit -j $(CI_CORES)

ci-function-partition:
	signoff run signoff/channel_histogram.toml --only lock,design,bench --out $(CI_OUT)/channel_histogram -j 2

# the partition through global placement with its checks, then placed, its
# floorplan and scan held to the targets, and both levels' constraints judged early
ci-flow:
	$(MAKE) --no-print-directory ci-place NUM_CORES=8
	$(MAKE) --no-print-directory place-channel_histogram NUM_CORES=8
	openroad -python -exit scripts/check_floorplan.py channel_histogram $(CHANNEL_PLACED)
	signoff run signoff/channel_histogram.toml --early $(CHANNEL_PLACED) --out $(CI_OUT)/early_channel_histogram -j 4
	$(MAKE) --no-print-directory synth-histogram_unit NUM_CORES=8 TOP_VIEWS_TARGET=views-channel_histogram TOP_VIEWS=$(VIEWS)
	signoff run signoff/histogram_unit.toml --early $(TOP_SYNTH) -D channel_views=$(VIEWS) --out $(CI_OUT)/early_histogram_unit -j 4

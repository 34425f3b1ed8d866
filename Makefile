# ============================================================================
# Makefile : build, test and sign-off of gpm_blender
# ============================================================================

include tools/tools.mk
include flow/flow.mk

SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
SIGNOFF_OUT    ?= build/signoff
BENCH_CHECKS   ?= lock,design,bench

.PHONY: check model-test cases-check bench xcheck signoff clean

# ---------------------------------------------------------------- landing checks
# The test command of every landing: model, cases, bench, flow and early checks.
check: model-test cases-check bench xcheck place early check-floorplan

model-test:
	$(PYTHON) -m pytest -q model/test_model.py

# The committed cases must be exactly what the model writes.
cases-check:
	$(PYTHON) model/make_cases.py > /dev/null
	git diff --exit-code --stat -- tests/cases
	test -z "$$(git status --porcelain -- tests/cases)"

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) --out $(SIGNOFF_OUT)/bench

xcheck:
	mkdir -p $(BUILD)/xcheck
	$(XCHECK_RUN)

# ---------------------------------------------------------------- sign-off
signoff: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/$(DESIGN)

clean:
	rm -rf $(BUILD)

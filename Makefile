# ============================================================================
# Makefile : build, test and sign-off of gpm_blender
# ============================================================================

include tools/tools.mk
include flow/flow.mk
include tools/netlist.mk

SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
SIGNOFF_OUT    ?= build/signoff
BENCH_CHECKS   ?= lock,design,bench,coverage,mutants
SIGNOFF_JOBS   ?= 4
SIGNOFF_FLAGS  ?=

.PHONY: check model-test cases-check bench xcheck route-check handoff signoff signoff-run clean run-script \
        doc-tables base-check latency latency-ports

# ---------------------------------------------------------------- landing checks
# The test command of every landing: model, cases, bench, the flow through
# routing with its own checks, the early checks and equivalence.
check: model-test cases-check bench xcheck early check-floorplan route-check check-layout scan equiv

model-test:
	$(PYTHON) -m pytest -q model/test_model.py

# The committed cases must be exactly what the model writes.
cases-check:
	$(PYTHON) model/make_cases.py > /dev/null
	git diff --exit-code --stat -- tests/cases
	test -z "$$(git status --porcelain -- tests/cases)"

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bench

xcheck:
	mkdir -p $(BUILD)/xcheck
	$(XCHECK_RUN)

# Negative slack or router violations fail unless signoff/pending lists them.
route-check: $(FINAL_DEF)
	$(PYTHON) scripts/check_route.py --log $(FLOW_LOGS)/5_3_eco.log --pending signoff/pending --design $(DESIGN)

# ---------------------------------------------------------------- latency measurements
# Outside check and signoff, because the simulations take about 13 minutes.
latency:
	mkdir -p $(LATENCY_DIR)
	$(PYTHON) tests/latency/make_units.py $(LATENCY_DIR)
	$(LATENCY_RUN)
	$(PYTHON) tests/latency/latency_report.py $(LATENCY_DIR) > $(LATENCY_DIR)/report.txt; status=$$?; \
	    cat $(LATENCY_DIR)/report.txt; exit $$status

latency-ports:
	$(PORTS_RUN)

# ---------------------------------------------------------------- hand-off and sign-off
handoff: views check-views

# Every result is rebuilt from the committed files before the sign-off run.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, to be committed after.
# The build folder is emptied, not removed, so that a link stays a link.
signoff:
	$(MAKE) clean
	$(MAKE) views check-views check-floorplan check-layout check-clocks route-check xcheck scan equiv
	$(MAKE) signoff-run

signoff-run:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(DESIGN)

clean:
	mkdir -p $(BUILD)
	find $(BUILD)/ -mindepth 1 -maxdepth 1 -exec rm -rf {} +

# ---------------------------------------------------------------- release base
# Run at every release. The base build (make finish BASE_COMMIT=...) gives
# the release's layout only while the synthesis inputs in the working tree
# equal those of the base commit.
BASE_CHECKED    = $(or $(BASE_COMMIT),$(BASE_RELEASE))

base-check:
	@git rev-parse --verify --quiet '$(BASE_CHECKED)^{commit}' > /dev/null \
	    || (echo "base-check: FAIL, commit $(BASE_CHECKED) is not in this clone"; exit 1)
	@if git diff --quiet $(BASE_CHECKED) -- $(BASE_PATHS); then \
	    echo "base-check: PASS, $(BASE_PATHS) as in $(BASE_CHECKED)"; \
	else \
	    echo "base-check: FAIL, the working tree differs from $(BASE_CHECKED) in:"; \
	    git diff --stat $(BASE_CHECKED) -- $(BASE_PATHS); \
	    exit 1; \
	fi

# ---------------------------------------------------------------- analysis
# Runs a Tcl script with the layout stages' environment (SCRIPT=path).
run-script:
	$(PNR_RUN) $(SCRIPT)

# ---------------------------------------------------------------- document tables
# Rewrites the generated tables of the specification and the integration
# notes from the build as it stands. It builds nothing, so run it after the
# flow, the views and the scan check.
doc-tables:
	$(PYTHON) scripts/unit_size.py --netlist $(SYNTH_NETLIST) $(addprefix --lef ,$(KIT_LEFS)) \
	    --document doc/specification.rst
	$(PYTHON) scripts/slice_table.py --slices $(BUILD)/slices.tsv --document doc/specification.rst
	$(PYTHON) scripts/spare_table.py --spares $(BUILD)/spares.tsv --document doc/specification.rst
	$(PYTHON) scripts/boundary_table.py --def $(FINAL_DEF) --document doc/integration.rst
	$(PYTHON) scripts/scan_table.py --chains $(BUILD)/scan_chains.tsv --traced $(BUILD)/scan/chains.txt \
	    --document doc/integration.rst

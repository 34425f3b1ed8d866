# ============================================================================
# tools.mk : tool binaries and their options
# ============================================================================

# ---------------------------------------------------------------- synthesis
SYNTH          ?= gatesyn
SYNTH_SCRIPT   ?= tools/synth.tcl
SYNTH_SDC_DIR  ?= /opt/signoff
SYNTH_THREADS  ?= 8
SYNTH_RUN       = $(SYNTH) $(SYNTH_SCRIPT)

# ---------------------------------------------------------------- layout
PNR            ?= laypnr
PNR_RUN         = $(PNR) -exit

# ---------------------------------------------------------------- pictures
# Layout databases are handed to the open viewer as DEF.
VIEWER         ?= openroad
VIEWER_RUN      = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit

# ---------------------------------------------------------------- GDS merge
GDS_TOOL       ?= klayout
GDS_RUN         = $(GDS_TOOL) -zz

# ---------------------------------------------------------------- simulation
# Four-state run from X: no control output may stay unknown after reset.
SIM            ?= poppy
XCHECK_FILES    = tests/models/fakeram_256x128.v tests/models/fakeram_256x64.v \
                  tests/models/ICGx1_ASAP7_75t_L.v $(shell cat rtl/files.f) \
                  tests/xcheck/gpm_xcheck_tb.sv
XCHECK_RUN      = $(SIM) sim $(XCHECK_FILES) --top gpm_xcheck_tb --seed 1 \
                  > $(BUILD)/xcheck/xcheck.log 2>&1; status=$$?; tail -3 $(BUILD)/xcheck/xcheck.log; \
                  grep -q "XCHECK PASS" $(BUILD)/xcheck/xcheck.log && test $$status -eq 0

# ---------------------------------------------------------------- latency harness
# One simulation a line of jobs.txt (lanes, list, idle, name). A simulation
# keeps two threads busy even at one simulating thread, since one more builds
# and writes output, so two run at a time to stay within four cores.
LATENCY_DIR     = $(BUILD)/latency
LATENCY_JOBS   ?= 2
LATENCY_SIM     = $(SIM) sim tests/models/fakeram_256x128.v tests/models/fakeram_256x64.v \
                  tests/models/ICGx1_ASAP7_75t_L.v $(shell cat rtl/files.f) --seed 1 --threads 1 --build-threads 1
LATENCY_RUN     = rm -rf $(LATENCY_DIR)/results $(LATENCY_DIR)/logs; \
                  mkdir -p $(LATENCY_DIR)/results $(LATENCY_DIR)/logs; \
                  xargs -P $(LATENCY_JOBS) -L 1 sh -c '$(LATENCY_SIM) tests/latency/latency_tb.sv --top latency_tb \
                  -G LANES=$$0 +list=$(LATENCY_DIR)/units/$$1.txt +idle=$$2 +out=$(LATENCY_DIR)/results/$$3.txt \
                  > $(LATENCY_DIR)/logs/$$3.log 2>&1 || { echo "latency: $$3 failed, see $(LATENCY_DIR)/logs/$$3.log"; exit 1; }' \
                  < $(LATENCY_DIR)/jobs.txt
PORTS_RUN       = mkdir -p $(LATENCY_DIR)/ports; status=0; \
                  for lanes in 8 4; do \
                  log=$(LATENCY_DIR)/ports/ports_lanes$$lanes.log; \
                  $(LATENCY_SIM) tests/latency/ports_tb.sv --top ports_tb -G LANES=$$lanes > $$log 2>&1 || status=1; \
                  grep -v ": warning: " $$log; \
                  tail -1 $$log | grep -q "^PORTS PASS" || status=1; \
                  done; test $$status -eq 0

# ---------------------------------------------------------------- sign-off
SIGNOFF        ?= signoff

SYNTH_STAGES   ?= $(BUILD)/stages

export SYNTH_SDC_DIR SYNTH_THREADS SYNTH_STAGES

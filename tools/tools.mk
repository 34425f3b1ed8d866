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

# ---------------------------------------------------------------- sign-off
SIGNOFF        ?= signoff

SYNTH_STAGES   ?= $(BUILD)/stages

export SYNTH_SDC_DIR SYNTH_THREADS SYNTH_STAGES

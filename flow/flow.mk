# ============================================================================
# flow.mk : layout stages of gpm_blender, synthesis to hand-off
# ============================================================================

DESIGN         ?= gpm_blender
BUILD          ?= build/$(DESIGN)
RTL_FILES      ?= rtl/files.f
FLOW_SDC       ?= constraints/gpm_blender.sdc
FLOW_MODE      ?= place
FLOW_SCRIPTS   ?= flow
FLOW_SETTINGS  ?= flow/settings.tcl
PYTHON         ?= python3

# ---------------------------------------------------------------- kit
FLOW_HOME      ?= /opt/orfs/flow
KIT            ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB         = $(KIT)/lib/NLDM
KIT_FLAVORS     = LVT RVT SLVT
KIT_MACROS      = fakeram_256x128 fakeram_256x64

kit_libs = $(foreach vt,$(KIT_FLAVORS), \
    $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz) \
    $(foreach macro,$(KIT_MACROS),$(KIT_LIB)/$(macro).lib)

KIT_SLOW_LIBS   = $(strip $(call kit_libs,SS))
KIT_FAST_LIBS   = $(strip $(call kit_libs,FF))
KIT_TECH_LEF    = $(KIT)/lef/asap7_tech_1x_201209.lef
KIT_LEFS        = $(KIT_TECH_LEF) \
                  $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(foreach macro,$(KIT_MACROS),$(KIT)/lef/$(macro).lef)
KIT_TRACKS      = $(KIT)/openRoad/make_tracks.tcl
KIT_RC          = $(KIT)/setRC.tcl
KIT_RCX         = $(KIT)/rcx_patterns.rules
KIT_LAYERS      = $(KIT)/KLayout/asap7.lyt
KIT_GDS         = $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Flip-flops are LVT, which the scan twins keep, and DFFHQx4 has no scan twin.
SYNTH_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL

# ---------------------------------------------------------------- stage files
SYNTH_NETLIST   = $(BUILD)/synth.v
SYNTH_REPORTS   = $(BUILD)/reports
FLOW_LOGS       = $(BUILD)/logs
FLOORPLAN_TCL   = $(BUILD)/floorplan.tcl
FLOORPLAN_JSON  = $(BUILD)/floorplan.json
PLACED_DEF      = $(BUILD)/3_place.def
EARLY_OUT       = $(BUILD)/early

# ---------------------------------------------------------------- content stamps
# A stage depends on the stamps of its source files, not on the files, and a
# stamp is rewritten only when its file's hash changes. A checkout or a touch
# then redoes nothing, and an edit redoes the stages that read the file.
STAMPS          = $(BUILD)/stamps
src             = $(addprefix $(STAMPS)/,$(addsuffix .sha,$(1)))

STAGE_INPUTS    = $(call src,flow/load.tcl $(FLOW_SETTINGS) $(FLOW_SDC))

export FLOW_BUILD=$(BUILD)
export FLOW_NETLIST=$(SYNTH_NETLIST)
export FLOW_SDC FLOW_MODE FLOW_SCRIPTS FLOW_SETTINGS
export KIT_SLOW_LIBS KIT_FAST_LIBS KIT_TECH_LEF KIT_LEFS KIT_TRACKS KIT_RC KIT_RCX
export SYNTH_TOP=$(DESIGN)
export SYNTH_FILES=$(RTL_FILES)
export SYNTH_SDC=$(FLOW_SDC)
export SYNTH_LIBS=$(KIT_SLOW_LIBS)
export SYNTH_LEFS=$(KIT_LEFS)
export SYNTH_DONT_USE SYNTH_NETLIST SYNTH_REPORTS

.PHONY: synth floorplan macros pins taps grid slices global-place spares place cts grt route eco finish views early \
        check-floorplan check-layout check-clocks check-views picture picture-final picture-floorplan \
        picture-congestion overflow-repaired scan-enable-timing

# ---------------------------------------------------------------- synthesis
# BASE_COMMIT=<commit> synthesizes the RTL, constraints and synthesis script
# of that commit, taken from git into the build folder, so that a release's
# layout can be rebuilt after rtl/ has changed. The layout stages then read
# that commit's constraints too. The source stamp holds "synthesis" or the
# commit's id, so that a change between them remakes synth.v.
BASE_COMMIT    ?=
BASE_RELEASE   ?= c66ec8f
BASE_SOURCE     = $(BUILD)/base_source
BASE_PATHS     := $(patsubst %/,%,$(dir $(RTL_FILES))) $(FLOW_SDC) $(SYNTH_SCRIPT)
NETLIST_SOURCE  = $(STAMPS)/netlist_source

synth: $(SYNTH_NETLIST)

ifeq ($(BASE_COMMIT),)
$(SYNTH_NETLIST): $(call src,$(RTL_FILES) $(shell cat $(RTL_FILES) 2>/dev/null) $(FLOW_SDC) $(SYNTH_SCRIPT)) \
                  $(wildcard $(NETLIST_SOURCE))
	mkdir -p $(BUILD) $(FLOW_LOGS)
	$(SYNTH_RUN) > $(FLOW_LOGS)/1_synth.log 2>&1 || (tail -20 $(FLOW_LOGS)/1_synth.log; exit 1)
	grep -h "cells" $(SYNTH_REPORTS)/synth_cells.txt | head -1
else
BASE_FILES     := $(BASE_SOURCE)/$(RTL_FILES)
RTL_FILES      := $(BASE_SOURCE)/files.f
FLOW_SDC       := $(BASE_SOURCE)/$(FLOW_SDC)
SYNTH_SCRIPT   := $(BASE_SOURCE)/$(SYNTH_SCRIPT)

# The file list's paths are made to point into the extracted tree. An option
# in the list would still point at the working tree, so it stops the build.
$(RTL_FILES): $(NETLIST_SOURCE)
	rm -rf $(BASE_SOURCE)
	mkdir -p $(BASE_SOURCE)
	git archive --output=$(BASE_SOURCE)/source.tar $$(cat $(NETLIST_SOURCE)) $(BASE_PATHS)
	tar -xf $(BASE_SOURCE)/source.tar -C $(BASE_SOURCE)
	awk -v root=$(BASE_SOURCE) '{ sub(/(\/\/|#).*/, ""); for (i = 1; i <= NF; i++) { \
	    if ($$i ~ /^[-+]/) { print "base: option " $$i " in the file list" > "/dev/stderr"; exit 1 } \
	    print ($$i ~ /^\// ? $$i : root "/" $$i) } }' $(BASE_FILES) > $@.new
	mv $@.new $@

# The constraints' stamp waits for the extraction.
$(call src,$(FLOW_SDC)): $(RTL_FILES)

$(SYNTH_NETLIST): $(RTL_FILES) $(NETLIST_SOURCE)
	mkdir -p $(BUILD) $(FLOW_LOGS)
	$(SYNTH_RUN) > $(FLOW_LOGS)/1_synth.log 2>&1 || (tail -20 $(FLOW_LOGS)/1_synth.log; exit 1)
	grep -h "cells" $(SYNTH_REPORTS)/synth_cells.txt | head -1
endif

# A commit that the clone lacks (a shallow clone, say) stops the build
# rather than falling back to the working tree.
$(NETLIST_SOURCE): FORCE
	@mkdir -p $(@D)
ifeq ($(BASE_COMMIT),)
	@echo synthesis > $@.new
else
	@git rev-parse --verify --quiet '$(BASE_COMMIT)^{commit}' > $@.new \
	    || (echo "base: commit $(BASE_COMMIT) is not in this clone, so the base cannot be synthesized"; exit 1)
endif
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ---------------------------------------------------------------- floorplan
floorplan: $(BUILD)/2_1_floorplan.odb

$(FLOORPLAN_TCL): $(SYNTH_NETLIST) $(call src,flow/floorplan.py flow/settings.py $(FLOW_SETTINGS))
	$(PYTHON) flow/floorplan.py --netlist $(SYNTH_NETLIST) $(addprefix --lef ,$(KIT_LEFS)) \
	    --settings $(FLOW_SETTINGS) --tcl $(FLOORPLAN_TCL) --json $(FLOORPLAN_JSON)

$(BUILD)/2_1_floorplan.odb: $(FLOORPLAN_TCL) $(STAGE_INPUTS) $(call src,flow/floorplan.tcl flow/scan.tcl)
	$(PNR_RUN) flow/floorplan.tcl > $(FLOW_LOGS)/2_1_floorplan.log 2>&1 || (tail -20 $(FLOW_LOGS)/2_1_floorplan.log; exit 1)

# ---------------------------------------------------------------- macros and keep-out
macros: $(BUILD)/2_2_macros.odb

$(BUILD)/2_2_macros.odb: $(BUILD)/2_1_floorplan.odb $(STAGE_INPUTS) $(call src,flow/macros.tcl flow/keepout.tcl)
	$(PNR_RUN) flow/macros.tcl > $(FLOW_LOGS)/2_2_macros.log 2>&1 || (tail -20 $(FLOW_LOGS)/2_2_macros.log; exit 1)

# ---------------------------------------------------------------- pins
pins: $(BUILD)/2_3_pins.odb

$(BUILD)/2_3_pins.odb: $(BUILD)/2_2_macros.odb $(STAGE_INPUTS) $(call src,flow/pins.tcl)
	$(PNR_RUN) flow/pins.tcl > $(FLOW_LOGS)/2_3_pins.log 2>&1 || (tail -20 $(FLOW_LOGS)/2_3_pins.log; exit 1)

# ---------------------------------------------------------------- taps
taps: $(BUILD)/2_4_taps.odb

$(BUILD)/2_4_taps.odb: $(BUILD)/2_3_pins.odb $(STAGE_INPUTS) $(call src,flow/taps.tcl)
	$(PNR_RUN) flow/taps.tcl > $(FLOW_LOGS)/2_4_taps.log 2>&1 || (tail -20 $(FLOW_LOGS)/2_4_taps.log; exit 1)

# ---------------------------------------------------------------- power grid
grid: $(BUILD)/2_5_grid.odb

$(BUILD)/2_5_grid.odb: $(BUILD)/2_4_taps.odb $(STAGE_INPUTS) $(call src,flow/grid.tcl)
	$(PNR_RUN) flow/grid.tcl > $(FLOW_LOGS)/2_5_grid.log 2>&1 || (tail -20 $(FLOW_LOGS)/2_5_grid.log; exit 1)

# ---------------------------------------------------------------- lane slices
slices: $(BUILD)/3_1_slices.odb

$(BUILD)/3_1_slices.odb: $(BUILD)/2_5_grid.odb $(STAGE_INPUTS) $(call src,flow/slices.tcl)
	$(PNR_RUN) flow/slices.tcl > $(FLOW_LOGS)/3_1_slices.log 2>&1 || (tail -20 $(FLOW_LOGS)/3_1_slices.log; exit 1)

# ---------------------------------------------------------------- global placement
global-place: $(BUILD)/3_2_global_place.odb

$(BUILD)/3_2_global_place.odb: $(BUILD)/3_1_slices.odb $(STAGE_INPUTS) $(call src,flow/global_place.tcl)
	$(PNR_RUN) flow/global_place.tcl > $(FLOW_LOGS)/3_2_global_place.log 2>&1 || (tail -20 $(FLOW_LOGS)/3_2_global_place.log; exit 1)

# ---------------------------------------------------------------- spare cells
# The survey lists the rows and fixed cells, flow/spares.py picks the
# groups' places, and the insertion creates them fixed and tied.
SPARES_TABLE    = $(BUILD)/spares.tsv

spares: $(BUILD)/3_3_spares.odb

$(BUILD)/3_3_spares.odb: $(BUILD)/3_2_global_place.odb $(STAGE_INPUTS) $(call src,flow/spares.tcl flow/spares.py flow/settings.py)
	SPARES_STEP=survey $(PNR_RUN) flow/spares.tcl > $(FLOW_LOGS)/3_3_spares_survey.log 2>&1 || (tail -20 $(FLOW_LOGS)/3_3_spares_survey.log; exit 1)
	$(PYTHON) flow/spares.py --survey $(BUILD)/spares_survey.tsv --settings $(FLOW_SETTINGS) \
	    --tcl $(BUILD)/spares_insert.tcl --table $(SPARES_TABLE)
	SPARES_STEP=insert $(PNR_RUN) flow/spares.tcl > $(FLOW_LOGS)/3_3_spares.log 2>&1 || (tail -20 $(FLOW_LOGS)/3_3_spares.log; exit 1)
	grep -h "^spares:" $(FLOW_LOGS)/3_3_spares.log

# ---------------------------------------------------------------- placement
place: $(PLACED_DEF)

$(PLACED_DEF): $(BUILD)/3_3_spares.odb $(STAGE_INPUTS) $(call src,flow/place.tcl flow/stitch.tcl flow/scan_enable.tcl)
	$(PNR_RUN) flow/place.tcl > $(FLOW_LOGS)/3_4_place.log 2>&1 || (tail -20 $(FLOW_LOGS)/3_4_place.log; exit 1)
	grep -h "^place:" $(FLOW_LOGS)/3_2_global_place.log $(FLOW_LOGS)/3_4_place.log

# ---------------------------------------------------------------- clock tree
cts: $(BUILD)/4_cts.odb

$(BUILD)/4_cts.odb: $(PLACED_DEF) $(STAGE_INPUTS) $(call src,flow/cts.tcl flow/report.tcl)
	$(PNR_RUN) flow/cts.tcl > $(FLOW_LOGS)/4_cts.log 2>&1 || (tail -20 $(FLOW_LOGS)/4_cts.log; exit 1)
	grep -h "^cts:.*WNS" $(FLOW_LOGS)/4_cts.log

# ---------------------------------------------------------------- routing
grt: $(BUILD)/5_1_grt.odb

$(BUILD)/5_1_grt.odb: $(BUILD)/4_cts.odb $(STAGE_INPUTS) $(call src,flow/global_route.tcl flow/report.tcl)
	$(PNR_RUN) flow/global_route.tcl > $(FLOW_LOGS)/5_1_grt.log 2>&1 || (tail -20 $(FLOW_LOGS)/5_1_grt.log; exit 1)
	grep -h "^grt:.*WNS" $(FLOW_LOGS)/5_1_grt.log

route: $(BUILD)/5_2_route.odb

$(BUILD)/5_2_route.odb: $(BUILD)/5_1_grt.odb $(STAGE_INPUTS) $(call src,flow/route.tcl flow/report.tcl)
	$(PNR_RUN) flow/route.tcl > $(FLOW_LOGS)/5_2_route.log 2>&1 || (tail -20 $(FLOW_LOGS)/5_2_route.log; exit 1)
	grep -h "^route:" $(FLOW_LOGS)/5_2_route.log

# ---------------------------------------------------------------- ECO
eco: $(BUILD)/5_3_eco.odb

$(BUILD)/5_3_eco.odb: $(BUILD)/5_2_route.odb $(STAGE_INPUTS) $(call src,flow/eco.tcl flow/report.tcl)
	$(PNR_RUN) flow/eco.tcl > $(FLOW_LOGS)/5_3_eco.log 2>&1 || (tail -20 $(FLOW_LOGS)/5_3_eco.log; exit 1)
	grep -h "^eco:" $(FLOW_LOGS)/5_3_eco.log

# ---------------------------------------------------------------- final layout
FINAL_DEF       = $(BUILD)/6_final.def
FINAL_GDS       = $(BUILD)/6_final.gds

finish: $(FINAL_GDS)

$(FINAL_DEF): $(BUILD)/5_3_eco.odb $(STAGE_INPUTS) $(call src,flow/finish.tcl flow/report.tcl)
	$(PNR_RUN) flow/finish.tcl > $(FLOW_LOGS)/6_final.log 2>&1 || (tail -20 $(FLOW_LOGS)/6_final.log; exit 1)
	grep -h "^final:" $(FLOW_LOGS)/6_final.log

$(FINAL_GDS): $(FINAL_DEF) $(call src,flow/gds.py)
	$(GDS_RUN) -rd design=$(DESIGN) -rd def_file=$(FINAL_DEF) -rd lef_files="$(KIT_LEFS)" \
	    -rd cell_gds="$(KIT_GDS)" -rd layers=$(KIT_LAYERS) -rd out_file=$@ -r flow/gds.py \
	    > $(FLOW_LOGS)/6_gds.log 2>&1 || (tail -20 $(FLOW_LOGS)/6_gds.log; exit 1)
	tail -1 $(FLOW_LOGS)/6_gds.log

# ---------------------------------------------------------------- hand-off views
VIEWS           = $(BUILD)/views
VIEW_FILES      = $(addprefix $(VIEWS)/$(DESIGN),.lef .v _ss.spef _ff.spef _ss.lib _ff.lib .sdc .gds)
VIEW_LIMITS     = signoff/$(DESIGN).limits.toml
CLOCK_ARRIVAL   = $(BUILD)/clock_arrival.tsv
MODEL_SDC       = $(BUILD)/$(DESIGN)_model.sdc

views: $(VIEW_FILES)

VIEW_LAYOUT     = $(addprefix $(VIEWS)/$(DESIGN),.lef .v _ss.spef _ff.spef) $(CLOCK_ARRIVAL)

$(VIEW_LAYOUT) &: $(FINAL_DEF) $(STAGE_INPUTS) $(call src,flow/views.tcl)
	$(PNR_RUN) flow/views.tcl > $(FLOW_LOGS)/7_views.log 2>&1 || (tail -20 $(FLOW_LOGS)/7_views.log; exit 1)

$(VIEWS)/$(DESIGN).sdc: $(CLOCK_ARRIVAL) $(call src,flow/handoff_sdc.py $(VIEW_LIMITS) design.json)
	$(PYTHON) flow/handoff_sdc.py --design design.json --limits $(VIEW_LIMITS) \
	    --netlist $(VIEWS)/$(DESIGN).v --arrival $(CLOCK_ARRIVAL) --out $@

# The timing models take the hand-off constraints without set_driving_cell, so
# that no arc of a model holds the delay of a driver outside the block.
$(MODEL_SDC): $(VIEWS)/$(DESIGN).sdc
	grep -v "^ *set_driving_cell" $< > $@

$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN)_%.spef $(MODEL_SDC) $(call src,flow/timing_model.tcl)
	VIEW_CORNER=$* MODEL_SDC=$(MODEL_SDC) $(PNR_RUN) flow/timing_model.tcl > $(FLOW_LOGS)/7_model_$*.log 2>&1 || (tail -20 $(FLOW_LOGS)/7_model_$*.log; exit 1)

$(VIEWS)/$(DESIGN).gds: $(FINAL_GDS)
	mkdir -p $(VIEWS)
	cp $(FINAL_GDS) $@

# ---------------------------------------------------------------- hand-off checks
# The abstract against the keep-out and pin edges, the names across netlist,
# parasitics and GDS, and the timing models against the netlist timed with
# its parasitics, each view read alone, one corner and one mode a session. VIEW_SIGNOFF may name a sign-off
# output folder, whose slack is then printed beside the netlist's.
VIEW_CHECKS     = $(BUILD)/view_checks
VIEW_SIGNOFF   ?=

check-views: $(VIEW_FILES)
	$(PYTHON) scripts/check_abstract.py --lef $(VIEWS)/$(DESIGN).lef --settings $(FLOW_SETTINGS) \
	    --netlist $(VIEWS)/$(DESIGN).v
	$(PYTHON) scripts/check_names.py --top $(DESIGN) --netlist $(VIEWS)/$(DESIGN).v \
	    --spef $(VIEWS)/$(DESIGN)_ss.spef --spef $(VIEWS)/$(DESIGN)_ff.spef --gds $(VIEWS)/$(DESIGN).gds
	mkdir -p $(VIEW_CHECKS)
	for kind in netlist model; do \
	    for corner in ss ff; do \
	        for mode in func shift; do \
	            name=views_$${kind}_$${corner}_$$mode; \
	            VIEW_KIND=$$kind VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_REPORT=$(VIEW_CHECKS)/$$name.tsv \
	                $(PNR_RUN) scripts/views_timing.tcl > $(FLOW_LOGS)/$$name.log 2>&1 \
	                || { tail -20 $(FLOW_LOGS)/$$name.log; exit 1; }; \
	        done; \
	    done; \
	done
	$(PYTHON) scripts/check_views.py --figures $(VIEW_CHECKS) --views $(VIEWS) --top $(DESIGN) \
	    $(if $(VIEW_SIGNOFF),--signoff $(VIEW_SIGNOFF))

# ---------------------------------------------------------------- own layout checks
check-layout: $(FINAL_DEF)
	$(PYTHON) scripts/check_layout.py --def $(FINAL_DEF) --settings $(FLOW_SETTINGS) \
	    --floorplan $(FLOORPLAN_JSON) --slices $(BUILD)/slices.tsv --spares $(SPARES_TABLE) \
	    $(addprefix --lef ,$(KIT_LEFS))

check-clocks: $(VIEWS)/$(DESIGN)_ss.spef
	CLOCK_DATABASE=$(BUILD)/6_final.odb CLOCK_PARASITICS=$(VIEWS)/$(DESIGN)_ss.spef \
	    $(PNR_RUN) scripts/check_clocks.tcl > $(FLOW_LOGS)/check_clocks.log 2>&1 || (tail -20 $(FLOW_LOGS)/check_clocks.log; exit 1)
	grep -A4 "^corner" $(FLOW_LOGS)/check_clocks.log

# ---------------------------------------------------------------- scan enable timing
# The delays from scan_en to the enables and their slacks in mode shift, on
# a sign-off run's parasitics (SCAN_PARASITICS, its parasitics folder).
SCAN_PARASITICS ?= $(SIGNOFF_OUT)/$(DESIGN)/parasitics

scan-enable-timing: $(FINAL_DEF)
	for corner in slow fast; do \
	    spef=$(SCAN_PARASITICS)/$$(test $$corner = slow && echo SS || echo FF).spef; \
	    SCAN_CORNER=$$corner SCAN_SPEF=$$spef SCAN_DATABASE=$(BUILD)/6_final.odb \
	        $(PNR_RUN) scripts/scan_enable_timing.tcl > $(FLOW_LOGS)/scan_enable_$$corner.log 2>&1 \
	        || { tail -20 $(FLOW_LOGS)/scan_enable_$$corner.log; exit 1; }; \
	    grep -h "^scan_enable" $(FLOW_LOGS)/scan_enable_$$corner.log; \
	done

# ---------------------------------------------------------------- checks
early: $(PLACED_DEF)
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(PLACED_DEF) --out $(EARLY_OUT)

check-floorplan: $(PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --settings $(FLOW_SETTINGS) \
	    --floorplan $(FLOORPLAN_JSON) --slices $(BUILD)/slices.tsv --spares $(SPARES_TABLE) \
	    $(addprefix --lef ,$(KIT_LEFS))

picture: $(BUILD)/3_place.png

$(BUILD)/3_place.png: $(PLACED_DEF) $(call src,flow/picture.tcl)
	FLOW_DEF=$(PLACED_DEF) FLOW_PICTURE=$@ $(VIEWER_RUN) flow/picture.tcl > $(FLOW_LOGS)/picture.log 2>&1

picture-final: $(BUILD)/6_final.png

$(BUILD)/6_final.png: $(FINAL_DEF) $(call src,flow/picture.tcl)
	FLOW_DEF=$(FINAL_DEF) FLOW_PICTURE=$@ $(VIEWER_RUN) flow/picture.tcl > $(FLOW_LOGS)/picture_final.log 2>&1

# ---------------------------------------------------------------- pictures for the documents
# The README's floorplan: lane slices by lane, port registers, macros and the
# keep-out, without supply straps or routing.
FLOORPLAN_PICTURE ?= runs/layout.png

picture-floorplan: $(FINAL_DEF)
	$(PYTHON) scripts/layout_picture.py floorplan --def $(FINAL_DEF) --slices $(BUILD)/slices.tsv \
	    --settings $(FLOW_SETTINGS) $(addprefix --lef ,$(KIT_LEFS)) --out $(FLOORPLAN_PICTURE)

# Gcell edges over capacity in the routes that the global-route stage saved,
# after its repair, in the form of the first route's map.
overflow-repaired: $(BUILD)/reports/5_1_overflow_repaired.tsv

$(BUILD)/reports/5_1_overflow_repaired.tsv: $(BUILD)/5_1_grt.odb $(call src,flow/overflow_map.tcl)
	$(PNR_RUN) flow/overflow_map.tcl > $(FLOW_LOGS)/5_1_overflow_map.log 2>&1 || (tail -20 $(FLOW_LOGS)/5_1_overflow_map.log; exit 1)
	grep -h "^overflow_map:" $(FLOW_LOGS)/5_1_overflow_map.log

# Gcell edges over capacity after the first global route, one panel for each
# LABEL=overflow table,placed DEF in CONGESTION_MAPS.
CONGESTION_PICTURE ?= $(BUILD)/congestion.png
CONGESTION_MAPS    ?= $(DESIGN)=$(BUILD)/reports/5_1_overflow.tsv,$(PLACED_DEF)

picture-congestion: $(BUILD)/5_1_grt.odb
	$(PYTHON) scripts/layout_picture.py congestion $(addprefix --map ,$(CONGESTION_MAPS)) \
	    --settings $(FLOW_SETTINGS) $(addprefix --lef ,$(KIT_LEFS)) --out $(CONGESTION_PICTURE)

# ---------------------------------------------------------------- stamp rule
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

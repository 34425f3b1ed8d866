# ============================================================================
# netlist.mk : equivalence and scan shift checks of the netlist
# ============================================================================

EQUIV          ?= eqcheck
EQUIV_REF       = $(SYNTH) ref
EQUIV_DIR      ?= $(BUILD)/equiv
EQUIV_BUDGET_S ?= 1200

# ---------------------------------------------------------------- netlist
# The newest of the hand-off netlist and the stage databases is the flow's
# last netlist. A database is written out as Verilog here. NETLIST on the
# command line takes the place of the search.
NETLIST_STAGES ?= 6_final 5_3_eco 5_2_route 5_1_grt 4_cts 3_place
NETLIST_FILES  ?= $(BUILD)/views/$(DESIGN).v $(foreach stage,$(NETLIST_STAGES),$(BUILD)/$(stage).odb)
NETLIST        ?=

# $(call pick_netlist,FOLDER,FALLBACK) leaves the chosen path in FOLDER/netlist.txt.
define pick_netlist
netlist="$(NETLIST)"; \
test -n "$$netlist" || netlist=$$(ls -t $(NETLIST_FILES) $(2) 2>/dev/null | head -1); \
test -f "$$netlist" || { echo "no netlist among $(NETLIST_FILES) $(2)"; exit 1; }; \
case $$netlist in *.odb) \
    database=$$netlist; \
    netlist=$(1)/$$(basename $$database .odb).v; \
    printf 'read_db %s\nwrite_verilog %s\n' $$database $$netlist > $(1)/write_netlist.tcl; \
    $(PNR) -exit -no_init -no_splash $(1)/write_netlist.tcl > $(1)/write_netlist.log 2>&1 \
        || { tail -5 $(1)/write_netlist.log; exit 1; } ;; \
esac; \
echo "$$netlist" > $(1)/netlist.txt; \
echo "netlist: $$netlist"
endef

# ---------------------------------------------------------------- equivalence
# Scan is stitched in layout and the RTL ties scan_out low, so the proof
# holds scan_en at 0 and leaves scan_out out of both designs. The scan
# target below covers shift mode.
EQUIV_HOLD     ?= scan_en=0
EQUIV_PORTS    ?= scan_out
EQUIV_REASON    = Scan is stitched in layout and the RTL ties scan_out low, so scan_en \
                  is held at 0 and scan_out is left out of the reference and of this \
                  copy of the netlist.

# Stages written by synthesis guide the search. Without them the proof of
# the full block ended with no answer.
EQUIV_HINTS    ?= $(BUILD)/stages

.PHONY: equiv scan

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs in in/. Only exit 0
# passes: 2 is no answer.
equiv: $(if $(NETLIST),,$(SYNTH_NETLIST))
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	@$(call pick_netlist,$(EQUIV_DIR),$(SYNTH_NETLIST))
	$(EQUIV_REF) --top $(DESIGN) $(addprefix --lib ,$(KIT_SLOW_LIBS)) \
	    $(addprefix --remove-port ,$(EQUIV_PORTS)) -f $(RTL_FILES) \
	    -o $(EQUIV_DIR)/in/reference.v --findings $(EQUIV_DIR)/in/reference.findings \
	    > $(EQUIV_DIR)/reference.log 2>&1 || (tail -20 $(EQUIV_DIR)/reference.log; exit 1)
	$(PYTHON) tools/eqcheck_job.py --folder $(EQUIV_DIR) --top $(DESIGN) \
	    --reference $(EQUIV_DIR)/in/reference.v --findings $(EQUIV_DIR)/in/reference.findings \
	    --netlist $$(cat $(EQUIV_DIR)/netlist.txt) --clock clk $(addprefix --hold ,$(EQUIV_HOLD)) \
	    $(addprefix --remove-port ,$(EQUIV_PORTS)) $(addprefix --lib ,$(KIT_SLOW_LIBS)) \
	    --hints $(EQUIV_HINTS) --budget $(EQUIV_BUDGET_S) --reason "$(EQUIV_REASON)"
	(cd $$(readlink -f $(EQUIV_DIR)) && $(EQUIV) --config job.yaml) > $(EQUIV_DIR)/equiv.out 2>&1; \
	    status=$$?; grep -h "Verdict" $(EQUIV_DIR)/equiv.out; \
	    test $$status -eq 0 || (tail -20 $(EQUIV_DIR)/equiv.out; echo "equiv: exit $$status"; exit 1)

# ---------------------------------------------------------------- scan shift
# The cells are simulated from gatesyn's models of the kit's Liberty, which
# leave out the clock gates. Every clock gate size takes the model of ICGx1,
# and cells without pins (taps, fill) get empty modules.
SCAN_DIR       ?= $(BUILD)/scan
SCAN_MODELS     = tests/models/fakeram_256x128.v tests/models/fakeram_256x64.v \
                  tests/models/ICGx1_ASAP7_75t_L.v
SCAN_BENCH      = tests/scan/gpm_scan_tb.sv

scan:
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	@$(call pick_netlist,$(SCAN_DIR),)
	$(SYNTH) models $(addprefix --lib ,$(KIT_SLOW_LIBS)) -o $(SCAN_DIR)/cells.v \
	    > $(SCAN_DIR)/models.log 2>&1 || (tail -5 $(SCAN_DIR)/models.log; exit 1)
	for cell in $$(grep -o 'ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' $$(cat $(SCAN_DIR)/netlist.txt) | sort -u); do \
	    test $$cell = ICGx1_ASAP7_75t_L || sed "s/ICGx1_ASAP7_75t_L/$$cell/" tests/models/ICGx1_ASAP7_75t_L.v; \
	done > $(SCAN_DIR)/clock_gates.v
	$(PYTHON) scripts/scan_chains.py --netlist $$(cat $(SCAN_DIR)/netlist.txt) \
	    --plusargs $(SCAN_DIR)/chains.args --stubs $(SCAN_DIR)/stubs.v > $(SCAN_DIR)/chains.txt; \
	    status=$$?; cat $(SCAN_DIR)/chains.txt; exit $$status
	$(SIM) sim --timescale 1ns/1ps $(SCAN_DIR)/cells.v $(SCAN_DIR)/stubs.v $(SCAN_DIR)/clock_gates.v \
	    $(SCAN_MODELS) $$(cat $(SCAN_DIR)/netlist.txt) $(SCAN_BENCH) --top gpm_scan_tb \
	    $$(cat $(SCAN_DIR)/chains.args) > $(SCAN_DIR)/scan.log 2>&1; \
	    status=$$?; grep -h "SCAN\|^scan:" $(SCAN_DIR)/scan.log | tail -20; \
	    test $$status -eq 0 && grep -q "^SCAN PASS" $(SCAN_DIR)/scan.log

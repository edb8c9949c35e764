# ============================================================================
# eco1.mk    functional ECO 1 on the routed release 1.1 layout
# ============================================================================

# The ECO has a build folder of its own. Release 1.1's stage "eco" (slew repair) keeps its
# folder, and nothing here writes under $(BUILD).
ECO1            := build/spb_eco1
ECO1_PREFIX     := eco1
ECO1_STAMPS     := $(ECO1)/stamps
ECO1_SRC        := $(ECO1)/src
ECO1_PATCHES    := $(sort $(wildcard eco/*.patch))
ECO1_RTL        := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_SOURCES    := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.v))
ECO1_RUN        := RESULTS_DIR=$(ECO1) ECO_PREFIX=$(ECO1_PREFIX)

.PHONY: eco1 eco1-src eco1-start eco1-synth eco1-cones eco1-edit eco1-edit-check eco1-place eco1-route eco1-repair \
        eco1-finish eco1-gds eco1-views eco1-bench eco1-checks eco1-readback eco1-signoff eco1-picture

eco1: eco1-gds eco1-views

# ----------------------------------------------------------------------------
# Patched copy of the RTL and bench
# ----------------------------------------------------------------------------

eco1-src: $(ECO1_SRC)/applied

$(ECO1_STAMPS)/src: FORCE
	@$(STAMP) $@ $(ECO1_SOURCES) $(ECO1_PATCHES)

$(ECO1_SRC)/applied: $(ECO1_STAMPS)/src
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	    echo "applying $$patch"; \
	    patch --batch --forward --no-backup-if-mismatch -d $(ECO1_SRC) -p1 < $$patch || exit 1; \
	done
	@printf '%s\n' $(ECO1_PATCHES) > $@

# The patched design's bench runs, as design.json lists them, on the patched copy
eco1-bench: $(ECO1_SRC)/applied
	$(BENCH_RUN) --design eco/design.json

# ----------------------------------------------------------------------------
# Start: release 1.1's routed database, as recorded
# ----------------------------------------------------------------------------

eco1-start: $(ECO1)/start/spb.odb

$(ECO1_STAMPS)/start: $(BUILD)/finish/spb.odb FORCE
	@$(STAMP) $@ $(BUILD)/finish/spb.def eco/start.json flow/eco_start.py THREADS=$(THREADS)

# A rebuilt start unlike the recorded one stops the ECO here, with a row in signoff/pending.
$(ECO1)/start/spb.odb: $(ECO1_STAMPS)/start
	python3 flow/eco_start.py --def $(BUILD)/finish/spb.def --start eco/start.json --threads $(THREADS)
	@mkdir -p $(@D)
	cp $(BUILD)/finish/spb.def $(BUILD)/finish/spb.v $(@D)/
	cp $(BUILD)/finish/spb.odb $@

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL, with the release's script and settings
# ----------------------------------------------------------------------------

eco1-synth: $(ECO1)/synth/spb.v

$(ECO1_STAMPS)/synth: $(ECO1_SRC)/applied $(SRAM_VIEWS) FORCE
	@$(STAMP) $@ $(ECO1_RTL) $(SDC_FILES) $(SYNTH_SCRIPT) $(SRAM_VIEWS) flow/settings/synth.mk \
	    flow/settings/platform.mk PARAMETERS=$(DESIGN_PARAMETERS)

$(ECO1)/synth/spb.v: $(ECO1_STAMPS)/synth
	@mkdir -p $(ECO1)/synth $(ECO1)/logs
	SYNTH_DIR=$(ECO1)/synth RTL_FILES="$(ECO1_RTL)" $(call SYNTH_RUN,$(ECO1)/logs/synth.log)

# ----------------------------------------------------------------------------
# Cones: what differs, and the edit that brings it in
# ----------------------------------------------------------------------------

eco1-cones: $(ECO1)/cones/edit.tcl

$(ECO1_STAMPS)/cones: $(ECO1)/start/spb.odb $(ECO1)/synth/spb.v FORCE
	@$(STAMP) $@ $(ECO1)/start/spb.v $(ECO1)/synth/spb.v flow/eco_cones.py

$(ECO1)/cones/edit.tcl: $(ECO1_STAMPS)/cones
	@mkdir -p $(@D)
	python3 flow/eco_cones.py --routed $(ECO1)/start/spb.v --routed-def $(ECO1)/start/spb.def \
	    --new $(ECO1)/synth/spb.v --lib $(SLOW_LIB) --edit $@ --report $(@D)/cones.json \
	    --rewired $(@D)/rewired_nets.txt --prefix $(ECO1_PREFIX)

# ----------------------------------------------------------------------------
# Layout stages, each from the database of the one before
# ----------------------------------------------------------------------------

define eco1_stage
eco1-$(1): $(ECO1)/$(1)/spb.odb

$(ECO1_STAMPS)/$(1): $(2) $(SRAM_VIEWS) FORCE
	@$$(STAMP) $$@ $(2) flow/eco_$(1).tcl $(3) $(FLOW_COMMON) $(SDC_FILES) $(SRAM_VIEWS)

$(ECO1)/$(1)/spb.odb: $(ECO1_STAMPS)/$(1)
	@mkdir -p $(ECO1)/$(1) $(ECO1)/logs
	$(ECO1_RUN) $(4) $$(call LAYOUT_RUN,$(ECO1)/logs/$(1).log,flow/eco_$(1).tcl)
endef

$(eval $(call eco1_stage,edit,$(ECO1)/start/spb.odb $(ECO1)/cones/edit.tcl,,ECO_EDIT=$(ECO1)/cones/edit.tcl))

# The edited netlist must equal the new one at every endpoint before the layout goes on.
eco1-edit-check: $(ECO1)/edit/proven

$(ECO1)/edit/proven: $(ECO1)/edit/spb.odb
	@mkdir -p $(ECO1)/edit/check
	python3 flow/eco_cones.py --check --routed $(ECO1)/edit/spb.v --routed-def $(ECO1)/edit/spb.def \
	    --new $(ECO1)/synth/spb.v --lib $(SLOW_LIB) --edit $(ECO1)/edit/check/none.tcl --report $(ECO1)/edit/check/cones.json
	touch $@
$(eval $(call eco1_stage,place,$(ECO1)/edit/spb.odb $(ECO1)/edit/proven,flow/eco_common.tcl flow/settings/route.tcl,))
$(eval $(call eco1_stage,route,$(ECO1)/place/spb.odb $(ECO1)/cones/rewired_nets.txt,flow/settings/floorplan.tcl flow/settings/route.tcl $(BACKEND_COMMON),ECO_REWIRED=$(ECO1)/cones/rewired_nets.txt))
$(eval $(call eco1_stage,repair,$(ECO1)/route/spb.odb,flow/eco_common.tcl flow/settings/floorplan.tcl flow/settings/cts.tcl flow/settings/route.tcl $(BACKEND_COMMON),))
$(eval $(call eco1_stage,finish,$(ECO1)/repair/spb.odb,flow/settings/floorplan.tcl flow/settings/cts.tcl $(BACKEND_COMMON),))

# ----------------------------------------------------------------------------
# GDS and hand-off views of the ECO layout
# ----------------------------------------------------------------------------

eco1-gds: $(ECO1)/finish/spb.gds

$(ECO1)/finish/spb.gds: $(ECO1)/finish/spb.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd design=$(ECO1)/finish/spb.def -rd out=$@ -rd lyt=$(PLATFORM_DIR)/sky130hd.lyt \
	    -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd cells="$(CELL_GDS) $(SRAM_GDS)"

ECO1_VIEWS      := $(ECO1)/views_out

eco1-views: $(ECO1_VIEWS)/README

$(ECO1_VIEWS)/spb.lef: $(ECO1)/finish/spb.odb $(ECO1)/finish/spb.gds flow/views.tcl $(SDC_FILES)
	@rm -rf $(ECO1_VIEWS)
	@mkdir -p $(ECO1_VIEWS) $(ECO1)/logs
	@for corner in slow typical fast; do \
	    VIEW_CORNER=$$corner VIEW_DIR=$(ECO1_VIEWS) $(ECO1_RUN) \
	        $(call LAYOUT_RUN,$(ECO1)/logs/views_$$corner.log,flow/views.tcl) || exit 1; \
	done
	cp $(ECO1)/finish/spb.gds $(ECO1_VIEWS)/spb.gds

$(ECO1_VIEWS)/spb_func.sdc: $(ECO1_VIEWS)/spb.lef flow/views_sdc.tcl $(SDC_FILES)
	@for mode in func shift; do \
	    VIEW_MODE=$$mode VIEW_DIR=$(ECO1_VIEWS) $(ECO1_RUN) \
	        $(call LAYOUT_RUN,$(ECO1)/logs/views_sdc_$$mode.log,flow/views_sdc.tcl) || exit 1; \
	    grep "^views_sdc:" $(ECO1)/logs/views_sdc_$$mode.log; \
	done

$(ECO1_VIEWS)/README: $(ECO1_VIEWS)/spb_func.sdc flow/views_readme.py
	python3 flow/views_readme.py $(ECO1_VIEWS)

# ----------------------------------------------------------------------------
# Own checks on the ECO layout, with the ECO's RTL, netlists and chain list
# ----------------------------------------------------------------------------

# No register is added, so the chains of release 1.1 are the ECO's; the list is renewed from
# them and the scan check flushes every chain through the ECO netlist.
$(ECO1)/finish/chains.txt: $(BUILD)/stitch/chains.txt $(ECO1)/finish/spb.odb
	cp $< $@

ECO1_CHECKS     := $(ECO1)/checks
ECO1_DB         := $(ECO1)/finish/spb.odb
ECO1_NETLIST    := $(ECO1)/finish/spb.v

# Every check runs, whatever failed before it, as in release 1.1's backend-checks, with the
# same scripts and the ECO's RTL, netlists, database and chain list.
eco1-checks: $(ECO1)/finish/chains.txt $(ECO1_SRC)/applied
	@mkdir -p $(ECO1_CHECKS)/scan $(ECO1_CHECKS)/reset $(ECO1)/logs
	@failed=""; \
	python3 checks/clock_gating.py --netlist $(ECO1)/synth/spb.v --lib $(SLOW_LIB) $(SRAM_LIBS) \
	    --exceptions $(GATING_WAIVERS) > $(ECO1_CHECKS)/clock_gating.rpt || failed="$$failed gating-check"; \
	tail -3 $(ECO1_CHECKS)/clock_gating.rpt; \
	for corner in ss tt ff; do \
	    CLOCK_CHECK_CORNER=$$corner CLOCK_CHECK_DB=$(ECO1_DB) CLOCK_CHECK_REPORT=$(ECO1_CHECKS)/clock_tree_$$corner.rpt \
	        $(call CHECK_SESSION,$(ECO1)/logs/clock_tree_$$corner.log,checks/clock_tree.tcl) || failed="$$failed clock-check:$$corner"; \
	    cat $(ECO1_CHECKS)/clock_tree_$$corner.rpt 2>/dev/null || echo "CLOCK TREE FAIL $$corner: no report"; \
	done; \
	for corner in ss ff; do \
	    SRAM_SLEW_CORNER=$$corner SRAM_SLEW_DB=$(ECO1_DB) SRAM_SLEW_REPORT=$(ECO1_CHECKS)/sram_slew_$$corner.rpt \
	        $(call CHECK_SESSION,$(ECO1)/logs/sram_slew_$$corner.log,checks/sram_slew.tcl) || failed="$$failed sram-slew:$$corner"; \
	    cat $(ECO1_CHECKS)/sram_slew_$$corner.rpt 2>/dev/null || echo "SRAM SLEW FAIL $$corner: no report"; \
	    GATING_SLACK_CORNER=$$corner GATING_SLACK_DB=$(ECO1_DB) GATING_SLACK_REPORT=$(ECO1_CHECKS)/gating_slack_$$corner.rpt \
	        $(call CHECK_SESSION,$(ECO1)/logs/gating_slack_$$corner.log,checks/gating_slack.tcl) || failed="$$failed gating-slack:$$corner"; \
	    cat $(ECO1_CHECKS)/gating_slack_$$corner.rpt 2>/dev/null || echo "GATING SLACK: no report at $$corner"; \
	done; \
	python3 checks/scan_shift.py --netlist $(ECO1_NETLIST) --chains $(ECO1)/finish/chains.txt \
	    --out $(ECO1_CHECKS)/scan/scan_shift_tb.sv || failed="$$failed scan-check"; \
	$(call SIM_RUN,scan_shift_tb,$(SRAM_MODELS) $(ECO1_NETLIST) $(ECO1_CHECKS)/scan/scan_shift_tb.sv,$(ECO1_CHECKS)/scan/sim.log); \
	    status=$$?; grep -E "SCAN SHIFT|rror" $(ECO1_CHECKS)/scan/sim.log | head -25; \
	    test $$status -eq 0 && grep -q "^SCAN SHIFT PASS" $(ECO1_CHECKS)/scan/sim.log || failed="$$failed scan-check"; \
	python3 checks/reset_state.py --design $(ECO1_SRC)/rtl/spb.sv --out $(ECO1_CHECKS)/reset/reset_state_tb.sv || failed="$$failed reset-check"; \
	$(call SIM_RUN,reset_state_tb,$(ECO1_RTL) $(SRAM_MODELS) $(ECO1_CHECKS)/reset/reset_state_tb.sv,$(ECO1_CHECKS)/reset/rtl.log); \
	    status=$$?; echo "RTL:"; grep -E "RESET STATE|rror" $(ECO1_CHECKS)/reset/rtl.log | head -12; \
	    test $$status -eq 0 && grep -q "^RESET STATE PASS" $(ECO1_CHECKS)/reset/rtl.log || failed="$$failed reset-check:rtl"; \
	$(call SIM_RUN,reset_state_tb,$(SRAM_MODELS) $(ECO1_NETLIST) $(ECO1_CHECKS)/reset/reset_state_tb.sv,$(ECO1_CHECKS)/reset/netlist.log); \
	    status=$$?; echo "netlist $(ECO1_NETLIST):"; grep -E "RESET STATE|rror" $(ECO1_CHECKS)/reset/netlist.log | head -12; \
	    test $$status -eq 0 && grep -q "^RESET STATE PASS" $(ECO1_CHECKS)/reset/netlist.log || failed="$$failed reset-check:netlist"; \
	if test -z "$$failed"; then echo "eco1-checks: every check passed"; else echo "eco1-checks: failed:$$failed"; exit 1; fi

# The ECO's views read back at every corner, as release 1.1's are
eco1-readback: $(ECO1_VIEWS)/README
	@mkdir -p $(ECO1)/logs
	@failed=""; for corner in slow typical fast; do \
	    log=$(ECO1)/logs/views_readback_$$corner.log; bad=0; \
	    VIEW_CORNER=$$corner READBACK_DIR=$(ECO1_VIEWS) READBACK_LOG=$$log \
	        $(call CHECK_SESSION,$$log,flow/views_readback.tcl) || bad=1; \
	    grep -E "^(readback|READBACK) " $$log || { echo "READBACK FAIL $$corner: no summary in $$log"; bad=1; }; \
	    warnings=$$(grep -c -i -E "^\[?(warning|error)" $$log); \
	    grep -i -E "^\[?(warning|error)" $$log | head -10; \
	    echo "readback $$corner: $$warnings warning and error lines in $$log"; \
	    test "$$warnings" = 0 || bad=1; \
	    test $$bad = 0 || failed="$$failed $$corner"; \
	done; \
	test -z "$$failed" || { echo "eco1-readback failed at:$$failed"; exit 1; }

eco1-picture: $(ECO1)/finish/spb.gds flow/eco_picture.py
	klayout -zz -r flow/eco_picture.py -rd gds=$(ECO1)/finish/spb.gds -rd def=$(ECO1)/finish/spb.def \
	    -rd mark=$(ECO1_PREFIX)_cell_ -rd out=$(ECO1)/eco1.png

# ----------------------------------------------------------------------------
# Sign-off of the ECO layout
# ----------------------------------------------------------------------------

eco1-signoff: eco1-gds eco1-views eco1-src
	@status=0; \
	$(MAKE) --no-print-directory eco1-readback || status=1; \
	$(MAKE) --no-print-directory eco1-checks || status=1; \
	signoff run signoff/spb_eco1.toml $(SIGNOFF_ARGS) || status=1; \
	exit $$status

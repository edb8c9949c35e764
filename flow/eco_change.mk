# ============================================================================
# eco_change.mk    functional ECO on a routed release layout
# ============================================================================

# A functional ECO is named on the command line, for example make eco-signoff ECO_NAME=eco2.
# Its folder eco/ECO_NAME holds the patches, the design description of the patched copy and
# the record of the start layout, and signoff/spb_ECO_NAME.toml signs it off. It builds in a
# folder of its own, and the slew-repair stage "eco" of the release flow keeps its folder.
ECO_NAME        ?=
ECO_DIR         := eco/$(ECO_NAME)
ECO_CONFIG      := signoff/spb_$(ECO_NAME).toml
ECO_BUILD       := build/spb_$(ECO_NAME)
ECO_PREFIX_NAME := $(ECO_NAME)
ECO_STAMPS      := $(ECO_BUILD)/stamps
ECO_SRC         := $(ECO_BUILD)/src
ECO_PATCHES     := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_RTL         := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SOURCES     := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.v))
ECO_METAL_ONLY  := $(if $(wildcard $(ECO_DIR)/rectify.txt),1,0)

# An ECO's own settings, such as its routing layers
-include $(ECO_DIR)/eco.mk
ECO_LAYERS      ?= met1-met4
ECO_HELD_MASKS  ?=
ECO_RUN         := RESULTS_DIR=$(ECO_BUILD) ECO_PREFIX=$(ECO_PREFIX_NAME) ECO_METAL_ONLY=$(ECO_METAL_ONLY) \
                   ECO_LAYERS=$(ECO_LAYERS)

ifneq ($(filter eco-%,$(MAKECMDGOALS)),)
ifeq ($(ECO_NAME),)
$(error an ECO target needs ECO_NAME, the folder under eco/ that holds the change)
endif
endif

.PHONY: eco-all eco-src eco-start eco-synth eco-cones eco-edit eco-edit-check eco-place eco-route eco-repair \
        eco-finish eco-gds eco-views eco-bench eco-checks eco-readback eco-signoff eco-picture eco-xor \
        eco-spares-left

eco-all: eco-gds eco-views

# ----------------------------------------------------------------------------
# Patched copy of the RTL and bench
# ----------------------------------------------------------------------------

eco-src: $(ECO_SRC)/applied

$(ECO_STAMPS)/src: FORCE
	@$(STAMP) $@ $(ECO_SOURCES) $(ECO_PATCHES)

$(ECO_SRC)/applied: $(ECO_STAMPS)/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    patch --batch --forward --no-backup-if-mismatch -d $(ECO_SRC) -p1 < $$patch || exit 1; \
	done
	@printf '%s\n' $(ECO_PATCHES) > $@

# The patched design's bench runs, as design.json lists them, on the patched copy
eco-bench: $(ECO_SRC)/applied
	$(BENCH_RUN) --design $(ECO_DIR)/design.json

# ----------------------------------------------------------------------------
# Start: the release's routed database, as recorded
# ----------------------------------------------------------------------------

eco-start: $(ECO_BUILD)/start/spb.odb

$(ECO_STAMPS)/start: $(BUILD)/finish/spb.odb FORCE
	@$(STAMP) $@ $(BUILD)/finish/spb.def $(ECO_DIR)/start.json flow/eco_start.py THREADS=$(THREADS)

# A rebuilt start unlike the recorded one stops the ECO here, with a row in signoff/pending.
$(ECO_BUILD)/start/spb.odb: $(ECO_STAMPS)/start
	python3 flow/eco_start.py --def $(BUILD)/finish/spb.def --start $(ECO_DIR)/start.json --threads $(THREADS) --key spb_$(ECO_NAME):start
	@mkdir -p $(@D)
	cp $(BUILD)/finish/spb.def $(BUILD)/finish/spb.v $(@D)/
	cp $(BUILD)/finish/spb.odb $@

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL, with the release's script and settings
# ----------------------------------------------------------------------------

eco-synth: $(ECO_BUILD)/synth/spb.v

$(ECO_STAMPS)/synth: $(ECO_SRC)/applied $(SRAM_VIEWS) FORCE
	@$(STAMP) $@ $(ECO_RTL) $(SDC_FILES) $(SYNTH_SCRIPT) $(SRAM_VIEWS) flow/settings/synth.mk \
	    flow/settings/platform.mk PARAMETERS=$(DESIGN_PARAMETERS)

$(ECO_BUILD)/synth/spb.v: $(ECO_STAMPS)/synth
	@mkdir -p $(ECO_BUILD)/synth $(ECO_BUILD)/logs
	SYNTH_DIR=$(ECO_BUILD)/synth RTL_FILES="$(ECO_RTL)" $(call SYNTH_RUN,$(ECO_BUILD)/logs/synth.log)

# ----------------------------------------------------------------------------
# Cones: what differs, and the edit that brings it in
# ----------------------------------------------------------------------------

eco-cones: $(ECO_BUILD)/cones/edit.tcl

# An ECO whose folder holds rectify.txt changes metal only: the cone stage finds the changed
# endpoints, and the rectification is mapped onto spare cells. Otherwise the new cones are
# copied in as new cells.
ECO_RECTIFY     := $(wildcard $(ECO_DIR)/rectify.txt)
ECO_REACH       ?= 400

$(ECO_STAMPS)/cones: $(ECO_BUILD)/start/spb.odb $(ECO_BUILD)/synth/spb.v FORCE
	@$(STAMP) $@ $(ECO_BUILD)/start/spb.v $(ECO_BUILD)/synth/spb.v flow/eco_cones.py flow/eco_spares.py \
	    $(ECO_RECTIFY) REACH=$(ECO_REACH)

ifeq ($(ECO_RECTIFY),)
$(ECO_BUILD)/cones/edit.tcl: $(ECO_STAMPS)/cones
	@mkdir -p $(@D)
	python3 flow/eco_cones.py --routed $(ECO_BUILD)/start/spb.v --routed-def $(ECO_BUILD)/start/spb.def \
	    --new $(ECO_BUILD)/synth/spb.v --lib $(SLOW_LIB) --edit $@ --report $(@D)/cones.json \
	    --rewired $(@D)/rewired_nets.txt --prefix $(ECO_PREFIX_NAME)
else
$(ECO_BUILD)/cones/edit.tcl: $(ECO_STAMPS)/cones
	@mkdir -p $(@D)
	python3 flow/eco_cones.py --changed-only --routed $(ECO_BUILD)/start/spb.v --routed-def $(ECO_BUILD)/start/spb.def \
	    --new $(ECO_BUILD)/synth/spb.v --lib $(SLOW_LIB) --edit $@ --report $(@D)/cones.json --prefix $(ECO_PREFIX_NAME)
	python3 flow/eco_spares.py --routed $(ECO_BUILD)/start/spb.v --routed-def $(ECO_BUILD)/start/spb.def \
	    --rectification $(ECO_RECTIFY) --lib $(SLOW_LIB) --reach $(ECO_REACH) --prefix $(ECO_PREFIX_NAME) \
	    --edit $@ --report $(@D)/spares.json --touched $(@D)/rewired_nets.txt
endif

# ----------------------------------------------------------------------------
# Layout stages, each from the database of the one before
# ----------------------------------------------------------------------------

define eco_stage
eco-$(1): $(ECO_BUILD)/$(1)/spb.odb

$(ECO_STAMPS)/$(1): $(2) $(SRAM_VIEWS) FORCE
	@$$(STAMP) $$@ $(2) flow/eco_$(1).tcl $(3) $(FLOW_COMMON) $(SDC_FILES) $(SRAM_VIEWS)

$(ECO_BUILD)/$(1)/spb.odb: $(ECO_STAMPS)/$(1)
	@mkdir -p $(ECO_BUILD)/$(1) $(ECO_BUILD)/logs
	$(ECO_RUN) $(4) $$(call LAYOUT_RUN,$(ECO_BUILD)/logs/$(1).log,flow/eco_$(1).tcl)
	$(5)
endef

$(eval $(call eco_stage,edit,$(ECO_BUILD)/start/spb.odb $(ECO_BUILD)/cones/edit.tcl,,ECO_EDIT=$(ECO_BUILD)/cones/edit.tcl))

# The edited netlist must equal the new one at every endpoint before the layout goes on.
eco-edit-check: $(ECO_BUILD)/edit/proven

$(ECO_BUILD)/edit/proven: $(ECO_BUILD)/edit/spb.odb
	@mkdir -p $(ECO_BUILD)/edit/check
	python3 flow/eco_cones.py --check --routed $(ECO_BUILD)/edit/spb.v --routed-def $(ECO_BUILD)/edit/spb.def \
	    --new $(ECO_BUILD)/synth/spb.v --lib $(SLOW_LIB) --edit $(ECO_BUILD)/edit/check/none.tcl --report $(ECO_BUILD)/edit/check/cones.json \
	    --prefix $(ECO_PREFIX_NAME)
	touch $@
$(eval $(call eco_stage,place,$(ECO_BUILD)/edit/spb.odb $(ECO_BUILD)/edit/proven,flow/eco_common.tcl flow/settings/route.tcl,))
ifeq ($(ECO_METAL_ONLY),1)
# A metal-only ECO routes the touched nets on ECO_LAYERS in a scratch DEF in which every other
# net is special and held, splices their wiring into the edited database, and checks that every
# other net's wiring is the start's. The mapped paths' hold is timed on estimated wires first.
ECO_ROUTE       := $(ECO_BUILD)/route
ECO_ROUTE_FILES := flow/eco_paths_estimate.tcl flow/eco_paths.tcl flow/def_hold.py flow/def_nets.py \
                   flow/eco_route_metal.tcl flow/def_splice.py flow/eco_route_wires.tcl flow/def_compare.py

eco-route: $(ECO_ROUTE)/spb.odb

$(ECO_STAMPS)/route: $(ECO_BUILD)/edit/spb.odb $(ECO_BUILD)/edit/proven $(ECO_BUILD)/cones/rewired_nets.txt $(SRAM_VIEWS) FORCE
	@$(STAMP) $@ $(ECO_BUILD)/edit/spb.odb $(ECO_BUILD)/cones/rewired_nets.txt $(ECO_ROUTE_FILES) flow/settings/route.tcl \
	    $(FLOW_COMMON) $(SDC_FILES) $(SRAM_VIEWS) LAYERS=$(ECO_LAYERS)

$(ECO_ROUTE)/spb.odb: $(ECO_STAMPS)/route
	@mkdir -p $(ECO_ROUTE) $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	$(ECO_RUN) $(call LAYOUT_RUN,$(ECO_BUILD)/logs/paths_estimate.log,flow/eco_paths_estimate.tcl)
	@grep "^eco paths:" $(ECO_BUILD)/logs/paths_estimate.log
	python3 flow/def_hold.py --start $(ECO_BUILD)/start/spb.def --edit $(ECO_BUILD)/edit/spb.def \
	    --touched $(ECO_BUILD)/cones/rewired_nets.txt --lef $(TECH_LEF) --out $(ECO_ROUTE)/held.def --list $(ECO_ROUTE)/touched_nets.txt
	$(ECO_RUN) $(call LAYOUT_RUN,$(ECO_BUILD)/logs/route_metal.log,flow/eco_route_metal.tcl)
	@grep "^eco route:" $(ECO_BUILD)/logs/route_metal.log
	python3 flow/def_splice.py --edit $(ECO_BUILD)/edit/spb.def --routed $(ECO_ROUTE)/scratch.def \
	    --touched $(ECO_ROUTE)/touched_nets.txt --lef $(TECH_LEF) --layers $(ECO_LAYERS) \
	    --out $(ECO_ROUTE)/spliced.def --wires $(ECO_ROUTE)/wires.txt
	$(ECO_RUN) $(call LAYOUT_RUN,$(ECO_BUILD)/logs/route.log,flow/eco_route_wires.tcl)
	python3 flow/def_compare.py --start $(ECO_BUILD)/start/spb.def --result $(ECO_ROUTE)/spb.def \
	    --touched $(ECO_ROUTE)/touched_nets.txt --spliced $(ECO_ROUTE)/spliced.def
else
$(eval $(call eco_stage,route,$(ECO_BUILD)/place/spb.odb $(ECO_BUILD)/cones/rewired_nets.txt,flow/settings/floorplan.tcl flow/settings/route.tcl $(BACKEND_COMMON),ECO_REWIRED=$(ECO_BUILD)/cones/rewired_nets.txt))
endif
$(eval $(call eco_stage,repair,$(ECO_BUILD)/route/spb.odb,flow/eco_common.tcl flow/settings/floorplan.tcl flow/settings/cts.tcl flow/settings/route.tcl $(BACKEND_COMMON),))
$(eval $(call eco_stage,finish,$(ECO_BUILD)/repair/spb.odb,flow/settings/floorplan.tcl flow/settings/cts.tcl $(BACKEND_COMMON) flow/hold_report.tcl flow/eco_paths.tcl,,$$(call FINISH_HOLD,$(ECO_BUILD))))

# ----------------------------------------------------------------------------
# GDS and hand-off views of the ECO layout
# ----------------------------------------------------------------------------

eco-gds: $(ECO_BUILD)/finish/spb.gds

$(ECO_BUILD)/finish/spb.gds: $(ECO_BUILD)/finish/spb.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd design=$(ECO_BUILD)/finish/spb.def -rd out=$@ -rd lyt=$(PLATFORM_DIR)/sky130hd.lyt \
	    -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd cells="$(CELL_GDS) $(SRAM_GDS)"

ECO_VIEWS       := $(ECO_BUILD)/views_out

eco-views: $(ECO_VIEWS)/README

$(ECO_VIEWS)/spb.lef: $(ECO_BUILD)/finish/spb.odb $(ECO_BUILD)/finish/spb.gds flow/views.tcl $(SDC_FILES)
	@rm -rf $(ECO_VIEWS)
	@mkdir -p $(ECO_VIEWS) $(ECO_BUILD)/logs
	@for corner in slow typical fast; do \
	    VIEW_CORNER=$$corner VIEW_DIR=$(ECO_VIEWS) $(ECO_RUN) \
	        $(call LAYOUT_RUN,$(ECO_BUILD)/logs/views_$$corner.log,flow/views.tcl) || exit 1; \
	done
	cp $(ECO_BUILD)/finish/spb.gds $(ECO_VIEWS)/spb.gds

$(ECO_VIEWS)/spb_func.sdc: $(ECO_VIEWS)/spb.lef flow/views_sdc.tcl $(SDC_FILES)
	@for mode in func shift; do \
	    VIEW_MODE=$$mode VIEW_DIR=$(ECO_VIEWS) $(ECO_RUN) \
	        $(call LAYOUT_RUN,$(ECO_BUILD)/logs/views_sdc_$$mode.log,flow/views_sdc.tcl) || exit 1; \
	    grep "^views_sdc:" $(ECO_BUILD)/logs/views_sdc_$$mode.log; \
	done

$(ECO_VIEWS)/README: $(ECO_VIEWS)/spb_func.sdc flow/views_readme.py
	python3 flow/views_readme.py $(ECO_VIEWS)

# ----------------------------------------------------------------------------
# Own checks on the ECO layout, with the ECO's RTL, netlists and chain list
# ----------------------------------------------------------------------------

# The cone stage stops on an added register, so the release's chains are the ECO's; the list is
# renewed from them and the scan check flushes every chain through the ECO netlist.
$(ECO_BUILD)/finish/chains.txt: $(BUILD)/stitch/chains.txt $(ECO_BUILD)/finish/spb.odb
	cp $< $@

ECO_CHECKS      := $(ECO_BUILD)/checks
ECO_DB          := $(ECO_BUILD)/finish/spb.odb
ECO_NETLIST     := $(ECO_BUILD)/finish/spb.v

# Every check runs, whatever failed before it, as in the release's backend-checks, with the
# same scripts and the ECO's RTL, netlists, database and chain list.
eco-checks: $(ECO_BUILD)/finish/chains.txt $(ECO_SRC)/applied
	@mkdir -p $(ECO_CHECKS)/scan $(ECO_CHECKS)/reset $(ECO_BUILD)/logs
	@failed=""; \
	python3 checks/clock_gating.py --netlist $(ECO_BUILD)/synth/spb.v --lib $(SLOW_LIB) $(SRAM_LIBS) \
	    --exceptions $(GATING_WAIVERS) > $(ECO_CHECKS)/clock_gating.rpt || failed="$$failed gating-check"; \
	tail -3 $(ECO_CHECKS)/clock_gating.rpt; \
	for corner in ss tt ff; do \
	    CLOCK_CHECK_CORNER=$$corner CLOCK_CHECK_DB=$(ECO_DB) CLOCK_CHECK_REPORT=$(ECO_CHECKS)/clock_tree_$$corner.rpt \
	        $(call CHECK_SESSION,$(ECO_BUILD)/logs/clock_tree_$$corner.log,checks/clock_tree.tcl) || failed="$$failed clock-check:$$corner"; \
	    cat $(ECO_CHECKS)/clock_tree_$$corner.rpt 2>/dev/null || echo "CLOCK TREE FAIL $$corner: no report"; \
	done; \
	for corner in ss ff; do \
	    SRAM_SLEW_CORNER=$$corner SRAM_SLEW_DB=$(ECO_DB) SRAM_SLEW_REPORT=$(ECO_CHECKS)/sram_slew_$$corner.rpt \
	        $(call CHECK_SESSION,$(ECO_BUILD)/logs/sram_slew_$$corner.log,checks/sram_slew.tcl) || failed="$$failed sram-slew:$$corner"; \
	    cat $(ECO_CHECKS)/sram_slew_$$corner.rpt 2>/dev/null || echo "SRAM SLEW FAIL $$corner: no report"; \
	    GATING_SLACK_CORNER=$$corner GATING_SLACK_DB=$(ECO_DB) GATING_SLACK_REPORT=$(ECO_CHECKS)/gating_slack_$$corner.rpt \
	        $(call CHECK_SESSION,$(ECO_BUILD)/logs/gating_slack_$$corner.log,checks/gating_slack.tcl) || failed="$$failed gating-slack:$$corner"; \
	    cat $(ECO_CHECKS)/gating_slack_$$corner.rpt 2>/dev/null || echo "GATING SLACK: no report at $$corner"; \
	done; \
	python3 checks/scan_shift.py --netlist $(ECO_NETLIST) --chains $(ECO_BUILD)/finish/chains.txt \
	    --out $(ECO_CHECKS)/scan/scan_shift_tb.sv || failed="$$failed scan-check"; \
	$(call SIM_RUN,scan_shift_tb,$(SRAM_MODELS) $(ECO_NETLIST) $(ECO_CHECKS)/scan/scan_shift_tb.sv,$(ECO_CHECKS)/scan/sim.log); \
	    status=$$?; grep -E "SCAN SHIFT|rror" $(ECO_CHECKS)/scan/sim.log | head -25; \
	    test $$status -eq 0 && grep -q "^SCAN SHIFT PASS" $(ECO_CHECKS)/scan/sim.log || failed="$$failed scan-check"; \
	python3 checks/reset_state.py --design $(ECO_SRC)/rtl/spb.sv --out $(ECO_CHECKS)/reset/reset_state_tb.sv || failed="$$failed reset-check"; \
	$(call SIM_RUN,reset_state_tb,$(ECO_RTL) $(SRAM_MODELS) $(ECO_CHECKS)/reset/reset_state_tb.sv,$(ECO_CHECKS)/reset/rtl.log); \
	    status=$$?; echo "RTL:"; grep -E "RESET STATE|rror" $(ECO_CHECKS)/reset/rtl.log | head -12; \
	    test $$status -eq 0 && grep -q "^RESET STATE PASS" $(ECO_CHECKS)/reset/rtl.log || failed="$$failed reset-check:rtl"; \
	$(call SIM_RUN,reset_state_tb,$(SRAM_MODELS) $(ECO_NETLIST) $(ECO_CHECKS)/reset/reset_state_tb.sv,$(ECO_CHECKS)/reset/netlist.log); \
	    status=$$?; echo "netlist $(ECO_NETLIST):"; grep -E "RESET STATE|rror" $(ECO_CHECKS)/reset/netlist.log | head -12; \
	    test $$status -eq 0 && grep -q "^RESET STATE PASS" $(ECO_CHECKS)/reset/netlist.log || failed="$$failed reset-check:netlist"; \
	$(MAKE) --no-print-directory gate-table GATE_NETLIST=$(ECO_NETLIST) RTL_FILES="$(ECO_RTL)" \
	    GATE_DIR=$(ECO_CHECKS)/gates || failed="$$failed gate-table"; \
	if test -z "$$failed"; then echo "eco-checks: every check passed"; else echo "eco-checks: failed:$$failed"; exit 1; fi

# The ECO's views read back at every corner, as the release's are
eco-readback: $(ECO_VIEWS)/README
	@mkdir -p $(ECO_BUILD)/logs
	@failed=""; for corner in slow typical fast; do \
	    log=$(ECO_BUILD)/logs/views_readback_$$corner.log; bad=0; \
	    VIEW_CORNER=$$corner READBACK_DIR=$(ECO_VIEWS) READBACK_LOG=$$log \
	        $(call CHECK_SESSION,$$log,flow/views_readback.tcl) || bad=1; \
	    grep -E "^(readback|READBACK) " $$log || { echo "READBACK FAIL $$corner: no summary in $$log"; bad=1; }; \
	    warnings=$$(grep -c -i -E "^\[?(warning|error)" $$log); \
	    grep -i -E "^\[?(warning|error)" $$log | head -10; \
	    echo "readback $$corner: $$warnings warning and error lines in $$log"; \
	    test "$$warnings" = 0 || bad=1; \
	    test $$bad = 0 || failed="$$failed $$corner"; \
	done; \
	test -z "$$failed" || { echo "eco-readback failed at:$$failed"; exit 1; }

# The ECO's spares, or its new cells, and its rerouted nets marked on the layout
ECO_MARKED      := $(ECO_BUILD)/cones/marked_cells.txt

eco-picture: $(ECO_BUILD)/finish/spb.gds flow/eco_picture.py
	python3 -c 'import json, sys; print("\n".join(g["spare"] for g in json.load(open(sys.argv[1]))["spare_gates"]))' \
	    $(ECO_BUILD)/cones/spares.json > $(ECO_MARKED) 2>/dev/null || : > $(ECO_MARKED)
	klayout -zz -r flow/eco_picture.py -rd gds=$(ECO_BUILD)/finish/spb.gds -rd def=$(ECO_BUILD)/finish/spb.def \
	    -rd mark=$(ECO_PREFIX_NAME)_cell_ -rd cells=$(ECO_MARKED) -rd nets=$(ECO_BUILD)/cones/rewired_nets.txt \
	    -rd out=$(ECO_BUILD)/$(ECO_NAME).png

# The spare cells of the ECO layout by group, used and free, a report
eco-spares-left: $(ECO_BUILD)/finish/spb.def flow/spare_left.py
	@mkdir -p $(ECO_BUILD)/reports
	python3 flow/spare_left.py --def $(ECO_BUILD)/finish/spb.def \
	    $(if $(wildcard $(ECO_BUILD)/cones/spares.json),--used $(ECO_BUILD)/cones/spares.json) > $(ECO_BUILD)/reports/spares_left.rpt
	@cat $(ECO_BUILD)/reports/spares_left.rpt

# Each GDS layer of the ECO against the release's: the layers that differ, with their areas
eco-xor: $(ECO_BUILD)/finish/spb.gds flow/gds_xor.py
	klayout -zz -r flow/gds_xor.py -rd first=$(BUILD)/finish/spb.gds -rd second=$(ECO_BUILD)/finish/spb.gds \
	    -rd top=$(DESIGN_NAME) -rd lyp=$(PLATFORM_DIR)/sky130hd.lyp -rd report=$(ECO_BUILD)/reports/layers_xor.rpt \
	    -rd held="$(ECO_HELD_MASKS)"

# ----------------------------------------------------------------------------
# Sign-off of the ECO layout
# ----------------------------------------------------------------------------

eco-signoff: eco-gds eco-views eco-src
	@status=0; \
	$(MAKE) --no-print-directory eco-xor || status=1; \
	$(MAKE) --no-print-directory eco-readback || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	signoff run $(ECO_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

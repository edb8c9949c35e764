# ============================================================================
# Makefile    build, layout and checks of spb
# ============================================================================

include flow/settings/platform.mk
include flow/settings/synth.mk
include tools/tools.mk

DESIGN_NAME       := spb
BUILD             ?= build/$(DESIGN_NAME)
THREADS           ?= 8
RTL_FILES         ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
DESIGN_PARAMETERS ?=

FUNC_SDC          := constraints/func/func.sdc
SDC_FILES         := $(sort $(wildcard constraints/*/*.sdc))
FLOW_COMMON       := flow/common.tcl flow/checks.tcl flow/settings/platform.mk

SRAM_LIBS         := $(foreach master,$(SRAM_MASTERS),$(BUILD)/views/$(master).lib)
SRAM_LEFS         := $(foreach master,$(SRAM_MASTERS),$(BUILD)/views/$(master).lef)
SRAM_VIEWS        := $(SRAM_LIBS) $(SRAM_LEFS)
STAMP             := python3 flow/stamp.py
STAMPS            := $(BUILD)/stamps

export DESIGN_NAME DESIGN_PARAMETERS RTL_FILES THREADS PLATFORM_DIR SYNTHESIS
export TECH_LEF SC_LEF SLOW_LIB SIGNOFF_SDC_DIR
export SYNTH_DONT_USE CLOCK_GATE_CELL SYNTH_SDC DONT_USE_CELLS
export ADDITIONAL_LIBS := $(SRAM_LIBS)
export ADDITIONAL_LEFS := $(SRAM_LEFS)
export RESULTS_DIR     := $(BUILD)
export SDC_FILE        := $(FUNC_SDC)
export SYNTH_DIR       := $(BUILD)/synth
export SYNTH_NETLIST   := $(BUILD)/synth/spb.v
export DESIGN_HOME     := $(CURDIR)

.PHONY: signoff all synth floorplan scan place spares stitch dplace early floorcheck equivalence model cases bench stop-sweep ci rtl-files power-sources gating-check \
        signoff-design picture versions rp-timing clean FORCE
all: dplace

# ----------------------------------------------------------------------------
# Run-time views
# ----------------------------------------------------------------------------

$(BUILD)/views/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib flow/sram_views.py constraints/common/macros.sdc
	@mkdir -p $(@D)
	python3 flow/sram_views.py $< $@

$(BUILD)/views/%.lef: $(SRAM_DIR)/lef/%.lef flow/sram_views.py
	@mkdir -p $(@D)
	python3 flow/sram_views.py $< $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(BUILD)/synth/spb.v

$(STAMPS)/synth: $(SRAM_VIEWS) FORCE
	@$(STAMP) $@ $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) $(SRAM_VIEWS) flow/settings/synth.mk \
	    flow/settings/platform.mk PARAMETERS=$(DESIGN_PARAMETERS) FILES="$(RTL_FILES)"

$(BUILD)/synth/spb.v: $(STAMPS)/synth
	@mkdir -p $(BUILD)/synth $(BUILD)/logs
	$(call SYNTH_RUN,$(BUILD)/logs/synth.log)

# ----------------------------------------------------------------------------
# Clock gates of the synthesized netlist
# ----------------------------------------------------------------------------

GATING_NETLIST    ?= $(BUILD)/synth/spb.v
GATING_WAIVERS    := checks/clock_gating_exceptions.txt

# Every enabled group of four bits or more must be gated or listed with its reason.
gating-check: $(GATING_NETLIST)
	@mkdir -p $(BUILD)/checks
	@python3 checks/clock_gating.py --netlist $(GATING_NETLIST) --lib $(SLOW_LIB) $(SRAM_LIBS) \
	    --exceptions $(GATING_WAIVERS) > $(BUILD)/checks/clock_gating.rpt; \
	    status=$$?; cat $(BUILD)/checks/clock_gating.rpt; exit $$status

# ----------------------------------------------------------------------------
# Layout stages, each from the checkpoint of the one before
# ----------------------------------------------------------------------------

# $(call layout_stage,stage,checkpoint,inputs,commands): the commands run after the stage's own run.
define layout_stage
$(1): $(BUILD)/$(1)/spb.odb

$(STAMPS)/$(1): $(2) $(SRAM_VIEWS) FORCE
	@$(STAMP) $$@ $(2) flow/$(1).tcl $(wildcard flow/settings/$(1).tcl) $(3) $(FLOW_COMMON) $(SDC_FILES) $(SRAM_VIEWS)

$(BUILD)/$(1)/spb.odb: $(STAMPS)/$(1)
	@mkdir -p $(BUILD)/$(1) $(BUILD)/logs
	$$(call LAYOUT_RUN,$(BUILD)/logs/$(1).log,flow/$(1).tcl)
	$(4)
endef

$(eval $(call layout_stage,floorplan,$(BUILD)/synth/spb.v,))
$(eval $(call layout_stage,scan,$(BUILD)/floorplan/spb.odb,))
$(eval $(call layout_stage,place,$(BUILD)/scan/spb.odb,flow/settings/floorplan.tcl))
$(eval $(call layout_stage,spares,$(BUILD)/place/spb.odb,flow/settings/scan.tcl flow/clock_top.tcl))
$(eval $(call layout_stage,stitch,$(BUILD)/spares/spb.odb,flow/settings/scan.tcl))
$(eval $(call layout_stage,dplace,$(BUILD)/stitch/spb.odb,flow/settings/floorplan.tcl))

# ----------------------------------------------------------------------------
# Checks of the placed design
# ----------------------------------------------------------------------------

early: $(BUILD)/dplace/spb.odb
	signoff run signoff/spb.toml --early $(BUILD)/dplace/spb.def --out $(BUILD)/signoff_early

FLOOR_CHECK = python3 flow/check_floorplan.py --floorplan $(BUILD)/floorplan/spb.def \
              --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --placed

# The check must also fail on a copy of the placed DEF with one channel buffer turned over, and on
# a floorplan without its top ten rows.
floorcheck: $(BUILD)/dplace/spb.odb
	$(FLOOR_CHECK) $(BUILD)/dplace/spb.def
	sed -E '0,/(sky130_sram_2kbyte_1rw1r_32x512_8 \+ FIXED \( [0-9]+ [0-9]+ \)) N ;/s//\1 FS ;/' \
	    $(BUILD)/dplace/spb.def > $(BUILD)/reports/flipped_macro.def
	! $(FLOOR_CHECK) $(BUILD)/reports/flipped_macro.def > $(BUILD)/reports/flipped_macro.log
	grep "^FAIL  orientation" $(BUILD)/reports/flipped_macro.log
	awk '$$1 == "ROW" && $$5 + 0 >= 1912160 { next } { print }' $(BUILD)/floorplan/spb.def > $(BUILD)/reports/low_core.def
	! python3 flow/check_floorplan.py --floorplan $(BUILD)/reports/low_core.def \
	    --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --placed $(BUILD)/dplace/spb.def > $(BUILD)/reports/low_core.log
	grep "^FAIL  frozen core" $(BUILD)/reports/low_core.log

# The sign-off feed points follow the met5 straps; floorcheck fails until they are renewed here.
power-sources: $(BUILD)/dplace/spb.odb
	python3 flow/power_sources.py $(BUILD)/dplace/spb.def signoff/spb.toml

equivalence: $(BUILD)/dplace/spb.odb
	$(EQUIVALENCE_RUN)

SIGNOFF_JOBS ?= $(shell nproc)

signoff-design:
	signoff run signoff/spb.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_design

# make picture PICTURE_STAGE=finish draws the routed design.
PICTURE_STAGE ?= dplace
export PICTURE_STAGE

picture: $(BUILD)/$(PICTURE_STAGE)/spb.odb
	$(PICTURE_RUN) flow/picture.tcl

# ----------------------------------------------------------------------------
# Model, bench and CI
# ----------------------------------------------------------------------------

# Murphi models of the link protocol, outside CI
model:
	$(MAKE) -C model

# The committed cases must match the model, and the model its own tests.
cases:
	python3 model/spb_model.py check
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py

bench:
	$(BENCH_RUN)

# Stops of clk_sftx at every lead against the link's events, outside CI
STOP_SWEEP_LOG := $(BUILD)/logs/stop_sweep.log

stop-sweep:
	@mkdir -p $(BUILD)/logs
	@rm -f $(STOP_SWEEP_LOG)
	$(BENCH_RUN) --run test=clock_stops --plusarg +stop_sweep --log $(STOP_SWEEP_LOG)
	@grep "stop sweep" $(STOP_SWEEP_LOG)

# sf_rx alone at gate level, every cell with a delay drawn from its seed, under resets swept over
# the last words of a return frame. A run of the simulator keeps about 1.3 CPUs busy, so three run
# at once to stay within four.
RP_DIR       := $(BUILD)/rp_timing
RP_SEEDS     := 1 2 3 4
RP_PERIOD_NS := 12.8
RP_BENCH     := tb/spb_tb_pkg.sv tb/rp_timing_tb.sv

rp-timing:
	@mkdir -p $(RP_DIR)
	@rm -f $(RP_DIR)/*.log $(RP_DIR)/*.v
	$(call RP_SYNTH_RUN,$(RP_DIR)/sf_rx.v,$(RP_DIR)/synth.log,$(RP_PERIOD_NS),$(RTL_FILES))
	python3 checks/rp_timing.py --netlist $(RP_DIR)/sf_rx.v --lib $(SLOW_LIB) \
	    --rtl $(filter %/sf_rx.sv,$(RTL_FILES)) --bench $(RP_BENCH) --simulator "$(RP_SIM)" \
	    --seeds $(RP_SEEDS) --jobs 3 --out $(RP_DIR)

# design.json must list every RTL file.
rtl-files:
	@python3 -c 'import glob, json, sys; listed = set(json.load(open("design.json"))["files"]); \
	    found = set(glob.glob("rtl/*.sv")); \
	    sys.exit(0 if listed == found else f"design.json: unlisted {sorted(found - listed)}, missing {sorted(listed - found)}")'

# Every step runs, whatever failed before it, and the last line counts them.
# The flow stops at detailed placement, and the scan and reset checks read its netlist. The
# stages after it and their checks run in make signoff.
CI_STEPS := rtl-files cases signoff-design gating-check dplace equivalence early floorcheck scan-check reset-check \
            gate-table rp-timing
CI_VARS  := SCAN_NETLIST=$(BUILD)/dplace/spb.v RESET_NETLIST=$(BUILD)/dplace/spb.v GATE_NETLIST=$(BUILD)/dplace/spb.v

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if $(MAKE) --no-print-directory $$step $(CI_VARS); then echo "CI PASS $$step"; passed=$$((passed + 1)); \
	    else echo "CI FAIL $$step"; failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)

FORCE:

# ----------------------------------------------------------------------------
# Whole sign-off: the level rebuilt to GDS and views, the views read back, the own checks, the
# command, then the clock power report
# ----------------------------------------------------------------------------

SIGNOFF_ARGS ?=

# An ECO on the release's own layout, rebuilt and signed off after the release itself (none)
SIGNOFF_ECO  ?=

signoff: gds views
	@status=0; \
	$(MAKE) --no-print-directory views-readback || status=1; \
	$(MAKE) --no-print-directory backend-checks || status=1; \
	signoff run signoff/spb.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory clock-power || status=1; \
	if test -n "$(SIGNOFF_ECO)"; then \
	    $(MAKE) --no-print-directory eco-signoff ECO_NAME=$(SIGNOFF_ECO) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" || status=1; \
	fi; \
	echo "sign-off: exit $$status"; \
	exit $$status

# Stages after detailed placement
-include flow/backend.mk

# Functional ECOs on a routed release layout
-include flow/eco_change.mk

# Clock power by domain, a report
-include flow/clock_power.mk

# Clock-gate table and mutant proofs
-include checks/survivors.mk

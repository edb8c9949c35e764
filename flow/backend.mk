# ============================================================================
# backend.mk    layout stages after detailed placement, and their checks
# ============================================================================

include tools/backend.mk

SHIFT_SDC       := constraints/shift/shift.sdc
BACKEND_COMMON  := flow/scenes.tcl
CHECKS          := $(BUILD)/checks

export FAST_LIB TYPICAL_LIB PDK_ROOT
export SHIFT_SDC_FILE := $(SHIFT_SDC)

.PHONY: cts grt route eco finish gds spare-picture tree-picture views views-readback port-reference pin-table backend-checks clock-check clock-paths sram-slew gating-slack scan-check reset-check

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Hold at the fast corner is reported by a run of each mode after the finish stage, since a run
# that holds both corners counts the port budgets from a register between them. The ECO's finish
# stage runs the same, on its own folder: $(call FINISH_HOLD,folder).
HOLD_MODES      := func shift
FINISH_HOLD      = @for mode in $(HOLD_MODES); do \
                       RESULTS_DIR=$(1) HOLD_MODE=$$mode HOLD_CORNER=fast \
                       $(call LAYOUT_RUN,$(1)/logs/hold_$${mode}_fast.log,flow/hold_report.tcl); \
                       grep "^hold_report:" $(1)/logs/hold_$${mode}_fast.log || exit 1; \
                   done

$(eval $(call layout_stage,cts,$(BUILD)/dplace/spb.odb,flow/settings/floorplan.tcl flow/clock_top.tcl $(BACKEND_COMMON)))
$(eval $(call layout_stage,grt,$(BUILD)/cts/spb.odb,flow/settings/floorplan.tcl flow/settings/cts.tcl flow/settings/route.tcl flow/congestion_map.py $(BACKEND_COMMON)))
$(eval $(call layout_stage,route,$(BUILD)/grt/spb.odb,flow/settings/floorplan.tcl $(BACKEND_COMMON)))
$(eval $(call layout_stage,eco,$(BUILD)/route/spb.odb,flow/settings/floorplan.tcl flow/settings/cts.tcl flow/settings/route.tcl $(BACKEND_COMMON)))
$(eval $(call layout_stage,finish,$(BUILD)/eco/spb.odb,flow/settings/floorplan.tcl flow/settings/cts.tcl flow/settings/route.tcl $(BACKEND_COMMON) flow/hold_report.tcl,$$(call FINISH_HOLD,$(BUILD))))

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The routed DEF with the kit's cell and SRAM layouts, by KLayout
CELL_GDS        := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds
SRAM_GDS        := $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(master).gds)

gds: $(BUILD)/finish/spb.gds

$(BUILD)/finish/spb.gds: $(BUILD)/finish/spb.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd design=$(BUILD)/finish/spb.def -rd out=$@ -rd lyt=$(PLATFORM_DIR)/sky130hd.lyt \
	    -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd cells="$(CELL_GDS) $(SRAM_GDS)"

# The routed layout's upper signal layers with every spare cell marked
spare-picture: $(BUILD)/finish/spb.gds flow/eco_picture.py
	klayout -zz -r flow/eco_picture.py -rd gds=$(BUILD)/finish/spb.gds -rd def=$(BUILD)/finish/spb.def \
	    -rd mark=spare_ -rd out=$(BUILD)/reports/layout_spares.png

# The routed layout with the clk_core network drawn from the pin to its leaves and gates, and every
# spare cell marked. The nets from the leaves and gates to the registers are left out, since they
# reach about 4,500 registers and would cover the picture.
tree-picture: $(BUILD)/finish/spb.gds flow/tree_picture.py
	@mkdir -p $(BUILD)/reports
	klayout -zz -r flow/tree_picture.py -rd gds=$(BUILD)/finish/spb.gds -rd def=$(BUILD)/finish/spb.def \
	    -rd clock=clk_core -rd mark=spare_ -rd out=$(BUILD)/reports/layout_tree.png

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEW_DIR        := $(BUILD)/views_out
export VIEW_DIR

views: $(VIEW_DIR)/README

$(VIEW_DIR)/spb.lef: $(BUILD)/finish/spb.odb $(BUILD)/finish/spb.gds flow/views.tcl $(SDC_FILES)
	@rm -rf $(VIEW_DIR)/constraints
	@mkdir -p $(VIEW_DIR) $(BUILD)/logs
	@for corner in slow typical fast; do \
	    VIEW_CORNER=$$corner $(call LAYOUT_RUN,$(BUILD)/logs/views_$$corner.log,flow/views.tcl) || exit 1; \
	done
	cp $(BUILD)/finish/spb.gds $(VIEW_DIR)/spb.gds

# Plain SDC of each mode, with the names that the constraints compute resolved on the routed design
$(VIEW_DIR)/spb_func.sdc: $(VIEW_DIR)/spb.lef flow/views_sdc.tcl $(SDC_FILES)
	@for mode in func shift; do \
	    VIEW_MODE=$$mode $(call LAYOUT_RUN,$(BUILD)/logs/views_sdc_$$mode.log,flow/views_sdc.tcl) || exit 1; \
	    grep "^views_sdc:" $(BUILD)/logs/views_sdc_$$mode.log; \
	done

$(VIEW_DIR)/README: $(VIEW_DIR)/spb_func.sdc flow/views_readme.py
	python3 flow/views_readme.py $(VIEW_DIR)

# Each clock's reference register in the plain SDC against the one that a run of one corner takes,
# and their arrivals at that corner, a report that judges nothing
port-reference: $(VIEW_DIR)/spb_func.sdc flow/port_reference.tcl
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	@for mode in func shift; do for corner in ss tt ff; do \
	    REFERENCE_MODE=$$mode REFERENCE_CORNER=$$corner REFERENCE_REPORT=$(BUILD)/reports/port_reference_$${mode}_$$corner.rpt \
	        $(call CHECK_SESSION,$(BUILD)/logs/port_reference_$${mode}_$$corner.log,flow/port_reference.tcl) || \
	        { tail -20 $(BUILD)/logs/port_reference_$${mode}_$$corner.log; exit 1; }; \
	    cat $(BUILD)/reports/port_reference_$${mode}_$$corner.rpt; \
	done; done

# Pin table of the integration notes, renewed from the routed DEF
pin-table: $(BUILD)/finish/spb.odb flow/pin_table.py
	python3 flow/pin_table.py $(BUILD)/finish/spb.def doc/integration_pins.rst

# ----------------------------------------------------------------------------
# Hand-off views read back as the chip will read them
# ----------------------------------------------------------------------------

# The kit's own SRAM views, not the flow's copies
READBACK_DIR    ?= $(VIEW_DIR)
READBACK_LIBS   := $(SRAM_LIBS_KIT)
READBACK_LEFS   := $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(master).lef)
export READBACK_DIR READBACK_LIBS READBACK_LEFS

# Every corner runs. A session fails on a script error, a missing object, an unannotated
# driver, a check_setup report unlike the one on the source constraints, or any warning or
# error line in its log.
views-readback: $(VIEW_DIR)/README
	@mkdir -p $(BUILD)/logs
	@failed=""; for corner in slow typical fast; do \
	    log=$(BUILD)/logs/views_readback_$$corner.log; bad=0; \
	    VIEW_CORNER=$$corner READBACK_LOG=$$log $(call CHECK_SESSION,$$log,flow/views_readback.tcl) || bad=1; \
	    grep -E "^(readback|READBACK) " $$log || { echo "READBACK FAIL $$corner: no summary in $$log"; bad=1; }; \
	    warnings=$$(grep -c -i -E "^\[?(warning|error)" $$log); \
	    grep -i -E "^\[?(warning|error)" $$log | head -10; \
	    echo "readback $$corner: $$warnings warning and error lines in $$log"; \
	    test "$$warnings" = 0 || bad=1; \
	    test $$bad = 0 || failed="$$failed $$corner"; \
	done; \
	test -z "$$failed" || { echo "views-readback failed at:$$failed"; exit 1; }

# ----------------------------------------------------------------------------
# Clock trees at every corner
# ----------------------------------------------------------------------------

CLOCK_CHECK_DB  ?= $(BUILD)/finish/spb.odb

# Every corner runs, whatever failed before it.
clock-check: $(CLOCK_CHECK_DB)
	@mkdir -p $(CHECKS) $(BUILD)/logs
	@failed=""; for corner in ss tt ff; do \
	    CLOCK_CHECK_CORNER=$$corner CLOCK_CHECK_DB=$(CLOCK_CHECK_DB) \
	    CLOCK_CHECK_REPORT=$(CHECKS)/clock_tree_$$corner.rpt \
	        $(call CHECK_SESSION,$(BUILD)/logs/clock_tree_$$corner.log,checks/clock_tree.tcl) || failed="$$failed $$corner"; \
	    cat $(CHECKS)/clock_tree_$$corner.rpt 2>/dev/null || echo "CLOCK TREE FAIL $$corner: no report, see $(BUILD)/logs/clock_tree_$$corner.log"; \
	done; test -z "$$failed"

# Stage-by-stage clock paths of the latest and earliest sinks, a report that judges nothing
CLOCK_PATHS_DB     ?= $(BUILD)/finish/spb.odb
CLOCK_PATHS_CORNER ?= ss
CLOCK_PATHS_CLOCKS ?= clk_core clk_sftx clk_sfrx clk_spw hclk
CLOCK_PATHS_REPORT ?= $(CHECKS)/clock_paths_$(CLOCK_PATHS_CORNER).rpt

clock-paths: $(CLOCK_PATHS_DB)
	@mkdir -p $(CHECKS) $(BUILD)/logs
	@CLOCK_PATHS_CORNER=$(CLOCK_PATHS_CORNER) CLOCK_PATHS_DB=$(CLOCK_PATHS_DB) CLOCK_PATHS_CLOCKS="$(CLOCK_PATHS_CLOCKS)" \
	    CLOCK_PATHS_REPORT=$(CLOCK_PATHS_REPORT) \
	    $(call CHECK_SESSION,$(BUILD)/logs/clock_paths_$(CLOCK_PATHS_CORNER).log,flow/clock_paths.tcl) || \
	    { tail -20 $(BUILD)/logs/clock_paths_$(CLOCK_PATHS_CORNER).log; exit 1; }
	@echo "clock paths: $(CLOCK_PATHS_REPORT)"

# ----------------------------------------------------------------------------
# Input slew at the SRAM macros, slow and fast corners
# ----------------------------------------------------------------------------

SRAM_SLEW_DB    ?= $(BUILD)/finish/spb.odb

sram-slew: $(SRAM_SLEW_DB)
	@mkdir -p $(CHECKS) $(BUILD)/logs
	@failed=""; for corner in ss ff; do \
	    SRAM_SLEW_CORNER=$$corner SRAM_SLEW_DB=$(SRAM_SLEW_DB) \
	    SRAM_SLEW_REPORT=$(CHECKS)/sram_slew_$$corner.rpt \
	        $(call CHECK_SESSION,$(BUILD)/logs/sram_slew_$$corner.log,checks/sram_slew.tcl) || failed="$$failed $$corner"; \
	    cat $(CHECKS)/sram_slew_$$corner.rpt 2>/dev/null || echo "SRAM SLEW FAIL $$corner: no report, see $(BUILD)/logs/sram_slew_$$corner.log"; \
	done; test -z "$$failed"

# ----------------------------------------------------------------------------
# Clock gating slack at the slow and fast corners, each at least the limit
# ----------------------------------------------------------------------------

GATING_SLACK_DB    ?= $(BUILD)/finish/spb.odb
GATING_SLACK_LIMIT ?= 0.000

gating-slack: $(GATING_SLACK_DB)
	@mkdir -p $(CHECKS) $(BUILD)/logs
	@failed=""; for corner in ss ff; do \
	    rm -f $(CHECKS)/gating_slack_$$corner.rpt; \
	    GATING_SLACK_CORNER=$$corner GATING_SLACK_DB=$(GATING_SLACK_DB) GATING_SLACK_LIMIT=$(GATING_SLACK_LIMIT) \
	    GATING_SLACK_REPORT=$(CHECKS)/gating_slack_$$corner.rpt \
	        $(call CHECK_SESSION,$(BUILD)/logs/gating_slack_$$corner.log,checks/gating_slack.tcl) || failed="$$failed $$corner"; \
	    cat $(CHECKS)/gating_slack_$$corner.rpt 2>/dev/null || echo "GATING SLACK: no report at $$corner, see $(BUILD)/logs/gating_slack_$$corner.log"; \
	done; test -z "$$failed"

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

SCAN_NETLIST    ?= $(BUILD)/finish/spb.v
SCAN_CHAINS     ?= $(BUILD)/stitch/chains.txt
SRAM_MODELS     := $(sort $(wildcard tb/models/*.v))

scan-check: $(SCAN_NETLIST)
	@mkdir -p $(CHECKS)/scan
	python3 checks/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	    --out $(CHECKS)/scan/scan_shift_tb.sv
	@$(call SIM_RUN,scan_shift_tb,$(SRAM_MODELS) $(SCAN_NETLIST) $(CHECKS)/scan/scan_shift_tb.sv,$(CHECKS)/scan/sim.log); \
	    status=$$?; grep -E "SCAN SHIFT|rror" $(CHECKS)/scan/sim.log | head -25; \
	    test $$status -eq 0 && grep -q "^SCAN SHIFT PASS" $(CHECKS)/scan/sim.log

# ----------------------------------------------------------------------------
# Control outputs known after reset, on the RTL and on the netlist
# ----------------------------------------------------------------------------

RESET_NETLIST   ?= $(BUILD)/finish/spb.v

reset-check: $(RESET_NETLIST)
	@mkdir -p $(CHECKS)/reset
	python3 checks/reset_state.py --design rtl/spb.sv --out $(CHECKS)/reset/reset_state_tb.sv
	@failed=""; \
	$(call SIM_RUN,reset_state_tb,$(RTL_FILES) $(SRAM_MODELS) $(CHECKS)/reset/reset_state_tb.sv,$(CHECKS)/reset/rtl.log); \
	    status=$$?; echo "RTL:"; grep -E "RESET STATE|rror" $(CHECKS)/reset/rtl.log | head -12; \
	    test $$status -eq 0 && grep -q "^RESET STATE PASS" $(CHECKS)/reset/rtl.log || failed="$$failed rtl"; \
	$(call SIM_RUN,reset_state_tb,$(SRAM_MODELS) $(RESET_NETLIST) $(CHECKS)/reset/reset_state_tb.sv,$(CHECKS)/reset/netlist.log); \
	    status=$$?; echo "netlist $(RESET_NETLIST):"; grep -E "RESET STATE|rror" $(CHECKS)/reset/netlist.log | head -12; \
	    test $$status -eq 0 && grep -q "^RESET STATE PASS" $(CHECKS)/reset/netlist.log || failed="$$failed netlist"; \
	test -z "$$failed" || { echo "reset-check failed on:$$failed"; exit 1; }

# ----------------------------------------------------------------------------
# All four checks
# ----------------------------------------------------------------------------

# Every check runs, whatever failed before it, and the last line counts them.
backend-checks:
	@passed=0; failed=0; \
	for check in gating-check clock-check sram-slew gating-slack scan-check reset-check gate-table proofs survivor-traces rp-timing; do \
	    if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	    else echo "CHECK FAIL $$check"; failed=$$((failed + 1)); fi; \
	done; \
	echo "backend-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

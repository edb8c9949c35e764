# ============================================================================
# clock_power.mk    clock power by domain and tree balance estimate
# ============================================================================

.PHONY: clock-power

# make clock-power BUILD=build/NAME CLOCK_POWER_SIGNOFF=FOLDER reports another layout with the
# sign-off run of that layout.
CLOCK_POWER_SIGNOFF   ?= build/signoff/$(DESIGN_NAME)
CLOCK_POWER_ACTIVITY  ?= $(CLOCK_POWER_SIGNOFF)/activity/activity.tcl
CLOCK_POWER_INSTANCES ?= $(CLOCK_POWER_SIGNOFF)/power/instances.tsv
CLOCK_POWER_SPEF      ?= $(CLOCK_POWER_SIGNOFF)/parasitics/tt_025C_1v80.spef
CLOCK_POWER_FIGURES   ?= $(CLOCK_POWER_SIGNOFF)/report.json
CLOCK_POWER_DIR       ?= $(BUILD)/reports/clock_power

# A report that judges nothing: it fails only where an input is missing or a layout run fails.
# The databases are not prerequisites, so that the report never rebuilds a layout.
clock-power:
	@mkdir -p $(CLOCK_POWER_DIR) $(BUILD)/logs
	@CLOCK_POWER_DB=$(BUILD)/finish/spb.odb CLOCK_POWER_SPEF=$(CLOCK_POWER_SPEF) \
	    CLOCK_POWER_CELLS=$(CLOCK_POWER_DIR)/cells.tsv \
	    $(call CHECK_SESSION,$(BUILD)/logs/clock_power.log,flow/clock_power.tcl) || \
	    { tail -20 $(BUILD)/logs/clock_power.log; exit 1; }
	@for balance in 0 1; do \
	    CLOCK_ESTIMATE_BALANCE=$$balance CLOCK_ESTIMATE_REPORT=$(CLOCK_POWER_DIR)/estimate_$$balance.tsv \
	        $(call CHECK_SESSION,$(BUILD)/logs/clock_estimate_$$balance.log,flow/clock_estimate.tcl) || \
	        { tail -20 $(BUILD)/logs/clock_estimate_$$balance.log; exit 1; }; \
	done
	python3 flow/clock_power.py --cells $(CLOCK_POWER_DIR)/cells.tsv --instances $(CLOCK_POWER_INSTANCES) \
	    --activity $(CLOCK_POWER_ACTIVITY) --liberty $(TYPICAL_LIB) --figures $(CLOCK_POWER_FIGURES) \
	    --without $(CLOCK_POWER_DIR)/estimate_0.tsv --with $(CLOCK_POWER_DIR)/estimate_1.tsv \
	    --out $(CLOCK_POWER_DIR)/clock_power.rpt

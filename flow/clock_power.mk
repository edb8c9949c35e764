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

# ----------------------------------------------------------------------------
# A tree plan judged at the clock tree stage
# ----------------------------------------------------------------------------

# make clock-stage BUILD=build/NAME [CLOCK_STAGE_ACTIVITY=FILE] reports a clock tree stage: the
# clock check at ss, tt and ff and the gating slack on wires estimated from placement, each
# domain's mean arrival against the mean of all registers and the clock pin slew, and the clock
# cells' power at tt with the workload's toggle rates of an earlier sign-off run carried onto the
# new clock nets. It judges nothing itself; the clock check and the gating slack fail on their limits.
CLOCK_STAGE_DB       ?= $(BUILD)/cts/spb.odb
CLOCK_STAGE_ACTIVITY ?= $(CLOCK_POWER_ACTIVITY)
CLOCK_STAGE_DIR      ?= $(BUILD)/reports/clock_stage

.PHONY: clock-stage

clock-stage:
	@test -f $(CLOCK_STAGE_ACTIVITY) || { echo "clock stage: no activity file $(CLOCK_STAGE_ACTIVITY)"; exit 1; }
	@mkdir -p $(CLOCK_STAGE_DIR) $(BUILD)/logs
	@status=0; \
	$(MAKE) --no-print-directory clock-check CLOCK_CHECK_DB=$(CLOCK_STAGE_DB) CHECKS=$(CLOCK_STAGE_DIR) || status=1; \
	$(MAKE) --no-print-directory gating-slack GATING_SLACK_DB=$(CLOCK_STAGE_DB) CHECKS=$(CLOCK_STAGE_DIR) || status=1; \
	for corner in ss tt ff; do \
	    CLOCK_MEANS_CORNER=$$corner CLOCK_MEANS_DB=$(CLOCK_STAGE_DB) CLOCK_MEANS_REPORT=$(CLOCK_STAGE_DIR)/means_$$corner.rpt \
	        $(call CHECK_SESSION,$(BUILD)/logs/clock_means_$$corner.log,flow/clock_means.tcl) || status=1; \
	    cat $(CLOCK_STAGE_DIR)/means_$$corner.rpt 2>/dev/null || echo "CLOCK STAGE: no means at $$corner"; \
	done; \
	CLOCK_POWER_DB=$(CLOCK_STAGE_DB) CLOCK_POWER_ACTIVITY=$(CLOCK_STAGE_ACTIVITY) CLOCK_POWER_REPORT=$(CLOCK_STAGE_DIR)/power.tsv \
	    $(call CHECK_SESSION,$(BUILD)/logs/clock_stage_power.log,flow/clock_power_stage.tcl) || status=1; \
	cat $(CLOCK_STAGE_DIR)/power.tsv 2>/dev/null || echo "CLOCK STAGE: no power report"; \
	exit $$status

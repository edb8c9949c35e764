# ============================================================================
# survivors.mk    clock-gate table check and mutant proofs
# ============================================================================

.PHONY: gate-table proofs

# ----------------------------------------------------------------------------
# Gate states of the Specification, section 2.6, on the RTL and a netlist
# ----------------------------------------------------------------------------

GATE_NETLIST    ?= $(BUILD)/finish/spb.v
GATE_DIR        := $(BUILD)/checks/gates
GATE_MODELS     := $(sort $(wildcard tb/models/*.v))
GATE_JUDGE      := python3 checks/gate_table.py judge

# The check must also fail on a copy of the RTL with sfrx_sync_n inverted in the clk_sfrx gate
# enable, the all-modules mutant that the bench lets through.
gate-table: $(GATE_NETLIST)
	@mkdir -p $(GATE_DIR)/mutant
	python3 checks/gate_table.py bench --out $(GATE_DIR)/rtl_tb.sv
	python3 checks/gate_table.py bench --netlist $(GATE_NETLIST) --out $(GATE_DIR)/netlist_tb.sv
	sed 's/sfrx_enable | ~sfrx_sync_n/sfrx_enable | sfrx_sync_n/' rtl/spb.sv > $(GATE_DIR)/mutant/spb.sv
	! cmp -s rtl/spb.sv $(GATE_DIR)/mutant/spb.sv
	@failed=""; \
	$(call SIM_RUN,gate_table_tb,$(RTL_FILES) $(GATE_MODELS) $(GATE_DIR)/rtl_tb.sv,$(GATE_DIR)/rtl.log); \
	    status=$$?; echo "RTL:"; $(GATE_JUDGE) --log $(GATE_DIR)/rtl.log && test $$status -eq 0 || failed="$$failed rtl"; \
	$(call SIM_RUN,gate_table_tb,$(GATE_MODELS) $(GATE_NETLIST) $(GATE_DIR)/netlist_tb.sv,$(GATE_DIR)/netlist.log); \
	    status=$$?; echo "netlist $(GATE_NETLIST):"; $(GATE_JUDGE) --log $(GATE_DIR)/netlist.log && test $$status -eq 0 \
	    || failed="$$failed netlist"; \
	$(call SIM_RUN,gate_table_tb,$(filter-out rtl/spb.sv,$(RTL_FILES)) $(GATE_DIR)/mutant/spb.sv $(GATE_MODELS) \
	    $(GATE_DIR)/rtl_tb.sv,$(GATE_DIR)/mutant.log); \
	    echo "RTL with the clk_sfrx gate enable mutated, must fail:"; \
	    $(GATE_JUDGE) --log $(GATE_DIR)/mutant.log > $(GATE_DIR)/mutant.judge; \
	    grep -q "^GATE TABLE FAIL" $(GATE_DIR)/mutant.judge && grep -q "u_gate_sfrx" $(GATE_DIR)/mutant.judge \
	    || failed="$$failed mutant"; grep -E "u_gate_sfrx|^GATE TABLE" $(GATE_DIR)/mutant.judge | head -6; \
	test -z "$$failed" || { echo "gate-table failed on:$$failed"; exit 1; }

# ----------------------------------------------------------------------------
# Miter proofs of the survivors with no port difference claimed
# ----------------------------------------------------------------------------

PROOF_DIR       := $(BUILD)/proofs
PROOF_RUN        = python3 checks/survivor_proofs.py $(1) --out $(PROOF_DIR)/$(1) --depth $(2) --timeout 600

# The unchanged copies must prove and a change that the ports see must not; each survivor must prove.
proofs:
	@mkdir -p $(PROOF_DIR); failed=""; \
	for control in sf_tx_same:8 fifo_fct_same:10; do \
	    $(call PROOF_RUN,$${control%:*},$${control#*:}) | tail -1 | grep -q "^PROOF PASS" || failed="$$failed $${control%:*}"; \
	done; \
	for control in frame_waiting_q_1:8 near_block_1:10; do \
	    ! $(call PROOF_RUN,$${control%:*},$${control#*:}) > /dev/null || failed="$$failed $${control%:*}"; \
	done; \
	for survivor in frame_waiting_q_0:8 near_block_0:10; do \
	    $(call PROOF_RUN,$${survivor%:*},$${survivor#*:}) | tail -1; \
	    grep -q "DONE (PASS" $(PROOF_DIR)/$${survivor%:*}/sby.log || failed="$$failed $${survivor%:*}"; \
	done; \
	test -z "$$failed" || { echo "proofs failed:$$failed"; exit 1; }

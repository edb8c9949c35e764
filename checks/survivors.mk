# ============================================================================
# survivors.mk    clock-gate table check and mutant proofs
# ============================================================================

.PHONY: gate-table proofs survivor-traces

# ----------------------------------------------------------------------------
# Gate states of the Specification, section 2.6, on the RTL and a netlist
# ----------------------------------------------------------------------------

GATE_NETLIST    ?= $(BUILD)/finish/spb.v
GATE_DIR        := $(BUILD)/checks/gates
GATE_MODELS     := $(sort $(wildcard tb/models/*.v))
GATE_JUDGE      := python3 checks/gate_table.py judge
# The top level among the RTL files, the release's or an ECO's patched copy
GATE_TOP         = $(firstword $(filter %/spb.sv,$(RTL_FILES)))

# The check must also fail on a copy of the RTL with sfrx_sync_n inverted in the clk_sfrx gate
# enable, the all-modules mutant that the bench lets through.
gate-table: $(GATE_NETLIST)
	@mkdir -p $(GATE_DIR)/mutant
	python3 checks/gate_table.py bench --files $(RTL_FILES) --out $(GATE_DIR)/rtl_tb.sv
	python3 checks/gate_table.py bench --netlist $(GATE_NETLIST) --out $(GATE_DIR)/netlist_tb.sv
	test -f "$(GATE_TOP)"
	sed 's/sfrx_enable | ~sfrx_sync_n/sfrx_enable | sfrx_sync_n/' $(GATE_TOP) > $(GATE_DIR)/mutant/spb.sv
	! cmp -s $(GATE_TOP) $(GATE_DIR)/mutant/spb.sv
	@failed=""; \
	$(call SIM_RUN,gate_table_tb,$(RTL_FILES) $(GATE_MODELS) $(GATE_DIR)/rtl_tb.sv,$(GATE_DIR)/rtl.log); \
	    status=$$?; echo "RTL:"; $(GATE_JUDGE) --log $(GATE_DIR)/rtl.log && test $$status -eq 0 || failed="$$failed rtl"; \
	$(call SIM_RUN,gate_table_tb,$(GATE_MODELS) $(GATE_NETLIST) $(GATE_DIR)/netlist_tb.sv,$(GATE_DIR)/netlist.log); \
	    status=$$?; echo "netlist $(GATE_NETLIST):"; $(GATE_JUDGE) --log $(GATE_DIR)/netlist.log && test $$status -eq 0 \
	    || failed="$$failed netlist"; \
	$(call SIM_RUN,gate_table_tb,$(filter-out $(GATE_TOP),$(RTL_FILES)) $(GATE_DIR)/mutant/spb.sv $(GATE_MODELS) \
	    $(GATE_DIR)/rtl_tb.sv,$(GATE_DIR)/mutant.log); \
	    echo "RTL with the clk_sfrx gate enable mutated, must fail:"; \
	    $(GATE_JUDGE) --log $(GATE_DIR)/mutant.log > $(GATE_DIR)/mutant.judge; \
	    grep -q "^GATE TABLE FAIL" $(GATE_DIR)/mutant.judge && grep -q "u_gate_sfrx" $(GATE_DIR)/mutant.judge \
	    || failed="$$failed mutant"; grep -E "u_gate_sfrx|^GATE TABLE" $(GATE_DIR)/mutant.judge | head -6; \
	test -z "$$failed" || { echo "gate-table failed on:$$failed"; exit 1; }

# ----------------------------------------------------------------------------
# Miter proofs and output searches of the survivors
# ----------------------------------------------------------------------------

PROOF_DIR       := $(BUILD)/proofs

# sf_tx leaves its quiet time of 512 cycles after 514, so its searches start from 520 idle cycles.
SFTX_SEARCH     := --search --settle 520
FCT_SEARCH      := --search --lockstep --hold wr_rst_n --hold rst_n --synchronous link_rst_n:clk \
                   --offer wr_valid:wr_ready \
                   --outputs credit_limit,buffer_read,buffer_done,txf_valid,txf_data,ev_eep_closing

# Each job is the result it must give, the mutant, the folder and the options.
PROOF_JOBS      := "PASS sf_tx_same sf_tx_same --depth 8" \
                   "PASS fifo_fct_same fifo_fct_same --depth 10" \
                   "FAIL frame_waiting_q_1 frame_waiting_q_1 --depth 8" \
                   "FAIL near_block_1 near_block_1 --depth 10" \
                   "DIFFERENCE frame_waiting_q_1 frame_waiting_q_1_search $(SFTX_SEARCH) --depth 40" \
                   "DIFFERENCE near_block_1 near_block_1_search --search --lockstep --depth 40"

TRACE_JOBS      := "DIFFERENCE frame_waiting_q_0 frame_waiting_q_0_search $(SFTX_SEARCH) --depth 40 --tie los \
                    --tie stop_pending --tie txf_flush --tie retry_read_data" \
                   "DIFFERENCE near_block_0_path near_block_0_path_search $(FCT_SEARCH) --depth 60"

PROOF_RUN        = mkdir -p $(PROOF_DIR); failed=""; \
	for job in $(1); do \
	    set -- $$job; expected=$$1; name=$$3; shift; \
	    result=$$(python3 checks/survivor_proofs.py $$1 --out $(PROOF_DIR)/$$2 --timeout 600 $$(shift 2; echo "$$@") \
	        | tail -1); \
	    echo "$$result"; \
	    case "$$result" in "PROOF $$expected "*|"SEARCH $$expected "*) ;; *) failed="$$failed $$name";; esac; \
	done; \
	test -z "$$failed" || { echo "$(2):$$failed"; exit 1; }

# The unchanged copies must prove. A change that the ports see must not prove, and a search must
# find its output difference.
proofs:
	@$(call PROOF_RUN,$(PROOF_JOBS),proofs failed)

# Neither survivor proves: each changes an output of its unit (runs/survivors.rst). These searches
# must find that difference again and print its trace, inputs cycle by cycle. The sf_tx search
# takes about 7 minutes.
survivor-traces:
	@$(call PROOF_RUN,$(TRACE_JOBS),no trace found for)

# ============================================================================
# tools.mk    tool commands and their own options
# ============================================================================

SYNTHESIS     := gatesyn
LAYOUT        := laypnr
EQUIVALENCE   := eqcheck
SIMULATOR     := poppy
PICTURE       := openroad

# Procedures for port budgets, sourced by the constraints
SIGNOFF_SDC_DIR := /opt/signoff

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call SYNTH_RUN,log): the log keeps everything, the console the summary line.
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_RUN      = $(SYNTHESIS) $(SYNTH_SCRIPT) > $(1) 2>&1 || { tail -30 $(1); exit 1; }; \
                 grep -h "FLOW-040" $(1) || true

# $(call RP_SYNTH_RUN,netlist,log,period_ns,files): sf_rx alone, for the return-port timing test
RP_SYNTH_SCRIPT := tools/rp_synth.tcl
RP_SYNTH_RUN   = $(SYNTHESIS) $(RP_SYNTH_SCRIPT) $(1) $(3) $(4) > $(2) 2>&1 || { tail -30 $(2); exit 1; }; \
                 grep -h "FLOW-040" $(2) || true

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# $(call LAYOUT_RUN,log,script): one run for each stage script, with the thread count pinned.
LAYOUT_RUN     = $(LAYOUT) -no_init -threads $(THREADS) -exit -log $(1) $(2) > /dev/null 2>&1 || \
                 { tail -30 $(1); exit 1; }
PICTURE_RUN    = QT_QPA_PLATFORM=offscreen $(PICTURE) -no_init -exit

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# eqcheck refuses links and inputs in its own folder: the job runs in the real build folder.
EQUIVALENCE_RUN = python3 tools/eqcheck_job.py --build $(BUILD) --netlist $(BUILD)/dplace/spb.v && \
                  cd $$(readlink -f $(BUILD))/equivalence && $(EQUIVALENCE) --config job.yaml

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

BENCH_RUN      = python3 tools/bench.py

# One gate-level run of the return-port timing test on one thread; the check adds sources and plusargs.
RP_SIM         = $(SIMULATOR) sim --top rp_timing_tb --seed 1 --threads 1 --build-threads 1 --repeat --timescale 1ns/1ps

TOOL_VERSIONS  = $(SYNTHESIS) --version; $(LAYOUT) -version; $(EQUIVALENCE) --version; $(SIMULATOR) --version

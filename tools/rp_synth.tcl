# ============================================================================
# rp_synth.tcl    gatesyn script for sf_rx alone, for gate-level timing
# ============================================================================

# Words: the netlist to write, the clock period in ns, then the RTL files.
lassign $argv netlist period_ns
set rtl_files [lrange $argv 2 end]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

read_liberty $::env(SLOW_LIB)
read_lef $::env(TECH_LEF)
set_dont_use $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Registers and clock gates
# ----------------------------------------------------------------------------

# Registers keep the names of the RTL, so that the testbench can name them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top sf_rx {*}$rtl_files

# The RTL's clock gates stay as written, also one whose enable synthesis could prove constant.
set clock_gates [get_cells -hierarchical -filter {ref_name =~ sky130_fd_sc_hd__sdlclkp_*}]
if {[llength $clock_gates] == 0} {
    error "no clock gate instances in sf_rx"
}
set_dont_touch $clock_gates

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

synthesize -period $period_ns
write_netlist $netlist

# ============================================================================
# synth.sdc    synthesis constraints of spb
# ============================================================================

# Synthesis gates a register only where it times the register's clear as a plain path to its
# clock. The bounds of func.sdc on the reset pins and on the STATUS synchronizer, which reads
# reset nets, and a test_mode without input delay left every clear untimed, so here resets and
# test inputs are timed on their own clocks and the crossings are cut by clock groups.

source constraints/func/clocks.sdc
source constraints/common/ports.sdc
source constraints/common/derates.sdc

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

# Scan and test control are static in functional operation.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is 0 outside shift, so clock gates and scan muxes take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# test_mode enters every reset net but is timed on clk_core alone, so a clear of another domain
# arrives from a clock that the groups below cut, and synthesis infers almost no gate there. No
# delay on test_mode serves every domain, and the units of the other domains instantiate gates.
set_input_delay 0.000 -clock clk_core [get_ports {test_mode scan_en}]

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
source constraints/func/spacewire.sdc
source constraints/func/serdes.sdc
source constraints/func/return.sdc
source constraints/func/ahb.sdc

# ----------------------------------------------------------------------------
# Resets and stop handshake
# ----------------------------------------------------------------------------

set_input_delay 0.000 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.000 -clock clk_sftx [get_ports rst_sftx_n]
set_input_delay 0.000 -clock clk_sfrx [get_ports rst_sfrx_n]
set_input_delay 0.000 -clock clk_spw  [get_ports rst_spw_n]

# hresetn also clears the clk_core copy of CTRL while rst_core_n is low, so it is timed on clk_core.
# On hclk that clear would come from a clock that the groups below cut, and every enable that the
# port enables reach in the lookup and the channel buffers would keep its multiplexer.
set_input_delay 0.000 -clock clk_core [get_ports hresetn]

set_input_delay 0.000 -clock clk_spw  [get_ports {pm_stop_req[0]}]
set_input_delay 0.000 -clock clk_sftx [get_ports {pm_stop_req[1]}]
set_input_delay 0.000 -clock hclk     [get_ports {pm_stop_req[2]}]

# Stop acknowledges are levels that the power controller reads through its own synchronizer.
set_max_delay 12.800 -ignore_clock_latency -to [get_ports {pm_stop_ack[*]}]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Every crossing passes a synchronizer, held data or a FIFO word, which func.sdc bounds.
set_clock_groups -asynchronous -group clk_core -group clk_sftx -group clk_sfrx -group clk_spw -group hclk

source constraints/func/test.sdc
source constraints/common/macros.sdc

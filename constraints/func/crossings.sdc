# ============================================================================
# crossings.sdc    clock domain crossings inside spb
# ============================================================================

# Every crossing is bounded to one clk_core period, measured without clock latency, so that a
# value arrives within the flow-control budget, and has no hold check, since the receiving side
# samples at any phase of its own clock. Each bound names its launching and capturing clocks,
# so that no path inside one clock is touched.

# First-stage inputs of the synchronizers clocked by one clock
proc synchronizer_inputs {clock} {
    set inputs {}
    foreach pin [all_registers -clock [get_clocks $clock] -data_pins] {
        if {[string match {*u_sync*.meta*/D} [get_full_name $pin]]} {
            lappend inputs $pin
        }
    }
    return $inputs
}

# ----------------------------------------------------------------------------
# Synchronizer first stages, by capturing clock
# ----------------------------------------------------------------------------

# Into clk_core: stop requests, Gray pointers, toggles, side-up flags and the LOS count
set_max_delay 12.800 -ignore_clock_latency -from [get_clocks {clk_sftx clk_sfrx clk_spw hclk}] \
    -to [synchronizer_inputs clk_core]
# Into clk_core, hold: sampled at any phase
set_false_path -hold -from [get_clocks {clk_sftx clk_sfrx clk_spw hclk}] -to [synchronizer_inputs clk_core]

# Into clk_sftx: Gray pointers, toggles, side-up flags and the loss-of-signal level
set_max_delay 12.800 -ignore_clock_latency -from [get_clocks {clk_core clk_sfrx clk_spw hclk}] \
    -to [synchronizer_inputs clk_sftx]
# Into clk_sftx, hold: sampled at any phase
set_false_path -hold -from [get_clocks {clk_core clk_sfrx clk_spw hclk}] -to [synchronizer_inputs clk_sftx]

# Into clk_sfrx: Gray pointers, toggles and side-up flags
set_max_delay 12.800 -ignore_clock_latency -from [get_clocks {clk_core clk_sftx clk_spw hclk}] \
    -to [synchronizer_inputs clk_sfrx]
# Into clk_sfrx, hold: sampled at any phase
set_false_path -hold -from [get_clocks {clk_core clk_sftx clk_spw hclk}] -to [synchronizer_inputs clk_sfrx]

# Into clk_spw: Gray pointers, side-up flags, the core reset level and the lookup's written-part
# flags. An ingress unit reads its flag only as its FIFO restarts. The flag last toggled at the
# flush before that restart and toggles again only at the flush of a later reset, so it is stable
# for many cycles on either side of the read.
set_max_delay 12.800 -ignore_clock_latency -from [get_clocks {clk_core clk_sftx clk_sfrx hclk}] \
    -to [synchronizer_inputs clk_spw]
# Into clk_spw, hold: sampled at any phase
set_false_path -hold -from [get_clocks {clk_core clk_sftx clk_sfrx hclk}] -to [synchronizer_inputs clk_spw]

# Into hclk: status bits, acknowledge toggles and side-up flags
set_max_delay 12.800 -ignore_clock_latency -from [get_clocks {clk_core clk_sftx clk_sfrx clk_spw}] \
    -to [synchronizer_inputs hclk]
# Into hclk, hold: sampled at any phase
set_false_path -hold -from [get_clocks {clk_core clk_sftx clk_sfrx clk_spw}] -to [synchronizer_inputs hclk]

# ----------------------------------------------------------------------------
# FIFO words
# ----------------------------------------------------------------------------

# A FIFO word is written on wr_clk and read on rd_clk only once the synchronized Gray pointer
# shows it, so it is stable when the read side samples it.

# Ingress words, clk_spw to clk_core
set_max_delay 12.800 -ignore_clock_latency -from [get_cells {*u_fifo_ingress.mem*}] -to [get_clocks clk_core]
# Ingress words, hold: stable while read
set_false_path -hold -from [get_cells {*u_fifo_ingress.mem*}] -to [get_clocks clk_core]

# Transmit words, clk_core to clk_sftx
set_max_delay 12.800 -ignore_clock_latency -from [get_cells {u_fifo_transmit.mem*}] -to [get_clocks clk_sftx]
# Transmit words, hold: stable while read
set_false_path -hold -from [get_cells {u_fifo_transmit.mem*}] -to [get_clocks clk_sftx]

# FCT words, clk_sfrx to clk_core
set_max_delay 12.800 -ignore_clock_latency -from [get_cells {u_fifo_fct.mem*}] -to [get_clocks clk_core]
# FCT words, hold: stable while read
set_false_path -hold -from [get_cells {u_fifo_fct.mem*}] -to [get_clocks clk_core]

# ACK and NACK words, clk_sfrx to clk_sftx
set_max_delay 12.800 -ignore_clock_latency -from [get_cells {u_fifo_ack.mem*}] -to [get_clocks clk_sftx]
# ACK and NACK words, hold: stable while read
set_false_path -hold -from [get_cells {u_fifo_ack.mem*}] -to [get_clocks clk_sftx]

# ----------------------------------------------------------------------------
# Held data
# ----------------------------------------------------------------------------

# Held data changes only while its request toggle is on its way, so it is stable when the other
# side captures it after the synchronized toggle.

# Transmitter state, clk_sftx to clk_core
set_max_delay 12.800 -ignore_clock_latency -from [get_cells {u_state_tx.src_hold*}] -to [get_clocks clk_core]
# Transmitter state, hold: stable while captured
set_false_path -hold -from [get_cells {u_state_tx.src_hold*}] -to [get_clocks clk_core]

# Receiver state, clk_sfrx to clk_sftx
set_max_delay 12.800 -ignore_clock_latency -from [get_cells {u_state_rx.src_hold*}] -to [get_clocks clk_sftx]
# Receiver state, hold: stable while captured
set_false_path -hold -from [get_cells {u_state_rx.src_hold*}] -to [get_clocks clk_sftx]

# Receive counters, clk_sfrx to clk_core
set_max_delay 12.800 -ignore_clock_latency -from [get_cells {u_state_count.src_hold*}] -to [get_clocks clk_core]
# Receive counters, hold: stable while captured
set_false_path -hold -from [get_cells {u_state_count.src_hold*}] -to [get_clocks clk_core]

# Port enables of CTRL, hclk to clk_core
set_max_delay 12.800 -ignore_clock_latency -from [get_cells {u_state_ctrl.src_hold*}] -to [get_clocks clk_core]
# Port enables of CTRL, hold: stable while captured
set_false_path -hold -from [get_cells {u_state_ctrl.src_hold*}] -to [get_clocks clk_core]

# Register access request, hclk to clk_core
set_max_delay 12.800 -ignore_clock_latency -from [get_cells {*req_hold*}] -to [get_clocks clk_core]
# Register access request, hold: stable while captured
set_false_path -hold -from [get_cells {*req_hold*}] -to [get_clocks clk_core]

# Register access response, clk_core to hclk
set_max_delay 12.800 -ignore_clock_latency -from [get_cells {*resp_hold*}] -to [get_clocks hclk]
# Register access response, hold: stable while captured
set_false_path -hold -from [get_cells {*resp_hold*}] -to [get_clocks hclk]

# ----------------------------------------------------------------------------
# Resets from another domain
# ----------------------------------------------------------------------------

# Loss of signal, declared in clk_core, clears the clk_sfrx decode pipeline through that
# domain's own reset_sync. It asserts at once, since clk_sfrx is usually absent then, and is
# released on clk_sfrx.
set loss_clear [get_pins {u_los_monitor.u_reset_sync_loss.stage*/RESET_B}]
set_max_delay 12.800 -ignore_clock_latency -from [get_clocks clk_core] -to $loss_clear
# Loss clear, removal: released on clk_sfrx by the synchronizer
set_false_path -hold -from [get_clocks clk_core] -to $loss_clear

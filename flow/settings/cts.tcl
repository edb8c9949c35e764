# ============================================================================
# cts.tcl    clock tree and post-tree repair settings
# ============================================================================

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# The probe buffers carry their supply on met5, which the rails never reach; the tree builder
# picks them as clock buffers unless they are barred.
set BACKEND_DONT_USE     {sky130_fd_sc_hd__probec_*}

# Ports that the constraints hold by case analysis, whose trees are repaired with them free
set CONSTANT_PORTS       {scan_en test_mode}

# ----------------------------------------------------------------------------
# clk_core trunk
# ----------------------------------------------------------------------------

set TRUNK_CLOCK          clk_core
set TRUNK_CELL           sky130_fd_sc_hd__clkbuf_16
# Longest run of trunk wire between two of its buffers. A clkbuf_16 drives the 2 mm from a pin
# to the middle of the array in about 0.4 ns at ss, less than the stage that a buffer halfway
# would add, so the trunk is one buffer at the pin and one at the middle.
set TRUNK_STEP           3000.0
# Trunk buffers stand this far inside the rows from the core edge and the macro halos.
set TRUNK_INSET          12.0

# ----------------------------------------------------------------------------
# Shift-mode balance
# ----------------------------------------------------------------------------

# Clock whose tree is delayed at its pin toward the others, and the delay cell (about 0.9 ns at
# ss with its load)
set SHIFT_BALANCE_CLOCK  hclk
set SHIFT_BALANCE_CELL   sky130_fd_sc_hd__clkdlybuf4s50_2

# ----------------------------------------------------------------------------
# Tree builder
# ----------------------------------------------------------------------------

# The clock buffer and clock inverter families. Left to choose, the builder took plain buffers
# for clk_core once repair had placed drivers at the SRAM pins (run 14), and its tree grew from 8
# to 11 levels and from 446 to 751 cells, 0.37 ns later at ss.
set CTS_BUFFERS          {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
                          sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_1
                          sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8
                          sky130_fd_sc_hd__clkinv_16}
# The tree's own skew, with a reserve for routing, against the 0.6 ns of each domain. At
# 0.25 ns the builder added balancing levels that took clk_core 0.5 ns later at ss.
set CTS_MAX_SKEW         0.4
# Leaf clusters of up to 40 sinks within 150 um. The builder's own clusters gave clk_core a
# tree 1.3 ns later at ss on the same placement, since every level costs about 0.3 ns there.
set CTS_CLUSTER_SIZE     40
set CTS_CLUSTER_DIAMETER 150

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

set SETUP_MARGIN         0.05
# Slew and load kept below their limits, in percent, since sign-off extracts the wires again
# and read 0.7516 ns against 0.75 on a net that the layout tool held at the limit.
set SLEW_MARGIN          10
set CAP_MARGIN           10
# Hold is closed with margin at the fast corner, since routing and extraction move it.
set HOLD_MARGIN          0.12
set REPAIR_UTILIZATION   70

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
# Designed trees
# ----------------------------------------------------------------------------

# Clocks whose trees are designed (flow/clock_top.tcl), each with the split depths of the sinks
# at which a level of cells stands: at depths 1, 3 and 5 the root drives 2 cells, each of these
# 4, and each of these 4 again, 32 groups in all. Depths 1, 3 and 6 (64 groups) and 2, 4 and 7
# (128) took 1.4 and 3.4 mW more clock power at the clock tree stage for no less skew (run 37).
set DESIGNED_TREES       {clk_core {1 3 5} clk_sftx {1 3} clk_sfrx {1 3} clk_spw {1 3}}
# Levels and leaves are inverters, which at ss take half the time of a clock buffer of the same
# drive on a long wire. The root is one inverter, or a small one and a large one.
set ROOT_CELL            sky130_fd_sc_hd__clkinv_16
set ROOT_DRIVER_CELL     sky130_fd_sc_hd__clkinv_4
set LEVEL_CELL           sky130_fd_sc_hd__clkinv_16
# The last level's inverter of the sinks without a gate, before sizing
set PLAIN_LEVEL_CELL     sky130_fd_sc_hd__clkinv_8
# Level inverters take the smallest of these that keeps the slew at their loads within
# LEVEL_SLEW (ns at ss). Cells too large for their load cost power and come early.
set LEVEL_SIZES          {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
set LEVEL_SLEW           0.30
# Leaf clusters of at most this many sinks and this half perimeter (um). Wider clusters mean
# fewer leaves on the level nets: 320 um took 0.5 mW less than 200 um and 150 um 0.8 mW more.
set LEAF_SINKS           20
set LEAF_SPAN            320.0
# Leaf cell by the load it drives and the cluster's half perimeter (um): the first entry whose
# load and span are not exceeded. A macro clock pin counts as LEAF_MACRO_LOAD registers. The
# smaller cells keep the clock pins within sign-off's 150 ps at tt only on short wires. A clkinv_8
# that drove 20 registers over 296 um gave 150.13 ps at tt, so full clusters wider than 250 um
# take a clkinv_16, with the level chain cell next to it when it takes a chain. Loads above 20
# come only from macro pins and keep the clkinv_8.
set LEAF_CELLS           {2 30 sky130_fd_sc_hd__clkinv_1 4 60 sky130_fd_sc_hd__clkinv_2 10 120 sky130_fd_sc_hd__clkinv_4
                          16 1e6 sky130_fd_sc_hd__clkinv_8 20 250 sky130_fd_sc_hd__clkinv_8
                          20 1e6 sky130_fd_sc_hd__clkinv_16 1e6 1e6 sky130_fd_sc_hd__clkinv_8}
set LEAF_MACRO_LOAD      8
# Leaf cell of the sinks beside a root gate on the pin's net, and the buffer at the pin that
# drives these leaves
set PIN_LEAF_CELL        sky130_fd_sc_hd__clkbuf_8
set PIN_BUFFER_CELL      sky130_fd_sc_hd__clkbuf_8
# Gate cell of every clock gate on a designed tree. Each gate drives its registers through an
# inverter beside it and an inverter for each cluster of at most GATE_STAGE_SINKS registers within
# GATE_STAGE_SPAN (um, half perimeter), sized as leaves are. These inverters toggle only while the
# gate is open, on 6.9 % of the clock edges in the workload, so a gate can serve GATE_GROUP
# registers within GATE_GROUP_SPAN before it is copied. With the gate driving its registers
# directly, the 150 ps that sign-off allows at a clock pin at tt held a gate to ten registers
# within 100 um, and 570 copies on the full-rate clock drew 1.3 mW (run 37).
set GATE_CELL            sky130_fd_sc_hd__sdlclkp_4
set GATE_GROUP           40
set GATE_GROUP_SPAN      250.0
set GATE_STAGE_SINKS     20
set GATE_STAGE_SPAN      200.0
set GATE_STAGE_CELL      sky130_fd_sc_hd__clkinv_4

# Balance cells, coarse to fine, each with its delay at ss with one load (ns). The slow, weak
# delay cells give the most delay for their power. The share of the fine step left unfilled
# where a leaf would otherwise pass the target, and the rounds of measurement.
set BALANCE_CELLS        {{sky130_fd_sc_hd__clkdlybuf4s50_1 0.90} {sky130_fd_sc_hd__clkdlybuf4s15_1 0.44}
                          {sky130_fd_sc_hd__clkbuf_1 0.28}}
set BALANCE_BIAS         0.30
set BALANCE_ROUNDS       3
# The gated tree is balanced to within this much of its latest register (ns, at the stage's
# estimate), as derived in the Specification, section 2.3. A chain in front of a level cell is
# set this much short, since its cells drive a large inverter; the leaves take up the rest.
set BALANCE_SKEW         0.25
set LEVEL_RESERVE        0.10
# The chain cell next to a level cell, and its delay at ss with that load (ns). A clkbuf_1 there
# drove a clkinv_16's input to 0.80 ns of slew at ss against the limit of 0.75 ns.
set LEVEL_CHAIN_CELL     sky130_fd_sc_hd__clkbuf_2
set LEVEL_CHAIN_DELAY    0.20
# The root stands this far inside the rows from the core edge.
set ROOT_INSET           12.0

# ----------------------------------------------------------------------------
# Shift-mode balance
# ----------------------------------------------------------------------------

# Clock whose tree is delayed at its pin toward the others, and the delay cell. In shift mode the
# AHB pins' budgets count from the mean arrival of all registers, and sign-off holds the port
# registers within 1.5 ns (3 % of the period) of it. The cell sets how far hclk's registers stand
# ahead of that mean, and so trades hold from the AHB pins against hold to them. In release 1.3
# they stood 0.42 ns ahead at ff, with +0.44 ns of hold from the AHB pins and +0.39 ns to them at
# sign-off. With the trees and placement of release 1.4 a clkdlybuf4s15_2 puts them 0.33 ns ahead
# at ff and 0.73 ns at ss at the clock tree stage, a clkdlybuf4s25_2 0.30 ns at ff and a clkbuf_4
# about 0.41 ns (run 37). The clkdlybuf4s15_2 gave +0.352 ns from the AHB pins and +0.376 ns to
# them. A much later cell fails hold from the AHB pins (a clkdlybuf4s50_2 once failed by 0.28 ns).
set SHIFT_BALANCE_CLOCK  hclk
set SHIFT_BALANCE_CELL   sky130_fd_sc_hd__clkdlybuf4s15_2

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

=====================================================
Run 46: layout of the mended RTL, clock leaf slew
=====================================================

The mended RTL of run 45 was laid out again from synthesis with release 1.4's flow: its floorplan,
macro places, pin order, power grid, clock-tree plans and spare plan (``make gds views`` at 8
threads, about 7 minutes). Three layouts were built. The first failed sign-off's clock slew at tt,
the second the finish stage's slew at ss, and the third passed both.

1. Clock slew at tt
===================

The first layout (the layout inputs of commit 0eb2c89) met setup with +3.69 ns and hold with
+0.07 ns in the flow's reports. ``signoff run --only clocks`` failed on one leaf of clk_sftx:

.. code-block:: text

   FAIL  clocks       17 of 19 items passed
   slew/func/tt_025C_1v80 fail 150.13 ps (at most 150), u_sf_tx.ack_move_q$_DFF_PP0_/CLK; 7 of 8470 pins over

``make clock-paths CLOCK_PATHS_CORNER=tt`` traced the sink to ``clk_sftx_tree_0_3_sink_1``, a
clkinv_8 that drove 20 registers on 445 um of wire. Of the layout's 448 leaves and gate stages, it
was the only one with more than 16 sinks over more than 250 um of half perimeter, which the new
registers of the transmitter had filled. Such a leaf now takes a clkinv_16.

2. Slew in front of a large leaf
================================

The second layout gave the clkinv_16 to one leaf of clk_core, whose balance chain was a single
clkbuf_1 beside it. The finish stage stopped on it:

.. code-block:: text

   max slew  clk_core_tree_0_3_1_sink_0/A  0.75  0.77  -0.02 (VIOLATED)
   Error: finish.tcl, 93 finish: 0 rule markers, 0 antenna and 2 electrical violations

Level cells already take a clkbuf_2 next to them for this reason (a clkbuf_1 drove a clkinv_16's
input to 0.80 ns in run 37), so a clkinv_16 leaf now takes the same chain cell next to it when it
is balanced, and the rest of its chain from the balance cells.

3. Result
=========

The third layout (commit af8cc57) finished with 0 rule markers, 0 antenna violations, 0 slew,
load and fanout violations and 967 hold buffers, and global routing with no overflow after repair.
The flow read +3.96 ns of setup and +0.08 ns of hold. ``signoff run --only clocks,slack,electrical``
passed: clocks 19 of 19, worst clock slew at tt 141.68 ps, slack 42 of 42, electrical 19 of 19. A
partial sign-off of the first layout had passed structure, equiv, crossings, placement, antenna,
routing, constrained, exceptions, sdc and rtl. Run 47 signs off this layout from a clean clone.

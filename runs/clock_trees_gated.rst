=============================================
Run 19: clock trees with gating throughout
=============================================

1. Failures
===========

Three changes each pushed a tree over its insertion limit at ss: drivers at the SRAM pins (run
14), the gates added to the transmitter (run 15) and the FIFO rows and crossings (run 17). The
clock tree check read the routed builds below, with wires extracted at ss. Each row is one build
of the whole flow, and the limits are 3.5 ns for clk_core, clk_spw and hclk and 3.0 ns for
clk_sftx and clk_sfrx.

===========================================  ========  ========  ========  ========  ========
Build                                        clk_core  clk_sftx  clk_sfrx  clk_spw   hclk
===========================================  ========  ========  ========  ========  ========
commit 908ea2b, before run 14                3.141     not read  not read  not read  not read
run 14, drivers at the SRAM pins             3.508     2.599     2.147     2.679     1.594
pin at channel mouth, transmitter gates (a)  3.818     3.462     2.807     2.787     1.821
clock cell families, every RTL gate (b)      3.132     2.917     3.094     2.891     1.809
root gates beside their pins                 3.020     2.826     2.390     3.083     1.389
===========================================  ========  ========  ========  ========  ========

Build (a) also gave the tree builder clock buffers alone, and build (b) is commit f5bb5bd with the
clock buffer and clock inverter families.

2. Causes and fixes
===================

After run 14 the tree builder chose plain buffers for clk_core, and its tree grew from 8 to 11
levels and from 446 to 751 cells. The builder's log named the choice (``keeps to the families of
sky130_fd_sc_hd__buf_1``). The tree stage now gives it the clock buffer and clock inverter
families, which it had chosen itself before. The clk_core pin was moved to the mouth of the lower
row's channel nearest the middle of the macro array, so the trunk enters the array without a run
along the south band (1,311 um of trunk became 1,113 um). Two trials were dropped: a limit of 0 on
skew on purpose changed nothing, and a tree built without timing came out later (2.94 to 3.32 ns
for clk_core at the tree stage).

The clk_sfrx tree of the build of commit f5bb5bd spent 1.18 ns before its root gate, as the clock
path of its latest register shows.

.. code-block:: text

     1    0.021    0.113    0.081    0.081 ^ clk_sfrx (in)
     1    0.094    0.265    0.381    0.462 ^ clkbuf_0_clk_sfrx/X (sky130_fd_sc_hd__clkbuf_8)
     2    0.014    0.096    0.377    0.839 ^ clkbuf_leaf_0_clk_sfrx/X (sky130_fd_sc_hd__clkbuf_4)
     1    0.012    0.128    0.341    1.180 ^ u_gate_sfrx.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_2)

The placer had pulled the root gate 500 um toward the registers that it drives, although the
specification, section 2.2, puts it at the clock pin. The placement stage now sets each root gate
beside its pin, 15 um inside the core, and the tree of the gated domain starts at the gate's
output. clk_sfrx fell from 3.094 to 2.390 ns and hclk from 1.809 to 1.389 ns. clk_spw rose from
2.891 to 3.083 ns, since its gated tree now starts at the west edge, and stays within its 3.5 ns.

3. Not checked
==============

The figures of section 1 are the project's clock tree check on each build. The whole sign-off
was not run on these builds, and the insertion delays of the final layout are those of the
sign-off run recorded in the README.

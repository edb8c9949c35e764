====================================================
Sign-off 4: the closure run, one item of clocks open
====================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit ed5a7e1 at the flow's
pinned 8 threads and took 35 minutes. The verdict was ``SIGNOFF FAIL spb (not signed off): 28
passed; failed: clocks``. The three failures of sign-off 3 were gone: rtl passed 7 of 7, gatesim
24 of 24 and mutants caught 29 of 30 over all modules.

1. Verdicts
===========

The table sorts the checks by outcome.

==========================  =====================================================================
Outcome                     Checks
==========================  =====================================================================
passed                      lock, design, size, structure, crossings, equiv, grid, placement,
                            parasitics, electrical, slack, corners, antenna, routing, macros,
                            bench, constrained, sdc, exceptions, rtl, coverage, lvs, power,
                            mutants, gatesim, ir, drc, goals
not applicable              frozen, rebuilt, levels, faults, record (written, not compared)
failed                      clocks, 18 of 19 items
own checks passed           SRAM slew, gating slack, scan shift, reset state, views read back
own checks failed           gating measure (6 bits), clock trees (clk_core at ss)
==========================  =====================================================================

2. Failures and fixes
=====================

**clocks.** One item failed.

.. code-block:: text

   port_skew/shift/ss_100C_1v60/test_clock: 1.8694 ns (at most 1.5),
   u_ahb_slave.phase[1]$_DFFE_PP0P_/CLK at 1.293, mean 3.162; 68 of 299 port registers over

One test clock drives every root while shifting. With the root gates beside their pins the hclk
tree became the shortest by far, 1.38 ns at ss against 2.7 to 3.6 ns for the others. Commit
b0f383b puts a clock delay cell (``clkdlybuf4s50_2``) at the hclk pin, which took hclk to 2.18
to 2.48 ns at the tree stage of the same placement.

**Gating measure.** Synthesis loaded the upper six bits of the transmitter's time-out counter on
the carry of the lower ones. The counter counts or clears in every cycle but the drained ones,
and it is listed with that reason (commit 2943c17).

**Clock trees.** clk_core reached 3.608 ns at ss against its 3.5 ns (skew 0.477 ns), at
``u_core.u_lookup.request_addr[0]``. Every other domain was within its limit: clk_sftx 2.941 ns,
clk_sfrx 2.709 ns, clk_spw 2.916 ns and hclk 1.377 ns. Run 19 gives what was tried.

3. Figures
==========

The main figures of the run, as ``report.json`` gave them, are in the table. Figures through the
SRAMs are estimates, since their views are typical only.

================================  ============================
Figure                            Value
================================  ============================
setup slack, func, ss             +3.417 ns
setup slack, shift, ss            +19.765 ns
hold slack, func, ff              +0.076 ns
hold slack, shift, ff             +0.118 ns
recovery, worst                   +6.499 ns (ss)
removal, worst                    +0.117 ns (ff)
clock gating, worst               setup +4.570 ns (ss), hold +0.353 ns (ff)
placed cells (no taps, fill)      31,059
cell area                         397,206 um2
static IR drop, worst rail        0.39 % (7.0 mV)
power, workload                   109.3 mW
mutants caught                    29 of 30, control part 80 %
coverage                          99.2 % of lines, 98.8 % of branches
DRC, router markers               0, 0
================================  ============================

4. Not checked
==============

The run's ``runs/signoff.csv`` was not committed, since the layout changed after it.

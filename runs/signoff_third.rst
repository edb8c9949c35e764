============================================================
Sign-off 3: make signoff from a clean clone, four failures
============================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit 189824a, at the flow's
pinned 8 threads. It rebuilt the level from synthesis to GDS and the hand-off views, ran the
project's own checks and then the whole sign-off, in 40 minutes. The verdict was
``SIGNOFF FAIL spb (not signed off): 27 passed; failed: gatesim, rtl``, and two of the project's
own checks failed as well.

1. Verdicts
===========

The table sorts the checks by outcome.

==========================  =====================================================================
Outcome                     Checks
==========================  =====================================================================
passed                      lock, design, size, structure, equiv, crossings, grid, electrical,
                            parasitics, placement, slack, corners, bench, antenna, coverage,
                            routing, macros, constrained, clocks, sdc, exceptions, mutants,
                            lvs, power, ir, drc, goals
not applicable              frozen, rebuilt, levels, faults, record (written, not compared)
failed                      rtl, gatesim
own checks passed           SRAM slew, scan shift, reset state, views read back
own checks failed           gating measure, clock trees
==========================  =====================================================================

2. Failures and fixes
=====================

**rtl.** The check stopped before it compared anything.

.. code-block:: text

   read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

With a clock gate on each row, the unpacked arrays of ``async_fifo``, of the transmitter's slot
records and of the receiver's waiting FCT limits were read as memories with one write port a
row. Commit 7c317f4 declares them as packed arrays, which read as registers.

**gatesim.** Two of 24 items failed, both in run ``protocol``, on the synthesized and on the
final netlist alike.

.. code-block:: text

   protocol, random start 2: BENCH FAIL 1 errors, first: 7 of 8 resent frames cut by an LRST around a stop
   protocol, random start 3: BENCH FAIL 1 errors, first: CREDIT_LIMIT[3] reads 8, the far end's limit is 10

Traces showed both to come from the bench. At one lead the trial's new period arrived after the
transmitter had already closed the frame, so no frame needed cutting, and the register was read
51 ns before the FCT with the higher limit reached the receiver. The trial now requires every
frame that was open at the new period to be cut, and the register check accepts any limit between
the one sent before the wait and the far end's limit at the read. Both corrected checks were seen
to fail on the faults they guard. While the seeds were swept, random start 17 showed a fault of
the transmitter (an FCT sent with the receiver state of the next period for one cycle), which
commit ed5a7e1 mends.

**Gating measure.** 54 bits of the scheduler (``started``, ``link_up`` and ``fence_up``, loaded
at each transmitter update) were left ungated by synthesis on this netlist, although it had
gated them on the netlist before. They now have a clock gate in the RTL (commit 7c317f4).

**Clock trees.** clk_core reached 3.626 ns at ss against 3.5 ns, with every other domain within
its limit (clk_sftx 2.988 ns). Run 19 and the record ``clock_trees_gated.rst`` give the cause:
128 of the 208 mm of clock wire lay on met1 and met2. Commit db2bab8 routes the clock nets above
the leaves on met3 and met4.

3. Figures
==========

The main figures of the run, as ``report.json`` gave them, are in the table. Figures through the
SRAMs are estimates, since their views are typical only.

================================  ============================
Figure                            Value
================================  ============================
setup slack, func, ss             +3.402 ns
setup slack, shift, ss            +20.007 ns
hold slack, func, ff              +0.071 ns
hold slack, shift, ff             +0.105 ns
recovery, removal, worst          +4.821 ns (ss), +0.100 ns (ff)
placed cells (no taps, fill)      31,040
cell area                         400,361 um2
static IR drop, worst rail        0.39 % (7.0 mV)
power, workload                   109.3 mW
DRC, router markers               0, 0
================================  ============================

4. Not checked
==============

The run's figures were written to ``runs/signoff.csv`` but were not committed, since the layout
changed after it. The gate-level failures were reproduced on the RTL and not again on the
netlists.

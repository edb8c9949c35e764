===================================================
Release 1.1: make signoff on commit 7593ec1
===================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit 7593ec1 at the flow's pinned
8 threads, from synthesis to GDS, the hand-off views and their read-back, the project's own checks
and the whole sign-off, in 32 minutes. The command's verdict was:

.. code-block:: text

   SIGNOFF PASS spb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check was not applicable because the run wrote ``runs/signoff.csv`` anew, which the
commit after the release carries. Every own check passed (``backend-checks: 6 passed, 0 failed``,
and the views read back at ss, tt and ff), and ``make signoff`` exited with 0. This is the first
run in which both hold, so release 1.1 is signed off.

The RTL is release 1.0's. The flow differs in the clock tree stage: designed trees for clk_core,
clk_sftx, clk_sfrx and clk_spw, and a smaller hclk delay cell for shift mode (specification
section 2.3, run 23).

1. Checks
=========

==========================  =====================================================================
Outcome                     Checks
==========================  =====================================================================
passed (sign-off)           lock, size, design, structure, crossings, equiv, grid, antenna, bench,
                            coverage, placement, macros, parasitics, electrical, slack, corners,
                            routing, rtl, constrained, clocks, sdc, exceptions, lvs, mutants,
                            gatesim, power, ir, drc, goals
not applicable              frozen, rebuilt, levels, faults, record
passed (own)                gating measure, clock trees at ss, tt and ff, SRAM input slew, gating
                            slack, scan shift, reset state, views read back at ss, tt and ff
failed                      none
==========================  =====================================================================

2. Timing
=========

Sign-off's slack at each mode and corner:

=====================  ===============  ===============  ===============
Check                  ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95
=====================  ===============  ===============  ===============
setup, func            +3.833 ns        +4.655 ns        +4.992 ns
setup, shift           +20.294 ns       +21.775 ns       +22.395 ns
hold, func             +0.318 ns        +0.143 ns        +0.065 ns
hold, shift            +0.469 ns        +0.207 ns        +0.097 ns
recovery, func         +7.221 ns        +9.633 ns        +10.610 ns
removal, func          +0.306 ns        +0.171 ns        +0.107 ns
=====================  ===============  ===============  ===============

The worst setup path runs from an SRAM's read data (a typical-only view, so an estimate). The
worst clock gating slack, from the project's report over all 941 clock gates of the layout (the
copies of the designed trees included), was +4.453 ns for setup at ss and +0.291 ns for hold at ff.

3. Clock trees
==============

The project's clock check, root gate included, wires extracted at each corner (limits 3.5 ns, or
3.0 ns for clk_sftx and clk_sfrx, and 0.6 ns of skew):

==========  =============  =============  =============
Domain      ss (ns)        tt (ns)        ff (ns)
==========  =============  =============  =============
clk_core    2.774 / 0.380  1.546 / 0.211  1.043 / 0.139
clk_sftx    2.429 / 0.332  1.315 / 0.186  0.883 / 0.131
clk_sfrx    2.296 / 0.273  1.246 / 0.163  0.830 / 0.111
clk_spw     2.267 / 0.365  1.229 / 0.193  0.825 / 0.139
hclk        2.063 / 0.121  1.119 / 0.100  0.733 / 0.074
==========  =============  =============  =============

Each cell gives the latest register's arrival and the skew. The figures equal those of run 23's
build of the same flow on the same netlist, so the layout was rebuilt the same. Sign-off's clocks check passed 19 of 19 items, with the port registers within
0.522 ns of their mean and a clock-pin slew of 130.6 ps at tt (limit 150).

4. Layout and supplies
======================

================================  ============================
Figure                            Value
================================  ============================
placed cells (no taps, fill)      31,022
cell area                         399,275 um2
utilization, taps counted         50.9 %
static IR drop, worst rail        0.40 % (7.16 mV), an estimate
power, workload                   114.1 mW, an estimate
clock power, workload             16.1 mW, an estimate
DRC markers, LVS                  0, passed
SRAM input slew, worst            0.129 ns (ss), 0.057 ns (ff)
================================  ============================

Power rose by 4.8 mW from release 1.0's 109.3 mW. The designed trees hold 955 balance cells and
601 gate copies, while the placed cell count barely moved (31,022 against 31,028); the rise was
not split by cause, and release 1.0's record gives no clock power to compare.

5. Bench
========

The stress run gave 34,660 cycles, 21 stops of each domain, 21 core resets, no corrupted or
duplicated packet and no uncounted cut; frame_cycles 66, fct_grant_cycles 9, los_detect_cycles 13.
Mutants caught were 29 of 30 over all modules (80 % of the control-logic set), and coverage reached
99.2 % of lines and 98.8 % of branches.

6. Not checked
==============

- Figures through the SRAMs rest on their typical-only views.
- No second run was made on the tagged commit itself; section 7 gives the run on the commit that
  records this one, which changes no input of the flow.

7. Run on the recording commit
==============================

``make signoff`` ran once more, without ``--record``, on a clean clone of commit 598370d, which
adds this record, ``runs/signoff.csv`` and the documentation to 7593ec1 and empties
``signoff/pending``. It took 33 minutes and gave ``SIGNOFF PASS spb: 30 passed; not applicable:
frozen, rebuilt, levels, faults``, the record check passing 23 of 23 items against
``runs/signoff.csv``. The own checks passed again (``backend-checks: 6 passed, 0 failed``, views
read back at each corner), the clock check read the same clk_core figure, 2.774 ns at ss, and
``make signoff`` exited with 0.

===================================================
Release 1.0: make signoff on commit b0f383b
===================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit b0f383b at the flow's pinned
8 threads, from synthesis to GDS, the hand-off views and their read-back, the project's own checks
and the whole sign-off, in 38 minutes. The command's verdict was:

.. code-block:: text

   SIGNOFF PASS spb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check was not applicable because the run wrote ``runs/signoff.csv``, which the commit
tagged ``v1.0`` carries. ``make signoff`` exited with 2 because one own check failed, the clk_core
insertion delay at ss, which ``signoff/pending`` lists.

1. Checks
=========

The table gives the outcome of every check.

==========================  =====================================================================
Outcome                     Checks
==========================  =====================================================================
passed (sign-off)           lock, design, size, structure, crossings, equiv, grid, placement,
                            parasitics, electrical, slack, corners, antenna, routing, macros,
                            bench, constrained, clocks, sdc, exceptions, rtl, coverage, lvs,
                            power, mutants, gatesim, ir, drc, goals
not applicable              frozen, rebuilt, levels, faults, record
passed (own)                gating measure, SRAM input slew, gating slack, scan shift, reset
                            state, views read back at ss, tt and ff
failed (own)                clock trees: clk_core at ss
==========================  =====================================================================

2. Timing
=========

Setup and hold per mode and corner, and the worst recovery, removal and clock gating slack, are
in the table. Recovery and removal are sign-off's, over every reset pin, and the clock gating
slack is the project's report at the gate enables.

=====================  ===============  ===============  ===============
Check                  ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95
=====================  ===============  ===============  ===============
setup, func            +3.329 ns        +4.682 ns        +5.051 ns
setup, shift           +20.468 ns       +21.835 ns       +22.395 ns
hold, func             +0.306 ns        +0.161 ns        +0.075 ns
hold, shift            +0.409 ns        +0.195 ns        +0.111 ns
=====================  ===============  ===============  ===============

The worst recovery slack was +6.505 ns and the worst removal slack +0.117 ns. The
worst clock gating slack was +4.454 ns for setup at ss and +0.353 ns for hold at ff.

3. Clock trees
==============

The project's clock check gave these insertion delays (latest register) and skews, root gate
included, with wires extracted at each corner. The limits are 3.5 ns, or 3.0 ns for clk_sftx and
clk_sfrx, and 0.6 ns of skew.

==========  ================  =========  ===============  =============
Domain      ss latest (ns)    ss skew    tt latest (ns)   ff latest (ns)
==========  ================  =========  ===============  =============
clk_core    3.621             0.458      1.999            1.343
clk_sftx    2.933             0.243      1.578            1.054
clk_sfrx    2.711             0.137      1.464            0.968
clk_spw     2.915             0.294      1.583            1.055
hclk        2.416             0.070      1.321            0.876
==========  ================  =========  ===============  =============

Sign-off's clocks check passed 19 of 19 items, with the port registers of shift mode within
0.891 ns of their mean and a clock-pin slew of 138 ps at tt.

4. Layout and supplies
======================

The table gives the layout figures.

================================  ============================
Figure                            Value
================================  ============================
placed cells (no taps, fill)      31,028
cell area                         395,959 um2
utilization, taps counted         50.8 %
static IR drop, worst rail        0.39 % (7.0 mV), an estimate
power, workload                   109.3 mW, an estimate
DRC markers, LVS                  0, passed
SRAM input slew, worst            0.125 ns (ss), 0.055 ns (ff)
================================  ============================

5. Bench
========

The stress run gave 34,660 cycles, 21 stops of each domain, 21 core resets, no corrupted or
duplicated packet and no uncounted cut, and the other figures were frame_cycles 66,
fct_grant_cycles 9 and los_detect_cycles 13. Mutants caught were 29 of 30 over all modules, and
coverage reached 99.2 % of lines and 98.8 % of branches.

6. Not checked
==============

Figures through the SRAMs rest on their typical-only views.

7. Run on the tagged commit
===========================

``make signoff`` ran once more on a clean clone of the commit tagged ``v1.0`` (a535c36), which
adds documentation, ``runs/signoff.csv`` and ``signoff/pending`` to b0f383b. It took 36 minutes and
gave ``SIGNOFF PASS spb: 30 passed; not applicable: frozen, rebuilt, levels, faults``, with the
record check comparing every main figure with ``runs/signoff.csv``. The clock check read the same
clk_core insertion delay, 3.621 ns at ss, so the layout was rebuilt the same.

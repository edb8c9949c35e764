===================================================
Run 47: release 1.6, make signoff on commit af8cc57
===================================================

Release 1.6 is the mended RTL of run 45 laid out again from synthesis with release 1.4's flow,
floorplan, macro places, pin order, power grid, clock-tree plans and spare plan, and the clock leaf
changes of run 46. ``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit af8cc57 in
the project's folder, with an empty home folder, at the flow's pinned 8 threads, with no other run
on the machine. It rebuilt the level from synthesis to GDS and its views, read the views back, ran
the own checks, signed off and wrote the clock power report in 71 minutes. ECO 2 is no longer built
by ``make signoff``; its patches apply to release 1.4's sources and run at commit 3f29e60.

.. code-block:: text

   backend-checks: 9 passed, 0 failed
   SIGNOFF PASS spb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   sign-off: exit 0

The record check was not applicable because the run wrote its figures into ``runs/signoff.csv``,
which the commit after the release carries. The picture ``runs/layout.png`` (``make tree-picture``
on this build) shows met3 and met4 with the clk_core network drawn from its pin to its leaves and
gates, and the spare cells marked.

1. Checks
=========

==========================  =====================================================================
Outcome                     Checks
==========================  =====================================================================
passed                      lock, size, design, structure, crossings, antenna, parasitics,
                            electrical, slack, corners, placement, grid, routing, bench, macros,
                            coverage, constrained, clocks, sdc, exceptions, lvs, rtl, mutants,
                            gatesim, power, ir, drc, goals, equiv
not applicable              frozen, rebuilt, levels, faults, record
passed (own)                gating measure, clock trees at ss, tt and ff, SRAM input slew, gating
                            slack at ss and ff, scan shift, reset state on the RTL and the
                            finished netlist, clock-gate table on the RTL and the finished netlist
                            (and failing on the clk_sfrx gate-enable mutant), proof controls and
                            survivor searches, views read back at ss, tt and ff
failed                      none
==========================  =====================================================================

2. Figures
==========

The table gives sign-off's figures and the own reports' against release 1.5 (run 42, ECO 2).

==================================  ======================  ======================
Figure                              Release 1.6             Release 1.5
==================================  ======================  ======================
setup, func, ss                     +3.947 ns               +2.407 ns
setup, shift, ss                    +20.710 ns              +20.448 ns
hold, func and shift, ff            +0.070 and +0.110 ns    +0.102 and +0.107 ns
recovery, removal (worst corner)    +6.398, +0.114 ns       +7.199, +0.116 ns
clock gating slack (own)            +4.521 ss, +0.307 ff    +5.016 ss, +0.325 ff
clock slew at tt                    141.7 ps                below 150 ps
skew, worst domain, ss (own)        0.501 ns (clk_core)     0.446 ns
insertion clk_core, ss (own)        2.915 ns                2.931 ns
insertion clk_sftx, clk_sfrx        2.616, 2.494 ns         2.621, 2.387 ns
insertion clk_spw, hclk             2.468, 2.211 ns         2.619, 1.980 ns
IR drop                             0.39 % (7.07 mV)        0.39 % (7.05 mV)
power, clock power                  110.07, 11.83 mW        109.21, 11.52 mW
cell area                           402,956 um2             397,659 um2
placed cells (spares included)      32,646                  31,622
synthesized cells, registers        21,868, 8,446           20,580, 8,277
gating measure (own)                5,877 of 5,993 bits,    5,798 of 5,898 bits,
                                    343 gates               336 gates
scan chains (own)                   1,058 to 1,059 flops    1,037 to 1,038 flops
SRAM input slew ss, ff (own)        0.126, 0.057 ns         0.123, 0.056 ns
DRC, LVS                            0 markers, passed       0 markers, passed
stress cycles                       33,890                  33,937
mutants, all and control            27 of 30, 18 of 20      27 of 30, 18 of 20
coverage, lines and branches        99.16 %, 98.53 %        99.25 %, 98.64 %
==================================  ======================  ======================

The mutant draw left the survivors of earlier draws: the clk_sfrx gate-enable inversion, the
access answer synchronizer without reset, ``frame_waiting_q`` stuck at 0, the lookup request flag
and ``near_block`` of the FCT FIFO stuck at 0, which still has no check of its own.

3. Bench time
=============

Sign-off noted "the runs took 55 s in all; over 40 s makes gatesim and mutants slow": its bench ran
beside its other checks. The same twelve binaries of this run, run again one after the other on the
idle machine from their command files, took 37.8 s and 37.3 s, against 39.2 s for release 1.5's
bench in run 42.

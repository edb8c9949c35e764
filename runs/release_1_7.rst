===================================================
Run 49: release 1.7, make signoff on commit d742646
===================================================

Release 1.7 is the mended RTL of run 48 laid out again from synthesis with release 1.6's flow,
floorplan, macro places, pin order, power grid, clock-tree plans and spare plan. The mends add 152
registers, and the spare plan holds gates and no flip-flops, so no ECO could carry them.
``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit d742646 in the project's
folder, with an empty home folder, at the flow's pinned 8 threads. It rebuilt the level from
synthesis to GDS and its views, read the views back, ran the own checks, signed off and wrote the
clock power report in 81 minutes.

.. code-block:: text

   backend-checks: 9 passed, 0 failed
   SIGNOFF PASS spb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   sign-off: exit 0

The record check was not applicable because the run wrote its figures into ``runs/signoff.csv``,
which the commit after the release carries. The picture ``runs/layout.png`` (``make tree-picture``
on this build) shows met3 and met4 with the clk_core network drawn from its pin to its leaves and
gates, and the spare cells marked.

A first run on commit 315dd9a, the same RTL with the bench before its last change, was stopped in
its drc check after gatesim had failed. Its gate-level stress run from the random start of seed 1
reported "spw0_ready high after the third clk_spw edge while the core is in reset" for all four
ports at 307,186.1 ns, once. The random core reset of that run fell exactly at the bench's sample
1 ns after a falling clk_spw edge, and the check read the pin low with the edge count of the
previous reset. Commit d742646 skips a pin that was still high at the falling edge. The same
gate-level binary built with that bench passed the run (BENCH PASS), and every other check of the
first run that had finished had passed.

1. Checks
=========

==========================  =====================================================================
Outcome                     Checks
==========================  =====================================================================
passed                      lock, size, design, structure, crossings, antenna, placement, grid,
                            equiv, routing, coverage, parasitics, electrical, slack, corners,
                            bench, constrained, clocks, sdc, exceptions, macros, rtl, lvs,
                            mutants, gatesim, power, ir, drc, goals
not applicable              frozen, rebuilt, levels, faults, record
passed (own)                the nine backend checks (gating measure, clock trees at ss, tt and
                            ff, SRAM input slew, gating slack, scan shift, reset state,
                            clock-gate table, proof controls and survivor searches) and the
                            views read back at ss, tt and ff
failed                      none
==========================  =====================================================================

2. Figures
==========

The table gives sign-off's figures and the own reports' against release 1.6 (run 47).

==================================  ======================  ======================
Figure                              Release 1.7             Release 1.6
==================================  ======================  ======================
setup, func, ss                     +3.662 ns               +3.947 ns
setup, shift, ss                    +19.571 ns              +20.710 ns
hold, func and shift, ff            +0.079 and +0.110 ns    +0.070 and +0.110 ns
clock gating slack (own)            +4.015 ss, +0.429 ff    +4.521 ss, +0.307 ff
skew, worst domain, ss (own)        0.402 ns (clk_core)     0.501 ns (clk_core)
insertion clk_core, ss (own)        2.972 ns                2.915 ns
insertion clk_sftx, clk_sfrx        2.614, 2.347 ns         2.616, 2.494 ns
insertion clk_spw, hclk             2.418, 2.330 ns         2.468, 2.211 ns
IR drop                             0.39 % (7.03 mV)        0.39 % (7.07 mV)
power, clock power                  110.27, 12.04 mW        110.07, 11.83 mW
cell area                           412,388 um2             402,956 um2
utilization                         51.1 %                  50.9 %
synthesized cells, registers        21,549, 8,598           21,868, 8,446
gating measure (own)                5,958 of 6,070 bits     5,877 of 5,993 bits
scan chains (own)                   1,077 to 1,078 flops    1,058 to 1,059 flops
stress cycles                       34,187                  33,890
mutants, all and control            27 of 30, 17 of 20      27 of 30, 18 of 20
coverage, lines and branches        99.26 %, 98.67 %        99.16 %, 98.53 %
==================================  ======================  ======================

The mutant draw left the survivors of release 1.6's draw and one new one in control logic,
``!base_moved_q`` stuck at 1 in the transmitter's ``base_fresh``. Its fault is caught by the RTL's
assertion that no frame starts behind the window, which sign-off's mutant check leaves out. After
the release commit the go-back case of run ``protocol`` aims its ACK at the end of a frame sent
again, so that the assertion fails on the mutant in both simulators (commit 91774bb). No check at
the ports tells the mutant apart, because its starts fall within the 8 cycles that the
Specification, section 5.4, gives an ACK to act. Recovery and removal passed in the slack check,
and their figures and the placed cell count were not read for this record.

3. Bench time
=============

Sign-off noted "the runs took 62 s in all; over 40 s makes gatesim and mutants slow", with its
bench beside its other checks and another build compiling on the machine. The binaries were not run
again on an idle machine for this record.

4. Records
==========

The records commit of this release (00f99d5) updated the README's table, status and open items but
left its list of releases at release 1.6, so a clone of main did not find this release's commit
there. Commit 60db5f2 added the entry.

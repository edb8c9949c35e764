===================================================
Run 51: release 1.8, make signoff on commit 4aedb00
===================================================

Release 1.8 is the receiver of run 50, whose ``rp_*`` ports load only through three output stages
and a synchronizer of the sfrx and pipeline resets, laid out again from synthesis with release
1.7's floorplan, macro places, pin order, power grid, clock-tree plans and spare plan. The mend
adds 136 registers, and the spare plan holds gates and no flip-flops, so no ECO could carry it.
``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit 4aedb00 in the project's
folder, with an empty home folder, at the flow's pinned 8 threads. It rebuilt the level from
synthesis to GDS and its views, read the views back, ran the own checks, signed off and wrote the
clock power report in 88 minutes.

.. code-block:: text

   rp-timing: 22048 trials run in 16 runs, 0 failed, 0 runs incomplete, 109 s
   backend-checks: 10 passed, 0 failed
   SIGNOFF PASS spb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   sign-off: exit 0

The record check was not applicable because the run wrote its figures into ``runs/signoff.csv``,
which the commit after the release carries. The picture ``runs/layout.png`` (``make tree-picture``
on this build) shows met3 and met4 with the clk_core network drawn from its pin to its leaves and
gates, and the 600 spare cells marked.

1. Checks
=========

==========================  =====================================================================
Outcome                     Checks
==========================  =====================================================================
passed                      lock, design, size, structure, crossings, grid, equiv, placement,
                            antenna, macros, bench, parasitics, electrical, slack, corners,
                            coverage, routing, rtl, constrained, clocks, exceptions, sdc, lvs,
                            mutants, power, ir, gatesim, drc, goals
not applicable              frozen, rebuilt, levels, faults, record
passed (own)                the ten backend checks (gating measure, clock trees at ss, tt and
                            ff, SRAM input slew, gating slack, scan shift, reset state,
                            clock-gate table, proof controls, survivor searches and the
                            gate-level timing test of the return ports) and the views read back
                            at ss, tt and ff
failed                      none
==========================  =====================================================================

2. Figures
==========

The table gives sign-off's figures and the own reports' against release 1.7 (run 49). Recovery
and removal are the worst rows of sign-off's timing tables of mode func.

==================================  ======================  ======================
Figure                              Release 1.8             Release 1.7
==================================  ======================  ======================
setup, func, ss                     +3.840 ns               +3.662 ns
setup, shift, ss                    +20.260 ns              +19.571 ns
hold, func and shift, ff            +0.073 and +0.102 ns    +0.079 and +0.110 ns
recovery ss, removal ff             +6.020 and +0.115 ns    passed, not read
clock gating slack (own)            +4.159 ss, +0.309 ff    +4.015 ss, +0.429 ff
skew, worst domain, ss (own)        0.453 ns (clk_core)     0.402 ns (clk_core)
insertion clk_core, ss (own)        3.062 ns                2.972 ns
insertion clk_sftx, clk_sfrx        2.624, 2.417 ns         2.614, 2.347 ns
insertion clk_spw, hclk             2.441, 3.200 ns         2.418, 2.330 ns
IR drop                             0.39 % (7.07 mV)        0.39 % (7.03 mV)
power, clock power                  111.41, 12.28 mW        110.27, 12.04 mW
cell area                           428,554 um2             412,388 um2
utilization                         51.4 %                  51.1 %
placed cells (sign-off)             33,981, 600 spares      not read, 590 spares
synthesized cells, registers        21,889, 8,734           21,549, 8,598
gating measure (own)                5,947 of 6,063 bits     5,958 of 6,070 bits
scan chains (own)                   1,094 to 1,095 flops    1,077 to 1,078 flops
stress cycles                       34,027                  34,187
lane rate, 33-byte packets          13.00 cycles, 1.001     13.00 cycles, 0.999
mutants, all and control            27 of 30, 17 of 20      27 of 30, 17 of 20
coverage, lines and branches        99.36 %, 98.80 %        99.26 %, 98.67 %
==================================  ======================  ======================

The mutant draw left release 1.7's six survivors and no new one. hclk's tree, which the tree
builder makes, rose from 2.330 to 3.200 ns of insertion at ss within its 3.5 ns limit; it was 3.218
ns in the first layout of run 50 as well, before the change of the designed trees, and its cause
was not looked into.

3. Bench time
=============

Sign-off noted "the runs took 84 s in all; over 40 s makes gatesim and mutants slow". After the
run, with the machine otherwise idle, the same twelve Verilator binaries took 9 s of wall time all
at once (63.4 s summed over the runs), then 61.4 s and 49.5 s in two passes one run after another.
In the second pass ``clock_stops`` took 7.6 s, ``packets`` and ``protocol`` 7.2 s each and
``stress`` 5.2 s. Every run passed each time. Release 1.6's took 37.8 s idle.

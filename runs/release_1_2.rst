===================================================
Run 29: release 1.2, make signoff on commit 6f48c26
===================================================

Release 1.2 is ECO 1 on the routed layout of release 1.1. ``make signoff SIGNOFF_ARGS=--record``
ran on a clean clone of commit 6f48c26 at the flow's pinned 8 threads. It rebuilt release 1.1 from
synthesis to GDS and its views, read the views back, ran the own checks and signed it off, and then
built ECO 1 on that layout and did the same for it, in 73 minutes. The command's verdicts were:

.. code-block:: text

   SIGNOFF PASS spb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   release 1.1 sign-off: exit 0
   eco_start: the start equals the recorded start
   eco_cones: 13435 endpoints compared, 55 changed, 55 put right by 1 substitutions, 0 by copied cones, 1 cells added, 0 removed
   eco1-checks: every check passed
   SIGNOFF PASS spb_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   ECO 1 sign-off: exit 0

The picture ``runs/layout_eco1.png`` shows the ECO layout's met3 and met4 with its one new cell
marked, beside the retry buffer. The record check was not applicable in either configuration, because the run wrote both sets of
rows into ``runs/signoff.csv``, which the commit after the release carries. Every own check passed
on both layouts, and ``make signoff`` exited with 0. Release 1.1's part gave the figures of its
own release run to the picosecond (``runs/release_1_1.rst``).

1. Checks
=========

The table gives the verdict of every check of the ECO configuration, ``signoff/spb_eco1.toml``.

==========================  =====================================================================
Outcome                     Checks
==========================  =====================================================================
passed (sign-off)           lock, size, design, structure, crossings, frozen, equiv, rtl, grid,
                            antenna, bench, coverage, placement, macros, parasitics, electrical,
                            slack, corners, routing, constrained, clocks, sdc, exceptions, lvs,
                            mutants, gatesim, power, ir, drc, goals
not applicable              rebuilt, levels, faults, record
passed (own)                gating measure, clock trees at ss, tt and ff, SRAM input slew, gating
                            slack, scan shift, reset state on the patched RTL and the ECO netlist,
                            views read back at ss, tt and ff
failed                      none
==========================  =====================================================================

frozen, equiv and rtl were applicable and passed. equiv proved all 8,278 registers' next states,
124 outputs and 481 macro inputs of the ECO layout equal to the patched RTL's synthesis, and rtl
compared the layout with the patched RTL through ``eco/design.json``. The frozen figures and the
ECO's goals:

==================  =====  ===========
Figure              Value  Goal
==================  =====  ===========
cells_added         1      
cells_removed       0      
cells_resized       0      
cells_moved         0      at most 0
nets_rerouted       3      
eco_cells           1      at most 310
==================  =====  ===========

``eco_cells`` is the sum of added, removed and resized cells. Ports, pins, pin order, outline,
placement and the clock tree had no change. The one fill cell removed under the new gate is not a
cell that the check compares.

2. Timing
=========

Sign-off's slack of the ECO layout at each mode and corner, with release 1.1's from the same run:

=====================  ==================  ==================  ==================
Check                  ss_100C_1v60        tt_025C_1v80        ff_n40C_1v95
=====================  ==================  ==================  ==================
setup, func            +2.989 (+3.833) ns  +4.655 (+4.655) ns  +4.992 (+4.992) ns
setup, shift           +20.294 (same) ns   +21.775 (same) ns   +22.395 (same) ns
hold, func             +0.318 (same) ns    +0.143 (same) ns    +0.065 (same) ns
hold, shift            +0.469 (same) ns    +0.207 (same) ns    +0.097 (same) ns
recovery, func         +7.221 (same) ns    +9.633 (same) ns    +10.610 (same) ns
removal, func          +0.306 (same) ns    +0.171 (same) ns    +0.107 (same) ns
=====================  ==================  ==================  ==================

Only setup at ss moved: the frame-waiting term now reaches the transmitter's plan registers and
clock-gate enables through the new gate (run 28). The own gating report over all 941 clock gates
gave +3.038 ns for setup at ss (at ``u_sf_tx.g_limit_sent[4]``, release 1.1 +4.453 ns) and +0.291
ns for hold at ff (unchanged).

3. Clock trees
==============

The project's clock check of the ECO layout, root gate included, wires extracted at each corner,
gave the latest register's arrival and the skew below. The reports equal release 1.1's line for
line at every corner.

==========  =============  =============  =============
Domain      ss (ns)        tt (ns)        ff (ns)
==========  =============  =============  =============
clk_core    2.774 / 0.380  1.546 / 0.211  1.043 / 0.139
clk_sftx    2.429 / 0.332  1.315 / 0.186  0.883 / 0.131
clk_sfrx    2.296 / 0.273  1.246 / 0.163  0.830 / 0.111
clk_spw     2.267 / 0.365  1.229 / 0.193  0.825 / 0.139
hclk        2.063 / 0.121  1.119 / 0.100  0.733 / 0.074
==========  =============  =============  =============

Sign-off's clocks check passed 19 of 19 items, with the port registers within 0.522 ns of their
mean and a clock-pin slew of 130.6 ps at tt.

4. Layout and supplies
======================

The table gives the ECO layout's figures beside release 1.1's.

================================  =====================  =====================
Figure                            ECO 1 (release 1.2)    Release 1.1
================================  =====================  =====================
placed cells (no taps, fill)      31,023                 31,022
cell area                         399,282 um2            399,275 um2
wire length                       1,961,540 um           1,961,527 um
static IR drop, worst rail        0.40 % (7.14 mV)       0.40 % (7.16 mV)
power, workload                   113.3 mW               114.1 mW
clock power, workload             16.0 mW                16.1 mW
DRC markers, LVS                  0, passed              0, passed
SRAM input slew, worst            0.129 ns (ss)          0.129 ns (ss)
================================  =====================  =====================

IR drop and power are estimates on the SRAMs' typical-only views. The power of each configuration
comes from its own bench's workload run, and the patched bench's power-up and drawn stimulus
differ from release 1.1's, so the 0.7 mW between them is not assigned to the ECO's one gate.

5. Bench
========

==============================  ======================  ======================
Figure                          ECO 1 (release 1.2)     Release 1.1
==============================  ======================  ======================
stress cycles                   33,937                  34,660
stops of each domain, resets    21, 21                  21, 21
bad packets, uncounted cuts     0, 0                    0, 0
frame_cycles                    66                      66
fct_grant_cycles                9                       9
los_detect_cycles               13                      13
mutants, all modules            27 of 30 (90 %)         29 of 30 (96.7 %)
mutants, control logic          18 of 20 (90 %)         16 of 20 (80 %)
coverage, lines and branches    99.25 % and 98.64 %     99.25 % and 98.76 %
random starts 1 to 32           384 of 384 runs pass    273 of 384 runs pass
==============================  ======================  ======================

The stress run now starts from random start 17, and the bench's power-up drives every reset net
through a falling edge, so its stimulus differs from release 1.1's. Every bench figure stays
within its limit.

The all-modules draw caught 27 of 30 mutants, against 29 in release 1.1. The three survivors are
argued unobservable, not proven:

- ``sfrx_sync_n`` inverted in the sfrx gate enable (release 1.1's mutant 1). Release 1.1 caught it
  only in run ``reset_sftx`` from random start 4, whose reset net started low without a falling
  edge, which the new power-up removed. ``runs/mutants.rst``, section 2.4, argues it unobservable
  against the specification.
- The reset of ``u_access_handshake.u_dst_side.u_sync_far_answer.meta`` removed (release 1.1's
  mutant 5, round 2's mutant 4), argued in the same section.
- ``u_sf_tx.frame_waiting_q`` stuck at 0, new with the fix. The gap limit now takes
  ``frame_waiting`` or ``frame_waiting_q``, and the registered term can differ from the current one
  only in a cycle in which no frame waits any more, in which a second control word is allowed. Fix
  C of run 25 would have dropped the register for this reason. No bench check was written for it.

6. Not checked
==============

- Figures through the SRAMs rest on their typical-only views.
- The all-modules draw fell from release 1.1's 29 of 30 to 27 of 30 (the bar is 85 %), for the
  reasons of section 5.
- No register was added, so the stitching of added registers into the chains was not exercised.

7. Run on the recording commit
==============================

``make signoff`` ran once more, without ``--record``, on a clean clone of commit 5e08f11, which
adds this record, ``runs/signoff.csv`` with both configurations' rows and the documentation to
6f48c26. It took 68 minutes and gave ``SIGNOFF PASS spb: 30 passed`` and ``SIGNOFF PASS spb_eco1:
31 passed`` (rebuilt, levels and faults not applicable), the record check passing 23 of 23 items
for release 1.1 and 24 of 24 for the ECO against ``runs/signoff.csv``. The start check found the
recorded start again, the cone stage made the same one-gate edit, every own check passed on both
layouts, and ``make signoff`` exited with 0.


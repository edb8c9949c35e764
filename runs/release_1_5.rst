===================================================
Run 42: release 1.5, make signoff on commit 3f29e60
===================================================

Release 1.5 is ECO 2 on the routed layout of release 1.4: the CREDIT_LIMIT fix of run 40 in the
metal layers alone, on fourteen of the layout's spare cells, with every cell, fill cell and base
layer of release 1.4 kept. ``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit
3f29e60, with an empty home folder, at the flow's pinned 8 threads, on a machine with no other run.
It rebuilt release 1.4 from synthesis to GDS and its views, read the views back, ran the own checks
and signed it off, wrote the clock power report, and then built ECO 2 on that layout and did the
same for it, in 97 minutes. Its verdicts were:

.. code-block:: text

   backend-checks: 9 passed, 0 failed
   SIGNOFF PASS spb: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   eco_start: the start equals the recorded start
   eco_cones: 12910 endpoints compared, 8 changed
   eco_spares: 6 expressions over 15 routed nets, 14 spare gates
   eco route: 0 rule markers, 0 antenna violations
   def_compare: PASS, every untouched net of build/spb_eco2/route/spb.def is as in build/spb_eco2/start/spb.def
   gds_xor: PASS, held layers unchanged: li1.drawing
   eco-checks: every check passed
   SIGNOFF PASS spb_eco2: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   sign-off: exit 0

The clone stood in a folder of its own under ``/var/cache``, where sign-off's lock check finds no
source of the locked limits to compare with, so it was not applicable in either configuration.
``signoff run --only lock`` then ran on a clone of the same commit beside that source and passed
for both configurations (3 of 3 items for
``signoff/spb.toml``, 2 of 2 for ``signoff/spb_eco2.toml``). The record check was not applicable
because the run wrote both configurations' figures into ``runs/signoff.csv``, which the commit
after the release carries.

Release 1.4's part gave the figures of its own release run (run 39) to the picosecond, the same
DEF digest, and one figure that run did not have: the own gating report now times the extracted
layout with the constraints read last (run 43), and reads +0.325 ns of hold at ff where run 39
read +0.355 ns. The ECO layout is the one that run 44 built at 4 threads, DEF for DEF.

The picture ``runs/layout_eco2.png`` (``make eco-picture ECO_NAME=eco2`` on this build) shows the
ECO layout's met3 and met4 with the fourteen spares used and the 130 rerouted nets marked in
magenta, between the scheduler and the register block south of the east SRAMs.

1. Checks
=========

The table gives the verdict of every check of both configurations.

==========================  =====================================================================
Outcome                     Checks
==========================  =====================================================================
passed, both                design, bench, coverage, mutants, gatesim, size, equiv, rtl,
                            structure, crossings, placement, macros, grid, routing, antenna,
                            power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical,
                            sdc, constrained, exceptions, goals
passed, ECO 2 only          frozen
not applicable              lock (in this run; passed on a clone in the project's folder),
                            rebuilt, levels, faults, record; frozen for release 1.4
passed (own), both          gating measure, clock trees at ss, tt and ff, SRAM input slew, gating
                            slack at ss and ff, scan shift, reset state on the RTL and the
                            finished netlist, clock-gate table on the RTL and the finished netlist
                            (and failing on the clk_sfrx gate-enable mutant), views read back at
                            ss, tt and ff
passed (own), release 1.4   proof controls and survivor searches
passed (own), ECO 2         GDS comparison with li1 held, the net comparison of the route stage
failed                      none
==========================  =====================================================================

For ECO 2, equiv proved 8,278 registers' next states, 124 outputs and 481 macro inputs of the ECO
layout equal to the synthesis of the patched RTL, and rtl compared the layout with the patched RTL
through ``eco/eco2/design.json``, leaving 10 of 25,410 compare points, the bits of
``u_sf_rx.crc``, to 20,000 random cycles as in release 1.4. The own checks of ECO 2 ran on the
patched RTL, the ECO's netlist and release 1.4's chain list (``make eco-checks``); the clock-gate
table now reads the patched copy's top level (run 44, section 4).

2. The fix, its spares and its masks
====================================

Run 41 sized the fix by the spares in reach and chose fix D of five candidates: each channel's
read select of CREDIT_LIMIT gated by the credit check's own flag, with each limit's next state
read, which needs 14 spare gates and moves 68 pins. Fix C (18 gates) would have stood beyond the
reach, fix A needed 54 or more and B about 72, and the cone stage's copy of the patched synthesis
181 new cells (``runs/eco2_layout.rst``, section 2). This run mapped the same 14 gates onto the
same spares. The table gives each with the worst setup slack through it at ss and hold slack at ff
in func mode, from the ECO finish stage's report of the ECO paths on extracted wires; in shift
mode the same paths have +38.07 ns of setup and +1.128 ns of hold at the least.

=================  ========  =======  ===================  ===========  ==========  ==========
Spare              Function  Group    Place (um)           Farthest     Setup, ss   Hold, ff
                                                           pin (um)     (ns)        (ns)
=================  ========  =======  ===================  ===========  ==========  ==========
spare_g41_buf      buffer    g41      1801.8, 712.6        50.1         +2.640      +1.234
spare_g41_inva     inverter  g41      1807.3, 709.9        181.9        +3.327      +1.128
spare_g41_invb     inverter  g41      1804.6, 709.9        31.4         +3.170      +1.166
spare_g41_and2     AND       g41      1799.1, 712.6        107.1        +3.232      +1.137
spare_g41_mux2     AND       g41      1809.6, 712.6        283.5        +2.977      +1.203
spare_g41_or2a     OR        g41      1794.5, 712.6        291.1        +3.170      +1.166
spare_g22_mux2     AND       g22      1880.5, 601.1        381.0        +3.327      +1.128
spare_g22_and2     AND       g22      1876.8, 595.7        341.6        +2.499      +1.388
spare_g47_mux2     AND       g47      1808.3, 810.6        107.1        +3.232      +1.137
spare_g47_and2     AND       g47      1790.8, 813.3        396.0        +3.232      +1.137
spare_g52_mux2     AND       g52      1594.4, 737.1        393.6        +1.989      +1.530
spare_g55_inva     inverter  g55      1947.2, 696.3        393.6        +1.989      +1.530
spare_g55_and2     AND       g55      1943.0, 693.6        118.5        +2.499      +1.388
spare_g55_mux2     AND       g55      1949.9, 693.6        171.1        +2.499      +1.388
=================  ========  =======  ===================  ===========  ==========  ==========

The ECO paths' worst setup at ss, +1.989 ns through ``spare_g52_mux2``, is the flow's figure;
sign-off, which times the same layout with its own derates, gave +2.407 ns for the worst func path
at ss, from ``u_state_tx.dst_update`` to ``u_core_regs.rdata_q[0]``, the same ECO path.

``make eco-spares-left ECO_NAME=eco2`` lists the spare cells left. Of the 55 groups of the grid,
50 are untouched, with nine gates each (an AND2, a buffer, two inverters, a MUX2, a NAND2, a NOR2
and two OR2). The five used groups keep:

.. code-block:: text

   group    x (um)   y (um) cells used  free by function
   g22      1876.8    595.7     9    2  buf 1 inv 2 nand2 1 nor2 1 or2 2
   g41      1794.5    709.9     9    6  nand2 1 nor2 1 or2 1
   g47      1788.5    810.6     9    2  buf 1 inv 2 nand2 1 nor2 1 or2 2
   g52      1576.9    737.1     9    1  and2 1 buf 1 inv 2 nand2 1 nor2 1 or2 2
   g55      1934.8    693.6     9    3  buf 1 inv 1 nand2 1 nor2 1 or2 2
   spare flops: core 8 (0 used), hclk 2 (0 used), sfrx 2 (0 used), sftx 4 (0 used), spw 4 (0 used)
   spare_left: 55 groups, 495 gates, 14 used; free and2 51, buf 54, inv 107, mux2 50, nand2 55, nor2 55, or2 109

The five groups used, around the register block, have one AND2 and no MUX2 left between them, so
a second fix of the same kind there would need groups farther away.

Sign-off's frozen check of ECO 2 against release 1.4's routed DEF gave:

==================  =====  ===========
Figure              Value  Goal
==================  =====  ===========
cells_added         0      at most 0
cells_removed       0      at most 0
cells_moved         0      at most 0
cells_resized       0      at most 0
nets_rerouted       130
==================  =====  ===========

with ports, pins, pin order, outline, placement, base layers, the clock tree, via4 and met5 kept.
The GDS comparison of the two layouts found eight of 53 layers different, as in run 41:

.. code-block:: text

   67/44  mcon.drawing                 4.2381 um2 in    160 polygons
   68/20  met1.drawing               724.8862 um2 in    589 polygons
   68/44  via.drawing                 18.5070 um2 in    826 polygons
   69/20  met2.drawing               583.6083 um2 in    497 polygons
   69/44  via2.drawing                 2.8000 um2 in     70 polygons
   70/20  met3.drawing               253.4909 um2 in     51 polygons
   70/44  via3.drawing                 1.3600 um2 in     34 polygons
   71/20  met4.drawing               130.6446 um2 in     16 polygons
   gds_xor: 8 of 53 layers differ
   gds_xor: PASS, held layers unchanged: li1.drawing

The new wires lie on mcon, met1, via and met2 only, the router's layers. via2, met3, via3 and met4
differ where a rerouted net lost its old wire, since each touched net is routed whole. A mask set
for release 1.5 therefore changes eight masks from mcon to met4; li1, via4, met5 and the base
layers are reused.

The views: the LEF's 293 pins are equal to release 1.4's and its obstructions differ on met2,
met3 and met4; the SDC files are equal; the Liberty models differ in ``clk_core``'s minimum period
(8.539 to 10.811 ns at ss) and by less than 1 ps elsewhere (SPB Integration Notes, section 2.4).

3. Timing
=========

Sign-off's slack of ECO 2 at each mode and corner, release 1.4's of this run in brackets. Hold is
read from the hold paths of sign-off's timing tables, and removal from its removal paths:

=====================  ======================  ======================  ======================
Check                  ss_100C_1v60            tt_025C_1v80            ff_n40C_1v95
=====================  ======================  ======================  ======================
setup, func            +2.407 (+3.981) ns      +4.808 (+4.807) ns      +5.062 (+5.062) ns
setup, shift           +20.448 (+20.448) ns    +21.805 (+21.805) ns    +22.378 (+22.378) ns
hold, func             +0.434 (+0.414) ns      +0.207 (+0.201) ns      +0.102 (+0.102) ns
hold, shift            +0.489 (+0.490) ns      +0.212 (+0.212) ns      +0.107 (+0.107) ns
recovery, func         +7.199 (+7.199) ns      +9.569 (+9.573) ns      +10.526 (+10.528) ns
removal, func          +0.382 (+0.382) ns      +0.189 (+0.189) ns      +0.116 (+0.116) ns
=====================  ======================  ======================  ======================

Setup at ss fell from +3.981 to +2.407 ns on the ECO path into ``u_core_regs.rdata_q[0]``.
Elsewhere the worst slacks moved by 20 ps or less: hold in func rose by 20 ps at ss and 6 ps at tt,
and recovery fell by 4 ps at tt. Hold at ff stayed +0.102 ns (func)
and +0.107 ns (shift), against the ECO's floor of +0.072 and +0.077 ns, and removal at ff +0.116
ns against +0.080 ns. The flow's own hold reports at ff, a run of each mode with the fast corner
alone, read +0.1015 and +0.1054 ns for the ECO layout and +0.1014 and +0.1054 ns for release 1.4.
The own gating report gave +5.016 ns for setup at ss (``u_sf_rx.u_gate_errors``) and +0.325 ns for
hold at ff (``clockgate$_172``) on both layouts, against the bar of +1.0 ns for setup. Every ECO
path's hold at ff is +1.128 ns or more, above the padded paths of the release.

4. Clock trees
==============

The project's clock check, root gate included, wires extracted at each corner, gave the latest
register's arrival and the skew below (ns) for ECO 2, with release 1.4's in brackets where they
differ:

==========  =============================  =============================  =============================
Domain      ss                             tt                             ff
==========  =============================  =============================  =============================
clk_core    2.931 / 0.446 (2.932/0.447)    1.620 / 0.230                  1.091 / 0.147
clk_sftx    2.621 / 0.274                  1.407 / 0.128 (1.407/0.129)    0.927 / 0.082
clk_sfrx    2.387 / 0.316 (2.387/0.317)    1.260 / 0.149                  0.829 / 0.098
clk_spw     2.619 / 0.355                  1.395 / 0.181                  0.922 / 0.113
hclk        1.980 / 0.044                  1.083 / 0.065                  0.721 / 0.053
==========  =============================  =============================  =============================

Every figure is within 1 ps of release 1.4's, against the ECO's bound of 5 ps; the clock tree
itself is kept, as the frozen check judged, and the new wires' coupling moves the arrivals by
less than a picosecond.

5. Layout, supplies and power
=============================

================================  ====================================  ======================
Figure                            ECO 2 (release 1.5)                   Release 1.4
================================  ====================================  ======================
placed cells (no taps, fill)      31,032, release 1.4's cells            31,032
spare cells                       590 (14 gates used)                   590 (none used)
cell area, spares included        397,659 um2                           397,659 um2
synthesized cells (sign-off)      20,580 (the patched RTL)              20,539
wire length                       1,906,920 um                          1,903,618 um
rerouted nets                     130                                   -
static IR drop, worst rail        0.39 % (7.05 mV)                      0.39 % (7.05 mV)
power, workload                   109.21 mW                             109.21 mW
clock power, workload             11.52 mW                              11.51 mW
DRC markers, LVS                  0, passed                             0, passed
antennas                          0 nets                                0 nets
SRAM input slew, worst            0.123 ns (ss), 0.056 ns (ff)          0.123 ns (ss), 0.056 ns (ff)
gating measure (own)              5,798 of 5,898 bits, 336 gates        5,798 of 5,899 bits, 336 gates
================================  ====================================  ======================

IR drop and power are estimates on the SRAMs' typical-only views. The ECO's power is within 0.5 mW
of release 1.4's 109.2 mW, and its clock power within the Specification's 12.5 mW.

6. Bench
========

==============================  ======================  ======================
Figure                          ECO 2 (release 1.5)     Release 1.4
==============================  ======================  ======================
stress cycles                   33,937                  33,937
stops of each domain, resets    21, 21                  21, 21
bad packets, uncounted cuts     0, 0                    0, 0
frame_cycles                    66                      66
fct_grant_cycles                9                       9
los_detect_cycles               13                      13
twelve runs in Verilator        39.2 s                  31.9 s
mutants, all modules            27 of 30 (90 %)         27 of 30 (90 %)
mutants, control logic          18 of 20 (90 %)         19 of 20 (95 %)
coverage, lines and branches    99.25 % and 98.64 %     99.25 % and 98.64 %
gate-level runs                 24 of 24                24 of 24
==============================  ======================  ======================

ECO 2's bench is release 1.4's with patches 02 (the CREDIT_LIMIT check per link period, run 40)
and 03 (the stress run's drain of 100 us, run 44). The sign-off draw of mutants on the patched RTL
caught 27 of 30 over all modules, as on release 1.4, and 18 of 20 in control logic against 19 of
20: the stuck-at-0 mutant of ``u_fifo_fct.u_handshake.u_dst_side.near_block``, which release 1.4's
bench caught only through CREDIT_LIMIT showing an old limit after a transmit lane reset, survives,
because the fix no longer shows a limit of an earlier link period. Both draws are above
sign-off's bars (85 % and 70 %). No new check for that mutant was written.

7. Targets of ECO 2
===================

==========================================  ====================  ===============================
Target                                      Bound                 ECO 2 (release 1.5)
==========================================  ====================  ===============================
SIGNOFF PASS, ``signoff/spb_eco2.toml``      both modes            PASS (29 checks), met
own checks on the ECO layout                every one passes      all passed, met
cells added, removed, moved, resized        0 each                0, 0, 0, 0, met
setup and hold, every mode and corner       at least 0            +2.407 and +0.102 ns, met
hold at ff, func and shift                  +0.072, +0.077 ns     +0.102, +0.107 ns, met
removal at ff                               at least +0.080 ns    +0.116 ns, met
gating setup at ss                          at least +1.0 ns      +5.016 ns, met
trees against release 1.4                   within 5 ps           within 1 ps, met
workload power                              108.7 to 109.7 mW     109.21 mW, met
clock power                                 at most 12.5 mW       11.52 mW, met
DRC, LVS, antennas, IR                      clean, 3 %            0, passed, 0, 0.39 %, met
mutants, all and control                    85 %, 70 %            90 %, 90 %, met
coverage, lines and branches                90 %                  99.25 %, 98.64 %, met
release 1.4 still signed off                SIGNOFF PASS          PASS (28 checks), met
==========================================  ====================  ===============================

8. Not checked
==============

- Figures through the SRAMs rest on their typical-only views.
- The rectification is written by hand and judged by the proofs of the cone and edit stages; the
  mapping weighs wire, not slack.
- The near_block mutant that survives ECO 2's draw has no check of its own.
- The stress run's drain of release 1.4's bench stays 40 us (run 44).
- sign-off's lock check did not run in the release run; it passed on a clone of the same commit
  in the project's folder.

===================================================
Run 39: release 1.4, make signoff on commit 145fb5c
===================================================

Release 1.4 is release 1.3's RTL and bench with clock trees balanced by their structure and the
east corner's placement fix. ``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit
145fb5c, with an empty home folder, at the flow's pinned 8 threads, on a machine whose other runs
were held stopped for its duration. It synthesized the RTL, ran the layout to GDS and the hand-off
views, read the views back, ran every own check, signed the layout off and wrote the clock power
report, in 45 minutes. Its last lines were:

.. code-block:: text

   backend-checks: 9 passed, 0 failed
   SIGNOFF PASS spb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   clock power: report written to build/spb/reports/clock_power/clock_power.rpt
   sign-off: exit 0

The record check was not applicable because the run wrote its figures into ``runs/signoff.csv``,
which the commit after the release carries. The layout picture ``runs/layout.png`` (``make
tree-picture`` on this build) shows met3 and met4 with the clk_core network from its pin to the
leaves and gates drawn, and the 590 spare cells marked.

Two builds of the same flow came first. A full ``make signoff`` of the trees without the
inverters behind the gates, on release 1.3's placement, passed every check but the record (whose
figures it changed) with 12.88 mW of clock power. A build of the chosen trees to the finish stage
on the same placement stopped on two level cells' input slew (0.78 ns against 0.75 ns), driven by
a clkbuf_1 of a chain; the chain cell next to a level cell has been a clkbuf_2 since.

1. Checks
=========

The table gives the verdict of every check.

==========================  =====================================================================
Outcome                     Checks
==========================  =====================================================================
passed (sign-off)           lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
                            structure, crossings, placement, macros, grid, routing, antenna,
                            power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical,
                            sdc, constrained, exceptions, goals
not applicable              frozen, rebuilt, levels, faults, record
passed (own)                gating measure, clock trees at ss, tt and ff, SRAM input slew, gating
                            slack at ss and ff, scan shift, reset state on the RTL and the
                            finished netlist, clock-gate table on the RTL and the finished netlist
                            (and failing on the clk_sfrx gate-enable mutant), proof controls,
                            survivor searches, views read back at ss, tt and ff
failed                      none
==========================  =====================================================================

equiv proved 8,278 registers' next states, 124 outputs and 481 macro inputs equal to the
synthesized netlist, with the inverters behind the gates in the clock network. rtl left 10 of
25,410 compare points, all bits of ``u_sf_rx.crc``, to 20,000 random cycles, as in release 1.3.

2. Timing
=========

Sign-off's slack at each mode and corner, with release 1.3's in brackets. Hold is read from the
hold and output-hold paths of sign-off's timing tables, and removal from its removal paths:

=====================  ======================  ======================  ======================
Check                  ss_100C_1v60            tt_025C_1v80            ff_n40C_1v95
=====================  ======================  ======================  ======================
setup, func            +3.981 (+3.895) ns      +4.807 (+4.698) ns      +5.062 (+4.979) ns
setup, shift           +20.448 (+20.353) ns    +21.805 (+21.751) ns    +22.378 (+22.352) ns
hold, func             +0.414 (+0.409) ns      +0.201 (+0.173) ns      +0.102 (+0.077) ns
hold, shift            +0.490 (+0.484) ns      +0.212 (+0.190) ns      +0.107 (+0.095) ns
recovery, func         +7.199 (+7.731) ns      +9.573 (+9.842) ns      +10.528 (+10.726) ns
removal, func          +0.382 (+0.283) ns      +0.189 (+0.173) ns      +0.116 (+0.108) ns
=====================  ======================  ======================  ======================

Hold at ff rose to +0.102 ns (func) and +0.107 ns (shift), against the release's floor of +0.047
and +0.065 ns, and removal at ff to +0.116 ns against +0.080 ns. The flow's own hold reports at ff,
a run of each mode with the fast corner alone, read +0.101 and +0.105 ns. In shift mode at ff the
AHB pins kept +0.352 ns of hold into the block and +0.376 ns out of it. The own gating report over
all 416 clock gates and copies gave +5.016 ns for setup at ss (``u_sf_rx.u_gate_errors``) and
+0.355 ns for hold at ff (``clockgate$_172``), against +4.618 and +0.322 ns in release 1.3.

The hold repair inserted 1,029 hold buffers (7,297 um2), which drew 0.084 mW in the workload,
against 1,226 buffers and 0.079 mW in release 1.3.

3. Clock trees
==============

The project's clock check, root gate included, wires extracted at each corner, gave the latest
register's arrival and the skew below (ns), release 1.3's in brackets.

==========  ===========================  ===========================  ===========================
Domain      ss                           tt                           ff
==========  ===========================  ===========================  ===========================
clk_core    2.932 / 0.447 (2.923/0.430)  1.620 / 0.230 (1.623/0.212)  1.091 / 0.147 (1.102/0.142)
clk_sftx    2.621 / 0.274 (2.419/0.250)  1.407 / 0.129 (1.311/0.135)  0.927 / 0.082 (0.879/0.095)
clk_sfrx    2.387 / 0.317 (2.277/0.230)  1.260 / 0.149 (1.239/0.144)  0.829 / 0.098 (0.829/0.103)
clk_spw     2.619 / 0.355 (2.180/0.338)  1.395 / 0.181 (1.202/0.203)  0.922 / 0.113 (0.813/0.142)
hclk        1.980 / 0.044 (1.743/0.095)  1.083 / 0.065 (0.907/0.055)  0.721 / 0.053 (0.593/0.041)
==========  ===========================  ===========================  ===========================

Against the release's margins at ss, every domain's skew is within 0.55 ns (clk_core 0.447 ns the
widest), clk_core, clk_spw and hclk come within 3.45 ns and clk_sftx and clk_sfrx within 2.95 ns,
and at tt and ff every domain passes the Specification's limits. Sign-off's clocks check passed 19
of 19 items: in func mode the port registers lay within 0.114 ns of their domain's mean (clk_sfrx
at ss), in shift mode within 0.673 ns of the test clock's mean against 1.5 ns, and the worst
clock-pin slew was 137 ps at tt against 150 ps. The gated registers pass two inverters more than in
release 1.3, so clk_sftx, clk_spw and hclk come later; hclk's tree moved with the new placement.

4. Layout and supplies
======================

The table gives the layout's figures beside release 1.3's. Spare cells are counted apart;
sign-off's own placed-cell figure (31,622) includes them.

================================  ====================================  ======================
Figure                            Release 1.4                           Release 1.3
================================  ====================================  ======================
placed cells (no taps, fill)      31,032                                31,127
spare cells                       590 (4,003.8 um2)                     590 (4,003.8 um2)
cell area, spares included        397,659 um2                           405,035 um2
synthesized cells                 20,539                                20,539
scan chains                       1,037 to 1,038 flops                  1,037 to 1,038 flops
wire length                       1,903,618 um                          1,945,235 um
east corner, global route         59 % (worst gcell 85 %)               104 to 105 % (router)
router's tightest area            88 and 89 %                           104 and 105 %
static IR drop, worst rail        0.39 % (7.05 mV)                      0.40 % (7.18 mV)
power, workload                   109.2 mW                              114.4 mW
clock power, workload             11.5 mW                               16.6 mW
DRC markers, LVS                  0, passed                             0, passed
SRAM input slew, worst            0.123 ns (ss)                         0.124 ns (ss)
================================  ====================================  ======================

The east corner's figure is the flow's map of demand against the tracks that detailed routing
fills, on the worst 4 x 4 gcells of the corner, and the router's tightest area now lies at the
south pins, not the corner, in both global routes of the stage. The pins stand where release 1.3
put them: the pin sections of the two releases' routed DEFs are equal. The pin table of the
integration notes had last been renewed at release 1.1 and no longer matched; ``make pin-table``
renewed it from this layout. IR drop and power are estimates on the SRAMs' typical-only views.

5. Bench
========

==============================  ======================  ======================
Figure                          Release 1.4             Release 1.3
==============================  ======================  ======================
stress cycles                   33,937                  33,937
stops of each domain, resets    21, 21                  21, 21
bad packets, uncounted cuts     0, 0                    0, 0
frame_cycles                    66                      66
fct_grant_cycles                9                       9
los_detect_cycles               13                      13
twelve runs in Verilator        31.7 s                  35.5 s
mutants, all modules            27 of 30 (90 %)         27 of 30 (90 %)
mutants, control logic          19 of 20 (95 %)         19 of 20 (95 %)
coverage, lines and branches    99.25 % and 98.64 %     99.25 % and 98.64 %
gate-level runs                 24 of 24                24 of 24
==============================  ======================  ======================

The bench and the RTL are release 1.3's, as the lock check compared. The survivors are the same
four as in release 1.3.

6. Clock power
==============

``make clock-power`` ran after sign-off on this layout with its workload. The table gives its
classes in mW with the cell counts in brackets, beside release 1.3's (``runs/clock_power.rst``,
section 3). The gated stages are the inverters behind the gates; the clock pins take the switching
of every net into a register, which the leaves and the inverters behind the gates drive.

=============  ==================  ==================
Class          Release 1.4         Release 1.3
=============  ==================  ==================
root gate      0.052 (4)           0.052 (4)
tree cells     5.024 (490)         6.156 (539)
balance cells  2.208 (566)         5.490 (1,090)
gate copies    0.195 (76)          1.277 (570)
gated stages   0.250 (894)         none
clock gates    0.785 (336)         0.747 (336)
clock pins     12.615 (8,301)      12.522 (8,301)
other          0.006 (2)           0.006 (2)
total          21.135              26.249
=============  ==================  ==================

The 2,368 clock cells sum to 11.511 mW, sign-off's ``clock_power_mw``, against the Specification's
target of 12.5 mW (section 2.3) and the release's ceiling of 13.5 mW, and the registers' clock-pin
internal power adds 9.624 mW. Without balance cells the trees would have 1.07 to 1.75 ns of skew at
ss by the report's estimate, where the balance leaves 0.24 to 0.30 ns.

7. Targets
==========

==========================================  ==================  ==========================
Target                                      Limit               Release 1.4
==========================================  ==================  ==========================
clock_power_mw on the workload              at most 12.5 mW     11.5 mW, met
total workload power                        at most 111.9 mW    109.2 mW, met
hold at ff, func and shift                  +0.047, +0.065 ns   +0.102, +0.107 ns, met
removal at ff                               at least +0.080 ns  +0.116 ns, met
gating setup at ss                          at least +1.0 ns    +5.016 ns, met
skew at ss, every domain                    at most 0.55 ns     0.447 ns, met
insertion at ss, clk_core, clk_spw, hclk    at most 3.45 ns     2.932 ns, met
insertion at ss, clk_sftx, clk_sfrx         at most 2.95 ns     2.621 ns, met
east corner in global route                 below 95 %          59 %, met
12.5 mW aim of the plans                    12.5 mW             met
==========================================  ==================  ==========================

8. Not checked
==============

- Figures through the SRAMs rest on their typical-only views.
- The power of the plans at the clock tree stage carries release 1.3's toggle rates onto the new
  clock nets; this release's figures are sign-off's, from its own workload run.
- No survivor was proven equivalent, and ``frame_waiting_q`` stuck at 0 was judged allowed only at
  its unit.
- No metal-only change was tried on the spare cells.

9. Run on the recording commit
==============================

``make signoff`` ran once more, without ``--record``, on a clean clone of commit b3c7200, which
adds this record, ``runs/signoff.csv``, the documentation and the corrected comments to 145fb5c.
It took 48 minutes and gave ``SIGNOFF PASS spb: 30 passed`` (frozen, rebuilt, levels and faults not
applicable), the record check passing 23 of 23 items, with the same clock power (11.511 mW), power
(109.2 mW) and slack as the release run. Every own check passed, ``make signoff`` exited with 0,
and the twelve bench runs took 24.5 s in Verilator.


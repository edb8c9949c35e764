===================================================
Run 34: release 1.3, make signoff on commit 1d534eb
===================================================

Release 1.3 is the block rebuilt from synthesis with ECO 1 merged into the sources and spare cells
in the layout. ``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit 1d534eb, with
an empty home folder, at the flow's pinned 8 threads. It synthesized the RTL, ran the layout to
GDS and the hand-off views, read the views back, ran every own check, signed the layout off and
wrote the clock power report, in 52 minutes. Its last lines were:

.. code-block:: text

   backend-checks: 9 passed, 0 failed
   SIGNOFF PASS spb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   clock power: report written to build/spb/reports/clock_power/clock_power.rpt
   sign-off: exit 0

The record check was not applicable because the run wrote its figures into ``runs/signoff.csv``,
which the commit after the release carries. The layout picture ``runs/layout.png`` (``make
spare-picture`` on this build) shows met3 and met4 with the 590 spare cells marked.

One run of the same commit's sources in the working checkout came first, and it asked for two
changes of scripts, both made before the release commit:

.. code-block:: text

   gate_table: no clock_gate cells found
   Error: clock_power.tcl, 112 invalid command name "NULL": a call before this one found nothing

The gate table check looked for the clock gates of the netlist at the synthesized drive
(sdlclkp_1), which the tree stage resizes to sdlclkp_4, and the clock power report stopped at an
hclk cell that drives no net. The first now finds the gates at any drive, and the second counts
such a cell without following it. The run also failed the record check on the stress run's
33,937 cycles against release 1.1's 34,660, which ``--record`` renews. Nothing else of the flow or
its settings was changed for this rebuild.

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
synthesized netlist. rtl left 10 of 25,410 compare points, all bits of ``u_sf_rx.crc``, to 20,000
random cycles, as sign-off's note says. The spare cells needed no entry in the configuration.

2. Timing
=========

Sign-off's slack at each mode and corner, with release 1.2's in brackets:

=====================  ======================  ======================  ======================
Check                  ss_100C_1v60            tt_025C_1v80            ff_n40C_1v95
=====================  ======================  ======================  ======================
setup, func            +3.895 (+2.989) ns      +4.698 (+4.655) ns      +4.979 (+4.992) ns
setup, shift           +20.353 (+20.294) ns    +21.751 (+21.775) ns    +22.352 (+22.395) ns
hold, func             +0.409 (+0.318) ns      +0.173 (+0.143) ns      +0.077 (+0.065) ns
hold, shift            +0.484 (+0.469) ns      +0.190 (+0.207) ns      +0.095 (+0.097) ns
recovery, func         +7.731 (+7.221) ns      +9.842 (+9.633) ns      +10.726 (+10.610) ns
removal, func          +0.283 (+0.306) ns      +0.173 (+0.171) ns      +0.108 (+0.107) ns
=====================  ======================  ======================  ======================

Hold at ff rose from +0.065 to +0.077 ns and removal at ff stayed at +0.108 ns. The worst setup
path at ss runs from the first synchronizer stage of port 0's ingress FIFO handshake to its head
register. The own gating report over all 910 clock gates gave +4.618 ns for setup at ss (at
``clockgate$_167``) and +0.322 ns for hold at ff (at ``clockgate$_172``), against +3.038 and +0.291
ns in release 1.2.

3. Clock trees
==============

The project's clock check, root gate included, wires extracted at each corner, gave the latest
register's arrival and the skew below (ns), release 1.2's in brackets.

==========  ===========================  ===========================  ===========================
Domain      ss                           tt                           ff
==========  ===========================  ===========================  ===========================
clk_core    2.923 / 0.430 (2.774/0.380)  1.623 / 0.212 (1.546/0.211)  1.102 / 0.142 (1.043/0.139)
clk_sftx    2.419 / 0.250 (2.429/0.332)  1.311 / 0.135 (1.315/0.186)  0.879 / 0.095 (0.883/0.131)
clk_sfrx    2.277 / 0.230 (2.296/0.273)  1.239 / 0.144 (1.246/0.163)  0.829 / 0.103 (0.830/0.111)
clk_spw     2.180 / 0.338 (2.267/0.365)  1.202 / 0.203 (1.229/0.193)  0.813 / 0.142 (0.825/0.139)
hclk        1.743 / 0.095 (2.063/0.121)  0.907 / 0.055 (1.119/0.100)  0.593 / 0.041 (0.733/0.074)
==========  ===========================  ===========================  ===========================

Every domain passed at every corner. clk_core is 0.149 ns later at ss than in release 1.2. The
same flow without spares gave 2.799 ns (run 32), so the 8 clk_core spare flops, which moved the
designed tree's splits and one leaf's balance target, account for most of it. Sign-off's clocks
check passed 19 of 19 items. In func mode the port registers lay within 0.198 ns of their
domain's mean (clk_spw at ss), and in shift mode within 0.884 ns of the test clock's mean against
1.5 ns; the worst clock-pin slew was 135 ps at tt against 150 ps.

4. Layout and supplies
======================

The table gives the layout's figures beside release 1.2's. Spare cells are counted apart; sign-off's
own placed-cell figure (31,717) includes them.

================================  ======================  =====================
Figure                            Release 1.3             Release 1.2
================================  ======================  =====================
placed cells (no taps, fill)      31,127                  31,023
spare cells                       590 (4,003.8 um2)       none
cell area, spares included        405,035 um2             399,282 um2
synthesized cells                 20,539                  20,649 (release 1.1)
scan chains                       1,037 to 1,038 flops    1,034 to 1,035 flops
wire length                       1,945,235 um            1,961,540 um
static IR drop, worst rail        0.40 % (7.18 mV)        0.40 % (7.14 mV)
power, workload                   114.4 mW                113.3 mW
clock power, workload             16.6 mW                 16.0 mW
DRC markers, LVS                  0, passed               0, passed
SRAM input slew, worst            0.124 ns (ss)           0.129 ns (ss)
================================  ======================  =====================

The spares take 0.99 % of the cell area and add 0.072 % of utilization to the core. IR drop and
power are estimates on the SRAMs' typical-only views.

5. Bench
========

==============================  ======================  ======================
Figure                          Release 1.3             Release 1.2
==============================  ======================  ======================
stress cycles                   33,937                  33,937
stops of each domain, resets    21, 21                  21, 21
bad packets, uncounted cuts     0, 0                    0, 0
frame_cycles                    66                      66
fct_grant_cycles                9                       9
los_detect_cycles               13                      13
twelve runs in Verilator        35.5 s                  not recorded
mutants, all modules            27 of 30 (90 %)         27 of 30 (90 %)
mutants, control logic          19 of 20 (95 %)         18 of 20 (90 %)
coverage, lines and branches    99.25 % and 98.64 %     99.25 % and 98.64 %
gate-level runs                 24 of 24                24 of 24
==============================  ======================  ======================

The twelve runs took 35.5 s together against sign-off's 40 s. Run ``clock_stops`` gained 34
clk_sftx stops (run 33) and run ``reset_sftx`` the CREDIT_LIMIT check (run 31), which raised their
share. The control-logic draw now catches the FCT FIFO's reader block stuck at 0 through that
check. Its survivor is the lookup's ``request_issued`` flag, and the all-modules survivors are the
clk_sfrx gate enable, the unreset answer synchronizer and ``frame_waiting_q`` stuck at 0, each
covered as ``runs/survivors.rst`` gives.

6. Clock power
==============

``make clock-power`` ran after sign-off on this layout with its workload (``runs/clock_power.rst``,
section 5). The clock cells draw 16.6 mW, equal to sign-off's clock power, of which the balance
cells draw 5.5 mW; the registers' clock pins add 9.7 mW of internal power.

7. Not checked
==============

- Figures through the SRAMs rest on their typical-only views.
- No survivor was proven equivalent, and ``frame_waiting_q`` stuck at 0 was judged allowed only at
  its unit.
- No metal-only change was tried on the spare cells.
- The flow's own hold report of shift mode at ff shows -0.01 ns at ``sf_tx_symbol[27]``, where
  sign-off reads +0.218 ns on that path (run 32). It was not traced.

8. Run on the recording commit
==============================

``make signoff`` ran once more, without ``--record``, on a clean clone of commit 912f850, which
adds this record, ``runs/signoff.csv`` and the documentation to 1d534eb, with the bench's end-of-run
wait of run 35. It took 53 minutes and gave ``SIGNOFF PASS spb: 30 passed`` (frozen, rebuilt, levels
and faults not applicable), the record check passing 23 of 23 items. Every own check passed,
``make signoff`` exited with 0, and the twelve bench runs took 34.9 s in Verilator. A clean clone of
the same commit ran ``make ci`` beside it: 11 passed, 0 failed, in 19 minutes 41 seconds.

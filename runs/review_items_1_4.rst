==================================================
Run 43: timing reports of the release 1.4 review
==================================================

Three reports of the flow counted the port budgets from a reference register that sign-off does not
take: the clock gating slack check, the finish script of the functional ECO flow and the plain SDC
of the hand-off views. The constraints pick each clock's register, nearest the mean clock arrival,
while they are read, and sign-off reads them on the routed wires with one corner alone (Run 36:
hold at the fast corner against sign-off, section 1). This run fixed the first two and measured the
third on release 1.4's finished layout, the finish checkpoint and views of release 1.4 rebuilt in
this build (run 39). No layout stage ran again. Every figure below comes from runs of the layout
tool at 4 threads that read that checkpoint, and the sign-off command was not run.

1. Clock gating slack
=====================

``checks/gating_slack.tcl`` read the constraints when the database opened, before it extracted the
wires, so every input delay counted from a register measured on cell delays alone. The check now
reads the liberty, the database and the corner's wires first and the constraints last, as the
finish stage's hold reports do. It also had no limit: it wrote its two slacks and passed whatever
they were, unless no gate or no path was found. Every slack must now be at least
``GATING_SLACK_LIMIT`` (0 ns), and a miss writes a FAIL line into the report and ends the run with
an error.

``make gating-slack`` ran before and after the change. The table gives the worst slacks in ns.
The old order reproduced the release run's report exactly.

======  ======  ===========================  ========================
Corner  Check   Constraints first (release)  Wires first (this run)
======  ======  ===========================  ========================
ss      setup   +5.016                       +5.016
ss      hold    +1.142                       +1.135
ff      setup   +9.196                       +9.169
ff      hold    +0.355                       +0.325
======  ======  ===========================  ========================

The hold at ff is the path from ``ahb_htrans[1]`` to ``clockgate$_172/GATE`` in hclk. Its input
delay counted from ``u_state_ctrl.src_toggle`` at 0.6848 ns before, and counts from
``u_ahb_slave.rdata_q[31]`` at 0.6551 ns now. That register is the one that the finish stage's hold
report takes at ff (hclk mean 0.6895 ns). The setup at ff is the path from ``spw1_valid``, whose
clk_spw reference now arrives at 0.8973 ns instead of 0.8710 ns. On release 1.3 the hold at ff
moved the other way, from +0.322 to +0.334 ns (Run 36, section 6).

The check was then run with a limit above the hold slack at ff, ``make gating-slack
GATING_SLACK_LIMIT=0.500``. It passed at ss and failed at ff, where the run ended with an error and
make exited with status 2:

.. code-block:: text

   hold   worst slack    0.325 ns at clockgate$_172/GATE
   GATING SLACK FAIL at ff: hold 0.325 ns below 0.500 ns
   Error: gating_slack.tcl, 89 gating_slack: hold 0.325 ns below 0.500 ns at ff

On the clock tree stage's checkpoint, where the wires are estimated from placement, the check read
+4.234 and +1.116 ns at ss and +9.109 and +0.332 ns at ff, and passed.

2. ECO finish
=============

``flow/eco_finish.tcl`` read the constraints when its checkpoint opened and never again, and it
reported hold at ff from its run of both corners. It now reads them again after the extraction
and reports hold at ss only, as the finish stage does. After the script, the ECO's finish rule
runs ``flow/hold_report.tcl`` for each mode with the fast corner alone, through the finish stage's
own make rule, which now takes the build folder. The report names of the ECO's hold runs are
``final_hold_<mode>_fast.rpt`` without the ECO's prefix, since the report script is the finish
stage's and was not changed. The procedures were not moved into ``flow/common.tcl`` or
``flow/scenes.tcl``, because the release's stages before the finish stage read these files and
a change to them would run release 1.4's layout again.

No ECO change was built. ``make eco-finish ECO_NAME=review`` ran on a folder whose repair
checkpoint was a copy of release 1.4's finish checkpoint, before and after the change. The table
gives the worst hold slacks that changed, in ns, with their endpoints. The old script's reports
have two decimals.

=====  ======  ======  ================================================  =======  ==================================
Mode   Corner  Before  Endpoint                                          After    Endpoint
=====  ======  ======  ================================================  =======  ==================================
func   ff      +0.09   ``g_port[2].u_ingress.tail_char[3]$_DFF_PP0_/D``  +0.1014  ``u_sf_rx.symbol_q[37]$_DFF_P_/D``
shift  ff      +0.01   ``sf_tx_symbol[14]``                              +0.1054  ``sf_tx_symbol[14]``
shift  ss      +0.23   ``sf_tx_symbol[14]``                              +0.39    ``sf_tx_symbol[14]``
=====  ======  ======  ================================================  =======  ==================================

Hold in func at ss stayed +0.35 ns, and setup at ss moved from +3.83 to +3.81 ns at
``rp_data[24]``.

The ECO's hold runs printed:

.. code-block:: text

   hold_report: func at fast, worst 0.1014 ns, 0 endpoints below 0
   hold_report: shift at fast, worst 0.1054 ns, 0 endpoints below 0

After the change, the setup reports, the hold reports at ss and both path reports are identical
to those of the release's finish stage, and the hold reports at ff differ only in the folder named in their first
line. The run found 0 rule markers, 0 antenna violations and 0 slew, load and fanout violations.

3. Reference registers of the hand-off SDC
==========================================

``flow/views_sdc.tcl`` writes the plain SDC in one run of the ss, tt and ff corners, so each
clock's register is the one whose largest distance from the mean over the three corners is the
smallest. It was not changed. ``make port-reference`` runs the layout tool for each mode and corner
on the views' own wires, reads the source constraints with that corner alone, and compares the
register that they pick with the one named in the SDC. Arrivals are midway between early and late.
The head of the func report at ss reads:

.. code-block:: text

   clock       mean (ns)   own (ns)   hand-off  diff (ps)  own register
   clk_core       2.7597     2.7598     2.7637       +3.9  u_fifo_transmit.mem[304]$_DFF_P_/CLK
   clk_sfrx       2.2153     2.2176     2.2261       +8.5  u_los_monitor.los_gray[0]$_DFF_PP0_/CLK

The table gives how much later the SDC's register arrives than the corner's own register, in ps,
which moves every port delay of the clock by the same amount. The SPB Integration Notes, section
3.4, name the registers.

==========  =====  =====  =====
Clock       ss     tt     ff
==========  =====  =====  =====
clk_core    +3.9   -0.1   -4.4
clk_sftx    -1.1   +3.6   +0.3
clk_sfrx    +8.5   +7.8   +3.9
clk_spw     +0.6   -0.6   0.0
hclk        0.0    +6.3   +1.0
test_clock  -1.0   +1.8   +0.4
==========  =====  =====  =====

At ff alone, clk_spw takes the SDC's register. The hclk register of the SDC and the one at ss
alone arrive together.

4. Not checked
==============

- The README gives +0.355 ns as release 1.4's gating hold at ff, the figure of the release run.
  The check as it now stands reads +0.325 ns on the same layout. The README was not changed.
- ``checks/sram_slew.tcl`` also reads the constraints before its wires. It was not changed, and
  its two orders were not compared.
- The ECO flow ran its finish stage only, on release 1.4's layout, and ``make eco-checks`` and
  ``make eco-signoff`` were not run.
- The slow-corner reports of the finish stage, and now of the ECO finish, still count from a
  register of both corners (Run 36, section 6).
- The plain SDC of the hand-off views was not written again, and no timing of the views was
  compared with sign-off.
- ``make ci`` and ``make signoff`` were not run.

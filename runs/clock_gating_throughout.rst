===================================
Run 17: clock gating throughout
===================================

Requirement 4 asks for clock gating throughout. After runs 6 and 7 synthesis inferred gates in
the clk_core domain and in few other places, and ``sf_rx``, the four SpaceWire ingress units and
most of ``ahb_slave`` had none. This run finds the cause, gates those units and
``core_regs`` with gates instantiated in the RTL, and measures the result with the project's
own check, ``make gating-check``.

1. Measure
==========

``checks/clock_gating.py`` reads the synthesized netlist and the cell and SRAM libraries. A
register bit has a load enable when one net, held at one value, makes its next state equal to
its own output. The check finds such nets by simulating the D cone to a depth of 12 cells on
1,024 random patterns, and confirms each candidate by forcing it. A bit is gated when a clock gate,
other than the four root gates of ``spb``, drives its clock pin through buffers. Ungated bits that
share an enable net and a clock form a group. Every group of 4 bits or more must be gated or
listed in ``checks/clock_gating_exceptions.txt`` with a reason. The list is empty.

2. Cause
========

``test_mode`` enters every reset net of the block (``clear_n = arst_n | test_mode`` in each
``reset_sync`` and ``reset_pipe``, and their outputs are ORed with it). The synthesis
constraints give ``test_mode`` an input delay on clk_core only. A clear in any other domain
therefore arrives from clk_core, which the asynchronous clock groups cut, and synthesis keeps
the multiplexer on every enable behind an untimed clear. The trials below were built from
the same RTL and ``constraints/synth/synth.sdc``, with one change each.

=================================================  ===========  ================================
Change to the synthesis constraints or script      Gated bits   Where
=================================================  ===========  ================================
none                                               2,685        clk_core, a few hclk bits
``test_mode`` delay on clk_spw instead             1,231        the four ingress FIFO memories
``test_mode`` delay on clk_sftx instead            672          ``sf_tx`` (469 bits)
``test_mode`` delay on hclk instead                46           ``ahb_slave`` (42 bits)
``test_mode`` delay on clk_sfrx instead            124          state crossings, hclk bits
``test_mode`` delay on all five clocks             15           none
the same, without the clock groups                 15           none
``set_disable_timing`` on ``test_mode``            15           none
``set_ideal_network`` on ``test_mode``             15           none
the five reset pins named as resets in synthesis   2,754        clk_core
without the clock groups                           2,685        clk_core, a few hclk bits
=================================================  ===========  ================================

No single setting times ``test_mode`` to all five domains, because each added clock brings
paths that the clock groups cut. ``sf_rx`` and the ingress units stay ungated even in their own
domain's trial, because some of their clears come from clk_core as well. The core reset pin
enters ``flag_rst_n`` and ``open_rst_n``, and the loss flag of clk_core enters the pipeline
reset of ``sf_rx``. Runs 6 and 7 saw the first of these in their ingress trial.

3. Fix
======

Each register group with a load enable in ``spw_ingress``, ``sf_rx``, ``ahb_slave`` and
``core_regs`` now sits behind its own ``clock_gate``, with an enable computed in that unit's
domain from the terms of the old load condition. The group takes its next value on every
gated edge, so each register loads and holds on the same cycles as before, and the resets are
unchanged. Each of these units takes ``scan_en`` from the port of ``spb`` for the test enable
of its gates. The synthesis constraints are unchanged, apart from a comment on the cause.

=============  =====  ===================================================================
Unit           Gates  Groups
=============  =====  ===================================================================
spw_ingress    5      head and tail characters, parser state, word and length, output word
sf_rx          25     link periods, waiting FCTs and the six waiting limits, frame state,
                      held beat, accepted frame, acknowledged sequence, the six return
                      limits, two counters, NACK, resend and forward acknowledgement
                      state, output beat
ahb_slave      3      read data, port enables, request hold
core_regs      10     the ten event counters
=============  =====  ===================================================================

4. Results
==========

The gating check ran on the synthesized netlist of the RTL before (commit 8654d90) and after
the change. The next table gives its figures for the units that changed. "Enabled" counts
the gated bits and the ungated bits with a load enable.

=====================  =====  ==============  ==============  ==============
Unit                   Bits   Enabled         Gated           Gates
                              before / after  before / after  before / after
=====================  =====  ==============  ==============  ==============
g_port[0].u_ingress    132    111 / 126       0 / 124         0 / 5
g_port[1].u_ingress    132    106 / 126       0 / 124         0 / 5
g_port[2].u_ingress    132    108 / 126       0 / 124         0 / 5
g_port[3].u_ingress    132    109 / 126       0 / 124         0 / 5
u_sf_rx                408    223 / 308       0 / 304         0 / 25
u_ahb_slave            102    73 / 74         15 / 74         1 / 4
u_core_regs            257    250 / 250       184 / 248       13 / 17
u_core.u_scheduler     563    438 / 437       365 / 418       31 / 35
u_sf_tx                769    426 / 431       0 / 0           0 / 0
all units              8,276  5,658 / 5,818   2,685 / 3,661   236 / 292
=====================  =====  ==============  ==============  ==============

The scheduler was not changed. Synthesis inferred 53 more of its bits in the second build.
The inferred gates fell from 236 to 234 and 58 gates are instantiated, besides the four root
gates. The synthesis figures are in the next table.

===================================  ===========  ===========
Synthesis                            Before       After
===================================  ===========  ===========
Cells                                23,597       22,690
Standard-cell area (um2)             286,430      284,393
Clock gates, inferred / in the RTL   236 / 4      234 / 62
===================================  ===========  ===========

The changed RTL was taken through ``make THREADS=4 finish``. The figures of that layout are in
the table. Setup and hold are the worst over both modes at ss and ff on extracted wires.

===================================  ============================
Figure                               After
===================================  ============================
Setup, all clocks (ns)               +2.24
Setup, clk_core at ss (ns)           +3.65
TNS (ns)                             0.00
Hold (ns)                            +0.11 (ff)
Global route overflow (tracks)       0 after repair
Router markers, antenna faults       0, 0
Standard cells at the end            32,524 (408,781 um2)
===================================  ============================

The clock tree check passed at ss, tt and ff. Its figures at ss are in the table.

==========  =====  ===============  ========  ===============  ==========
Domain      Sinks  Insertion (ns)   Skew      Insertion limit  Skew limit
==========  =====  ===============  ========  ===============  ==========
clk_core    4,494  3.260            0.433     3.5              0.6
clk_sftx    1,073  2.575            0.105     3.0              0.6
clk_sfrx    712    2.076            0.143     3.0              0.6
clk_spw     1,883  2.561            0.127     3.5              0.6
hclk        136    1.636            0.050     3.5              0.6
==========  =====  ===============  ========  ===============  ==========

The equivalence check of the placed netlist against the RTL passed (exit 0, ``scan_en`` held at
0, control rule off). The floorplan check and the early sign-off (lock, constrained, sdc,
exceptions, placement) passed on the placed design. The scan step tied the test enable of the
234 inferred gates to ``scan_en``, and the 62 instantiated gates take it from the RTL. The
flow's check that every gate's test enable follows ``scan_en`` passed after placement and
detailed placement. The scan shift passed through all 8 chains (11 loads, 12,420 cycles), and
the reset state check passed on the RTL and on the routed netlist. ``make bench`` passed 12 of
12 runs, and the sign-off bench in Verilator passed 19 of 19 items.

5. Not checked and open
=======================

``make gating-check`` failed after this run, with 86 ungated groups in units that it did not
change: ``sf_tx`` (40 groups), the write rows of the four ingress FIFOs (32) and of the FCT FIFO
(5), the state crossings (5), the loss-of-signal monitor (2) and the scheduler (2).

6. Closing the remaining groups
===============================

The transmitter's groups were gated in the RTL by the run of record ``one_fct_per_gap.rst``. Each
row of every ``async_fifo`` and the hold and capture registers of every ``state_sync`` then got a
``clock_gate`` of their own, with the row's write or the handshake's sample as the enable. Five
groups of four bits or more stay ungated, and ``checks/clock_gating_exceptions.txt`` lists them
with their reasons: the per-channel ``limit_seen``, ``partly`` and ``tracking`` flags of the
scheduler, the loss-recovery counter and its flag, and the transmitter's ``send_retransmit``
flag with its three-bit FCT pointer. The measure then passed on the synthesized netlist of
commit f5bb5bd, with 5,798 of 5,894 enabled bits behind 339 gates. The table compares the units
of this run with that netlist.

===========================  ==================  ==================
Unit                         Gated bits, gates   Gated bits, gates
                             (this run)          (commit f5bb5bd)
===========================  ==================  ==================
each ingress FIFO            0, 0                304, 8
``u_fifo_fct``               0, 0                120, 8
``u_fifo_transmit``          not recorded        656, 16
``u_sf_tx``                  0, 0                500, 41
state crossings (4)          0, 0                448, 8
all units                    3,661, 292          5,798, 339
===========================  ==================  ==================

The measure reads the synthesized netlist only. It finds enables by random simulation, so an
enable that a rare pattern alone asserts can be missed. The whole sign-off, gate-level
simulation and a power estimate were not run. The layout stages ran before the comment was
added to the synthesis constraints, which left the synthesized netlist unchanged byte for byte.

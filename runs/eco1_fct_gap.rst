========================================================
Run 25: control words of a gap judged in the ready cycle
========================================================

1. Fault
========

The transmitter allows one ACK or NACK and one FCT between two frames while a frame waits, and
otherwise sends control words one per cycle. Release 1.1 judged this limit on ``frame_waiting_q``,
the frame-waiting term of the previous cycle. A frame that became ready in the cycle of a second
control word of a kind therefore lost that cycle to the control word, and the lane carried two
FCTs (or two ACKs) in front of it. The lane cannot tell this from a burst while no frame waited,
so the far end's gap check never saw it.

The fault was first shown by a bench check that counted the control words of each gap as the
transmitter plans them and reported a second word of a kind planned while ``frame_waiting`` was
high. That check read signals inside the transmitter, which sign-off's design check does not
allow in a bench, so the rule is now checked by two assertions in the transmitter itself, at the
plan register (patch ``01_fct_gap.patch``). They fire when an ACK, NACK or LRST of the up
handshake, or an FCT, is taken while a frame waits and one of that kind was already sent in the
gap (``gap_ack_sent``, ``gap_fct_sent``). They run in every bench run, in both simulators.

The trace below is from run ``reset_core`` on the release RTL, printed by the first bench check. Frame 11 closes in the fill at
51,644.9 ns, in the cycle of the second FCT of the gap after frame 10. The plan kinds are 3 (EDF),
4 (ACK), 6 (FCT) and 1 (SDF).

.. code-block:: text

   time (ns) kind  gap_ack_sent  gap_fct_sent  frame_waiting  frame_waiting_q
   51606.5   3     1             1             1              1
   51619.3   4     0             0             0              1
   51632.1   6     1             0             0              0
   51644.9   6     1             1             1              0
   51657.7   1     1             1             1              1
   ERROR 51644.9 ns: transmitter: FCT number 2 of a gap planned while a frame waits

The first FCT goes out at 51,632.1 ns with no frame waiting, which is legal. In the next cycle
``gap_fct_sent`` is set and the frame is ready, but ``frame_waiting_q`` still holds the cycle
before, so ``control_fct`` stays high and the FCT of VC 1 wins over the SDF. The limit takes hold
one cycle later, when the SDF goes. The ACK slot has the same cause. In run ``reset_sftx`` the
third ACK or NACK of a gap went out in the cycle in which a frame became ready.

2. Fix
======

The limit now uses ``gap_limited``, the OR of ``frame_waiting`` and ``frame_waiting_q``, in all
four terms that judge it (``control_nack``, ``control_ack``, ``control_fct`` and
``control_lrst_up``). The registered term is kept, so the limit is never lifted earlier than
before, and ``frame_waiting_q`` keeps its loads and its place in the scan chain.

The candidates are listed in the table below. Cells were counted on a synthesis of ``sf_tx`` alone
with generic mapping to sky130hd, in which ``frame_waiting_q`` drives two NAND2 cells (with
``gap_ack_sent`` and ``gap_fct_sent``) and its D input is the ``frame_waiting`` net. The placed
netlist can differ in detail.

=====  ==========================================  =========  ==========  =======  ===========================
No.    Change                                      Registers  Reset pins  Cells    Result
=====  ==========================================  =========  ==========  =======  ===========================
A      FCT limit only takes ``gap_limited``        0          0           1        ACK or NACK errors in 7 of
                                                                                   12 runs
B      every limit term takes ``gap_limited``      0          0           2        12 of 12 runs pass
C      every limit term takes ``frame_waiting``    1 removed  0           1        not run
       alone
D      SDF before a second word when               0          0           2        not run
       ``frame_ready``
E      one FCT a gap whatever waits                0          0           1        not run
F      registered look-ahead of the waiting term   1 added    1           20-40    not built
=====  ==========================================  =========  ==========  =======  ===========================

B is taken. On a synthesis of ``sf_tx`` alone its two cells are the two NAND2 cells, each replaced
by an OAI21 that also takes the ``frame_waiting`` net. In the routed layout the ECO realised it
with one added OR gate of ``frame_waiting`` and ``frame_waiting_q`` that takes over the two pins
of ``frame_waiting_q`` in the limit terms (``runs/eco1_layout.rst``). A costs one cell less but leaves the ACK slot with
the same fault. C is the same function with one scan flop removed, which changes a scan chain in
the frozen layout. D judges on ``frame_ready``, which is low for a cycle after the send position
or the acknowledged base moves, so a frame that becomes ready then is still passed by a second
word. E stops the FCT burst that the refresh and the link start send while no frame is ready, so
credit limits would wait for the next frame. F keeps the decision registered but needs the next
state of the fill and acknowledgement positions.

The new path runs from ``frame_waiting`` through the limit terms into the plan. ``frame_ready``,
which holds every term of ``frame_waiting``, already feeds the same plan, so the depth of the
take signals grows by about one gate. No timing run was made.

3. Results
==========

The counts below are those of the first bench check on both RTL versions. Runs ``fct``,
``reset_hclk`` and ``reset_spw`` saw no such gap on the release RTL. The assertions were then
run on the release RTL alone and with the fix, in the four-state simulator
(``python3 tools/bench.py``). On the release RTL they fail the same nine runs and pass ``fct``,
``reset_spw`` and ``reset_hclk``:

.. code-block:: text

   ERROR: rtl/sf_tx.sv:1087: [ProcAssertFail] immediate assertion failed
   bench: 3 passed, 9 failed          (release RTL with the assertions)
   bench: 12 passed, 0 failed         (with the fix)

=================  ====================  =====================  ===========================
Run                Release RTL, FCT      Release RTL, ACK or    Fixed RTL
                   errors                NACK errors
=================  ====================  =====================  ===========================
workload           4                     1                      passes
fct                0                     0                      passes
stress             1                     3                      passes
reset_core         1                     0                      passes
reset_sftx         0                     1                      passes
reset_sfrx         2                     4                      passes
reset_spw          0                     0                      passes
reset_hclk         0                     0                      passes
packets            1                     0                      passes
link_errors        3                     1                      passes
clock_stops        2                     1                      passes
protocol           3                     1                      passes
=================  ====================  =====================  ===========================

The figures that the bench prints are unchanged, as the next table gives. The counts of control
words sent fall by up to three a run, because a word held behind a frame goes out later with a
newer value. In run ``protocol`` the far end rejected 3 frames instead of 2. The two-state row
was taken with the first bench check in place, which moved the bench's drawn stimulus, so its
change of stress_cycles is not assigned to the fix. The sign-off figures of the patched design
are in ``runs/release_1_2.rst``.

==========================  ===================  ==========  ==========
Figure                      Run                  Release     Fixed
==========================  ===================  ==========  ==========
frame_cycles                workload             66          66
fct_grant_cycles            fct                  9           9
stress_cycles               stress               32,345      32,345
stress_stops_min            stress               21          21
los_detect_cycles           stress               13          13
Bench, simulator            12 runs              9 fail      12 of 12
Bench, two-state build      19 items             19 of 19    19 of 19
stress_cycles, two-state    stress               34,660      33,966
==========================  ===================  ==========  ==========

4. Random starts
================

Each of the 12 runs was started from random states 1 to 8 of the whole design in the four-state
simulator, on the release RTL and on the fixed RTL, both with the new bench. The check reported
no error on the fixed RTL in any of the 96 runs, and it fired in 73 of the 96 runs on the release
RTL. Every run reached its summary, so the check ran to the end.

The other failures are the same on both RTL versions, run by run:

- Random starts 2, 3 and 6 fire the disparity assertion of the symbol stage (``sf_tx.sv``, line
  1434) at the first clk_sftx edge in every run. This is the open item of the random start.
- Counters read values that were drawn at the start (BAD_PKT, CUT_PKT, EEP_SENT, FRAMES_SENT,
  RETRANSMITS, RX_FRAMES, RX_CRC_ERRORS) in workload, link_errors, reset_hclk, reset_core and
  stress with starts 1, 4, 5, 7 and 8. The likely cause, not traced, is a reset that starts low
  and never falls while the counter's gated clock does not tick, so the simulation keeps the
  drawn value where silicon would clear it.

5. Not run
==========

The cell counts of the table are estimates on a synthesis of ``sf_tx`` alone. Synthesis, layout,
timing and equivalence of the fix are in ``runs/eco1_layout.rst``. The random starts of section
4 were run with the first bench check and the release power-up of the bench.

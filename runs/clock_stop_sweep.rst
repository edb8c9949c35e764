=================================================
Run 33: clk_sftx stops against the link's events
=================================================

The mutant record (``runs/mutants.rst``, section 3) left open a disparity error on the IDLE symbol
``555555557c`` at 185,526 ns, seen when a clk_sftx stop was requested 0 to 7 cycles after the far
end started a new period with the link UP under traffic. This run traced that error, made the far
end judge the lane at each clk_sftx stop, and swept the stop against every event that changes the
transmitter's plan or the link state. Only the testbench was run, in the simulator of
``make bench`` and in the Verilator build of sign-off's bench. No RTL was changed and no layout step
was run.

Cause
=====

The exact variant of the record was not kept. It was rebuilt on the tree of the mutant record
(commit ``fc7da58``) in place of the trial ``new_period_while_draining`` of run ``protocol``, with
the stop 0 to 7 cycles after ``far_new_period()``. It failed in the same way at 162,601.7 ns and at
184,310.5 ns. A trace of the transmitter around the second error gives the cause (columns
shortened):

::

  TXMON 184214.5 mode 2 clear 0 in_frame 1 stop_pending 1 quiet 0 drain_quiet 0 drained 0 plan 2 take_lrst 0
  TXMON 184227.3 mode 2 clear 1 in_frame 1 stop_pending 1 quiet 0 drain_quiet 0 drained 0 plan 0 take_lrst 0
  TXMON 184240.1 mode 1 clear 0 in_frame 0 stop_pending 1 quiet 1 drain_quiet 1 drained 0 plan 0 take_lrst 0
  TXMON 184291.3 mode 1 clear 0 in_frame 0 stop_pending 1 quiet 1 drain_quiet 1 drained 1 plan 0 take_lrst 0 sym 555555557c
  ERROR 184310.5 ns: far end: code or disparity error in 5555555683

The new far period reached the transmitter while a stop was pending and a frame was on the lane.
The link left UP, and with the transmit FIFO empty the drain condition held in the first cycle of
RESET, so no LRST was planned. The frame stayed open at the far end behind IDLE words and the held
symbol. The Specification, sections 5.2 and 5.5, allows no such IDLE and requires the first LRST to
cut the frame, and section 4.2 requires the drained transmitter to hold IDLE with no frame being
sent. The fault is therefore the transmitter's. The far end's model only made it visible late, as a
disparity error on the repeated symbol inside the frame.

The same fault was found and fixed later by commit ``520e890`` through the trial
``stop_after_new_period_up``, and the fix is in releases 1.1 and 1.2. The register ``cut_due`` is
set when the link clears with a frame open and cleared when the first LRST is planned, and the drain
waits for it. On the current sources the trial passes at every lead. Removing only the term
``!cut_due`` from the drain condition brings the fault back, and the trace of run ``clock_stops``
then shows the LRST that the fix plans (a new far period 3 cycles before the stop, columns
shortened):

::

  without the term   375932.9 mode 1 clear 0 cut_due 1 drain_quiet 1 plan 0 take_lrst 0
                     ERROR 376003.3 ns: far end: clk_sftx stop acknowledged inside frame 4 words long on VC 5
  current sources    375932.9 mode 1 clear 0 cut_due 1 drain_quiet 0 plan 7 take_lrst 1

Fixes
=====

The current fix is correct, so no RTL was changed. The table counts it against a smaller candidate,
from untimed synthesis of ``sf_tx`` alone. Counts that differ by tens of cells are within the noise
of such a synthesis.

==================================================  =========  ==========  =====  ==========================
Drain condition                                     Registers  Reset pins  Cells  Result
==================================================  =========  ==========  =====  ==========================
no cut (the fault)                                  768        430         2,880  fails, as above
``!cut_due``, the current sources                   769        431         2,888  sweep passes
``!send_moved_q``, no new register                  768        430         2,849  sweep passes
==================================================  =========  ==========  =====  ==========================

The candidate holds the drain off for the one cycle after every link clear, EDF and go-back, in
which RESET then plans its LRST. It also sends one LRST at every link reset during a drain, where the
current sources send none when no frame is open. It was not taken, because the sources are correct
as they are and the change would cost a rebuild of the layout for one register.

The documents now say what the lane carries when a stop meets a link reset, a reset or a loss of
signal (Specification, sections 4.2, 4.3, 5.2 and 5.5, and SPB Integration Notes, section 1.3). The
Specification's section 5.2 now also gives the one IDLE that the transmitter plans in the cycle in
which it leaves UP with a frame open, ahead of the cutting LRST.

Checks
======

The far end now ignores the lane while ``pm_stop_ack[1]`` is 1, as section 1.3 of the Integration
Notes tells the chip to. When the acknowledge rises it reports an error if a frame is open or if
the held symbol is not IDLE. It still drops a repeated symbol between frames, never inside one. The
check failed on a scratch transmitter that reports drained as soon as the stop is pending, in run
``stress``:

::

  ERROR 44790.5 ns: far end: clk_sftx stop acknowledged inside frame 31 words long on VC 4
  ERROR 44790.5 ns: far end: clk_sftx stop acknowledged with 73931cd16c held, not IDLE

Run ``clock_stops`` gained 34 stops of clk_sftx, each followed by the link-reset handshake where one
is due, a packet and a return frame. The traced event, a new far period, is taken at every lead
from 0 to 15 clk_sftx cycles before the stop. Each other event is taken at two leads: an FCT, an
ACK and a NACK of the far end as they go on the lane, the last N-Char of a packet at its port, a
reset of both halves of the far end, a loss of signal, and a core, sftx or sfrx reset as its pin
falls. Without the term ``!cut_due`` the run failed twice, on a new far period 3 cycles and an sfrx reset
13 cycles before the stop.

``make stop-sweep`` runs ``clock_stops`` with ``+stop_sweep``, outside CI. It takes each of the ten
events at every lead from 0 to 15 before the stop, during it and after the restart, 480 stops of
clk_sftx in all. It then stops clk_spw 0 to 15 cycles into a packet, and hclk 0 to 15 cycles after
the address phase of a core counter read and of a table write, which must answer OKAY, and the
table entry is read back. Without the term ``!cut_due`` the sweep failed at 1 of 16 leads of a new
far period and at 15 of 16 leads of an sfrx reset, both before the stop. A scratch hclk drain that
never waits gave 12 errors on the wait states of the interrupted transfers, and a scratch ingress
that keeps ``spwN_ready`` high through a stop gave 1,233 errors in the clk_spw part.

Results
=======

The lines below are from ``build/spb/logs/stop_sweep.log`` of ``make stop-sweep`` on the current
sources. Of the 30 groups of clk_sftx leads, each with 0 errors, the first and the last are shown.

::

  NOTE  413161.7 ns: stop sweep: new far period before the stop, leads 0 to 15: 0 errors
  NOTE  4548329.7 ns: stop sweep: sfrx reset after the restart, leads 0 to 15: 0 errors
  NOTE  4699596.9 ns: stop sweep: clk_spw inside a packet, leads 0 to 15: 0 errors
  NOTE  4711150.4 ns: stop sweep: hclk inside a counter read, leads 0 to 15: 0 errors
  NOTE  4728070.4 ns: stop sweep: hclk inside a table write, leads 0 to 15: 0 errors
  NOTE  4728070.4 ns: stop sweep: 480 clk_sftx trials in 4361.8 us
  SUMMARY core cycles 371318, core resets 53, stops spw 24 sftx 484 hclk 35 sfrx 49, held lanes judged 500
  BENCH PASS

The same sweep passed in the Verilator build of sign-off's bench (4,379.7 us of trials, 39.7 s wall
time). ``make bench`` passed all 12 runs, and ``signoff run signoff/spb.toml --only bench`` passed
19 of 19 items, with 31.95 s of simulation for the 12 runs together.

The table compares run ``clock_stops`` before and after. Simulated time in the simulator is the
count of clk_core cycles that the run prints, at 12.8 ns. Wall times of the simulator are three runs
each, compile included, and those of Verilator two runs each of the built binary, before on a build
of the testbench of commit ``68585f0``, on a machine shared with other work. The figure before for
all 12 runs puts the earlier ``clock_stops`` time in place of the new one.

=========================================  ======================  ======================
Figure                                     Before                  After
=========================================  ======================  ======================
clk_sftx stops                             4                       38
held lanes judged at the acknowledge       none                    38
simulated time, simulator                  391.4 us                584.3 us
wall time, simulator                       2.7 to 3.3 s            3.5 to 4.1 s
simulated time, Verilator                  384 us                  607 us
wall time, Verilator                       2.59 to 2.83 s          5.37 to 5.89 s
all 12 runs, Verilator                     about 29.3 s            31.95 s
=========================================  ======================  ======================

Not checked
===========

The sweep ran once, from seed 1 and with no random start. Leads are whole clk_sftx cycles, and
other phases come only from the drift of clk_sfrx. The clock at the pin of clk_sftx never stops in
the bench, only its root gate closes. A grant of the scheduler is not seen at the ports, so the
packet event counts from the packet's last N-Char at its port, and whether leads 0 to 15 reach the
grant was not measured. Losses of signal last 1.5 us and reset pulses 4 cycles in every trial. An
hclk stop requested before the address phase, which must answer ERROR, is only covered by the
existing read of run ``clock_stops``. The mutant check and gate-level simulation were not run.

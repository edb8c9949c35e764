=======================================
Run 31: mutant survivors of release 1.2
=======================================

Sign-off's mutant check was run once on the sources with ECO 1 merged (``signoff run signoff/spb.toml --only mutants
--out build/so_mut``, RTL with ECO 1's fix). It passed in 614 s. The all-modules draw caught 27 of
30 mutants (3 equivalent) and the control-logic draw 18 of 20 (2 equivalent). The survivors are the
five kinds left by release 1.2, with two new numbers in the control-logic draw:

.. code-block:: text

   note: survivor 1 (all): rtl/spb.sv:377: sfrx_sync_n inverted in '~sfrx_sync_n', in the logic of sfrx_gate_enable
   note: survivor 5 (all): rtl/sync_bit.sv:16: u_access_handshake.u_dst_side.u_sync_far_answer.meta is never reset
   note: survivor 32 (all): rtl/sf_tx.sv:885: u_sf_tx.frame_waiting_q stuck at 0
   note: survivor 108 (control): rtl/lookup.sv:145: the value after 'end else if (read_steps[2]) begin' stuck at 0 in 'request_issued <= 1'b1;', in the logic of u_core.u_lookup.request_issued
   note: survivor 109 (control): rtl/handshake_side.sv:56: u_fifo_fct.u_handshake.u_dst_side.near_block stuck at 0

The table gives what now covers each survivor.

====  ==========================================  =================================================
No.   Change                                      Covered by
====  ==========================================  =================================================
1     ``sfrx_sync_n`` inverted in the clk_sfrx    ``make gate-table`` fails on it (section 1)
      gate enable
5     first stage of ``u_sync_far_answer`` never  trace only, first OKAY one hclk edge sooner
      reset                                       (``runs/mutants.rst``, section 2.4)
32    ``u_sf_tx.frame_waiting_q`` stuck at 0      no proof, traced to a lane difference that
                                                  section 5.4 allows (section 2.1)
108   ``u_core.u_lookup.request_issued`` after    trace only, more reads with 12 wait states
      ``read_steps[2]`` stuck at 0                (``runs/eco1_mutants.rst``, section 2.2)
109   ``u_fifo_fct...u_dst_side.near_block``      killed by the reset_sftx run, which reads
      stuck at 0                                  CREDIT_LIMIT after each link reset (section 3)
====  ==========================================  =================================================

1 Clock-gate table
==================

Section 2.6 of the Specification now gives the state of the four root gates and of the 164
``clock_gate`` cells below them and on clk_core, in six states. ``checks/gate_table.py`` lists the
cells (from the elaborated RTL, or by instance name from a flat netlist), writes a testbench that
takes ``spb`` through reset, recovery, running, a stop of all three stoppable clocks, a reset of
``rst_sftx_n`` alone, a loss of clk_sfrx of 1 us and scan shift, and counts the edges at the
``CLK`` and ``GCLK`` pins of every cell in each window. The judge reads the table from the
Specification and fails on any open gate that drops an edge, any closed gate that passes one, an
unknown gated clock, or a run that did not finish or whose stop was not acknowledged.

``make gate-table`` on the RTL, on the placed netlist of this branch (``make dplace THREADS=4``,
``build/spb/dplace/spb.v``) and on a copy of ``rtl/spb.sv`` with mutant 1 applied took 6 s:

.. code-block:: text

   RTL:
   GATE TABLE PASS 644 samples of 168 cells in 6 states match the table
   netlist build/spb/dplace/spb.v:
   GATE TABLE PASS 644 samples of 168 cells in 6 states match the table
   RTL with the clk_sfrx gate enable mutated, must fail:
   FAIL  Reset       u_gate_sfrx.u_cell: table open, 0 of 47 edges passed
   FAIL  Recovery    u_gate_sfrx.u_cell: table closed, 211 of 211 edges passed
   FAIL  Link reset  u_gate_sfrx.u_cell: table closed, 78 of 78 edges passed
   GATE TABLE FAIL 16 of 644 judged samples, 168 cells

The check is outside sign-off's bench, which cannot reach the gate pins, so mutant 1 still survives
the mutant check. The 172 gates that synthesis infers (``clockgate$_N``) are not in the table.

2 Proofs and output searches
============================

``checks/survivor_proofs.py`` builds a miter of the original unit and a copy with the change, with
shared inputs and a latch model of the gate cell, and with scan enable held low. A proof compares
every output and every register that both copies keep in every step, starting in reset with equal
registers, and is a k-induction (sby, smtbmc with yices, ``multiclock on``). A search compares the
outputs only and looks for a trace on which they differ (abc ``bmc3``), from reset or from the
state that idle inputs reach after a number of cycles. The retry buffer of sf_tx is cut out. Its
pins are outputs, with address and data compared only while their port is selected, and its read
data is an input. The clock of sf_tx toggles in every step, so a depth of 8 steps is 4 cycles.

The earlier harness failed on two unchanged sf_tx copies because of the 8b/10b encoders. The
frontend turns their 5b/6b case table into a ROM, and the solver keeps a memory as state, so in the
induction the table of each copy was free. Bit 35 of ``sf_tx_symbol`` is in the 5b/6b code of the
fourth character, which is why it alone differed while every register was equal. Every memory is
now mapped to logic and registers before the miter is built. With this change the unchanged copies
prove at depth 8.

``make proofs`` ran the controls and the survivors' proofs in 69 s and failed, as it must while a
survivor does not prove:

.. code-block:: text

   PROOF PASS sf_tx_same: PASS, depth 8, 10 shared inputs, 149 outputs and registers compared
   PROOF PASS fifo_fct_same: PASS, depth 10, 8 shared inputs, 41 outputs and registers compared
   PROOF FAIL frame_waiting_q_1: UNKNOWN, depth 8, 10 shared inputs, 148 outputs and registers compared
   PROOF FAIL near_block_1: UNKNOWN, depth 10, 8 shared inputs, 40 outputs and registers compared
   SEARCH DIFFERENCE frame_waiting_q_1: FAIL, depth 40 after 520 idle cycles, 10 shared inputs, 9 outputs compared
   SEARCH DIFFERENCE near_block_1: FAIL, depth 40 from reset, 8 shared inputs, 6 outputs compared
   PROOF FAIL frame_waiting_q_0: UNKNOWN, depth 8, 10 shared inputs, 148 outputs and registers compared
   PROOF FAIL near_block_0: FAIL, depth 10, 8 shared inputs, 40 outputs and registers compared
   proofs failed: frame_waiting_q_0 near_block_0

``make survivor-traces`` then found an output difference for each survivor, in 341 s and 38 s of
solver time. The table compares these runs with the first attempt.

=======================================  =====  ======================  ===========================
Miter                                    Depth  First attempt           Now
=======================================  =====  ======================  ===========================
sf_tx, unchanged copy                    8      UNKNOWN                 PASS (13 s)
u_fifo_fct, unchanged copy               10     PASS                    PASS (1 s)
sf_tx, ``frame_waiting_q`` at 1          8      UNKNOWN                 UNKNOWN, search finds
                                                                        ``read_select_n`` at cycle 7
u_fifo_fct, ``near_block`` at 1          10     UNKNOWN                 UNKNOWN, search finds
                                                                        ``wr_flush`` at step 19
sf_tx, ``frame_waiting_q`` at 0          8      UNKNOWN                 UNKNOWN, search finds
                                                                        ``sf_tx_symbol`` at cycle 15
u_fifo_fct, ``near_block`` at 0          10     FAIL, step 2            FAIL, step 2
FCT FIFO and scheduler, ``near_block``   60     not run                 search finds
at 0                                                                    ``credit_limit`` at step 35
=======================================  =====  ======================  ===========================

The sf_tx searches start from the state after 520 cycles of idle inputs from reset, past the 512
cycles of quiet time, and count cycles from there. Each trace is written with its inputs cycle by
cycle to ``trace.txt`` in the job's folder under ``build/spb/proofs``.

2.1 frame_waiting_q stuck at 0
------------------------------

The survivor's search held ``los``, ``stop_pending``, ``txf_flush`` and the retry buffer's read data
at 0. The table gives the trace from the registers of both copies after each edge. The plan is the
word that the plan stage took at that edge, and it reaches the lane four cycles later.

=====  ========================================  ==================================  ==============
Cycle  Inputs before the edge                    State after the edge                Plan
=====  ========================================  ==================================  ==============
1-3    receiver state valid with the echo, the   UP at cycle 3                       LRST
       marker word at cycle 1, a one-word frame
       at cycle 3
4      \-                                        frame 0 stored                      LRST, up bit
5      \-                                        \-                                  FCT
6-8    lane restart toggle changed at cycle 6    go-back pending from cycle 7        SDF, DATA, EDF
9      expected number 1                         go-back applied, frame 0 waits to   ACK
                                                 be sent again
10     \-                                        frame 0 acknowledged, no frame      FCT
                                                 waits, an ACK due
11     \-                                        \-                                  IDLE, copy ACK
12     receiver state off its fence              link leaves UP                      IDLE
15     \-                                        \-                                  lane differs
=====  ========================================  ==================================  ==============

At cycle 15 the lane carries IDLE (``0x5555555683``) from the original and the second ACK
(``0xa68b92e4c3``) from the copy. A frame that waits to be sent again stops waiting without being sent when the far end acknowledges it, and in the next
cycle the registered term still holds a second ACK back in the original. The copy sends it at once.
With the link still up the original would send it one cycle later, and here the link left UP first.

Section 5.4 of the Specification limits a gap to one ACK or NACK and one FCT while a frame waits,
and lets control words go out one per cycle while no frame is ready. The copy's second ACK goes out
in a cycle in which no frame waits, so the difference is allowed. Mutant 32 stays a survivor with a
permitted port difference. The receiver state in the trace is free (the restart toggle, the
expected number and the loss of the fence have no model of sf_rx behind them), so the trace is
reachable for the unit from reset but was not shown reachable at the chip's ports.

2.2 near_block stuck at 0
-------------------------

The proof at ``u_fifo_fct`` still fails one step after reset, at the first stage of the writer's
synchronizer of the far block (``u_handshake.u_src_side.u_sync_far.meta``), inside the FIFO. The
words that the FIFO delivers go to ``u_scheduler`` on clk_core. It registers each word and loads the
channel's ``limit``, ``limit_fence`` and ``limit_seen``, all cleared by ``link_rst_n``, and
``credit_limit`` leaves the core as the CREDIT_LIMIT registers of the SPB Interface. ``checks/formal/fct_path.sv`` instances the FIFO as
``spb`` does with the whole scheduler behind it. Its search compares ``credit_limit``, the grants
(``buffer_read``, ``buffer_done``), the transmit FIFO words and ``ev_eep_closing``. Both clocks
toggle in every step, the writer and core resets stay released after the start, the link reset
changes only at clk_core edges, and a word is offered only while both copies can take it.

=====  ===============  ======================================================================
Step   Edge             Event
=====  ===============  ======================================================================
0-3    both             all resets, the link reset released at the clk_core edge of step 3
23-24  clk_core         link reset for one clk_core cycle, alone (a reset of ``rst_sftx_n``)
26     clk_sfrx         FCT word ``0x4408`` (fence 8, channel 4, limit 8) written in both
28     clk_sfrx         the original's writer sees the block and clears its count, the word is
                        dropped, the copy keeps it
33     clk_core         the copy's reader, never blocked, pops the word
35     clk_core         ``credit_limit`` of channel 4 is 0 in the original and 8 in the copy
=====  ===============  ======================================================================

The copy's CREDIT_LIMIT[4] reads 8 after the link reset, where the original reads its reset value of
0 until the first FCT of the new period. The SPB Interface places the register in the link reset
domain with a reset value of 0, and its table of cases counts only FCTs of the new period, written
after the fence. The difference is therefore visible at the AHB port and is not allowed, so mutant
109 is not equivalent. The grants were compared up to step 35 only, so the argument that the credit
flag ignores such words (``runs/eco1_mutants.rst``, section 2.1) stays unproven. The trace is at
the scheduler. Section 3 shows the difference at the chip's ports.

3 CREDIT_LIMIT after a link reset
=================================

A lane reset closes the receive side until clk_sfrx edge 267 after the pin rises (the SPB
Interface, section 9.3), so no FCT of any period can reach CREDIT_LIMIT before then, and
every channel must read its reset value of 0. The reset_sftx run now reads CREDIT_LIMIT of each
channel in turn from the release of each transmit lane reset and fails on any read whose data
phase ends before that edge with a value other than 0, or on fewer than six such reads. The check
covers the two resets in traffic and four new one-cycle resets after the drain, each 1 to 4
clk_sfrx cycles after the far end sends one FCT. It made 85 judged reads on the unmodified RTL.

With the mutant the reader never blocks, so after each link reset it reads as stale words the
write count modulo 16 of words still in the storage, and their limits stand in CREDIT_LIMIT. The
hand-applied mutant was a renamed copy of ``handshake_side``, ``side_handshake`` and
``async_fifo`` used only by ``u_fifo_fct``, with ``near_block`` held at 0 in its own logic as well,
as in ``checks/survivor_proofs.py``. ``make bench``'s simulator on this copy
(``build/mut_near_block``) passed 11 runs and failed reset_sftx:

.. code-block:: text

   ERROR 34795.4 ns: transmit lane reset 0: CREDIT_LIMIT[1] reads 5 at clk_sfrx edge 35 after the release, before any FCT can arrive
   BENCH FAIL 53 errors, first: transmit lane reset 0: CREDIT_LIMIT[1] reads 5 at clk_sfrx edge 35 after the release, before any FCT can arrive

The table gives the errors after each reset, counted in a copy of the bench that prints every
error and every write and read of the FCT FIFO. At the lead of 2 cycles the FCT was written 6.4 ns before the link reset asserted, as in the
trace of section 2.2. The original dropped it, and the mutant read it first. At the lead of 3
cycles the write count was a multiple of 16, so the mutant read no stale word.

=========================  ======
Reset                      Errors
=========================  ======
in traffic, first          9
in traffic, second         11
FCT 1 cycle before         7
FCT 2 cycles before        13
FCT 3 cycles before        0
FCT 4 cycles before        13
=========================  ======

``make bench`` passed 12 of 12 runs on the unmodified RTL in 28.4 s. The reset_sftx run grew from
10,183 to 12,398 clk_core cycles (130.3 to 158.7 us) and from 1.8 to 2.0 s in that simulator.
Sign-off's bench (``signoff run signoff/spb.toml --only bench --out build/so_bench``) passed 19 of
19 items in 715 s including the build. Its twelve Verilator runs took 37.8 s of wall time in sum,
against the limit of 40 s, and reset_sftx took 1.40 s for 170 us.

The stricter rule that CREDIT_LIMIT holds only limits of the new period fails on the unmodified
RTL, so it is not judged. Once the FIFO opens, the scheduler takes FCTs that the far end sent
before it saw the new period, and in a probe run CREDIT_LIMIT[4] read 6 at 5,250 ns after the
release, about 1.4 us before the far end fenced. Section 9.2 of the SPB Interface excludes such FCTs
from credit but does not say whether they may show in CREDIT_LIMIT. A trial with the four new
resets in traffic, without the two earlier resets, failed on the unmodified RTL with ``far end: VC 5
holds 256 bytes of a packet never ended``, and the resets were moved after the drain. Run 35
traced it to the bench, which ended its run before the packet's last frame reached the far end.

4 Not covered
=============

- Mutants 5 and 108 have port differences (the first OKAY one hclk edge sooner, and more table reads
  with 12 wait states). They stay survivors with their traces in run 27 and ``runs/mutants.rst``.
- Mutant 32's trace was not run at the chip's ports, and it rests on free receiver state.
- CREDIT_LIMIT is judged only while the receive side is closed. Whether FCTs of the old period may
  show in it after the FIFO opens is open (section 3).
- A search finds a difference only within its depth. The survivors' searches take over 6 minutes
  together, so they are kept out of ``make proofs`` and run in ``make survivor-traces``.
- The gate table is checked with the states entered once each, without traffic, and the unit gates
  in the running state are not judged.
- The placed netlist was checked, not the routed one.

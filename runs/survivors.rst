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
32    ``u_sf_tx.frame_waiting_q`` stuck at 0      proof attempted, undecided (section 2.1)
108   ``u_core.u_lookup.request_issued`` after    trace only, more reads with 12 wait states
      ``read_steps[2]`` stuck at 0                (``runs/eco1_mutants.rst``, section 2.2)
109   ``u_fifo_fct...u_dst_side.near_block``      proof attempted, fails (section 2.2)
      stuck at 0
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

2 Proofs
========

``checks/survivor_proofs.py`` builds a miter of the original unit and a copy with the change, with
shared inputs, free clocks and resets, and a latch model of the gate cell. Both copies start in
reset with equal registers, and every output and every register that both copies keep is compared
in every step, so the proof is a k-induction over register correspondence (sby, smtbmc with yices,
``multiclock on``). The RTL's own assertions are removed and undefined values are 0. Each proof has
two controls: the unit against an unchanged copy, which must prove, and the same signal stuck at 1,
which must not. ``make proofs`` took 65 s and failed:

==============================  =====  ==================================  ==========================
Miter                           Depth  Result                              Expected
==============================  =====  ==================================  ==========================
u_fifo_fct, unchanged copy      10     PASS                                PASS
u_fifo_fct, near_block at 1     10     UNKNOWN, induction fails            not PASS
u_fifo_fct, near_block at 0     10     FAIL, base case at step 2           PASS if unobservable
sf_tx, unchanged copy           8      UNKNOWN, induction fails            PASS
sf_tx, frame_waiting_q at 1     8      UNKNOWN, induction fails            not PASS
sf_tx, frame_waiting_q at 0     8      UNKNOWN, induction fails            PASS if unobservable
==============================  =====  ==================================  ==========================

Depth counts solver steps, two for each clock cycle.

2.1 frame_waiting_q stuck at 0
------------------------------

The sf_tx miter cuts the retry buffer out. Its pins are compared and its read data is one input of
both copies. Even two unchanged copies fail the induction: in the counterexample every compared
register is equal up to the last step and ``sf_tx_symbol`` then differs in bit 35. The cause was
not found, so this harness proves nothing yet and the survivor stays undecided. A deeper
induction was not tried.

A reading of the RTL also suggests that the mutant may not be invisible. The registered term blocks
a second ACK, NACK, LRST with the up bit or FCT in the cycle after a frame stops waiting. A frame
can stop waiting without being sent, for example when an acknowledgement of every frame arrives
while a frame waits to be sent again and the go-back moves ``send_seq`` to ``new_seq``. If a second
control word is then due, the mutant sends it one cycle earlier. This was not confirmed by a trace.

2.2 near_block stuck at 0
-------------------------

``handshake_side`` has no parameters. The miter is taken at the FIFO that holds it, ``async_fifo``
as instanced for ``u_fifo_fct`` (WIDTH 15, DEPTH 8, REGISTERED 0), with the change in its
``u_dst_side`` only and both clocks free. The base case fails at step 2, one step after the
reset. ``near_block`` is a port of the side, so the writer's synchronizer of the far block already
holds a different value, and run 27 saw the reader take up to 15 stale FCT words at the FIFO's read
port. The change is therefore visible at the ports of both units. The argument that the scheduler
drops these words (``runs/eco1_mutants.rst``, section 2.1) is about the whole link and was not
proven here.

3 Not covered
=============

- Mutants 5 and 108 have port differences (the first OKAY one hclk edge sooner, and more table reads
  with 12 wait states). They stay survivors with their traces in run 27 and ``runs/mutants.rst``.
- No proof shows that mutant 32 or 109 leaves the chip's ports unchanged, and neither was traced at
  the ports on this branch.
- The gate table is checked with the states entered once each, without traffic, and the unit gates
  in the running state are not judged.
- The placed netlist was checked, not the routed one.

===================================================
Run 15: one FCT per gap and transmitter clock gates
===================================================

1. Control words between frames
===============================

The far end of the testbench now counts the words of each type between two frames: ACK and NACK
together with the LRST words that take their slot, and FCT. It reports more than one of either
kind in a gap through which a frame waited. The lane shows such a gap in two ways. Either the
frame after it follows in sequence and was sent before (a resend), or the test has declared a
backlog and the gap holds no IDLE word. A gap that an LRST of a new link period cuts, and a gap
with a lost word or a lane error, is not judged. The check runs in every bench run and replaces
the total of two control words a gap.

On the transmitter as it stood, the check failed in the runs fct, stress and link_errors.

.. code-block:: text

   ERROR 361961.7 ns: far end: 0 ACK or NACK and 2 FCT words between two frames while frames wait
   ERROR 60956.9 ns: far end: 0 ACK or NACK and 2 FCT words between frames 32 and 33, a resend that waited

The limit was judged on the previous cycle's ``frame_ready``. That signal is low in the cycle
after each EDF, because the send position has just moved, so the limit was lifted in the second
cycle of every gap. Whenever two FCTs were due, as after the 1,024-cycle refresh, both went out.
The limit is now judged on a registered frame-waiting term that leaves out the send-position and
go-back qualifiers, and it holds through the whole gap.

The check judges 0 to 36 gaps a run with seed 1 (stress 36, clock_stops 13, fct 6, reset_sfrx
5, link_errors 5, protocol 2, none in the other six runs). A frame that becomes ready in the cycle
of a second FCT still lets that FCT go, because the decision is one cycle behind. The lane cannot
tell this from a burst while no frame waited, so the check leaves it alone.

2. Clock gates in the transmitter
=================================

Synthesis infers no gate behind the clk_sftx root gate, whatever the enable. The head and spare
words already load from the transmit FIFO's registered read side, so every enable in the
transmitter is a clk_sftx path. Each register group with a load enable of four bits or more now
runs on its own ``clock_gate`` with ``scan_en`` as test enable (41 gates). The blocks keep their
asynchronous resets. The counts below come from the synthesized netlist (``make THREADS=4
synth``), read with the gating count of the clock-gating work.

=============================  ==============  ==============
Figure                         Before          After
=============================  ==============  ==============
u_sf_tx register bits          769             769
Bits with a load enable        429             506
Gated bits                     0               500
Gates in u_sf_tx               0               41
Synthesized cells              23,593          23,479
Cell area (um2, with macros)   2,684,856       2,683,596
Estimated slack (ns)           +0.16           +0.22
=============================  ==============  ==============

The count finds more enabled bits after the change because a gated register's clock now shows
its enable. The 6 bits left ungated sit in groups under four bits.

3. Random start
===============

With the design started from drawn two-state values (seed 4 of the simulator's random start on
``spb``), the run reset_sftx failed at the transmitter's first clock edge.

.. code-block:: text

   ERROR: rtl/sf_tx.sv:446: [ProcAssertFail] immediate assertion failed
          Time: 22500  Scope: spb_tb.dut.u_sf_tx

The transmitter's reset input starts low in that simulation and never falls, so the flops behind
it keep their drawn values until the first clock edge applies the reset. The fill check sampled
``flush_q``, ``fill_active`` and ``fill_closed_q`` at 1 in that edge. In silicon the clear acts
at its level, and every flop with a reset holds its reset value from the second edge on, so the
design was left alone. The fill check and the FIFO word check now sample only while ``rst_n`` is
high. The run reset_sftx keeps this start in both simulators (``+verilator+rand+reset+2
+verilator+seed+4``, which the bench script turns into the simulator's random start).

4. Figures after
================

The table gives the figures of the final RTL of this run.

===============================  ===========================================  ===========
Figure                           Run                                          Value
===============================  ===========================================  ===========
frame_cycles                     bench run workload                           66
fct_grant_cycles                 bench run fct                                9
Bench, four-state simulator      ``make bench``                               12 of 12
Bench, two-state build           ``signoff ... --only bench``                 19 of 19
Equivalence, placed netlist      ``make THREADS=4 equivalence``               exit 0
WNS, all clocks (ns)             detailed placement, ss, ideal clocks         +2.95
TNS (ns)                         detailed placement                           0.00
Hold (ns)                        detailed placement                           +0.17
Placer overflow                  global placement                             0.099
Movable cell area (um2)          detailed placement                           378,825
===============================  ===========================================  ===========

5. Not run and open
===================

Nothing after detailed placement was run, so the clock tree check, which had little margin on
clk_core, did not see the new gates. Coverage, mutants and gate-level simulation were not run.
No placement of the RTL before this run was made in the same build, so the placement figures
have no before column. The check of the clock-gating work was read, not run as a check of this
design.

From a random start of the whole design, seeds 2, 3, 6 and 26 (of 1 to 50) fire the disparity
check of the symbol stage at the first clk_sftx edge. There the reset pipeline starts at 1 while
its clear, from the synchronizer, starts low and never falls, so the transmitter runs one edge
out of reset on drawn values. Silicon clears at the level, and no qualification by the
transmitter's own reset can see it, so it stays open.

The bench run reset_core fails with seed 4 on this RTL and on the RTL before the run ("VC 2 never
reached zero credit inside a packet"). The bench runs with seed 1.

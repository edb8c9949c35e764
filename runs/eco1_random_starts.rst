=========================================
Run 26: random starts of the whole design
=========================================

1. Random starts
================

Every register of ``spb`` can be started from drawn two-state values of a seed N, while the
testbench stays in four states. ``python3 tools/bench.py --start N`` runs the 12 bench runs of
``design.json`` so, and a run whose plusargs carry ``+verilator+rand+reset+2
+verilator+seed+N`` starts from a random state of seed N in both simulators, with draws of
their own. The testbench drops all five reset pins 1 ns
after time 0, before the first clock edge.

The random starts 1 to 32 were run on release 1.1 (RTL and bench of commit 7593ec1), which gives
384 runs. A run passes when the simulator exits with 0 and the bench prints BENCH PASS. 111 runs
failed, from 26 of the 32 seeds. Every failure has one of the two causes of sections 2 and 3, and
both are faults of the bench. No fault of the design was found, so the ECO uses no cells.

2. Counters that keep their start value
=======================================

2.1 Cause
---------

From random start 17 the run stress reads EEP_SENT as 14,113, with 3 EEPs seen by the far end.
The value does not come through the held-data register of the transmit state handshake
(``u_state_tx``). The counter ``u_sf_tx.eep_sent`` itself keeps its start value of 14,110
through the reset, and the handshake carries it to the core faithfully. The trace below follows
the sftx reset from the pin to the counter (times in ns).

.. code-block:: text

   time    rst_sftx_n  u_reset_sync_sftx.stage  u_reset_pipe_sftx.stage  u_sf_tx.rst_n  clk_eeps  eep_sent
   0.0     1           01                       10                       0              0         14110
   1.0     0           00                       10                       0              0         14110
   9.7     0           00                       00                       0              0         14110
   47.0    1           00                       00                       0              0         14110
   73.7    1           11                       11                       1              0         14110

The synchronizer's output (stage bit 1) starts at 0, so the falling pin changes nothing behind
it, and the pipeline bit that drives ``u_sf_tx.rst_n`` also starts at 0. That reset net is low
from time 0 to 73.7 ns without a falling edge. An ``always_ff`` with an asynchronous clear
applies the clear only on an event of its sensitivity list, and the counter's clock
(``clk_eeps``, gated by ``edf_eep_q``) does not pulse during reset. The counter is never cleared,
counts the run's 3 EEPs and ends at 14,113.

.. code-block:: text

   time (ns)     u_sf_tx.eep_sent  u_state_tx.src_hold  u_state_tx.dst_data
   0.0           14110             43473                17901
   19.2          14110             43473                0
   252.9         14110             14110                0
   300.8         14110             14110                14110
   290,489.6     14113             14113                14113
   ERROR 414020.4 ns: EEP_SENT reads 14113, the far end saw 3 EEPs

Silicon applies an asynchronous clear at its level. With the reset pins low while the supplies
and clocks come up, as the integration notes require, every register behind a reset is cleared
whatever its start value, so the design is correct. The fault lies in the bench's power-up, which
relies on a falling edge that the reset nets need not see.

The start values of the reset pipelines explain all counter failures of the sweep. Each failing
counter sits behind a clock gate, and the pipeline bit that clears it started at 0 in exactly
the seeds that fail.

==================================  ========================  =====================  ====  ======================================================
Counters                            Reset net (start 0)       Runs                   Runs  Seeds
==================================  ========================  =====================  ====  ======================================================
EEP_SENT, FRAMES_SENT, RETRANSMITS  ``sftx_rst_n[0]``         workload, stress,      22    4, 5, 8, 12, 14, 17, 19, 21, 22, 23, 24, 30, 32
                                                              reset_core
BAD_PKT, CUT_PKT                    ``core_rst_n[3]``         workload, reset_hclk   24    1, 7, 8, 9, 12, 14, 22, 27, 28, 29, 31, 32
RX_FRAMES, RX_CRC_ERRORS            ``sfrx_rst_n[0]``         link_errors, workload  17    1, 4, 5, 8, 9, 11, 12, 20, 21, 22, 24, 29, 30, 31, 32
==================================  ========================  =====================  ====  ======================================================

A run is counted under its first error, and seeds 2 and 26 of section 3 carry the same counter
faults behind the assertion.

2.2 Candidates
--------------

The candidates below were counted before the fix was chosen. The held-data registers of the four
state handshakes hold 224 bits.

================================================  =========  ==========  ============  ==========================================
Candidate                                         Registers  Reset pins  Cells         Verdict
                                                  changed    added       changed
================================================  =========  ==========  ============  ==========================================
Reset on every held-data bit                      224        224         at least 224  wrong, the counter holds the start value
Enable of the 15 counter gates held open          0          0           about 15      changes nothing in silicon, and the other
while reset is low                                                                     gated registers stay exposed
Same for every gated block with a reset           0          0           at least 47   changes nothing in silicon
(47 in the RTL text)
Bench power-up through ``test_mode``              0          0           0             chosen
================================================  =========  ==========  ============  ==========================================

The cell counts of the design candidates are estimates of one gate each and were not laid out.

2.3 Fix
-------

The bench now holds ``test_mode`` at 1 from time 0 and drops it together with the reset pins at
1 ns, before any clock edge (patch ``02_power_up.patch``). ``test_mode`` forces every reset synchronizer,
pipeline and the loss-of-signal pipeline reset to its released level, so each reset net of the
block falls at 1 ns whatever the start values, and every asynchronous clear acts. No clock edge
falls in that first nanosecond, so the block does nothing in test mode. The run stress now starts
from random start 17 in the ECO's design description (``eco/design.json``), which keeps the case
in the regular bench and in sign-off's two-state build.

3. Disparity check at the first clk_sftx edge
=============================================

3.1 Cause
---------

From random starts 2, 3, 6 and 26 the disparity check of the symbol stage fails at 9.7 ns, the
first clk_sftx edge, in every one of the 12 runs. In seeds 3 and 6 the bench prints BENCH PASS,
but the simulator exits with 1.

.. code-block:: text

   ERROR: rtl/sf_tx.sv:1432: [ProcAssertFail] immediate assertion failed
          Time: 9700  Scope: spb_tb.dut.u_sf_tx

In all four seeds the bit of ``u_reset_pipe_sftx`` that drives ``u_sf_tx.rst_n`` starts at 1
while the synchronizer in front of it starts at 0. The pipeline is cleared only by the first
clock edge, and at that edge the symbol stage still runs on its drawn ``word_data`` and
``word_flip``, which disagree. The check judged a state that no reset had set.

The transmitter cannot send a symbol of wrong disparity after a power-up that follows the
integration notes. The reset clears the symbol stage at its level, which then holds IDLE from
negative disparity, and from there ``word_flip`` is computed from the same word that the
encoders take. The check passed at every edge after the reset in all 384 runs.

3.2 Fix
-------

The check moved out of the symbol stage's ``always_ff`` into a block that is read only in
simulation (patch ``02_power_up.patch``). It judges only after ``rst_n`` of the symbol stage has been seen
low, on its falling edge or at a clock edge, so the start values are never judged. The qualification by ``rst_n``
alone, which the fill checks use, would not do, because ``rst_n`` is high at that edge. The flag
exists only outside synthesis, so the netlist is unchanged.

A flip forced once into ``word_flip`` shows that the qualified check still fires on a real
symbol of wrong disparity. The probe below was compiled beside the bench for run workload from
random start 17.

.. code-block:: systemverilog

   initial begin
     #(30000.0);
     @(negedge spb_tb.dut.u_sf_tx.clk);
     held = spb_tb.dut.u_sf_tx.word_flip;
     force spb_tb.dut.u_sf_tx.word_flip = held ^ 4'b0001;
     @(negedge spb_tb.dut.u_sf_tx.clk);
     release spb_tb.dut.u_sf_tx.word_flip;
   end

.. code-block:: text

   FLIP 30006500 word_flip 1100 forced to 1101
   ERROR: rtl/sf_tx.sv:1443: [ProcAssertFail] immediate assertion failed
          Time: 30012900  Scope: spb_tb.dut.u_sf_tx
   ERROR 30019.3 ns: far end: code or disparity error in 6b58a9726c
   ERROR: rtl/sf_tx.sv:1443: [ProcAssertFail] immediate assertion failed
          Time: 30025700  Scope: spb_tb.dut.u_sf_tx

The far end counted 578 code errors in that run, and the simulator exited with 1.

4. Checks before and after
==========================

Each check below was run on the tree named in its row. "Old bench" is the bench of release 1.1.

==============================================  ================================  ================================
Check                                           Before                            After
==============================================  ================================  ================================
``tools/bench.py --run test=stress``, random    fail, EEP_SENT reads 14113,       pass (patch ``02_power_up.patch``)
start 17 from ``design.json``                   the far end saw 3 EEPs
Seeds 2, 3, 6, 26, 12 runs, old bench,          48 fail, disparity check          44 pass, 4 fail on counters
qualified check                                                                   (section 2), check silent
Forced flip, workload, random start 17          fires (unqualified check)         fires at 30,012.9 ns
``tools/bench.py``, all runs                    not run                           12 of 12 pass
Sign-off bench and design, two-state build      not run                           19 of 19 and 14 of 14 pass
==============================================  ================================  ================================

The two-state build gave ``bench_stress_cycles`` 34,640 from its own random start 17, against
34,660 in ``runs/signoff.csv``. The other bench figures equal the recorded ones.

5. Random starts 1 to 32
========================

The table gives the runs of the 32 starts that passed and failed, on release 1.1, with the bench
fix alone, and with both fixes.

===========  ===========  ======================================================  ============  ============
Run          Release 1.1  Failing seeds on release 1.1                            Bench fix     Both fixes
                                                                                  alone
===========  ===========  ======================================================  ============  ============
workload     6 / 26       1-9, 11, 12, 14, 17, 19-24, 26-32                       32 / 0        32 / 0
fct          28 / 4       2, 3, 6, 26                                             32 / 0        32 / 0
stress       21 / 11      2, 3, 4, 6, 8, 12, 14, 17, 22, 26, 32                   32 / 0        32 / 0
reset_core   21 / 11      2, 3, 4, 6, 8, 12, 14, 17, 22, 26, 32                   32 / 0        32 / 0
reset_sftx   28 / 4       2, 3, 6, 26                                             32 / 0        32 / 0
reset_sfrx   28 / 4       2, 3, 6, 26                                             32 / 0        32 / 0
reset_spw    28 / 4       2, 3, 6, 26                                             32 / 0        32 / 0
reset_hclk   16 / 16      1, 2, 3, 6, 7, 8, 9, 12, 14, 22, 26-29, 31, 32          32 / 0        32 / 0
packets      28 / 4       2, 3, 6, 26                                             32 / 0        32 / 0
link_errors  13 / 19      1-6, 8, 9, 11, 12, 20, 21, 22, 24, 26, 29-32            32 / 0        32 / 0
clock_stops  28 / 4       2, 3, 6, 26                                             32 / 0        32 / 0
protocol     28 / 4       2, 3, 6, 26                                             32 / 0        32 / 0
All          273 / 111    26 seeds; 10, 13, 15, 16, 18 and 25 pass every run      384 / 0       384 / 0
===========  ===========  ======================================================  ============  ============

Each cell gives passed / failed runs. The 111 failures of release 1.1 fall to the causes below,
each failure counted under its first error.

=====================================================  ====  ==============================================
Cause                                                  Runs  Section
=====================================================  ====  ==============================================
Disparity check on start values (seeds 2, 3, 6, 26)    48    3
Transmitter counters never cleared                     22    2
Core counters never cleared                            24    2
Receiver counters never cleared                        17    2
=====================================================  ====  ==============================================

No run of any sweep showed two FCT words between two frames.

The sweep was run again on the patched copy of ECO 1 with all four of its patches (the gap limit
and its assertions, this power-up, the mutant checks and the wait-state check), through the ECO's
design description: all 384 runs passed (``tools/bench.py --start N``, 32 seeds).

6. Not run and open
===================

Synthesis, equivalence and the layout were not run on the changed RTL. The only RTL change is read
in simulation alone, and the netlist was not built to show that it is unchanged. Sign-off's
gate-level runs, coverage and mutants were not run, and the two-state build was not run before the
fixes. The design candidates of section 2.2 were counted by hand and not synthesized. The random
starts cover the four-state simulator only. The README's open items on random start 17 and on the
disparity check still describe both as open.

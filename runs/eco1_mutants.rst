======================================
Run 27: control-logic mutant survivors
======================================

Sign-off's mutant check of release 1.1 caught 29 of 30 mutants over all modules (3 equivalent) and
16 of 20 in the control-logic draw (2 equivalent). The five survivors were applied by hand to a
scratch copy of the RTL, each as a local edit that reproduces the change text. A change on one
instance was matched by the instance path at elaboration, so the other instances of the module kept
their logic. Every bench run was repeated on each copy in the simulator of ``make bench``. Two
survivors are now killed by new checks of the bench (patch ``03_mutant_checks.patch``), and three
are traced to no difference at the ports. No RTL was changed for them.

The table gives the outcome for each survivor, named by its change text because a later draw
numbers them differently.

===  ==============================================================  ==================================
No.  Change                                                          Outcome
===  ==============================================================  ==================================
90   ``u_sf_tx.fct_force``, the clear term                           killed by the far end's FCT repeat
     ``take_fct && fct_vc == 3'(vc) && !(resend_event || refresh)``  check (section 1.1)
     stuck at 0
102  ``g_port[1].u_fifo_ingress.u_handshake.u_src_side.clearing``    killed by a new clock_stops case
     inverted                                                        (section 1.2)
100  ``u_fifo_fct.u_handshake.u_dst_side.near_block`` stuck at 0     no port difference (section 2.1)
109  ``u_core.u_lookup.request_issued``, the value after             no port difference (section 2.2)
     ``else if (read_steps[2])`` stuck at 0
5    ``u_access_handshake.u_dst_side.u_sync_far_answer.meta``        no port difference (section 2.3)
     never reset
===  ==============================================================  ==================================

1 Checks added
==============

1.1 Repeated FCT limits (mutant 90)
-----------------------------------

The change sits in the copy of the clear loop for channel 5, as the mutated netlist shows, and the
hand edit was made there only. Channel 5's forced FCT is then never cleared once it is sent, so
from the first UP an FCT of channel 5 with an unchanged limit is due again in the cycle after each
one is sent. While no frame is ready the transmitter sends it in every other cycle. The gap rule of section 5.4 (one FCT
between two frames) still holds, which is why no earlier check saw it.

Section 5.4 of the Specification makes an FCT due when the channel's limit differs from the last
one sent, and again for every channel after a duplicate frame and each 1,024 clk_sftx cycles. An
FCT that repeats its channel's last limit therefore needs one of these events, and at most one can
wait per channel. Three repeats of one channel inside 1,024 cycles need two refreshes in that time,
which cannot happen, unless a duplicate frame made the FCTs due again. The far end now reports
three repeats of one channel's limit inside 1,024 cycles of its receive clock. The window is not
judged when the far end sent a frame again (a resend, a scripted frame or a crafted word) less
than 256 cycles before the first of the three, which covers a frame of 66 words, the receiver's
16-cycle hold between resend toggles and the crossing. The count of repeats is printed in the
summary of every run (36 to 276 a run in the Verilator bench).

In the unmutated runs of the simulator of ``make bench`` the shortest judged span of three repeats
was 1,685 cycles. Spans of 1,020 to 1,063 cycles were seen only after a frame sent again and were
not judged. With the mutant every run fails within the first link period:

.. code-block:: text

   ERROR 7324.9 ns: far end: FCT of VC 5 repeated limit 4 three times in 4 cycles
   BENCH FAIL 4121 errors, first: far end: FCT of VC 5 repeated limit 4 three times in 4 cycles

1.2 Core reset in an idle clk_spw stop (mutant 102)
---------------------------------------------------

The writer side of an ingress FIFO sees a core reset as a clear from the reader side and gives the
ingress unit a one-cycle flush in the first cycle of the clear. The mutant inverts the delayed
copy of the clear, so the flush comes in the second and later cycles instead. While clk_spw runs
the synchronized core reset reaches the ingress unit on the same edge as the clear and covers the
first cycle, so nothing changes. When the core reset falls inside a clk_spw stop, only the clear
is left after the restart (Specification, section 4.3), and the unit takes one more N-Char in the
first cycle of the clear. If that character is the first byte of a new packet, it is lost with the
parser state, the packet counts as open, and its remainder is dropped as a cut packet.

The clock_stops run now ends each port's traffic, stops clk_spw, applies a 6-cycle core reset and
queues one 64-byte packet per port while the clock is stopped. Each source then offers its first
N-Char when ``spwN_ready`` rises after the restart. Because every port was between packets at the
reset, section 3.4 counts no cut, and each packet must arrive whole. The case checks that all four
packets are delivered and that CUT_PKT reads 0 on every port. It adds 36 us to the run (360 to
396 us). With the mutant:

.. code-block:: text

   ERROR 330321.9 ns: core reset in an idle clk_spw stop: 3 of 4 packets offered after it delivered
   ERROR 330770.4 ns: core reset in an idle clk_spw stop: CUT_PKT[1] reads 1
   ERROR 473420.4 ns: APID 503 sequence 608 from port 1 never delivered

2 Survivors traced
==================

For each traced mutant a probe, kept out of the bench, printed every change of ``sf_tx_symbol``,
``spwN_ready``, the ``rp_*`` ports, ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp`` and
``pm_stop_ack`` with its time. In all 12 bench runs the printout of each mutant was identical to
that of the unmutated RTL.

2.1 FCT FIFO reader block (mutant 100)
--------------------------------------

The reader of the FCT FIFO runs on clk_core under the link reset, and the writer on clk_sfrx. With
the reader's block stuck at 0, a link reset from ``rst_sftx_n`` alone clears the read pointer but
never tells the writer. The reader then sees the old write count as a level and reads up to 15
stale FCT words from the storage, which the writer keeps filling until its count is 8 ahead of the
cleared read pointer. A reset of clk_sfrx clears both sides, so the mutant has no effect there.

The stale words can do no harm. They are read in one burst while the transmit state shows the
link down, at least 6.7 us before the next UP, and they carry the fence count of the period that
just ended. The scheduler takes a limit only when its fence count equals the one at
which the transmitter goes UP, and the first FCT of each channel in the new period replaces it.
The quiet time of 512 clk_sftx cycles lies between the release and the first word of the new
period. The table lists the stale reads that the probe found. The rows of the reset_sfrx run come
from its one-cycle pulses of ``rst_sftx_n``.

===========  ===========  =====================  =============  ==========================
Run          Stale words  Read at (ns)           Fence carried  Next fence at UP (ns)
===========  ===========  =====================  =============  ==========================
reset_sftx   12           34,208 to 34,349       7              8 (41,094)
reset_sftx   13           74,656 to 74,810       8              9 (81,491)
protocol     15           105,312 to 105,491     1              2 (112,736)
protocol     5            162,528 to 162,579     2              3 (171,053)
protocol     11           219,552 to 219,680     3              4 (236,064)
reset_sfrx   6            225,350 to 225,414     1              2 (232,186)
reset_sfrx   1            327,930                1              2 (334,765)
===========  ===========  =====================  =============  ==========================

A stale word could count only if its fence count wrapped to the new one, which takes 16 fences
without a single FCT written. Mutant 100 stays argued unobservable at the ports.

2.2 Table request issue flag (mutant 109)
-----------------------------------------

With the mutant the lookup's issue flag holds for one cycle only, so an AHB table read is issued on
the read-write port a second time two cycles after the first. The data comes from the first read.
Only when a lookup of a first word in stage C blocks the second issue, and the third cycle is
free, does the second issue replace the completion of the first one. The read then ends three
clk_core cycles later and returns the entry as it stands at the later issue. Section 7.3 of the
Specification lets a waiting access start up to three cycles late, and section 9.2 of the SPB
Interface returns the entry as it stands at the edge at which the read starts, so the mutant looks
like an access that started later. No data check can tell them apart.

A probe run, not kept in the bench, read APID entries 300 times during the workload traffic. The
table gives the wait states of the table accesses.

==============  ===============  ====  ====  ====  ====
RTL             Access           9     10    11    12
==============  ===============  ====  ====  ====  ====
unmutated       read             0     158   138   4
unmutated       write            24    0     0     0
mutant 109      read             0     111   114   75
mutant 109      write            24    0     0     0
==============  ===============  ====  ====  ====  ====

The mutant makes 12 wait states more frequent but never exceeds the unmutated RTL's worst case,
so no bound on the wait states kills it either. Mutant 109 stays argued unobservable against the
specification. The four reads with 12 wait states on the unmutated RTL are an open item (section
4).

2.3 Access handshake answer synchronizer (mutant 5)
---------------------------------------------------

This is the change of round 2's mutant 4 (``runs/mutants.rst``, section 2.4). After a core reset
the clk_core side of the AHB access handshake sees the hclk side's answer one cycle early, so the
first OKAY of a core-register read can come at hclk edge 9 instead of 10. Section 9.3 of the SPB
Interface allows both. The probe printout was unchanged in all 12 runs.

3 Results
=========

Each new check was run with and without its mutant in both simulators. In Verilator the mutant
build of sign-off's release 1.1 run (mutated netlist, same RTL as this branch) was built again with
this bench and run with ``+signoff_mutant=N`` (150 selects none). The table gives the runs that
fail.

==========  ==========================  ==========================  ==========================
Mutant      Unmutated, both simulators  With mutant, make bench     With mutant, Verilator
==========  ==========================  ==========================  ==========================
90          12 of 12 pass               12 of 12 fail               12 of 12 fail
102         12 of 12 pass               clock_stops fails           clock_stops fails
100         12 of 12 pass               12 of 12 pass               12 of 12 pass
109         12 of 12 pass               12 of 12 pass               12 of 12 pass
5           12 of 12 pass               12 of 12 pass               12 of 12 pass
==========  ==========================  ==========================  ==========================

The first errors in Verilator were those of section 1, mutant 102's at 322,622 ns and mutant 90's
at 7,324.9 ns. Sign-off's bench on this branch (``--only bench``) passed, 19 of 19 items in 413 s
including the build. The simulated time of the 12 runs rose from 3,649 us to 3,685 us (1 %), all
of it in clock_stops.

Sign-off's mutant check was then run once on the bench with these checks (``--only mutants -j 3``,
on release 1.1's RTL). It passed
in 784 s and drew the same 55 mutants as release 1.1. The table compares the two runs.

=============  ===========  ============  ===========  ============  =======  =======
Draw           Equivalent   Release 1.1   This branch  Caught (%)    Bar (%)  Verdict
=============  ===========  ============  ===========  ============  =======  =======
all modules    3            29 of 30      29 of 30     96.7          85       passed
control logic  2            16 of 20      18 of 20     80 to 90      70       passed
=============  ===========  ============  ===========  ============  =======  =======

The fct_force change was caught in reset_hclk and the ``clearing`` change in clock_stops. The
survivors are those traced in section 2:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 784 s
           note: survivor 5 (all): rtl/sync_bit.sv:16: u_access_handshake.u_dst_side.u_sync_far_answer.meta is never reset
           note: survivor 100 (control): rtl/handshake_side.sv:56: u_fifo_fct.u_handshake.u_dst_side.near_block stuck at 0
           note: survivor 109 (control): rtl/lookup.sv:145: the value after 'end else if (read_steps[2]) begin' stuck at 0 in 'request_issued <= 1'b1;', in the logic of u_core.u_lookup.request_issued

4 Table access wait states
==========================

The wait-state probe of section 2.2 found a discrepancy on the unmutated RTL. Section 5.1 of the
SPB Interface gave 9 or 10 wait states for an APID table access, which another phase between hclk
and clk_core can change by one. Under workload traffic, 4 of 300 reads took 12 wait states (at
41,370, 108,570, 114,395 and 135,795 ns, entries 0x94d4, 0x8bc0, 0x976c and 0x98b8 of the register
map). The cause is the start delay of up to three clk_core cycles that a lookup in flight gives a
waiting access (Specification, section 7.3), up to two hclk cycles, which the figure of the
Interface left out. The RTL follows the specification, so the Interface was corrected to 9 to 12
wait states, and no cell of the design changed.

The bench now judges the wait states of every OKAY transfer of its AHB task against the
Interface: none for ID, STATUS and CTRL, 6 to 8 for a core register and 8 to 13 for the table,
each bound widened by one for the phase (patch ``04_wait_states.patch``). Run ``packets`` reads
200 table entries while lookups run back to back. With the old upper bound of 11 the check failed
on the unmutated RTL, and with the corrected bound it passes:

.. code-block:: text

   BENCH FAIL 1 errors, first: AHB access 87dc took 12 wait states, not 8 to 11
   SUMMARY AHB transfers judged for wait states 385, most on the table 12

5 Not covered
=============

The survivors were applied by hand in the simulator of ``make bench`` and through the mutated
netlist in Verilator. The traces of section 2 cover the bench's own stimulus, and the arguments
for mutants 100 and 109 rest on the reading of the RTL given there.

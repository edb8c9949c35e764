===================================================================
Run 45: five defects of release 1.5 at the ports and on the lane
===================================================================

Directed tests at the ports of release 1.5 (release 1.4's RTL with ECO 2's patch) showed five
defects. This run merged ECO 2's patches into ``rtl/`` and ``tb/`` (commit fe0c0a8), mended each
defect at its cause and added a bench check for each that fails on release 1.5's RTL. The checks
were written from the documents by engineers who did not write the mends. The RTL is laid out
again from synthesis in run 46 and signed off in run 47.

1. Defects, mends and checks
============================

The table gives each defect, its cause, the mend and the bench check with the message that it
gave on release 1.5's RTL.

==========================  ==========================================================================
Defect                      Cause, mend, check
==========================  ==========================================================================
Port enables lost at a      The clk_core copy of CTRL (``u_state_ctrl``) was cleared by the core
core reset while hclk is    reset and loaded again only after the hclk side sampled CTRL, which needs
stopped at its pin          hclk edges at the pin. The copy now has a reset of its own that asserts
                            only while ``hresetn`` and ``rst_core_n`` are low together. Check in run
                            ``reset_hclk``: a core reset inside an hclk stop, hclk stopped at the pin
                            and then at 80 ns. Before: "core reset with hclk stopped at the pin: 0
                            of 4 packets offered at its end delivered", DISABLED 4.
``spwN_ready`` cleared      The ready flip-flops were cleared at once through a reset_sync of
asynchronously              ``rst_spw_n & rst_core_n``, and the fall reached the codec and the ingress
                            unit's queue by untimed paths. Both pins now pass a reset synchronizer
                            and a second synchronizer on the free-running clk_spw; ready falls at the
                            third clk_spw edge, and the spw and in-packet flag resets assert one
                            cycle later. Checks in ``reset_core`` and ``reset_spw``: a pin falls 0.7
                            periods after an edge, and every change of ready must come at an edge.
                            Before: "spw0_ready went to 0 14.0 ns after a rising edge of clk_spw, not
                            at one", ports 0 to 3, both pins.
ACK and NACK outside the    The receiver merged ACK and NACK into one expected number and a NACK
window start go-backs       toggle, which the transmitter judged once per sample of the receive-state
                            crossing. Every ACK and NACK now crosses in lane order through an 8-word
                            FIFO (``u_fifo_ack``) and is judged against the window that the words
                            before it left. Check in ``protocol``: 24 rounds of ACK a then NACK a to
                            a-4, or NACK a+9 to a+127 then ACK a. Before: 36 errors, first "far end:
                            frame seq 1 sent again after our ACK 2, asked for by no NACK or time-out
                            (ACK 2, then NACK 1)".
CUT_PKT misses resets       A flush set ``expect_cut`` for a port in any mode but idle and counted
                            only in write mode (cases A and B), and a second clk_spw reset cleared
                            the cut word of the first (case C). A flush now expects the cut word
                            only when it counted, and each ingress unit keeps a 2-bit cut number on
                            the in-packet flags' reset that every cut word carries; the lookup
                            counts each newer number once. Checks in ``reset_spw`` for cases A, B
                            and C. Before: "CUT_PKT[0] went up by 0, expected 1" (A and B, all four
                            ports), "went up by 1, expected 2" (C, both steps).
Closing beat carries        ``rp_vc`` was in the register group that the loss-of-signal pipeline
``rp_vc`` 0                 reset clears. It now has the reset of the open flag. Check in
                            ``reset_sfrx``: a frame on channel 3 cut after 30 words by a loss of
                            signal and by ``rst_sfrx_n``. Before: "loss of signal: the error beat
                            closing a cut return frame of VC 3 carries rp_vc 0", and the same for
                            the reset.
==========================  ==========================================================================

Existing checks that held the old rule of ``spwN_ready`` were brought to the new one: ready must be
0 from the third clk_spw edge after a pin falls, the spw domain leaves reset on the seventh edge,
and a reset counts against every packet with an N-Char taken up to the edge at which ready falls.
The ``reset_spw`` step meant to reset every port in mid-packet had waited on the positions of the
previous packets and reset the ports as the new packets began, which the old ready hid; it now
waits for 120 N-Chars of the new packets and reports a port that is not in mid-packet.

2. Results
==========

All twelve runs pass in Verilator (``signoff run --only bench``) and in the project's simulator
(``make bench``), and the simulator passed all twelve from a random start of the whole design
(``tools/bench.py --start 3``). Simulated time changed by less than 1 %: the new checks add about
65 us, and the runs whose random traffic moved behind them ended up to 36 us sooner. Sign-off's
figures moved as the table gives.

=====================  ===================  ===================
Figure                 Release 1.5's bench  This run
=====================  ===================  ===================
stress cycles          33,937               34,701
frame, FCT to grant    66, 9 cycles         66, 9 cycles
loss detected          13 cycles            13 cycles
=====================  ===================  ===================

Synthesis of the mended RTL (``make synth`` on commit af8cc57) gives 21,877 cells and 8,446
registers in 2,673,295 um2 against 20,589 cells, 8,277 registers and 2,665,277 um2 for release
1.5's RTL on commit fe0c0a8, with 0.37 ns to spare at 12.8 ns by its estimate against 0.14 ns.
Synthesized alone, the lane mend took about 210 cells and 125 registers and the cut numbers 174
cells and 35 registers; the rest of the 1,288 cells, small cells of 0.3 % more area, were not
traced. ``make gating-check`` found the transmitter's retransmit flag and FCT pointer in one
4-bit group on a shared term of their loads, which is waived with its reason.

The link model (``model/link.m``) now carries the ACK queue and judges each word in lane order; its
figures are in the Specification, section 5.6.

3. Not checked, and weaknesses
==============================

- The wall time of the twelve runs could not be read on an idle machine during this run: with the
  machine's other runs going it read 42 to 53 s for these benches and 40 to 54 s for release
  1.5's, side by side. Run 47 gives the figure of the release run.
- CUT_PKT is exact but for three windows that the Specification, section 3.4, lists: two
  ``rst_spw_n`` pulses within about five clk_spw edges count once, four or more resets in a row
  inside a packet before the lookup takes each cut word count modulo 4, and one case of a written
  packet with a clear flag followed by two more resets counts one fewer. The third was found by
  analysis and then seen once in simulation; none has a bench check.
- The ACK FIFO drops a word that finds it full, as a word lost on the lane. Its first drop came at
  word 9,859 of an unbroken run of ACK and NACK words at a clock offset of 156 ppm, and more than 8
  words during a stop of clk_sftx drop the rest. The bound of 8 clk_sftx cycles for an ACK or NACK
  to act was measured at 6 to 7 edges in zero-delay simulation; the eighth is reasoned, for a late
  synchronizer sample.
- The RTL engineers' own scratch checks (edge sweeps of the reset pins, 300 rounds of ACK and NACK
  pairs, 357 end-of-packet phases of the cut count) were run on uncommitted copies of the bench and
  are not in the project.

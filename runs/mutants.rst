=====================================
Mutants: better tests for survivors
=====================================

Sign-off's mutant check was run with ``--only mutants`` on the frozen RTL before and after two
rounds of directed checks in the bench. Every new check was seen to fail with its mutant and to
pass without it before it was kept. In the first round a build of the mutated netlist was used. In
the second the mutant build that sign-off makes (``mutants/bench0``) was built again with the new
bench and run with ``+signoff_mutant=N``, and the simulator's runs of ``make bench`` were repeated
on a hand-mutated copy of the RTL.

The counts are in the table. The round 2 figures come from run 13 of the run table, which took
567 s. Its only failing item was the pending row for this check, under which nothing failed any
more. The row was removed and the check run again, and it passed with the same counts in 550 s.
The three survivors of the control draw (numbered 100, 102 and 108 in that run) were not looked at.

=============  ===========================  ===========================  ===========================  ===  ============
Draw           Before                       After round 1                After round 2                Bar  Verdict
=============  ===========================  ===========================  ===========================  ===  ============
all modules    17 of 30 (2 equivalent)      25 of 30 (2 equivalent)      28 of 30 (2 equivalent)      26   passed
control logic  passed                       17 of 20 (2 equivalent)      17 of 20 (2 equivalent)      14   passed
=============  ===========================  ===========================  ===========================  ===  ============

1 Checks added
==============

The checks that caught the eleven mutants are listed below.

===  ====================================================  ==========================================
No.  Mutant                                                Check added (run)
===  ====================================================  ==========================================
2    lookup write-back history, one APID bit inverted      four APIDs one bit apart, back to back from
                                                           all ports (packets)
7    ingress short-packet limit stuck at 0                 a 0x07FE length field, then a 5-byte packet
                                                           (packets)
9    AHB slave next-state bit stuck at 0                   unlisted local addresses and wrong sizes
                                                           answer ERROR without wait (reset_hclk)
11   waiting FCT never offered to the FCT FIFO             72 FCTs back to back with clk_core 25% slow
                                                           and no refresh, every CREDIT_LIMIT then
                                                           equal to the last limit sent (fct)
17   APID table read capture, one bit inverted             patterns written and read back in both
                                                           macros (reset_hclk)
19   test_mode stuck at 0 in the sfrx reset synchronizer   test-mode phase with every reset pin pulsed
                                                           under load (clock_stops)
25   abort of a flushed port in write mode, in lookup      one 64-byte packet per port on the same
                                                           channel after the flush of all four ports
                                                           mid-packet, each delivered whole
                                                           (reset_spw)
26   echo-sent flag set without an LRST                    far-end check of the link-reset word order,
                                                           with a new far period that reaches the
                                                           transmitter during a clk_sftx stop
                                                           (protocol)
28   8b/10b decoder code-error term stuck at 0             a D17.7 code error at each byte position of
                                                           a return frame (link_errors)
29   scheduler grant tracking inverted                     one frame per +1 FCT at zero credit (fct)
30   transmitter frame-waiting flag stuck at 0             control words between frames counted while
                                                           frames wait (fct)
===  ====================================================  ==========================================

2 Round 2 survivors
===================

2.1 Mutant 25
-------------

The mutant compares the port mode with IDLE instead of WRITE where a flush aborts the channel
buffer. A flushed port in write mode then leaves its written words in the buffer, and a flushed idle
port aborts the channel that it last wrote. Traces of the buffer pointers were read side by side in
the unmutated and mutated RTL of the reset_spw run, in the simulator of ``make bench``. In the round
with every port mid-packet, the unmutated RTL aborted channels 0 to 3 at 161.44 us, and the mutant
aborted none, so 28 to 30 words stayed above the commit pointer of each channel. No channel was
written again before the end of the run, because each source still offered the remaining 900 bytes
of its 1024-byte packet (about 18 us at 50 MHz), which the ingress unit dropped, and the run drained
after 15 us. The stale words therefore never reached the lane. The earlier rounds only differed
where an idle port's last channel was the channel being flushed, which aborted it anyway.

The run now waits for the sources and sends one packet per port on the same channel. With the
mutant the first of them is delivered behind the stale words:

::

  ERROR 175094.5 ns: VC 2 delivered APID 1001 sequence 1201 with 298 bytes, not as sent (1024 bytes)
  ERROR 295945.4 ns: APID 171 sequence 200 from port 0 never delivered

2.2 Mutant 11
-------------

The mutant never offers an FCT that waits in the receiver's per-channel register, so the register's
limit is lost. The register is filled only when an FCT meets a full FCT FIFO. The Specification,
section 6.4, gives 9 to 10 cycles before the writer sees a freed entry, which would let a burst of
more than eight FCTs fill the FIFO. At the clocks of the clock table the writer saw at most five of
the eight entries in use before a push, even during 72 FCTs back to back at eight phases of the
recovered clock, so no FCT ever waited in any run. A transmit lane reset does not fill the register
either, because the link reset also closes the receive side until 256 clean clk_sfrx edges have
passed, and FCTs sent meanwhile are not decoded.

The fct run therefore repeats a 72-FCT burst with clk_core 25% slower than clk_sfrx, which lies
outside the clock table, with the far end's refresh off. Thirteen FCTs then waited in the unmutated
RTL and two were offered from the register after the burst. The mutant loses those two:

::

  ERROR 418320.4 ns: CREDIT_LIMIT[0] reads 25 after FCTs into a full FIFO, the last one gave 26
  ERROR 419470.4 ns: CREDIT_LIMIT[5] reads 25 after FCTs into a full FIFO, the last one gave 26

2.3 Mutant 26
-------------

The mutant sets the transmitter's echo-sent flag in every RESET cycle in which the receiver is
valid and the far end's period is unchanged, whether or not an LRST is sent. In RESET an LRST is
sent in every cycle except while a stop of clk_sftx drains the transmitter, so the two differ only
when a new far period arrives during that drain. The unmutated RTL then sends one LRST with the new
period after the restart and goes UP, as the Specification, section 5.5, requires. The mutant can
go UP in the drain itself and never sends that LRST.

The far end now checks the block's words against section 5.5 as they arrive. The rules are the
quiet time of 512 cycles after the sftx reset, one period for each run of LRSTs with the up bit
clear, the opposite period on each return from UP, an LRST that echoes the far end's current
period before the first word of UP, and an echo of the block's period sent by the far end before
that word. The protocol run adds sixteen trials. In each, the block waits in RESET for an echo that
the lane lost, the far end starts a new period whose first LRST also carries the echo, and a stop
of clk_sftx follows 0 to 15 cycles later. With the mutant five trials fail in both simulators:

::

  ERROR 206940.9 ns: far end: block went UP (word 3c) after LRSTs that echo 0, our period is 1

2.4 Mutants 1 and 4
-------------------

Mutant 1 inverts ``sfrx_sync_n`` in the sfrx gate enable. The gate is then closed during the sfrx
reset, whose flip-flops clear asynchronously, and open during the 256-edge recovery after a reset or
a loss of signal, while the decode pipeline is still held in reset. The far end's traces
(``+trace``) of the reset_sfrx, protocol and clock_stops runs on a hand-mutated copy do differ. The
receive-state crossing runs during the recovery, so the transmitter learns its receiver's first
fence about three cycles earlier, and the echo in the block's LRSTs changes three words sooner (at
6,902 ns against 6,940 ns after power-up). Every word sent still follows section 5.5, and no figure
of the specification bounds that delay to the cycle. A check would have to pin the cycle of a
handshake word, which tests this implementation and not the specification, so mutant 1 stays argued
unobservable against the specification.

Mutant 4 removes the reset of the first stage of the synchronizer by which the clk_core side of the
AHB access handshake sees the hclk side's answer. After a core reset the handshake then completes
one clk_core cycle earlier. A probe run, not kept in the bench, of core-register reads at hclk edges
6 to 12 after the rise of ``rst_core_n``, at twelve release phases, gave the first OKAY at edge 10
(edge 9 at one phase) without the mutant and at edge 9 for eight of the twelve phases with it. The
SPB Interface, section 9.3, gives the first OKAY at hclk edge 9 or 10, so both meet it, and mutant 4
stays argued unobservable at the ports.

3 Open items
============

One weakness was seen on the unmutated RTL. While frames wait, the transmitter sends two FCT words
in one gap between frames, twice after each 1,024-cycle refresh, where the specification allows one
ACK or NACK and one FCT. The bench checks only the total of two control words a gap, which the RTL
meets, so this stands as a listed miss against the specification.

While the trials for mutant 26 were built, one variant asked for the clk_sftx stop 0 to 7 cycles
after a new far period while the link was UP under traffic. At one lead the far end reported a
disparity error on the IDLE symbol ``555555557c`` at 185,526 ns, without any mutant. The likely
cause is that the transmitter left UP during the drain with a frame open, which was then followed by
IDLE words and the stopped clock instead of an LRST. The far end drops a repeated symbol only
between frames, so the error may come from the model, but section 5.2 allows IDLE inside a frame
only after a core reset. This was not investigated further, and the variant is not part of the
bench.

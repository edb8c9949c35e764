===================================================
Run 35: open packet after lane resets in traffic
===================================================

A trial of the reset_sftx run placed its four one-cycle transmit lane resets in traffic, with the
two longer resets of the run left out and the drain moved after the four resets. It failed on the
unmodified RTL with ``far end: VC 5 holds 256 bytes of a packet never ended``. This run traced the
error to the testbench and changed how the end of a run judges open packets. Only the testbench was
run, in the simulator of ``make bench`` and in the Verilator build of sign-off's bench. No RTL was
changed.

1 Probe
=======

The trial's bench file was run with the committed RTL in the same way as ``make bench`` runs
reset_sftx (random start, seed 4), and it failed at 80,770.4 ns with the same error and the same
summary lines as the first trial. Monitors of the scheduler, the transmitter and the scoreboard
were then added to a copy of it in the build folder. The packet that the far end held open is APID
420, sequence 502, of 403 bytes (101 lane words). The trace around it reads as follows (columns
shortened):

::

  55935.4  rst_sftx_n falls, rises at 55948.2 (12.8 ns), lead 4
  58745.1  packet started apid 420 seq 502 port 0 vc 5 bytes 403
  62620.9  far end: fence 6, block period 1 echo 1
  62801.5  far end: link up (period 0, block period 1)
  62995.4  drain starts
  77395.4  drain ends, VC 5 open 0 bytes
  77996.8  sched grant ch 5 desc_words 101
  78828.8  sched frame end ch 5 packet_left 38
  78841.6  sched grant ch 5 rem 37
  79328.0  sched frame end ch 5 packet_left 1 end_now 1
  80259.3  far end: frame seq 36 VC 5, 64 words, first 01a4c1f6
  80770.4  ERROR far end: VC 5 holds 256 bytes of a packet never ended

The packet entered the block after the last lane reset and before the far end fenced for it. The
fence counts as a disruption of every port, so the scoreboard treats the packet as one that a
reset may have lost, and the drain does not wait for it. The drain ended at 77,395.4 ns with
other packets still in the channel buffers. The scheduler granted the packet 0.6 us later and sent
both of its frames whole in the new period. The lane was busy at one word per clk_sftx cycle, and
the far end took the first frame (64 words, no end marker) 511 ns before the run ended. A second
copy held the run open after its last check. It shows the closing frame:

::

  80771.3  far end: frame seq 37 VC 5 word 36: 49648af7 k 1000

That frame ends in EOP and arrived 0.9 ns after the check. The packet was then delivered with the
bytes as sent, and the summary counts 41 packets delivered, 2 cut and 5 lost of 48 started.

2 Cause
=======

The error is a fault of the testbench. The Specification, sections 3.4 and 5.5, requires the
scheduler to drop after a link reset only the unsent rest of a packet that it has already started
on the lane. This packet had not started, so the block must send it whole in the new period, and
it did. No cut packet was left unclosed, because the far end ended each partial packet at its own
fence (2 cut, 0 EEPs from the block), and every one of the four handshakes ended (fences 3 to 6,
each followed by link up). The pulses also meet the SPB Integration Notes, section 1.2: each
holds ``rst_sftx_n`` low for 12.8 ns, exactly one clk_sftx period, which is the minimum.

The drain waits only for packets that no reset exempted, and the run can end while an exempted
packet is still in the block or on the lane. The check of open packets at the end of the run then
judges a packet that is still arriving. The committed run never met this, because its four resets
follow a drain with no traffic.

3 Fix
=====

Before it judges the far end, the end of every run now waits while any channel of the far end holds
an open packet, for up to 20 us in steps of 200 ns. A run in which no packet is open ends as before,
so passing runs take no longer. A packet that never ends still fails, 20 us later. No RTL change is
needed, so no candidate fix of the design is counted.

The table gives the runs, all on the unmodified RTL.

===========================================  ==========================================================
Run                                          Result
===========================================  ==========================================================
Trial in traffic, bench before the fix       FAIL at 80,770.4 ns, VC 5 holds 256 bytes
Trial in traffic, bench with the fix         PASS, 41 delivered, 2 cut, 5 lost of 48
Trial with an open packet forced at its end  FAIL at 105,770.4 ns, VC 2 holds 12 bytes (20 us later)
``make bench``, with the fix                 12 of 12 runs pass, 36.9 s
Sign-off's bench, with the fix               19 of 19 items pass in 736 s, runs 31.4 s in sum
===========================================  ==========================================================

The bad input of the third row set ``packet_length`` of VC 2 in the far end to 12 at 5 us after the
trial's last check, with the lane idle. Sign-off's bench was run as
``signoff run signoff/spb.toml --only bench -j 4 --out build/signoff_bench``, and its twelve Verilator
runs stay below the limit of 40 s.

4 Not covered
=============

- The trial in traffic stays outside the committed bench, and only seed 4 was run.
- The drain still ends without the packets that a reset exempted, so a packet that the block
  holds but has not started on the lane when the run ends is not judged.
- The monitors of the trace were in a copy of the bench in the build folder and are not kept.

=========================================================================
Run 50: mixed beats at the return-frame ports after a reset of clk_sfrx
=========================================================================

Release 1.7 moved the ``rp_*`` registers to the free-running clk_sfrx without reset, so that a beat
no longer vanished between two edges. Their inputs still came straight from flip-flops that the
sfrx reset and the loss-of-signal pipeline reset clear asynchronously (``held_valid``,
``in_frame``, ``frame_bad``, ``frame_first``, ``crc`` and the sequence state). A reset that fell
inside the setup window of a clk_sfrx edge changed those inputs on paths of different delay, and
each port register took its own mix of the old and the new beat. RTL simulation cannot show it.
This run adds a gate-level test that does, mends the receiver, and lays the result out from
synthesis with release 1.7's floorplan, pin order, power grid, clock-tree plans and spare plan.
The mend adds 136 registers and the spare plan holds no flip-flops, so no ECO could carry it. The
layout is signed off in run 51.

1. Test
=======

``make rp-timing`` synthesizes ``sf_rx`` alone to the kit's cells, gives every gate instance a
delay of 50 to 250 ps and every flip-flop 200 to 350 ps from clock or clear to output, drawn from
each of four seeds, and models the clock gates without delay. A testbench brings the link up, sends
a three-word return frame, first without a reset to find edge K (the edge that presents the frame's
last beat), then with the sfrx and pipeline resets together, or the pipeline reset alone, falling
at every 20 ps over the two periods around K and every 0.4 ns elsewhere. A good frame and one with
a CRC error are sent. Every beat is judged against the SPB Interface, section 4, and with the
pipeline reset alone the acknowledged sequence is judged against the good ``rp_eof`` beats. The
table gives the results on both RTL versions.

==================  ===================================================================
RTL                 ``make rp-timing``
==================  ===================================================================
Release 1.7         FAIL, 508 of 22,048 trials, every seed, both resets, both frames
This run            PASS, 22,048 trials, 0 failed, 122 s
==================  ===================================================================

Lines from the failing run on release 1.7's RTL (D is the time from the reset to edge K)::

  FAIL seed 1 both crc D 0.500 ns, after edge K+0: beat is neither word 2 (090a0b0c) of the frame
       nor a closing beat; rp_valid 1 rp_sof 0 rp_eof 1 rp_error 0 rp_data 090a0b0c rp_k 0 rp_vc 1
  FAIL seed 2 pipe crc D 0.560 ns, after edge K+0: rp_error without rp_eof; rp_valid 1 rp_sof 0
       rp_eof 0 rp_error 1 rp_data 090a0b0c rp_k 0 rp_vc 0

The first is a frame with a CRC error that ends with ``rp_eof`` and no ``rp_error``. The failing
windows lay 0.34 to 1.16 ns before edge K, depending on the seed, with single coarse steps also
failing before edges K-1 and K-2.

2. Mend
=======

The beat now passes three output stages on the free-running clk_sfrx before the port registers,
all without reset. A two-flip-flop synchronizer of the sfrx and pipeline resets on the same clock
stops the last stage. A value that a reset may have touched is captured in the first stage at the
earliest at the edge before the one at which the synchronizer's first flip-flop is certain to see
the reset, so the synchronizer's output is certain to be 0 before that value reaches the port
registers. Beats captured before the reset still leave the ports, and ``rp_valid`` is 0 from the
fourth edge after a reset at the latest. Return frames leave the ports three edges later than in
release 1.7. The closing error beat of a frame left open comes as the synchronized reset returns,
at the third edge after the pipeline reset is released.

The acknowledge follows the ports. A frame is committed at the edge that transfers its good
``rp_eof`` beat, where ``ret_ack_seq`` counts up by one and the channel's limit follows ``rp_vc``.
The expected sequence counts each accepted frame at once, so the next EDF, three words later at
the least, is judged against it, and the pipeline restart sets it back to ``ret_ack_seq + 1``, so
that a frame that the reset kept from the ports is taken when the far end resends it. Each beat
carries the fence count of its frame, and a frame that ended before a fence is not acknowledged in
the new period. The bench's two checks of ``rp_valid`` during an sfrx reset now judge from the
fourth rising edge after the pin falls, and all twelve bench runs pass.

3. Layout
=========

The first layout of the mend failed the clock check at ss::

  CLOCK TREE FAIL ss clk_sfrx: skew 1.300 ns over 0.6 ns, u_fifo_ack.u_sync_rd_gray.meta[0]$_DFF_PP0_/CLK
  to u_fifo_fct.g_write_direct.room$_DFF_PP0_/CLK

The output stages put about 200 free-running registers on the clk_sfrx pin's net, more than the
loads of the root gate's own net, and the flow took a gate as the root only when its net had more
loads than the pin's. The designed tree was built from the pin with the gated domain behind one
sink (insertion 2.991 ns). The flow now counts the registers behind each net, through the gates
below it, and finds the root gate again. The second layout is the one of the table.

=========================  ==================================  ==================================
Figure                     Release 1.7 (run 49, sign-off)      This run (flow reports)
=========================  ==================================  ==================================
Cells after synthesis      21,549, 8,598 registers             21,898, 8,734 registers
Worst setup at ss          +3.662 ns                           +3.81 ns (finish stage)
Worst hold at ff           +0.079 (func), +0.110 ns (shift)    +0.079 (func), +0.095 ns (shift)
clk_sfrx insertion at ss   2.347 ns                            2.417 ns, skew 0.351 ns
Overflow, router DRC       0, 0                                0, 0
Gating measure             5,958 of 6,070 bits, 349 gates      5,947 of 6,063 bits, 349 gates
=========================  ==================================  ==================================

The gating waiver of the transmitter's retransmit flag and FCT pointer matched no ungated group in
this synthesis and left the list. A partial sign-off run on the first layout (crossings,
electrical, slack and clocks) passed with setup +3.493 ns and hold +0.082 ns; it was not repeated
on the second, whose sign-off is run 51. The area and the placed cell count of this run were not
read.

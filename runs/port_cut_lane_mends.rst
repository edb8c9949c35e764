============================================================================
Run 48: four defects of release 1.6 at the ports, in CUT_PKT and on the lane
============================================================================

Directed tests at the ports of release 1.6 (commit af8cc57) showed four defects. This run mended
each at its cause, added a bench check for each that fails on release 1.6's RTL, and laid the
merged RTL out from synthesis once with release 1.6's flow (commit 6f66035). The checks were
written from the documents by an engineer who did not write the mends. The layout is signed off in
run 49.

1. Defects, mends and checks
============================

The table gives each defect, its cause, the mend and the bench check with the message that it
gave on release 1.6's RTL.

==========================  ==========================================================================
Defect                      Cause, mend, check
==========================  ==========================================================================
``rp_*`` cleared between    The port registers were on the loss-of-signal pipeline reset, which
clk_sfrx edges              ``rst_sfrx_n``, the link reset (so also ``rst_sftx_n``) and a loss declared
                            in clk_core assert at once. They now run on the free-running clk_sfrx
                            with no asynchronous reset and take their idle beat from the pipeline
                            at the next edge. The open flag and ``rp_vc`` clear at an edge through a
                            second synchronizer, the closing beat of a cut frame comes from a
                            one-cycle restart flag of the loss-of-signal monitor, and the root gate
                            stays open while ``rp_valid`` is 1, so the edge that transfers a beat
                            after a loss also commits its frame. Check in every run: an ``rp_*``
                            change more than 2.5 ns after a clk_sfrx edge with the clock running,
                            and a directed step in ``reset_sfrx`` with the pin 3.0 to 12.5 ns after
                            the edge of an ``rp_eof`` beat. Before: "rp_* changed 6.4 ns after a
                            rising edge of clk_sfrx, not at one", in ``reset_sfrx``, ``reset_sftx``
                            and ``protocol``.
Core reset with only the    The core reset reaches the ingress unit two edges after the pin, and the
EOP to come drops the       unit took the EOP from its queue in between, so the packet looked closed
packet uncounted            when the flush came. The unit now keeps a flag for an EOP or EEP taken
                            from the queue that was taken at the port on the edge before, and a core
                            reset counts the packet when that flag or the in-packet flag is set.
                            Check at the end of ``reset_core``: 1 to 4 N-Chars of a 200-byte packet
                            to come at three phases. Before: "core reset 0.10 periods after a
                            clk_spw edge, 1 N-Chars of a 200-byte packet to come: CUT_PKT[0] reads 0
                            after the reset, expected 1", at every phase.
CUT_PKT misses the fourth   The 2-bit cut number wrapped, and the lookup guessed whether the first
spw reset in one packet     new number after a flush that removed a written part was that flush's
and later ones              own reset. The cut number, the cut word's field and the lookup's copy
                            are 16 bits, as CUT_PKT. The lookup no longer counts flushes. It toggles
                            a flag of the port at each flush that removes a written part, and the
                            unit samples it through a synchronizer as its FIFO restarts and adds
                            one unless its own flag already counted that reset. Check at the end of
                            ``reset_spw``: 2 to 6 pulses of 25 ns, 150 ns apart, inside one packet,
                            and a written packet with a clear flag followed by two resets. Before:
                            "4 spw resets 150 ns apart in one packet: CUT_PKT[0] went up by 1,
                            expected 4" (5 gave 1, 6 gave 2), and "went up by 2, expected 3".
33-byte packets with an     A frame start needed the base of the window to be fresh, so each ACK
ACK and an FCT in each      that moved the base held frame starts for two cycles, which fell on the
gap lose a lane cycle       SDF slot with the ACK FIFO's fixed delay. A new frame no longer waits
                            for the base, because no ACK reaches past it, and a frame sent again
                            still does. An assertion judges every SDF against the base with the
                            move being applied. Check at the end of ``protocol``, with a lane delay
                            of two cycles each way added to the far-end model. Before: "lane rate:
                            14.00 lane cycles a 33-byte packet with an ACK and an FCT in each gap,
                            more than 13". After: 13.29 cycles, the ports' own rate.
==========================  ==========================================================================

Three gaps of the same causes were closed with the CUT_PKT mend. A reset of clk_spw also counts an
EOP or EEP taken in its window, the core reset's synchronizer in clk_spw is no longer cleared by the
spw reset, and the drain of a clk_spw stop waits one more edge when an end marker was taken at the
edge at which ``spwN_ready`` fell. The Specification, section 3.4, now defines when two pulses of
``rst_core_n`` are one reset, as it does for ``rst_spw_n``.

One existing check was brought to the new port rule: the one-cycle ``rst_sfrx_n`` step judged
``rp_valid`` at 0 before the first clk_sfrx edge after the pin fell, and now judges it from that
edge on. A case in ``protocol`` holds ACKs at 24 points of a go-back, so that the new SDF assertion
sees ACKs that overtake frames sent again. Mutated copies of the transmitter without the hold of a
frame sent again failed it with 4 and 6 assertion errors.

2. Layout
=========

The merged RTL (commit 6f66035) was laid out from synthesis with ``make gds views THREADS=8`` in 8.5
minutes, and read by the flow's own checks (``make backend-checks``, 9 passed) and by a partial
sign-off run (structure, crossings, antenna, electrical, slack, corners, constrained, clocks, sdc
and exceptions, all passed). The crossings check first failed on the lookup's four abort toggles,
which had no entry in the sign-off description, and passed with one.

=====================================  ======================  ======================
Figure                                 Run 48                  Release 1.6 (run 47)
=====================================  ======================  ======================
setup, func, ss (sign-off)             +3.662 ns               +3.947 ns
hold, ff (sign-off)                    +0.079 ns               +0.070 ns
clock gating coverage (own)            5,958 of 6,070 bits,    5,877 of 5,993 bits,
                                       349 gates               343 gates
clock-gate table (own)                 698 samples, 181 cells  683 samples
scan chains                            1,077 to 1,078 flops    1,058 to 1,059 flops
=====================================  ======================  ======================

The gating waivers follow synthesis: the ACK FIFO's write count is gated in this netlist and left
the list, and the transmitter's retransmit flag with the FCT pointer stays.

3. Not checked
==============

- The port-rate half of the lane check passes on release 1.6's RTL too, because its 10 us window
  does not fill the descriptors. The report's 0.959 N-Chars a cycle was not reproduced.
- The written-packet case of the CUT_PKT check fails on release 1.6's RTL only because its second
  reset comes early in the cycle. With the reset at 0.6 of the period the old lookup counted 3.
- The ``rp_*`` monitor cannot tell a change within 2.5 ns of an edge from the edge's own, so the
  directed trials start 3.0 ns after the edge.
- ``check_cut_counters`` still accepts 0 or 1 for a port that the bench does not mark as inside a
  packet.
- A core reset whose flush reaches the unit one edge before the core's reset state was not
  simulated.

=====================
SPB Integration Notes
=====================

The SPB is delivered as one hard block, ``spb``, with five clocks, five active-low resets and a
clock-stop handshake for three of its clocks. The ports are specified in the SPB Interface document.


1 Reset and clock-stop protocol
===============================

1.1 Power-up
------------

All reset pins must be low while the supplies and clocks come up. clk_core must run before any reset
is released, and it must never stop while the block is in use, because it has no root gate and
carries the loss-of-signal monitor and the link reset. The resets may then be released in any order.
Each domain leaves reset on the third rising edge of its clock after its pin rises, and each
crossing opens when both of its sides are up. The lane starts with the link-reset handshake once
both lane directions are out of reset and the receive signal is present.

The APID table is held in SRAM and has no defined content after power-up, and CTRL disables every
port after its reset. Software must write each entry that packets can reach and then enable the
ports in CTRL. An hclk reset clears CTRL again, so software must enable the ports after each hclk
reset.

1.2 Resets in operation
-----------------------

Any reset may be asserted at any time, in mid-traffic included, and the effect of each is given in
the SPB Specification, section 3.3. Each reset pin must stay low for at least one period of its own
domain's clock, as the SPB Specification, section 3.1, derives: ``rst_core_n`` 12.8 ns (clk_core),
``rst_sftx_n`` 12.8 ns (clk_sftx), ``rst_sfrx_n`` 12.8 ns (clk_sfrx), ``rst_spw_n`` 20 ns (clk_spw)
and ``hresetn`` 25 ns (hclk). No clock edge needs to fall inside the pulse, and a longer pulse has
no upper limit. A core reset does not cut the lane. A reset of
either lane direction restarts the lane through the link-reset handshake. The chip must observe one
rule. When ``rst_spw_n`` and ``rst_core_n`` are asserted together, the SpaceWire codecs must be
reset with them or hold no packet open, because that combination clears the in-packet flags that
drop the rest of an interrupted packet.

1.3 Clock stop
--------------

clk_spw, clk_sftx and hclk are stopped by a four-phase handshake on ``pm_stop_req`` and
``pm_stop_ack`` (bit 0 clk_spw, bit 1 clk_sftx, bit 2 hclk), in these steps:

1. Raise ``pm_stop_req[i]`` and keep it high.
2. Wait for ``pm_stop_ack[i]`` to rise. The domain has then drained and its root gate is closed.
3. The clock at the pin may now be stopped or changed.
4. Run the clock cleanly at the pin, then lower ``pm_stop_req[i]``.
5. Wait for ``pm_stop_ack[i]`` to fall before a new request.

The time to drain depends on traffic. clk_spw drains within a few cycles. clk_sftx drains when the
frames queued have been sent and acknowledged, or at the next frame boundary while loss of signal is
declared. hclk drains when the transfer in progress and any core access are complete. A stop of
clk_sftx therefore takes up to the time of the queued frames and one round trip of the lane.

From the request until the acknowledge falls, each AHB transfer to the block gets an ERROR response.
While clk_sftx is stopped, ``sf_tx_symbol`` holds its last IDLE symbol, and the lane must be ignored
while ``pm_stop_ack[1]`` is 1. While clk_spw is stopped, ``spwN_ready`` is 0 and the codecs hold
their data. A packet that was in progress stays open across the stop, and its channel takes no
packet from another port until the restart.

1.4 Lane and return path
------------------------

The far end of the lane must follow the link protocol of the SPB Specification, section 5, including
the link-reset handshake. Its control-word codes are the project's own. The SerDes must deliver
received symbols aligned to character 0 of the word. The return-path block must take a word in every
cycle in which ``rp_valid`` is 1, and it must discard each frame that ends with ``rp_error``.
``rp_k`` marks the K characters (EOP, EEP and FILL) in the words of a frame.

1.5 Loss of signal
------------------

clk_sfrx needs no request. The SerDes may stop the recovered clock at any time. The block declares
loss within 16 clk_core cycles, closes the clk_sfrx root gate, and resumes after 256 clean clk_sfrx
edges, about 263 edges after the clock returns. A reset of either lane direction closes the receive
side in the same way, for about 267 clk_sfrx edges after the pin rises.

1.6 Test mode
-------------

``test_mode`` must be 0 in functional operation. In shift mode ``test_mode`` and ``scan_en`` are 1,
one 20 MHz test clock drives all five clock pins, and the reset pins have no effect.


2 Hand-off views
================

The views are built from the routed design by ``make views``, which also runs ``make gds``. The
table lists them.

+---------+----------------------------------------+-----------------------------------------------+
| View    | File                                   | Content                                       |
+=========+========================================+===============================================+
| GDS     | ``spb.gds``                            | layout of the block, with the kit's cell and  |
|         |                                        | SRAM layouts merged                           |
+---------+----------------------------------------+-----------------------------------------------+
| LEF     | ``spb.lef``                            | abstract with pins, obstructions and the met5 |
|         |                                        | supply pins                                   |
+---------+----------------------------------------+-----------------------------------------------+
| Liberty | ``spb_ss_100C_1v60.lib``,              | timing views at the slow, typical and fast    |
|         | ``spb_tt_025C_1v80.lib``,              | corners                                       |
|         | ``spb_ff_n40C_1v95.lib``               |                                               |
+---------+----------------------------------------+-----------------------------------------------+
| SPEF    | ``spb_ss_100C_1v60.spef``,             | extracted parasitics at each corner           |
|         | ``spb_tt_025C_1v80.spef``,             |                                               |
|         | ``spb_ff_n40C_1v95.spef``              |                                               |
+---------+----------------------------------------+-----------------------------------------------+
| netlist | ``spb.v``                              | Verilog netlist of the routed block           |
+---------+----------------------------------------+-----------------------------------------------+
| SDC     | ``constraints/``                       | constraints of the functional and shift modes |
+---------+----------------------------------------+-----------------------------------------------+

The SRAM macros have a typical view only, so the slow and fast Liberty views rest on their typical
timing.

3 Timing at the ports
=====================

The input and output delays of the SPB Interface, section 1, are the budgets of the block's
neighbours. They count from the mean arrival of the clock at the block's registers, and the minimum
delays are 0 ns, so data that changes at the clock edge is safe for hold. The chip must balance its
clock to each domain against the block's insertion delay, which is at most 3.5 ns, or 3.0 ns for
clk_sftx and clk_sfrx as the PHY budget assumes. The asynchronous pins (resets and stop handshake)
need no phase relation to any clock, and each reaches its first flip-flop within 12.8 ns.

Each port is timed with a ``sky130_fd_sc_hd__buf_4`` driver and a 10 fF load. The chip must not
drive an input more weakly or load an output more heavily.


4 Placement and supplies
========================

4.1 Pins
--------

The block is a 3:2 rectangle with its long sides north and south. The SpaceWire ports and
``clk_spw`` are on the west edge. The SerDes symbols, the return frames, ``clk_sftx`` and
``clk_sfrx`` are on the east edge. The AHB-Lite slave, ``clk_core``, ``hclk``, the stop handshake
and the test pins are on the south edge. The north edge has no pins.

4.2 Supplies
------------

Signals use met1 to met4, and met5 is left to the chip's grid. The block's supply pins are VPWR and
VGND straps on met5, 3.2 um wide, that run from east to west across the whole block. A strap of each
rail lies every 60 um, and VGND and VPWR alternate 30 um apart. The chip's core ring must meet every
strap at both the west and the east edge of the block, which are the points where the block's static
IR drop is measured. The block keeps its drop within 3% of the supply on each rail from these
points, with 5 mW for each SRAM. The drop of the chip's grid up to these points adds to it, so the
chip's own budget must leave room for the block's 3%.

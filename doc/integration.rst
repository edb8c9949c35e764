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
Each domain leaves reset on the third rising edge of its clock after its pin rises, the spw domain
on the seventh, and each crossing opens when both of its sides are up. The lane starts with the
link-reset handshake once both lane directions are out of reset and the receive signal is present.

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
either lane direction restarts the lane through the link-reset handshake. The chip must observe two
rules. When ``rst_spw_n`` and ``rst_core_n`` are asserted together, the SpaceWire codecs must be
reset with them or hold no packet open, because that combination clears the in-packet flags that
drop the rest of an interrupted packet. When ``rst_sfrx_n`` and ``rst_core_n`` are asserted
together, a return frame open at the ``rp_*`` ports gets no closing beat, so the return-path block
must be reset with them or drop an open frame at the next ``rp_sof``.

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
while ``pm_stop_ack[1]`` is 1. No frame is open on the lane when the acknowledge rises, also when a
link reset meets the drain, because the frame is first cut by an LRST. A link reset, an sfrx reset
or a loss of signal during the stop acts on the lane only after the restart. An sftx reset during
the stop lowers the acknowledge while it is asserted, and the lane then carries IDLE words until
the acknowledge rises again. While clk_spw is stopped, ``spwN_ready`` is 0 and the codecs hold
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
edges, about 263 edges after the clock returns. The ``rp_*`` ports hold their last beat while the
clock is stopped, and the return-path block takes it at the first edge after the clock returns, as
at any other edge. Beats that the block took before a loss or a reset of either lane direction can
still come at the next three clk_sfrx edges, and the return-path block takes them as any other beat
(SPB Interface, section 4). A reset of either lane direction closes the receive side in the same
way, for about 267 clk_sfrx edges after the pin rises.

1.6 Test mode
-------------

``test_mode`` must be 0 in functional operation. In shift mode ``test_mode`` and ``scan_en`` are 1,
one 20 MHz test clock drives all five clock pins, and the reset pins have no effect.


2 Hand-off views
================

2.1 Files
---------

The views are written from the routed design by ``make views``, which also runs ``make gds``, into
``build/spb/views_out/``. The table lists them.

+---------+----------------------------------------+-----------------------------------------------+
| View    | File                                   | Content                                       |
+=========+========================================+===============================================+
| GDS     | ``spb.gds``                            | layout of the block, with the kit's cell and  |
|         |                                        | SRAM layouts merged                           |
+---------+----------------------------------------+-----------------------------------------------+
| LEF     | ``spb.lef``                            | abstract with pins, obstructions and the met5 |
|         |                                        | supply pins                                   |
+---------+----------------------------------------+-----------------------------------------------+
| Liberty | ``spb_ss_100C_1v60.lib``,              | timing models at the slow, typical and fast   |
|         | ``spb_tt_025C_1v80.lib``,              | corners, each written in a session of its own |
|         | ``spb_ff_n40C_1v95.lib``               |                                               |
+---------+----------------------------------------+-----------------------------------------------+
| SPEF    | ``spb_ss_100C_1v60.spef``,             | extracted parasitics at each corner           |
|         | ``spb_tt_025C_1v80.spef``,             |                                               |
|         | ``spb_ff_n40C_1v95.spef``              |                                               |
+---------+----------------------------------------+-----------------------------------------------+
| netlist | ``spb.v``                              | Verilog netlist of the routed block           |
+---------+----------------------------------------+-----------------------------------------------+
| SDC     | ``spb_func.sdc``, ``spb_shift.sdc``    | constraints of the functional and shift modes |
+---------+----------------------------------------+-----------------------------------------------+
| notes   | ``README``                             | the list of views and the figures that are    |
|         |                                        | estimates                                     |
+---------+----------------------------------------+-----------------------------------------------+

The SDC files are written from the project's constraints, which remain their source, with every
port, pin, cell and clock named in full. They need no procedure or file outside the views. Their
port delays name a register clock pin (``-reference_pin``), the one nearest the mean clock arrival
at the ss, tt and ff corners (section 3.4). The header of each file gives what ``check_setup`` reports on it: in
functional mode, the stop acknowledges and scan outputs have a delay bound instead of an output
delay, and the unread AHB inputs end at no register.

The Liberty models leave out exceptions given with ``-to``. The stop acknowledges and scan outputs
therefore appear there as clock-to-output arcs, and the chip must apply the 12.8 ns bound of
section 3.1 to them itself.

2.2 Estimates
-------------

The SRAM macros have a typical view only, which every corner reads with a derate of 0.90 early and
1.10 late. Every path that starts or ends at an SRAM is therefore an estimate at ss and ff, and so
is the power of the block with its IR drop (section 4.2). No port arc of the Liberty models passes
an SRAM, so the port timing of the models is not affected. The SDC and Liberty headers and the
``README`` of the views say the same.

2.3 Read-back check
-------------------

``make views-readback``, which ``make signoff`` runs after the views, reads the views at each
corner in a fresh session, with only the kit's cell and SRAM views beside them. It fails on an
instance without a timing view, a loaded net without parasitics, LEF or Liberty pins that differ
from the netlist's ports, a ``check_setup`` report unlike the one in the SDC header, and any
warning or error in its log. Its first run is given in the run record "Views read back at every
corner".

2.4 Views of release 1.5
------------------------

Release 1.5 is ECO 2 on release 1.4's layout, a change of metal and vias alone (SPB
Specification, section 9.5). Its views are written by ``make eco-all ECO_NAME=eco2`` into
``build/spb_eco2/views_out/`` and read back by ``make eco-readback ECO_NAME=eco2``, with the same
checks as section 2.3. Against release 1.4's views, as the release run of the README rebuilt
both:

- GDS: eight layers differ, mcon, met1, via and met2 by new wires, and via2, met3, via3 and met4
  where a rerouted net lost its old wire. The base layers, li1, via4 and met5 are unchanged.
- LEF: the 293 pins, the size and every line before the obstructions are equal. The obstructions
  differ on met2 (74 shapes replaced by 75), met3 (3 by 3) and met4 (3 by 4), and are equal on
  li1, met1 and met5.
- Liberty: the pins and arcs are the same. ``clk_core``'s minimum period rises from 8.539 to
  10.811 ns at ss (4.477 to 5.693 ns at tt, 2.915 to 3.469 ns at ff), from the ECO's path into
  the register read data, within the 12.8 ns period. Some values of the clock, reset, stop and
  scan pins move by less than 1 ps, from the coupling of the new wires.
- SDC: both files are equal to release 1.4's, with the same reference registers (section 3.4).
- Netlist and SPEF: 14 spare cells are connected to the fix's nets, and 130 nets are rerouted.

A chip that integrated release 1.4 can therefore keep its floorplan, pins, supply connections and
blockages above met4.


3 Timing at the ports
=====================

3.1 Budgets, drivers and loads
------------------------------

The input and output delays of the SPB Interface, section 1, are the budgets of the block's
neighbours. They count from the mean arrival of the clock at the block's registers, and the minimum
delays are 0 ns, so data that changes at the clock edge is safe for hold. The asynchronous pins
(resets and stop handshake) need no phase relation to any clock, and each reaches its first
flip-flop, or leaves its last one, within 12.8 ns.

The block was timed in both modes with the driver and load of the table, which the sign-off
configuration also names for every port. The chip must not drive an input more weakly or load an
output more heavily.

==========================  ===================================  ================
Ports                       Driving cell                         Load
==========================  ===================================  ================
every input, clocks too     ``sky130_fd_sc_hd__buf_4``, pin X,   none
                            input transition 0
every output                none                                 10 fF
==========================  ===================================  ================

The Liberty models were written without the driving cell, so that the chip's own driver is counted
once. Their arcs are tables of the input transition and the output load.

3.2 Models against budgets
--------------------------

The arcs of a Liberty model count from the block's clock pin and contain the domain's insertion
delay, whereas the budgets count from the mean arrival at the registers. A model's input setup is
therefore shorter, and its clock-to-output longer, than the budget suggests, by about the insertion
delay of section 3.3. The models hold no on-chip variation, whereas the block was timed with a 5 %
late derate, which makes an output of the block 0.2 to 0.3 ns later at ss than its model says.
The chip should apply its own derates to the models. A chip that balances its clock to the block's
registers meets the budgets with the margins that the block's own slack gives.

3.3 Clock insertion delay
-------------------------

The chip must balance its clock to each domain against the block's insertion delay, which is at
most 3.5 ns at ss, or 3.0 ns for clk_sftx and clk_sfrx as the PHY budget assumes. Release 1.4
holds 3.45 and 2.95 ns as its own margins.

The table gives the measured insertion delay from the clock pin to the earliest and latest
register of each domain, root gate included, from the project's clock tree check in the release
run of release 1.8 (commit 4aedb00), with wires extracted at each corner. clk_core,
clk_sftx, clk_sfrx and clk_spw have designed trees (SPB Specification, section 2.3), in which a
gated register passes its gate and two inverters behind it. The hclk figures include a clock delay
cell at the pin, which keeps hclk near the other domains while one test clock drives them all.

==========  ====================  ====================  ====================
Domain      ss_100C_1v60 (ns)     tt_025C_1v80 (ns)     ff_n40C_1v95 (ns)
==========  ====================  ====================  ====================
clk_core    2.609 to 3.062        1.463 to 1.668        0.988 to 1.124
clk_sftx    2.244 to 2.624        1.230 to 1.433        0.816 to 0.934
clk_sfrx    2.066 to 2.417        1.115 to 1.269        0.735 to 0.833
clk_spw     2.104 to 2.441        1.134 to 1.310        0.756 to 0.869
hclk        3.078 to 3.200        1.637 to 1.714        1.068 to 1.130
==========  ====================  ====================  ====================

clk_sftx and clk_sfrx keep 0.38 and 0.58 ns of the PHY budget's 3.0 ns at ss.

3.4 Reference registers of the SDC
----------------------------------

Each port delay of the SDC counts from the clock arrival at the CLK pin of one register of its
clock. The constraints pick that register while they are read on the routed design, as the one
whose arrival, midway between early and late, lies nearest the mean arrival of the clock's
registers. The SDC is written in one run that holds the ss, tt and ff corners, so its register
is the one whose largest distance from the mean over the three corners is the smallest. Sign-off
reads the constraints at one corner at a time and takes each corner's own register. The figures of
this section come from ``make port-reference`` on the finished layout of release 1.4 (run record
"Timing reports of the release 1.4 review", section 3).

The first table names the register of each clock in the SDC.

==========  =====  ============================================================
Clock       Mode   Register in the SDC
==========  =====  ============================================================
clk_core    func   ``u_core.g_channel[1].u_chan_buffer.entry_index[0]$_DFF_P_``
clk_sftx    func   ``u_sf_tx.plan_second_q[0]$_DFF_P_``
clk_sfrx    func   ``u_state_rx.src_hold[15]$_DFF_P_``
clk_spw     func   ``g_port[2].u_ingress.tail_char[8]$_DFF_PP0_``
hclk        func   ``u_state_ctrl.src_hold[3]$_DFF_P_``
test_clock  shift  ``u_core.g_channel[3].u_chan_buffer.descriptor[2][4]$_DFFE_PP_``
==========  =====  ============================================================

The second table gives the register that each corner takes alone, and how much later the SDC's
register arrives than that one at the same corner. Every input and output delay of the clock is
moved later by that amount in the SDC against sign-off, and a negative figure moves it earlier.

==========  ======  ======================================================================  ==========
Clock       Corner  Register of the corner alone                                            SDC later
                                                                                            (ps)
==========  ======  ======================================================================  ==========
clk_core    ss      ``u_fifo_transmit.mem[304]$_DFF_P_``                                    +3.9
clk_core    tt      ``u_fifo_transmit.mem[436]$_DFF_P_``                                    -0.1
clk_core    ff      ``u_fifo_transmit.mem[25]$_DFF_P_``                                     -4.4
clk_sftx    ss      ``u_sf_tx.ack_target_q[5]$_DFF_PP0_``                                   -1.1
clk_sftx    tt      ``u_sf_tx.word_k[2]$_DFF_PP0_``                                         +3.6
clk_sftx    ff      ``u_sf_tx.ack_base[2]$_DFF_PP0_``                                       +0.3
clk_sfrx    ss      ``u_los_monitor.los_gray[0]$_DFF_PP0_``                                 +8.5
clk_sfrx    tt      ``u_sf_rx.symbol_q[17]$_DFF_P_``                                        +7.8
clk_sfrx    ff      ``u_sf_rx.symbol_q[37]$_DFF_P_``                                        +3.9
clk_spw     ss      ``g_port[2].u_ingress.tail_char[4]$_DFF_PP0_``                          +0.6
clk_spw     tt      ``g_port[0].u_fifo_ingress.u_handshake.u_src_side.clearing$_DFF_PP0_``  -0.6
clk_spw     ff      the SDC's register                                                      0.0
hclk        ss      ``u_state_ctrl.src_hold[1]$_DFF_P_``                                    0.0
hclk        tt      ``u_ahb_slave.rdata_q[20]$_DFFE_PP0P_``                                 +6.3
hclk        ff      ``u_ahb_slave.rdata_q[31]$_DFFE_PP0P_``                                 +1.0
test_clock  ss      ``u_core.g_channel[0].u_chan_buffer.descriptor[15][6]$_DFFE_PP_``       -1.0
test_clock  tt      ``u_stop_sftx.stop_ack$_DFF_PP0_``                                      +1.8
test_clock  ff      ``u_core.g_channel[3].u_chan_buffer.write_din[0]$_DFF_P_``              +0.4
==========  ======  ======================================================================  ==========

The largest move is 8.5 ps, for clk_sfrx at ss, and test_clock moves by 1.8 ps or less. Both are
small against the 0.05 ns hold uncertainty of the constraints.

4 Placement and supplies
========================

4.1 Pins
--------

The block is a 3:2 rectangle with its long sides north and south. The SpaceWire ports and
``clk_spw`` are on the west edge. The SerDes symbols, the return frames, ``clk_sftx`` and
``clk_sfrx`` are on the east edge. The AHB-Lite slave, ``clk_core``, ``hclk``, the stop handshake
and the test pins are on the south edge. The north edge has no pins. ``make pin-table`` renews
the table of this section from the routed DEF.

.. include:: integration_pins.rst

4.2 Supplies
------------

Signals use met1 to met4, and met5 is left to the chip's grid. The block's supply pins are the VPWR
and VGND straps on met5 of section 4.1, 3.2 um wide, that run from west to east across the whole
block. Each rail has a strap every 60 um, and VGND and VPWR alternate 30 um apart.

The chip's core ring must meet every strap at both the west and the east edge of the block. These
128 points, 1 um inside the ends of the 64 straps, are the feed points from which the block's
static IR drop is measured.

The static IR drop budget is 3 % of the supply on each rail, from the chip's supply to the cells.
In the release run of the README the block used 0.40 % (7.16 mV) of it on the worst rail, with the
workload power of 114.1 mW and 5 mW for each SRAM, so 2.60 % is left to the chip's grid and ring
up to the feed points. The block's figure rests on the SRAM's typical view (section 2.2), and the
block is signed off only against 3 % of its own, so the chip should keep its share below 2.60 %
with a margin.

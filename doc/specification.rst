=================
SPB Specification
=================

The SPB is a SpaceWire-to-SpaceFibre bridge for CCSDS space packets and is the whole forward path of
a payload interface chip. Four SpaceWire ports deliver packets from external codecs. The bridge
checks each packet against a table of 2,048 APIDs, stores it whole in the buffer of its virtual
channel, and sends it in frames over one SpaceFibre lane with CRC-16, sequence numbers and retry.
The return half of the lane carries flow-control and acknowledge words, and data frames that are
forwarded to the return-path block. A 32-bit AHB-Lite slave holds control, status and the APID
table. The block is one flat level, ``spb``, in sky130hd, with nine SRAM macros and about 29,000
placed standard cells before the clock tree (taps and fill not counted).

The ports and registers are specified in the SPB Interface document. The reset and clock-stop
protocol for the chip is summarized in the SPB Integration Notes.


1 Function
==========

1.1 Forward path
----------------

Each SpaceWire port delivers N-Chars (9 bits) from its codec with a valid/ready handshake on
clk_spw. The ingress unit of the port packs the bytes of a packet into 32-bit words, parses the
CCSDS primary header and writes the words into its crossing FIFO. The lookup unit takes one word per
clk_core cycle from the four FIFOs. For the first word of a packet it reads the APID entry, which
holds an enable bit, a virtual channel and the low four bits of the sequence count, and writes the
entry back with the new count. The words of the packet are then written into the 512-word buffer of
that channel as they arrive. A packet becomes visible to the scheduler only when its last word has
been written and checked. A packet that fails a late check is removed from the buffer and counted.

The first word of a packet is accepted only when no other port is writing the channel, the buffer is
not full and a descriptor is free. Otherwise it stays at the head of its FIFO and is looked up again
at the port's next turn. Each later word waits in the same way until the buffer has room. A port
that waits fills its FIFO and lowers its ready output, and SpaceWire flow control then stops the
codec.

The scheduler checks credit and grants one frame at a time, round-robin over the channels that hold
a visible packet and have credit. A frame carries up to 64 words of one packet. The scheduler reads
it from the buffer at one word per cycle into the transmit FIFO and adds the end marker (EOP) after
the last byte of the packet. A packet longer than 64 words continues in later frames of the same
channel, and each frame but the last of a packet carries 64 words.

The transmitter copies each frame into the retry buffer and sends it from there between an SDF word
and an EDF word, which carries the frame's sequence number and CRC-16. It keeps the frame until the
far end acknowledges it, sends ACK and FCT words between frames, and encodes each 32-bit word as
four 8b/10b characters on the 40-bit lane. A full frame (SDF, 64 data words, EDF) holds the lane for
66 cycles.

1.2 Packet classes
------------------

Each packet that enters a SpaceWire port falls into one class of the table below. A packet of ``n``
bytes carries a length field of ``n - 7``, and ``n`` is at most 1024. A packet of up to four bytes
reaches the lookup as a single word and is always bad. A longer packet is looked up on its first
word, before its end is known. The APID entry therefore decides between the disabled and the other
classes even for a packet that later turns out bad. The table lists the classes in the order in
which they are decided.

+---------------+---------------------------------------+-----------------------------+------------+
| Class         | Condition                             | Outcome                     | Counter    |
+===============+=======================================+=============================+============+
| Disabled port | port enable bit of CTRL 0 at the      | dropped                     | DISABLED   |
|               | packet's first word                   |                             |            |
+---------------+---------------------------------------+-----------------------------+------------+
| Bad, single   | four bytes or fewer, so too short or  | dropped, no table access    | BAD_PKT[p] |
| word          | ended with EEP                        |                             |            |
+---------------+---------------------------------------+-----------------------------+------------+
| Disabled APID | entry enable bit 0, or entry channel  | dropped, entry unchanged    | DISABLED   |
|               | ``NUM_VC`` or above                   |                             |            |
+---------------+---------------------------------------+-----------------------------+------------+
| Sequence gap  | the sequence count is not the stored  | counted, then checked as    | SEQ_GAPS   |
|               | count plus 1 (mod 16)                 | below                       |            |
+---------------+---------------------------------------+-----------------------------+------------+
| Bad, EEP      | ends with an EEP                      | removed from the buffer     | BAD_PKT[p] |
+---------------+---------------------------------------+-----------------------------+------------+
| Bad, too      | EOP before the 6-byte primary header  | removed from the buffer     | BAD_PKT[p] |
| short         | is complete                           |                             |            |
+---------------+---------------------------------------+-----------------------------+------------+
| Bad, too long | length field gives more than 1024     | removed, the rest dropped   | BAD_PKT[p] |
|               | bytes, seen at the sixth byte         | up to the end marker        |            |
+---------------+---------------------------------------+-----------------------------+------------+
| Bad, length   | EOP before ``length + 7`` bytes, or   | removed, the rest dropped   | BAD_PKT[p] |
|               | byte ``length + 8`` arrives           | up to the end marker        |            |
+---------------+---------------------------------------+-----------------------------+------------+
| Good          | none of the above                     | sent on the entry's channel | none       |
+---------------+---------------------------------------+-----------------------------+------------+
| Cut           | remainder of a packet interrupted by  | dropped                     | CUT_PKT[p] |
|               | a reset (section 3.4)                 |                             |            |
+---------------+---------------------------------------+-----------------------------+------------+

The entry's sequence field takes the packet's count at the first word of each packet that is
admitted to a channel, including one that later ends bad. The ingress unit decides the bad classes
in arrival order, and the first condition that can be seen wins. At the end marker an EEP wins over
too short, and too short over a length mismatch. An empty packet (an EOP straight after an end
marker) is too short, and a lone EEP has ended with EEP. A truncated or too long packet is counted
once, and the rest that the ingress unit drops is not counted again.

1.3 Return path
---------------

The receiver decodes the return lane. FCT words go to the scheduler, and ACK and NACK words go to
the transmitter. Each return data frame is forwarded at the ``rp_*`` ports as it arrives, one word
per clk_sfrx cycle, with its K characters marked. Its CRC and sequence number are known only at its
end, so a frame that is not taken ends with an error flag, and the return-path block discards it.
The return-path block takes every word, so the receiver advertises a fixed credit window per channel
and raises it as frames are taken (section 6.2).

1.4 Parameters
--------------

The number of virtual channels, ``NUM_VC``, is 6 and may be set from 4 to 7. Each channel costs one
512x32 macro. The value of the delivered design is given in section 11.


2 Clocking
==========

2.1 Clocks
----------

Five mutually asynchronous clocks enter the block, and no clock is divided or generated inside it.
clk_core and clk_sftx run at the symbol rate of the lane, 3.125 Gbaud over 40 bits. The table gives
each clock with its domain, root gate and timing targets.

+----------+-----------+-----------+-------------+----------------------+--------------+-----------+
| Clock    | Frequency | Period    | Setup       | Domain               | Root gate    | Insertion |
|          |           | (ns)      | uncertainty |                      |              | delay     |
|          |           |           | (ns)        |                      |              |           |
+==========+===========+===========+=============+======================+==============+===========+
| clk_core | 78.125    | 12.8      | 0.384       | lookup, APID table,  | none         | 3.5 ns    |
|          | MHz       |           |             | channel buffers,     |              |           |
|          |           |           |             | scheduler, core      |              |           |
|          |           |           |             | registers,           |              |           |
|          |           |           |             | loss-of-signal       |              |           |
|          |           |           |             | monitor, link-state  |              |           |
|          |           |           |             | registers            |              |           |
+----------+-----------+-----------+-------------+----------------------+--------------+-----------+
| clk_sftx | 78.125    | 12.8      | 0.384       | transmitter, retry   | closed on a  | 3.0 ns    |
|          | MHz       |           |             | buffer, 8b/10b       | stop request |           |
|          |           |           |             | encoders             |              |           |
+----------+-----------+-----------+-------------+----------------------+--------------+-----------+
| clk_sfrx | 78.125    | 12.798    | 0.384       | receiver, 8b/10b     | closed on    | 3.0 ns    |
|          | MHz, ±100 | (fastest) |             | decoders, return     | loss of      |           |
|          | ppm       |           |             | frames               | signal       |           |
+----------+-----------+-----------+-------------+----------------------+--------------+-----------+
| clk_spw  | 50 MHz    | 20.0      | 0.6         | four ingress units   | closed on a  | 3.5 ns    |
|          |           |           |             |                      | stop request |           |
+----------+-----------+-----------+-------------+----------------------+--------------+-----------+
| hclk     | 40 MHz    | 25.0      | 0.75        | AHB-Lite slave, CTRL | closed on a  | 3.5 ns    |
|          |           |           |             | register             | stop request |           |
+----------+-----------+-----------+-------------+----------------------+--------------+-----------+

Setup uncertainty is 3% of the period and hold uncertainty is 50 ps for all clocks. Setup closes at
ss, 1.60 V, 100 C, and hold closes at ss and at ff. Sign-off adds 5% OCV to extracted parasitics.

2.2 Root gates
--------------

Each root gate is a ``clock_gate`` cell (an integrated clock gate with test enable) at the clock
pin, ahead of the whole tree of its domain. Its enable comes from a flip-flop on the free-running
root clock, so the gate's latch takes it during the low phase and the gated clock has no short
pulse. A few flip-flops must see the clock while the domain is stopped. They run on the free-running
root ahead of the gate and are placed beside the clock pin. They are the reset synchronizer and
reset pipeline of the domain, the clock-stop controller, for clk_spw the synchronizers and
flip-flops that assert the spw and in-packet flag resets and the synchronizer of the core's reset
state, for clk_sfrx the loss-of-signal Gray count and recovery counter, the ``rp_*`` output
registers with the receiver's output stages and the synchronizers that stop them, and the
return-frame flag, and for hclk the AHB error responder. The clk_sfrx root gate is
also held open while the sfrx reset is asserted, so the receiver sees clock edges during its reset
as the other domains do, and while ``rp_valid`` is 1, so that the edge which transfers a beat after
a loss of signal also counts it in the receiver.

Below the root gates, synthesis adds clock gates of the same kind to registers that load on an
enable, and their test enable is ``scan_en`` as well. Synthesis reads its own constraints for this,
in which the crossings are cut by clock groups and the reset, stop and test inputs are timed on
their clocks (``hresetn`` on clk_core, since it also clears the clk_core copy of the port enables).
With the maximum-delay bounds of section 2.4 it would take the asynchronous clears as untimed and
infer no gate. Layout and sign-off use the functional constraints.

Synthesis infers no gate behind the clk_sftx root gate, so the transmitter's register groups are
gated by ``clock_gate`` cells in the RTL. Each enable is computed from clk_sftx flip-flops, the
transmit FIFO's registered valid among them, and each test enable is ``scan_en``.

2.3 Clock trees
---------------

Each tree has at most 0.6 ns of skew, root gate included. The insertion delay limit is 3.0 ns on
clk_sftx and clk_sfrx, as the PHY budget assumes, and 3.5 ns elsewhere. The clock cells' power in
the workload is held to the target derived at the end of this section.

clk_core, clk_sftx, clk_sfrx and clk_spw have designed trees, in which every path to a register
passes the same count of inverters and every clock gate sees the true clock:

- **Root.** At the clk_core pin, a clkinv_4 and a clkinv_16. In the other three, one clkinv_16
  after the root gate, which stands at the pin (section 2.2).
- **Levels.** The sinks on the root's net, which are registers, macro clock pins and clock gates,
  are split into halves of equal count across the longer side of their bounding box, again and
  again. An inverter stands at split depths 1, 3 and 5 for clk_core (2, then 8, then 32 groups)
  and at depths 1 and 3 for the other three, at the sink nearest its group's centre. At the last
  level each group has two inverters, one for its clock gates and one for its other sinks.
- **Sizes.** Every level inverter is the smallest of clkinv_4, clkinv_8 and clkinv_16 that keeps
  the slew at its loads within 0.30 ns at ss, the lowest level first.
- **Leaves.** Below the last level, each kind forms leaf clusters of at most 20 sinks within 320
  um (half perimeter). The leaf inverter is clkinv_1 up to 2 sinks within 30 um, clkinv_2 up to 4
  within 60 um, clkinv_4 up to 10 within 120 um, and clkinv_8 beyond, so that every clock pin
  stays within the 150 ps that sign-off allows at tt. A macro clock pin has a leaf of its own.
- **Gates.** Each clock gate is an sdlclkp_4 at the centre of its registers. It drives one
  clkinv_4 beside it, which drives a leaf inverter for each cluster of at most 20 of its registers
  within 200 um, so that a gated register passes a gate and two inverters and keeps its edge. A
  gate with more than 40 registers, or with registers wider apart than 250 um, is copied once for
  each group of them, with the same enable and test enable.
- **Balance.** With the wires estimated from placement and no derate, the latest register of the
  tree is the target. Chains of delay cells (clkdlybuf4s50_1, about 0.90 ns; clkdlybuf4s15_1,
  0.44 ns; clkbuf_1, 0.28 ns) are put in front of level cells whose registers all come more than
  0.25 ns before the target, from the root down, so that one chain serves every leaf below it,
  then in front of early leaves, and last in front of early inverters behind a gate. The sinks
  beside a root gate (reset synchronizers and pipes, the stop controllers, the loss-of-signal
  counter) get leaves of their own behind one clkbuf_8 at the pin, balanced up to the target
  itself, since they launch resets and controls into the gated registers.

hclk, with 136 registers near its pin, keeps the builder's tree behind its root gate, and a delay
cell at its pin keeps it near the other domains while one test clock drives them all (section 2.5).

The inverters behind a gate toggle only while it is open, on 6.9 % of the clock edges in the
workload on average. A gate can therefore serve 40 registers, where a gate that drove its
registers directly served ten within 100 um, because its own pin slew bound it, and each of its
copies was clocked at the full rate.

The balance aim of 0.25 ns comes from the skew limit. A tree routed and extracted came up to 0.13
ns wider than the stage's estimate (release 1.3's clk_core, 0.299 to 0.430 ns at ss), and the
registers behind one leaf spread by up to 0.12 ns at the estimate. With 0.05 ns kept in reserve,
that leaves 0.25 ns of the 0.55 ns that the release holds at ss. Removal from the free-running
sinks does not depend on the aim, since these are balanced to the target. The wider skew costs
hold buffers at ff, and the gating checks keep their setup slack, since each gate's clock comes
before its registers.

The clock power target is derived from the plans of the clock tree stage (run 37 of the run
records). On the placement of this release the chosen trees' clock cells drew 12.38 mW at the
stage, estimated at tt on the workload's toggle rates, against 17.71 mW for release 1.3's trees,
whose own layout gave 17.37 mW at the stage and 16.56 mW in sign-off. A stage figure came out 4 %
lower routed and extracted, and that 2 % lower again in sign-off, so the chosen trees should give
about 11.7 mW. Two plans that differ in one setting only differed by up to 0.56 mW, which sets the
target at 12.5 mW, within the release's ceiling of 13.5 mW.

2.4 Paths between domains
-------------------------

A signal that passes between domains goes through a Gray-pointer FIFO, a held-data handshake or a
two-flip-flop synchronizer (section 7.2). Each of these paths is constrained to a maximum delay of
12.8 ns, one clk_core period, so a value launched in one domain is stable at the first synchronizer
within one cycle. The flow-control budget of section 6.4 counts on this bound. The reset and
stop-request pins carry the same bound to their first flip-flop.

2.5 Shift mode
--------------

In shift mode one 20 MHz test clock (period 50 ns, setup uncertainty 1.5 ns) drives all five clock
pins, and ``test_mode`` and ``scan_en`` are 1. All resets inside the block are held inactive by
``test_mode``, and all clock gates, root gates included, pass the clock because their test enable is
``scan_en``. The flip-flops form eight scan chains of about equal length, stitched by location after
global placement. A lockup latch is placed wherever a chain passes from one clock tree to another,
and no chain ends on the first flip-flop of a synchronizer.

Because one clock drives every root, the port budgets of shift mode count from the mean arrival of
all registers, and the registers at the ports must lie within 1.5 ns (3 % of the period) of it.
The hclk tree is the shortest, and a clkdlybuf4s15_2 at its pin sets how far hclk's registers
stand ahead of that mean: 0.73 ns at ss and 0.33 ns at ff at the clock tree stage. That offset
trades hold from the AHB pins against hold to them, and with this cell sign-off read +0.352 and
+0.376 ns at ff. A later cell takes margin from hold from the AHB pins, an earlier one from hold
to them.

2.6 Gate states
---------------

Every root gate and every ``clock_gate`` cell of the RTL below it is open, closed or driven by its
load enable in each state of the block. The states are these:

- Reset: every reset pin low, with all clocks running.
- Link reset: ``rst_sftx_n`` low alone, so the link reset is asserted and the loss-of-signal monitor
  is in the loss state (section 3.3).
- Recovery: from the release of the resets, or from the return of clk_sfrx after a loss, until the
  256 clean clk_sfrx edges of section 4.4 are counted. The other domains run.
- Stopped: ``pm_stop_ack`` high for clk_spw, clk_sftx and hclk, all three requested together.
- Running: every reset released, no stop request, clk_sfrx present and counted clean.
- Scan shift: ``test_mode`` and ``scan_en`` at 1.

The table gives the state of each gate. Open means that every edge of the gate's clock passes,
closed that none passes, and enable that the gate follows its load enable. A gate behind a closed
root gate sees no edge and is closed. The cells are the instance names of the gate cells in the
flattened design, and a cell belongs to the first row that names it. clk_core has no root gate.

+--------------------+------------------------------+--------+--------+----------+---------+---------+--------+
| Gates              | Cells                        | Reset  | Link   | Recovery | Stopped | Running | Scan   |
|                    |                              |        | reset  |          |         |         | shift  |
+====================+==============================+========+========+==========+=========+=========+========+
| clk_sftx root gate | ``u_gate_sftx.*``            | open   | open   | open     | closed  | open    | open   |
+--------------------+------------------------------+--------+--------+----------+---------+---------+--------+
| Transmitter quiet  | ``u_sf_tx.u_gate_quiet.*``   | open   | open   | enable   | closed  | enable  | open   |
| count              |                              |        |        |          |         |         |        |
+--------------------+------------------------------+--------+--------+----------+---------+---------+--------+
| Transmitter        | ``u_sf_tx.*``,               | closed | closed | enable   | closed  | enable  | open   |
| groups, clk_sftx   | ``u_state_tx.*hold*``,       |        |        |          |         |         |        |
| sides of the state | ``u_state_rx.*capture*``     |        |        |          |         |         |        |
| crossings          |                              |        |        |          |         |         |        |
+--------------------+------------------------------+--------+--------+----------+---------+---------+--------+
| clk_sfrx root gate | ``u_gate_sfrx.*``            | open   | closed | closed   | open    | open    | open   |
+--------------------+------------------------------+--------+--------+----------+---------+---------+--------+
| Receiver groups    | ``u_sf_rx.*``,               | closed | closed | closed   | enable  | enable  | open   |
| and decode         | ``u_fifo_fct.*``,            |        |        |          |         |         |        |
| pipeline, FCT and  | ``u_fifo_ack.*``,            |        |        |          |         |         |        |
| ACK FIFO rows,     | ``u_state_rx.*hold*``,       |        |        |          |         |         |        |
| clk_sfrx sides of  | ``u_state_count.*hold*``     |        |        |          |         |         |        |
| the state          |                              |        |        |          |         |         |        |
| crossings          |                              |        |        |          |         |         |        |
+--------------------+------------------------------+--------+--------+----------+---------+---------+--------+
| clk_spw root gate  | ``u_gate_spw.*``             | open   | open   | open     | closed  | open    | open   |
+--------------------+------------------------------+--------+--------+----------+---------+---------+--------+
| Ingress parsers    | ``g_port*u_gate_parse*``     | open   | enable | enable   | closed  | enable  | open   |
+--------------------+------------------------------+--------+--------+----------+---------+---------+--------+
| Ingress groups and | ``g_port*.u_ingress.*``,     | closed | enable | enable   | closed  | enable  | open   |
| cut numbers,       | ``g_port*.u_fifo_ingress.*`` |        |        |          |         |         |        |
| ingress FIFO rows  |                              |        |        |          |         |         |        |
+--------------------+------------------------------+--------+--------+----------+---------+---------+--------+
| hclk root gate     | ``u_gate_hclk.*``            | open   | open   | open     | closed  | open    | open   |
+--------------------+------------------------------+--------+--------+----------+---------+---------+--------+
| AHB slave          | ``u_ahb_slave.*``            | closed | enable | enable   | closed  | enable  | open   |
+--------------------+------------------------------+--------+--------+----------+---------+---------+--------+
| CTRL crossing,     | ``u_state_ctrl.*hold*``      | closed | enable | enable   | enable  | enable  | open   |
| source side on the |                              |        |        |          |         |         |        |
| free-running hclk  |                              |        |        |          |         |         |        |
+--------------------+------------------------------+--------+--------+----------+---------+---------+--------+
| clk_core           | ``u_state_tx.*capture*``,    | closed | closed | enable   | enable  | enable  | open   |
| link-state         | ``u_state_count.*capture*``, |        |        |          |         |         |        |
| captures,          | ``u_core.*``                 |        |        |          |         |         |        |
| scheduler update   |                              |        |        |          |         |         |        |
+--------------------+------------------------------+--------+--------+----------+---------+---------+--------+
| clk_core counters, | ``u_core_regs.*``,           | closed | enable | enable   | enable  | enable  | open   |
| transmit FIFO      | ``u_fifo_transmit.*``,       |        |        |          |         |         |        |
| rows, CTRL capture | ``u_state_ctrl.*capture*``   |        |        |          |         |         |        |
+--------------------+------------------------------+--------+--------+----------+---------+---------+--------+

The clk_sfrx root gate is open during the sfrx reset although the monitor then shows loss, because
its enable is the recovery counter's output, the inverted sfrx reset or ``rp_valid`` (section 2.2).
A link reset without the sfrx reset closes it, and it stays closed until the 256th clean edge. While
clk_sfrx is absent the loss clears the recovery counter asynchronously, so the first edge after the
clock returns is not passed. The one exception in both cases is the edge that transfers a beat
waiting at the ``rp_*`` ports, which the gate passes. The quiet count of the transmitter and the
parsers of the ingress units load during their reset, because their enables are true in the reset
state (link in QUIET, a core event).

``checks/gate_table.py`` takes the RTL or the placed netlist through these states in the simulator
and compares the edges at the clock pins of every cell with this table (``make gate-table``).



3 Resets
========

3.1 Structure
-------------

Each reset pin is active low, and all but ``rst_spw_n`` assert their domain's reset asynchronously.
The release passes through a ``reset_sync`` (two flip-flops with asynchronous clear) on the domain's
free-running root clock and then through a ``reset_pipe``, which holds one flip-flop per floorplan
region with asynchronous clear and synchronous release. All flip-flops of the domain therefore leave
reset on one edge, the third rising edge that sees the pin high (the seventh for the spw domain),
while each local reset net drives a few hundred pins. Recovery and removal are timed within one
period of the domain's clock on each reset net. The table lists the resets.

+---------------+-------------------------+-----------------------+--------------------------------+
| Reset         | Asserted by             | Timed on              | Clears                         |
+===============+=========================+=======================+================================+
| core          | ``rst_core_n``          | clk_core              | lookup, channel buffers,       |
|               |                         |                       | scheduler, core registers and  |
|               |                         |                       | counters                       |
+---------------+-------------------------+-----------------------+--------------------------------+
| sftx          | ``rst_sftx_n``          | clk_sftx              | transmitter                    |
+---------------+-------------------------+-----------------------+--------------------------------+
| sfrx          | ``rst_sfrx_n``          | clk_sfrx              | receiver, except the ``rp_*``  |
|               |                         |                       | registers and output stages    |
+---------------+-------------------------+-----------------------+--------------------------------+
| spw           | ``rst_spw_n``           | clk_spw, on assertion | ingress units, except their    |
|               |                         | and release           | in-packet flags                |
+---------------+-------------------------+-----------------------+--------------------------------+
| hclk          | ``hresetn``             | hclk                  | AHB-Lite slave and CTRL        |
+---------------+-------------------------+-----------------------+--------------------------------+
| link          | ``rst_sftx_n`` or       | clk_core, on          | credit limits, frames-started  |
|               | ``rst_sfrx_n``          | assertion and release | copies, loss-of-signal monitor |
+---------------+-------------------------+-----------------------+--------------------------------+
| in-packet     | ``rst_spw_n`` and       | clk_spw, on assertion | in-packet flag and cut number  |
| flags         | ``rst_core_n`` together | and release           | of each ingress unit           |
+---------------+-------------------------+-----------------------+--------------------------------+
| port enables  | ``hresetn`` and         | clk_core              | clk_core copy of the port      |
|               | ``rst_core_n`` together |                       | enables of CTRL                |
+---------------+-------------------------+-----------------------+--------------------------------+
| return-frame  | ``rst_sfrx_n`` and      | clk_sfrx, on          | flag of a return frame open at |
| flag          | ``rst_core_n`` together | assertion and release | the ``rp_*`` ports, and        |
|               |                         |                       | ``rp_vc``                      |
+---------------+-------------------------+-----------------------+--------------------------------+

Because the link reset clears registers that the running core reads, it is asserted as well as
released on a clk_core edge, through a reset synchronizer that stretches a short pin pulse, a second
synchronizer and a reset pipeline. It asserts after the second clk_core edge that sees either lane
pin low, releases after the fifth edge that sees both high, and needs clk_core to run.

The spw and in-packet flag resets are also asserted on a clock edge, because ``spwN_ready`` must
change only at a rising edge of clk_spw. Each pin is caught by a reset synchronizer and passes a
second synchronizer on the free-running clk_spw. The ingress units lower ``spwN_ready`` at the next
edge, the third after the pin falls, and the resets assert after the fourth edge through two
flip-flops and a reset pipeline. They release after the seventh edge that sees the pin high. Both
need clk_spw to run at the pin, so a pulse while the clock is stopped at the pin acts when it
returns. The spw domain therefore misses the requirement that every reset asserts asynchronously.
Its reset asserts after the fourth clk_spw edge, and not while clk_spw is stopped at its pin, and
``spwN_ready`` rises after clk_spw edge 18 of the release, where an asynchronous assertion released
the domain on the third edge and raised it after edge 14.

The ``rp_*`` registers and the receiver's three output stages ahead of them have no reset and run on
the free-running clk_sfrx, because the ports must change only at a rising edge of clk_sfrx. A reset
that asserts just before an edge can leave the first stage with a mix of old and new values, each
bit on its own path. The sfrx and loss-of-signal pipeline resets therefore also pass a two-flip-flop
synchronizer on the free-running clk_sfrx, which stops the last stage. It is certain to be 0 two
edges after the capture of any value that a reset may have touched, so only beats taken before the
reset reach the ports, and ``rp_valid`` is 0 from the fourth edge after the reset asserts at the
latest. The return-frame reset is caught by a reset synchronizer and passes a second synchronizer on
the free-running clk_sfrx. It clears the flag and ``rp_vc`` at the third edge after both pins are
low and releases them after the fourth edge that sees either pin high, so it needs clk_sfrx to run.

Every reset pin reaches flip-flops only at their asynchronous clears, in the reset synchronizers of
the table above and in the gray-count and pipeline synchronizers of the loss-of-signal monitor. A
cleared synchronizer holds its reset until the third rising edge that sees the pin high, whatever
the width of the pulse, so no clock edge needs to fall inside it. The bound comes from the clear
input of these flip-flops, whose minimum low pulse in the kit's slow corner is 0.37 ns for a sharp
edge and 4.2 ns for a 2.5 ns slew. Each pin is therefore specified with a minimum low time of one
period of its own domain's clock, which covers that bound with margin for the narrowing of the pulse
on its way to the flip-flops. The table gives the minimum of each pin.

+----------------+-----------+---------------+----------------------------------------------------+
| Pin            | Clock     | Minimum low   | Synchronizers cleared, by clock                    |
|                |           | time          |                                                    |
+================+===========+===============+====================================================+
| ``rst_core_n`` | clk_core  | 1 cycle,      | core (clk_core)                                    |
|                |           | 12.8 ns       |                                                    |
+----------------+-----------+---------------+----------------------------------------------------+
| ``rst_sftx_n`` | clk_sftx  | 1 cycle,      | sftx (clk_sftx), link (clk_core), loss-of-signal   |
|                |           | 12.8 ns       | gray count (clk_sfrx)                              |
+----------------+-----------+---------------+----------------------------------------------------+
| ``rst_sfrx_n`` | clk_sfrx  | 1 cycle,      | sfrx and loss-of-signal pipeline (clk_sfrx), link  |
|                |           | 12.8 ns       | (clk_core), loss-of-signal gray count (clk_sfrx)   |
+----------------+-----------+---------------+----------------------------------------------------+
| ``rst_spw_n``  | clk_spw   | 1 cycle,      | spw (clk_spw)                                      |
|                |           | 20 ns         |                                                    |
+----------------+-----------+---------------+----------------------------------------------------+
| ``hresetn``    | hclk      | 1 cycle,      | hclk (hclk)                                        |
|                |           | 25 ns         |                                                    |
+----------------+-----------+---------------+----------------------------------------------------+

The in-packet flags, the return-frame flag, ``rp_vc`` and the clk_core copy of the port enables are
cleared only while two pins are low together, and that overlap must last one period of the clock of
the cleared register (clk_spw, clk_sfrx and clk_core). A pulse of the minimum width has the effects
of section 3.3. The domain leaves reset on the third rising edge after the pin rises, the spw domain
on the seventh, and the link reset lasts from the second clk_core edge after the pin falls to the
fifth after it rises. The second part of the bench run ``reset_sfrx`` applies each pin for exactly
one cycle, alone and in mid-traffic, with an access in the first cycle after the domain leaves
reset.

3.2 Resets at crossings
-----------------------

A reset of one domain never reaches a flip-flop of another domain asynchronously. Each crossing
module takes each side's local reset on that side only. When one side enters reset, the other side
sees it through a synchronizer and blocks the crossing (a FIFO reader sees it empty and a writer
sees it full) before the cleared pointers can arrive. The reader stops within three of its edges of
the writer's reset, and words that it took before then were written before the reset. Each side then
clears its half with a synchronous clear, and both sides resume only when each has seen the other
side out of reset. The reader of a FIFO receives a one-cycle ``rd_flush`` pulse when it flushes
because the writer was reset, and the writer receives ``wr_flush`` in the same way. The lookup and
the transmitter use these pulses to end the packet or frame that the flush has cut. Nothing written
before a flush is delivered after it.

A running domain thus sees a reset of its neighbour only as a synchronous event on its clock.
Clearing both sides of a crossing at once through asynchronous clears would change registers of a
running domain inside their setup window (SPB Design Review, R2-2).

3.3 Reset of one domain alone
-----------------------------

No port accepts a transfer while the logic behind it is in reset. ``spwN_ready`` changes only at a
clk_spw edge, so it falls at the third edge after ``rst_spw_n`` or ``rst_core_n`` falls. The
ingress units enter reset one cycle later after ``rst_spw_n``, and after ``rst_core_n`` alone they
take no N-Char from their input queues from that edge on and stay out of reset (section 6.3). The
table gives the effect of each reset applied alone in mid-traffic.

+-------+-------------------------------+--------------------------------+-------------------------+
| Reset | Own domain                    | Other domains                  | Ports                   |
+=======+===============================+================================+=========================+
| core  | packets held in the channel   | the transmitter ends a frame   | ``spwN_ready`` falls at |
|       | buffers and the ingress FIFOs | cut in the transmit FIFO, the  | the third clk_spw edge, |
|       | are lost whole without a      | ingress units drop the         | AHB accesses to core    |
|       | count, grants and queued      | remainders of packets in       | registers and the table |
|       | frames are cleared, core      | progress (section 3.4), the    | get ERROR, including    |
|       | counters return to 0          | link state, CTRL and its copy  | one in flight when the  |
|       |                               | in clk_core are kept           | reset asserts           |
+-------+-------------------------------+--------------------------------+-------------------------+
| sftx  | sequence numbers, retry       | the transmit and ACK FIFOs and | ``sf_tx_symbol``        |
|       | slots, open-packet flags,     | the transmit-state crossing    | carries IDLE for 512    |
|       | frames-started counts and the | are flushed, the link reset    | cycles, then LRST words |
|       | sftx counters are cleared     | clears the credit state, the   | until the handshake     |
|       |                               | scheduler drops the unsent     | completes               |
|       |                               | rest of every packet that it   |                         |
|       |                               | has started, and the link-     |                         |
|       |                               | reset handshake runs (section  |                         |
|       |                               | 5.5)                           |                         |
+-------+-------------------------------+--------------------------------+-------------------------+
| sfrx  | decode pipeline, expected     | the FCT and ACK FIFOs and the  | ``rp_valid`` is 0 from  |
|       | sequence number, ACK and      | receive-state crossings are    | the fourth clk_sfrx     |
|       | credit state and the sfrx     | flushed, the link reset acts   | edge after the pin      |
|       | counters are cleared          | as for sftx, and the link-     | falls at the latest,    |
|       |                               | reset handshake runs           | and a return frame that |
|       |                               |                                | was open is closed by   |
|       |                               |                                | an error beat after the |
|       |                               |                                | reset                   |
+-------+-------------------------------+--------------------------------+-------------------------+
| spw   | the ingress units are         | the lookup removes the part of | ``spwN_ready`` falls at |
|       | cleared, their in-packet      | each port's packet that it has | the third clk_spw edge, |
|       | flags and cut numbers are     | written, and CUT_PKT[p] counts | one cycle before the    |
|       | kept, and packets held whole  | the reset once if it found     | units enter reset       |
|       | in the ingress FIFOs are lost | port p inside a packet         |                         |
|       | without a count               | (section 3.4)                  |                         |
+-------+-------------------------------+--------------------------------+-------------------------+
| hclk  | slave registers and CTRL      | a core access in flight        | every AHB transfer gets |
|       | return to their reset values, | completes in clk_core and its  | ERROR from the          |
|       | so every port is disabled     | response is discarded          | responder               |
|       | once the CTRL handshake has   |                                |                         |
|       | carried the new value to      |                                |                         |
|       | clk_core, which needs hclk    |                                |                         |
|       | edges at the pin              |                                |                         |
+-------+-------------------------------+--------------------------------+-------------------------+

A reset of either lane direction also restarts the loss-of-signal monitor in the loss state through
the link reset (section 4.4), so the receive side stays closed for 256 clean clk_sfrx edges, about
267 edges after the pin rises. Note that an hclk reset disables every port, because CTRL resets to
0, and software must enable the ports again.

A core access is in flight from hclk edge 3 of its data phase, counting the edge that ends its
address phase as edge 0. A core write or read that an hclk reset meets after that edge completes in
clk_core, and one that the reset meets earlier in its data phase may or may not take effect.

3.4 Packets cut by a reset
--------------------------

A core reset must not cut the lane. When the transmitter sees ``rd_flush`` while a frame is partly
in the retry buffer, it adds one word that holds a fill byte (0x00), an EEP and two FILL characters
as the frame's last word and sends the frame out with its EDF. The open-packet flag of each channel
comes from the transmitter, which sets it when it takes the last word of a frame that holds no EOP
or EEP and clears it otherwise, and when it closes a cut frame. After a core reset the scheduler
waits for the second sample of these flags that was taken after the flush. It then grants one
closing frame, which carries that same single word, on each channel whose flag is set, before any
new frame on that channel. Each EEP sent is counted in EEP_SENT. This follows the output stage of
spp_core: Architecture, section 5.3, which is not cleared by the data-path reset and ends an open
packet with a fill byte and an EEP.

On the ingress side the SPB differs from spp_core: Architecture, section 6, where the receiving end
takes the remainder of an interrupted packet as a new packet. Each ingress unit keeps an in-packet
flag, set by the first byte of a packet and cleared by its EOP or EEP, as the characters are taken
at the port. After a core reset, or after a reset of clk_spw alone, an ingress unit whose flag is
set drops all N-Chars up to and including the next EOP or EEP. The flag survives a reset of clk_spw
alone, because the codec is outside the block and still offers the rest of the packet (SPB Design
Review, R2-4). It is cleared only when ``rst_spw_n`` and ``rst_core_n`` are asserted together, and
the codecs must then hold no open packet.

CUT_PKT[p] counts once each reset that finds port p inside a packet. The window of a reset is the
clk_spw edge at which ``spwN_ready`` falls for it (section 6.3) and the two edges before it. A reset
of clk_spw finds the port inside a packet when a packet of port p is open at the port as
``spwN_ready`` falls, when an EOP or EEP is taken in the window, or when the lookup is writing a
packet of port p as the flush reaches it. The unit loses its input queue in the reset, so every
packet with an N-Char taken in the window is dropped. A core reset finds the port inside a packet
when, as it reaches the ingress unit, the unit has taken the first N-Char of a packet from its input
queue and not yet its end, or the last N-Char that the unit took from the queue was an EOP or EEP
taken at the first edge of the window. A packet whose first N-Char is still in the queue then passes
whole. During a reset of clk_spw the queue is empty and the unit follows the port. The core reset
reaches the unit at the edge at which ``spwN_ready`` falls. One that begins while clk_spw is stopped
reaches it at the first edge after the stop, or at the third when it has ended by then.

A core reset clears CUT_PKT[p], and a reset of clk_spw is counted after it when ``rst_core_n`` falls
before ``spwN_ready`` falls for the reset of clk_spw. Two pulses of ``rst_spw_n`` are one reset
unless the second falls after the fifth rising edge of clk_spw that follows the end of the first.
Two pulses of ``rst_core_n`` are one reset unless clk_spw sees the core out of reset between them,
and a core reset that begins and ends while clk_spw is stopped is one with an earlier core reset
after which ``spwN_ready`` has not yet risen.

Each ingress unit counts the resets that find its port inside a packet in a 16-bit cut number, which
only the reset of the in-packet flags clears, and every cut word carries the number. The lookup
keeps the number that each port has reached and counts each newer number once, one a pass while the
word waits at the head of the FIFO, so a reset is counted once even when a later reset of clk_spw
clears its cut word. A core reset sets the number to 1 or 0 and clears the lookup's copy. When a
flush removes a written part, the lookup toggles a flag of the port, which the unit samples through
a synchronizer as its FIFO restarts. The unit then adds one, unless the first reset since the last
restart found the port inside a packet itself. Only that reset can find the lookup writing, because
the FIFO stays empty from its flush to the restart. The unit writes a cut word after the restart
that follows each reset of clk_spw, and after each core reset that finds the port inside a packet.
While clk_spw and clk_core run, CUT_PKT[p] shows a reset within 1 us of the rise of its pin, and
each further count of one cut word four clk_core cycles after the one before.

A reset of either lane direction ends the lane's packets differently. Both ends run the link-reset
handshake, and the far end ends its partial packet of each channel with an EEP. The scheduler drops
the unsent rest of each packet of which it has sent a part, and these packets are not counted in
EEP_SENT. After a reset of clk_sfrx alone the transmitter reads and drops all words of the transmit
FIFO until the handshake ends, so no fragment of the old link reaches the far end as a new packet.

3.5 Resets together
-------------------

Resets may assert and release in any order. When several are asserted, the effects of each apply as
in section 3.3, and each crossing resumes when both of its sides are out of reset. After power-up
all reset pins are asserted, and the release order is free. The lane starts with the link-reset
handshake once both lane directions are out of reset and the signal is present. When ``rst_sftx_n``
and ``rst_sfrx_n`` overlap, one link reset and one handshake result.

3.6 Link reset
--------------

The link-state registers in clk_core are the credit limits received, the copies of the frames
started on each channel, and the loss-of-signal monitor. They have their own reset, the link reset
of section 3.1. The core reset does not clear them and leaves the credit state and the loss
detection intact. A reset of either lane direction alone also clears the credit state and starts the
link-reset handshake (section 5.5), because the far end would otherwise keep its old sequence
numbers and credit.

3.7 Test mode
-------------

With ``test_mode`` at 1 all resets inside the block are held inactive, and the reset pins have no
effect. ``test_mode`` is static in functional operation and must be 0.


4 Clock stop and restart
========================

4.1 Handshake
-------------

clk_spw, clk_sftx and hclk stop at their root gates on request. Bit 0 of ``pm_stop_req`` and
``pm_stop_ack`` belongs to clk_spw, bit 1 to clk_sftx and bit 2 to hclk. The handshake is a
four-phase one and proceeds in these steps:

1. The chip raises ``pm_stop_req[i]``.
2. The request is synchronized into the domain's free-running root clock, where it becomes the
   stop-pending signal of the domain. The request of clk_sftx also reaches clk_core, where it stops
   new grants.
3. The domain drains, as section 4.2 gives.
4. The clock-stop controller clears the gate enable at the first edge at which the domain is
   drained, and the gated clock stops after its high phase.
5. ``pm_stop_ack[i]`` rises one edge later, driven from a flip-flop on the free-running root clock.
6. The chip lowers ``pm_stop_req[i]``. The gate enable rises, and ``pm_stop_ack[i]`` falls one edge
   later.

The state of the domain is kept across a stop. The chip must keep the request high until the
acknowledge rises, and raise a new request only after the acknowledge has fallen. The table gives
the timing in edges of the free-running root clock from the change of the request, for a domain that
is already drained. Drain time adds to the rise of the acknowledge.

+-------------------------------------------------------------+---------+----------+---------+
| Step                                                        | clk_spw | clk_sftx | hclk    |
+=============================================================+=========+==========+=========+
| stop pending                                                | after 2 | after 2  | after 2 |
+-------------------------------------------------------------+---------+----------+---------+
| gate enable clears, the idle units' drain decision included | after 4 | after 4  | after 3 |
+-------------------------------------------------------------+---------+----------+---------+
| ``pm_stop_ack`` rises                                       | after 5 | after 5  | after 4 |
+-------------------------------------------------------------+---------+----------+---------+
| request falls, gate enable sets                             | after 3 | after 3  | after 3 |
+-------------------------------------------------------------+---------+----------+---------+
| ``pm_stop_ack`` falls                                       | after 4 | after 4  | after 4 |
+-------------------------------------------------------------+---------+----------+---------+

4.2 Drain
---------

A domain is drained when no transfer into or out of it is left half done. The table gives the drain
of each domain.

+----------+-------------------------------------------+-------------------------------------------+
| Domain   | During the drain                          | Drained when                              |
+==========+===========================================+===========================================+
| clk_spw  | each ingress unit holds ``spwN_ready`` at | ``spwN_ready`` is 0, and no EOP or EEP    |
|          | 0, and the N-Chars and words inside it    | was taken at the edge before              |
|          | wait across the stop                      |                                           |
+----------+-------------------------------------------+-------------------------------------------+
| clk_sftx | the scheduler grants no new frame, and    | the transmit FIFO is empty, no frame is   |
|          | the transmitter sends the frames in the   | being filled or sent, every frame is      |
|          | transmit FIFO and waits until all frames  | acknowledged, and the plan, memory and    |
|          | are acknowledged                          | data stages hold IDLE, so the symbol held |
|          |                                           | on the lane during the stop is IDLE       |
+----------+-------------------------------------------+-------------------------------------------+
| hclk     | the AHB slave completes the transfer in   | no transfer or core access is pending     |
|          | progress and any core access, and later   |                                           |
|          | transfers get ERROR from the responder    |                                           |
+----------+-------------------------------------------+-------------------------------------------+

An ingress unit that took an EOP or EEP at the edge at which ``spwN_ready`` fell keeps the clock for
one more edge, so that a core reset during the stop never finds the end marker of a packet from
before the stop at the first edge of its window (section 3.4).

The drain of clk_sftx does not wait for clk_core. A frame that the scheduler granted before the
request reached clk_core can therefore enter the transmit FIFO after the acknowledge has risen. It
waits there during the stop and is sent after the restart.

During loss of signal no acknowledge can arrive, so the transmitter is drained at the next frame
boundary instead. Unacknowledged frames stay in the retry buffer across the stop and are sent again
after the restart (SPB Design Review, R2-5). Once the drain condition holds, the transmitter plans
no control word either, and changing ACK values cannot hold the drain off.

A link reset can meet the drain, for example when the far end starts a new period. When the
transmitter leaves UP with a frame on the lane, the drain also waits until the first LRST of RESET
has been planned, because only that word cuts the frame (section 5.5). The symbol held during the
stop is then the IDLE after that LRST. When no frame is open, RESET sends LRSTs only until the drain
condition holds, and they resume after the restart. No frame is therefore open on the lane when
``pm_stop_ack[1]`` rises.

4.3 Events during a stop
------------------------

An event that reaches a stopped domain from another domain waits on the other side until the gate
opens. A core reset while clk_sftx is stopped flushes the core side of the transmit FIFO at once.
The transmitter ends the cut frame, and the scheduler sends the closing frames, after the restart. A
core reset while clk_spw is stopped reaches the ingress units after the restart, at the first
clk_spw edge while the core is still in reset and otherwise through the flush of their FIFOs, even
when clk_spw was also stopped at the pin. Each unit that was inside a packet then
drops the remainder and counts it in CUT_PKT[p], and each packet that the reset cut on the lane is
closed by a counted EEP, as section 3.4 gives. ACK values and return credit limits that change while
clk_sftx is stopped are state, and the newest values are sent after the restart. ACK and NACK words
that reach the receiver while clk_sftx is stopped wait in the 8-word ACK FIFO, and later ones are
dropped, which costs nothing because the drain leaves no frame unacknowledged unless the signal is
lost. A new period or reset of the far end, an sfrx reset and a loss of signal during the stop reach
the transmitter through the receiver state after the restart, so the lane holds its IDLE symbol
until then. While hclk is stopped the responder answers each AHB transfer with ERROR. While clk_spw
is stopped ``spwN_ready`` stays 0.

The clock-stop controller is cleared by the reset of its domain. A reset of a stopped domain
therefore opens the gate and lowers the acknowledge while it is asserted, for clk_spw from the
fourth clk_spw edge after the pin falls, which needs clk_spw to run at the pin. A request that is
high when the domain leaves reset stops it again, and the chip must then keep it high until the
acknowledge rises. For clk_sftx the lane carries IDLE from the reset on, through the quiet time of
section 5.5.

4.4 Loss of signal
------------------

clk_sfrx is recovered from the lane and stops when the signal is lost. A two-bit Gray count runs on
the free-running clk_sfrx, outside the sfrx reset and the root gate. The loss-of-signal monitor in
clk_core samples it through a two-flip-flop synchronizer and declares loss when the sampled count
has not changed for 8 clk_core cycles. With the two synchronizer stages and the comparison register,
loss is declared within 16 clk_core cycles of the last clk_sfrx edge. The monitor is reset by the
link reset only and starts in the loss state, so a gap in clk_sfrx during a core reset is still seen
in time.

Loss closes the clk_sfrx root gate and resets the decode pipeline. A return frame open at the
``rp_*`` ports is closed by an error beat. The ACK and credit state of the receiver are kept, and as
the pipeline restarts the expected sequence number returns to the one after the last frame
acknowledged, so that a frame which the reset kept from the ports is taken when it is sent again.
The first change of the count clears the loss. A counter on the free-running clk_sfrx, released by a
synchronizer two edges later, then counts 256 edges, and any new loss clears it. After the 256th
edge the gate opens, about 263 clk_sfrx edges after the clock returns, and one edge later the
pipeline reset is released. The receiver then tells the transmitter of the lane's return, and the
transmitter goes back to its oldest unacknowledged frame at once, without waiting for the time-out.
The far end answers the frames that it already has as duplicates, with its ACK and every FCT, so the
words lost during the gap are repaired within about 100 cycles of the lane's return. When no frame
is unacknowledged, a lost FCT is repaired by the far end's next FCT of that channel or by its
refresh.


5 Link protocol
===============

5.1 Lane format
---------------

``sf_tx_symbol`` and ``sf_rx_symbol`` each carry one 32-bit word as four 8b/10b characters of the
usual code of Widmer and Franaszek. Character ``i`` is in bits ``[10i+9:10i]``, carries byte ``i``
of the word, and character 0 is sent first. Byte 0 is ``data[31:24]``. Inside a character the bits
``abcdei fghj`` are in that order with ``a`` in bit 0 of the 10-bit field. Running disparity carries
from character 0 to character 3 and on to the next symbol. After a reset ``sf_tx_symbol`` holds IDLE
encoded from negative disparity, and the encoder continues from positive disparity, where that
symbol ends. The SerDes delivers received symbols aligned to character 0. The receiver marks a word
bad when any character has a code or disparity error. A 6-bit or 4-bit sub-block that is not in the
code leaves the receiver's running disparity as it was.

5.2 Control words
-----------------

Words follow the SpaceFibre word structure. A control word is a K28 character in character 0 that
names its type, followed by three data characters. The type codes, the check byte and the link-reset
word are the project's own and have not been checked against the SpaceFibre standard, so no
conformance to it is claimed. The check byte is ``chk = byte1 ^ byte2 ^ 0x5A``. The table lists the
control words.

+------+-----------+--------------------+--------------+----------+
| Word | Character | Byte 1             | Byte 2       | Byte 3   |
|      | 0         |                    |              |          |
+======+===========+====================+==============+==========+
| IDLE | K28.5     | 0xB5               | 0xB5         | 0xB5     |
+------+-----------+--------------------+--------------+----------+
| SDF  | K28.0     | channel            | 0x00         | chk      |
+------+-----------+--------------------+--------------+----------+
| EDF  | K28.2     | sequence number    | CRC[15:8]    | CRC[7:0] |
+------+-----------+--------------------+--------------+----------+
| ACK  | K28.3     | sequence number    | 0x00         | chk      |
+------+-----------+--------------------+--------------+----------+
| NACK | K28.4     | sequence number    | 0x00         | chk      |
+------+-----------+--------------------+--------------+----------+
| FCT  | K28.6     | channel            | credit limit | chk      |
+------+-----------+--------------------+--------------+----------+
| LRST | K28.1     | period and up bits | echo         | chk      |
+------+-----------+--------------------+--------------+----------+

A word is a control word when character 0 is a K28 character and the word is not bad. SDF, ACK,
NACK, FCT and LRST words with a wrong check byte are discarded. Data words may hold K characters in
any byte. The table lists the three that the SPB uses.

+-----------+------+----------------------------+
| Character | Code | Meaning                    |
+===========+======+============================+
| K23.7     | 0xF7 | EOP, end of packet         |
+-----------+------+----------------------------+
| K27.7     | 0xFB | EEP, error end of packet   |
+-----------+------+----------------------------+
| K29.7     | 0xFD | FILL, no data in this byte |
+-----------+------+----------------------------+

The transmitter sends K characters only in the last data word of a frame, and control words only
between frames. It sends IDLE inside a frame only when the retry buffer runs dry after a core reset,
and once in the cycle in which it leaves UP with a frame open, just ahead of the LRST that cuts the
frame.

5.3 Frames and CRC-16
---------------------

A frame is an SDF word, 1 to 64 data words of one packet, and an EDF word. IDLE and control words
may appear inside a frame. They are processed and do not end it. A new SDF, a 65th data word or an
LRST that fences cuts the frame. The CRC-16 uses the polynomial 0x1021 with initial value 0xFFFF, is
computed MSB first without reflection and has no final XOR (the CRC-16/CCITT-FALSE parameters, check
value 0x29B1 over the ASCII string ``123456789``). It covers the bytes of the data words in order,
byte 0 first, with K characters taken by their 8-bit code. The SDF and EDF words are not covered. A
frame is sound when it has at least one data word, no bad word, a channel below ``NUM_VC`` and a
matching CRC.

5.4 Sequence numbers and retry
------------------------------

Sequence numbers are 8 bits, one sequence per direction, and start at 0 after the link-reset
handshake. The EDF carries the frame's number. An ACK carries the number of the last frame received
in order, and a NACK carries the number expected. Both ends start with 255 as the last number
received. At the EDF of a frame the receiver compares its number with the one expected, as the table
shows, with ``d`` the difference modulo 256.

+------------------------------+-------+-----------------------------------------------------------+
| Frame                        | Taken | Effect                                                    |
+==============================+=======+===========================================================+
| sound, ``d`` = 0             | yes   | expected number + 1, and ACK value and credit limit of    |
|                              |       | the channel + 1 as its last beat leaves the ports         |
+------------------------------+-------+-----------------------------------------------------------+
| sound, ``d`` from 1 to 127   | no    | a frame is missing, NACK                                  |
+------------------------------+-------+-----------------------------------------------------------+
| sound, ``d`` from 128 to 255 | no    | duplicate, the ACK and every FCT are sent again           |
+------------------------------+-------+-----------------------------------------------------------+
| not sound                    | no    | NACK, and the CRC error counter + 1                       |
+------------------------------+-------+-----------------------------------------------------------+

From a conforming far end ``d`` is 1 to 6 for a missing frame and 249 to 255 for a duplicate, and
the other values cannot occur. The expected number counts a frame at its EDF, so that the next EDF
is judged against it, and the ACK value and credit limit count it at the edge that transfers its
``rp_eof`` beat, four edges later. A NACK is sent once until the next frame is taken in order. The
transmitter keeps up to seven unacknowledged frames in eight slots of the retry buffer, and the
eighth slot can hold a complete frame that waits. An ACK is taken when its number lies within the
unacknowledged frames, and it frees the slots up to and including that number. A NACK is taken when
its number lies between the oldest unacknowledged frame and the next new one, and it also
acknowledges the frames before it. Other values are ignored. The transmitter judges every ACK and
NACK on its own and in lane order, against the window that the words before it left. They cross to
clk_sftx in an 8-word FIFO (section 7.2). A word that finds the FIFO full is lost, as a word lost on
the lane. That takes more than eight words during a stop of clk_sftx, or an unbroken run of
thousands of ACK and NACK words with clk_sfrx faster than clk_sftx. Each word that enters the FIFO
acts at the transmitter within 8 clk_sftx cycles after the clk_sfrx edge that samples it at
``sf_rx_symbol``: an ACK has then freed its slots and a NACK has made its go-back pending. One that
follows another ACK or NACK in the next lane cycle can take one cycle more, when clk_sfrx gains a
cycle on clk_sftx between the two. A frame that starts before then is sent as if the word had not
come, so a go-back in progress goes on, and a time-out that expires meanwhile still goes back. On a
NACK, after 256 clk_sftx cycles with frames unacknowledged and no progress, or when the lane returns
after a loss of signal, the transmitter goes back and sends all frames again from the oldest
unacknowledged one (go-back-N). A go-back takes effect at the next frame boundary, and each frame
sent again is counted in RETRANSMITS. An ACK or NACK holds no new frame, because none can cover a
frame that has not been sent. A frame sent again does not start in the cycle before or after the
edge at which an ACK or NACK frees slots, so no acknowledged frame is started again, and a go-back
that the word has overtaken goes on from the oldest unacknowledged frame.

Control words are sent between frames only, in the order NACK, ACK, FCT and then the SDF, with at
most one ACK or NACK and one FCT between two frames while a frame waits. The one exception is a
transmitter that leaves UP in the middle of a frame, which cuts the frame with its first LRST. At
least one lane cycle, a control word or IDLE, separates the EDF of a frame from the next SDF. Full
frames then take 67 lane cycles without control words and up to 68 with them, and control words take
at most 2 of every 68 lane cycles. While no frame is ready, control words go out one per cycle. The
limit is judged in the cycle in which a frame becomes ready, so a second word of a kind that the gap
already holds waits behind that frame. An FCT is due for each channel whose limit differs from the
last one sent, and the FCTs rotate over these channels. The ACK and all FCTs are made due again
after a duplicate frame and each 1,024 clk_sftx cycles, so a control word lost on the lane is
repaired even when no value changes.

5.5 Link-reset handshake
------------------------

Every link reset starts a new link period at both ends. A reset of either lane direction at either
end is a link reset, and so are resets of both ends at once. Without the handshake a reset of one
direction alone leaves the two ends with different sequence numbers and credit, and traffic stops
for good (SPB Design Review, R2-1). The handshake uses the LRST word, whose bytes the table gives.
An LRST with a wrong check byte, a byte 1 above 3 or a byte 2 above 2 is discarded.

+------+-------------------------------------------------------------------------------------------+
| Byte | Content                                                                                   |
+======+===========================================================================================+
| 1    | bit 0 the sender's link period, bit 1 set when the sender is already up, other bits 0     |
+------+-------------------------------------------------------------------------------------------+
| 2    | echo, 0x00 or 0x01, the far end's period as the sender's receiver last fenced it, or 0x02 |
|      | for none                                                                                  |
+------+-------------------------------------------------------------------------------------------+
| 3    | chk                                                                                       |
+------+-------------------------------------------------------------------------------------------+

A receiver fences the lane at the first LRST of the far end's new period. Words after the fence
belong to the new period and words before it to the old, because the lane keeps word order. The
fence clears the expected sequence number, the outstanding NACK, the frames forwarded per channel
(so the return window is 4 again), the credit limits received, and the FCTs that wait for room in
the FCT FIFO. ACK and NACK words carry the fence count to the transmitter, so those received before
the fence are not taken in the new period, and a frame whose EDF came before the fence is not
acknowledged in it. It also ends the return frame in progress with ``rp_error``. Each fence
increments a 4-bit fence count. An LRST with the up bit clear fences when the receiver waits for its
first LRST, when its period differs from the stored one, or when its echo is none while the stored
echo is not (both halves of the far end were reset). An LRST with the up bit set only carries the
echo and never fences. The receiver has three states, and the table gives how each handles the
words.

+---------------------------------+-------------------------------+--------------------------------+
| Word received                   | WAIT, entered by the sfrx     | FENCED, after a fence, or UP,  |
|                                 | reset                         | after the first other word     |
+=================================+===============================+================================+
| LRST, up bit clear, fencing     | fence, store period and echo, | fence, store period and echo,  |
|                                 | to FENCED                     | to FENCED                      |
+---------------------------------+-------------------------------+--------------------------------+
| LRST, up bit clear, not fencing | cannot occur                  | store the echo                 |
+---------------------------------+-------------------------------+--------------------------------+
| LRST, up bit set                | drop                          | store the echo                 |
+---------------------------------+-------------------------------+--------------------------------+
| data frame                      | ``rp_error`` at its end, no   | to UP, then as section 5.4     |
|                                 | other effect                  | gives                          |
+---------------------------------+-------------------------------+--------------------------------+
| ACK, NACK, FCT                  | drop                          | to UP, then store the FCT, or  |
|                                 |                               | pass the ACK or NACK to the    |
|                                 |                               | transmitter                    |
+---------------------------------+-------------------------------+--------------------------------+

The transmitter has three states, as the next table gives. Entering RESET clears the sequence
numbers, all retry slots with their frames, the started counts, the open-packet flags and the
control words due.

+-------+-------------------------------------------------------------------------------+----------+
| State | Sends                                                                         | Left     |
+=======+===============================================================================+==========+
| QUIET | IDLE only, for 512 clk_sftx cycles after the sftx reset                       | to RESET |
+-------+-------------------------------------------------------------------------------+----------+
| RESET | LRST words back to back, up bit clear, with the period and the echo of the    | to UP    |
|       | far end's period, or none while the receiver is in WAIT                       |          |
+-------+-------------------------------------------------------------------------------+----------+
| UP    | frames, ACK, NACK and FCT words, and an LRST with the up bit set when one is  | to RESET |
|       | due                                                                           |          |
+-------+-------------------------------------------------------------------------------+----------+

The quiet time covers a lane round trip of up to about 400 cycles, so that no word of the old
transmitter can be taken for one of the new period. Leaving QUIET, the transmitter takes the period
opposite to the echo that its receiver holds, or period 0, marked unknown, when it holds none. In
RESET it goes UP when its receiver is not in WAIT, the echo that it receives equals its own period,
and it has sent at least one LRST that carries the far end's current period. An unknown period that
the first echo matches is flipped first. No other word completes the handshake. On going UP the
transmitter records the far end's period and the fence count, makes its ACK and every FCT due, and
starts data frames.

In UP the transmitter returns to RESET with the opposite period when its receiver was reset or is in
WAIT, when the fence count or the far end's period changes, or when the received echo is none. The
decision is registered and acts one cycle after the sample that shows it, and a frame on the lane
then is cut by the first LRST. A stop of clk_sftx waits for that LRST, and otherwise RESET sends no
LRST while the drain condition of section 4.2 holds. In QUIET and RESET the transmitter takes and
drops the words of the transmit FIFO. It sends LRSTs with the up bit set, between frames in the slot
of an ACK and at most once per 64 cycles, while the far end still sends LRSTs with the up bit clear,
because the far end is then still waiting for an echo that may have been lost. The ACK, NACK and
FCT words that the transmitter sends take their values only from receiver states whose fence count
equals the one recorded at UP, and the transmitter judges only ACK and NACK words that carry that
fence count. LRST
words are repeated, so a lost one is replaced by the next, and no timer other than the quiet time is
involved.

The core learns of every link reset, including one that the far end starts, from the transmit state
(section 7.2), which carries a link-up flag, a link count that rises at each entry into RESET, and
the fence count at which the transmitter went UP. The frames-started counts and open-packet flags
read 0 while the link is down. The scheduler grants nothing while the link is down. At each change
of the link count, power-up included, it drops the unsent rest of each packet of which it has sent a
part, clears its queued frames, and writes one marker word that carries the new link count into the
transmit FIFO. It writes the marker again after a core reset, which flushes the FIFO. Outside UP the
transmitter takes and drops every word of the transmit FIFO, and it goes UP only after it has taken
the marker of its current link count. Frames granted before a link reset are therefore never sent in
the new period. The scheduler uses an FCT's limit only while the link is up and the FCT carries the
fence count at which the transmitter went UP. The far end ends its partial packet of each channel
with an EEP at the fence (section 3.4).

5.6 Model checking
------------------

The ordering and replay rules of this section are a main job of the block and are model-checked in
Murphi, in two models that ``make model`` runs outside CI, each under a limit of 300 s. The words
model (``link.m``) holds both link ends, the lanes in both directions, the crossing of the receiver
state into the transmitter, the ACK FIFO, lane-direction resets, core resets and lost or corrupted
words. Each receiver writes every ACK and NACK in lane order into a queue to the transmitter of the
same end, with its fence count, the NACK flag and the number that the far end expects next. A word
that finds the queue full is lost. The transmitter takes one word at a time and judges it against
the window that the words before it left, and it ignores a word whose number lies outside the
window or whose fence count differs from the one recorded at UP. The retry model (``retry.m``) holds the transmitter's retry pipeline cycle by cycle: the write of the
retry buffer from the transmit FIFO, the lane side that starts, sends and resends frames, the SRAM
with its one-cycle read, and ACK, NACK and time-out events at any cycle. The table gives what they
check in every state.

+-----------+---------------------------------------------+----------------------------------------+
| Property  | Words model                                 | Retry model                            |
+===========+=============================================+========================================+
| ownership | a retry slot is freed only after its frame  | no slot is rewritten while its frame   |
|           | was delivered                               | is unacknowledged, and no SRAM address |
|           |                                             | is read and written at one edge        |
+-----------+---------------------------------------------+----------------------------------------+
| data      | each frame delivered is the next one made,  | each word on the lane is the word      |
|           | or follows frames lost at a link reset, and | stored for its frame                   |
|           | a packet's tail comes only after its head   |                                        |
+-----------+---------------------------------------------+----------------------------------------+
| order     | no frame is delivered twice or out of order | each SDF is the next frame or the      |
|           |                                             | restart point of a go-back             |
+-----------+---------------------------------------------+----------------------------------------+
| window    | every ACK and NACK that the transmitter     | no more frames outstanding than the    |
| and       | takes lies within the window, a credit      | window                                 |
| credit    | limit never goes back, no frame beyond the  |                                        |
|           | limit                                       |                                        |
+-----------+---------------------------------------------+----------------------------------------+
| progress  | from every state both transmitters can      | every frame can reach its              |
|           | reach UP with every packet sent and         | acknowledgement                        |
|           | acknowledged                                |                                        |
+-----------+---------------------------------------------+----------------------------------------+

The models use smaller sizes than the design, which still let requests collide, as the table gives.

+-----------------------------+---------------------+---------------+---------------------+
| Quantity                    | Design              | Words model   | Retry model         |
+=============================+=====================+===============+=====================+
| sequence numbers            | 256                 | 4             | 16                  |
+-----------------------------+---------------------+---------------+---------------------+
| retry window                | 7 frames in 8 slots | 2 frames      | 7 frames in 8 slots |
+-----------------------------+---------------------+---------------+---------------------+
| frame length and start lead | 64 words, 8         | one lane word | 1 or 3 words, 2     |
+-----------------------------+---------------------+---------------+---------------------+
| credit limit and window     | 256, 4 frames       | 4, 1 frame    | not modelled        |
+-----------------------------+---------------------+---------------+---------------------+
| fence count                 | 16                  | 4             | not modelled        |
+-----------------------------+---------------------+---------------+---------------------+
| words in flight per lane    | many                | 2             | not modelled        |
+-----------------------------+---------------------+---------------+---------------------+
| ACK FIFO                    | 8 words             | 2 words       | not modelled        |
+-----------------------------+---------------------+---------------+---------------------+
| channels                    | ``NUM_VC``          | 1 or 2        | not modelled        |
+-----------------------------+---------------------+---------------+---------------------+

Each counterexample that the words model found while the rules were written forced a rule. Every
one of them, CE-1 to CE-11, is repeated as a directed case of the bench run ``protocol``, which
drives the far end into the situation at the ports and checks the rule. The table lists them.

+-------+-----------------------------------------------------+------------------------------------+
| No.   | Case                                                | Rule                               |
+=======+=====================================================+====================================+
| CE-1  | an sfrx reset and a new fence inside one sample of  | a 4-bit fence count, and the sfrx  |
|       | the receiver state, so a fence toggle returned to   | reset seen through the receiver    |
|       | its old value and the transmitter took a cleared    | state                              |
|       | credit limit                                        |                                    |
+-------+-----------------------------------------------------+------------------------------------+
| CE-2  | a NACK and a later ACK in one sample, with the ACK  | ACK and NACK words judged one at a |
|       | applied first and the older NACK then outside the   | time in lane order, and a word     |
|       | window                                              | outside the window ignored         |
+-------+-----------------------------------------------------+------------------------------------+
| CE-3  | an end went UP without having sent an LRST with the | an LRST with the echo must have    |
|       | far end's echo, and the far end waited for ever     | been sent before UP                |
+-------+-----------------------------------------------------+------------------------------------+
| CE-4  | both halves of one end reset, their blind period    | an unknown period that the first   |
|       | matched the echo of a trailing LRST of the far      | echo matches is flipped            |
|       | end's old period, and an FCT was counted in the old |                                    |
|       | period                                              |                                    |
+-------+-----------------------------------------------------+------------------------------------+
| CE-5  | leaving UP on an echo mismatch kept the same        | leaving UP always flips the period |
|       | period, and the far end fenced again after an FCT   |                                    |
+-------+-----------------------------------------------------+------------------------------------+
| CE-6  | after an sftx reset, words of the old transmitter   | the quiet time after an sftx reset |
|       | and a stale receiver state at the far end gave      |                                    |
|       | echoes of an older period                           |                                    |
+-------+-----------------------------------------------------+------------------------------------+
| CE-7  | the only LRST with an end's echo was lost after     | an end that is up repeats its echo |
|       | that end went up, and the far end waited in RESET   | in an LRST with the up bit set     |
|       | for ever                                            | while the far end's echo is wrong  |
+-------+-----------------------------------------------------+------------------------------------+
| CE-8  | an LRST repeated by an end that was up reached a    | an LRST with the up bit set never  |
|       | receiver just reset, which fenced in mid-period,    | fences                             |
|       | and an FCT after it raised the limit by 2           |                                    |
+-------+-----------------------------------------------------+------------------------------------+
| CE-9  | LRSTs with echo none fenced on every word, and the  | an echo of none fences only when   |
|       | fence count wrapped within one sample               | the stored echo was not none       |
+-------+-----------------------------------------------------+------------------------------------+
| CE-10 | a transmitter in RESET took words of a far end that | only an echo equal to the period   |
|       | was up as proof of its echo, but the words came     | completes the handshake            |
|       | from before its own reset                           |                                    |
+-------+-----------------------------------------------------+------------------------------------+
| CE-11 | the far end's only FCT after the handshake was      | the ACK and every FCT are sent     |
|       | lost, so there was no credit, no frame, no          | again each 1,024 cycles            |
|       | duplicate and no resend                             |                                    |
+-------+-----------------------------------------------------+------------------------------------+

The retry model's counterexamples forced three more rules, which the table gives.

+-----+--------------------------------------------------------------------------------------------+
| No. | Rule                                                                                       |
+=====+============================================================================================+
| R1  | the write side stores no word into the slot of a frame that the lane is sending, from its  |
|     | SDF to its last data word, even when that frame has just been acknowledged                 |
+-----+--------------------------------------------------------------------------------------------+
| R2  | at each frame boundary, after a pending go-back, a send position behind the oldest         |
|     | unacknowledged frame moves up to it, so acknowledged frames are never sent again           |
+-----+--------------------------------------------------------------------------------------------+
| R3  | the word count of the frame being filled is kept apart from the lengths of complete frames |
+-----+--------------------------------------------------------------------------------------------+

The models leave out the following, which the bench covers:

- Cut-through forwarding and ``rp_error``, because a frame is one lane word in the words model, and
  a frame cut inside the retry buffer by a core reset.
- The core, the transmit FIFO, the marker word and the FCT FIFO, which the words model merges into
  the transmitter, so credit there is the limit less the frames started.
- Real time. The time-out and the refresh fire only with both lanes and both ACK queues empty, and
  the quiet time ends when no word older than the reset is in flight. An ACK or NACK is written into
  its queue only while the transmitter is up with the receiver's fence count and no receiver reset
  pending, and the queue is emptied when the transmitter leaves UP, because the transmitter reads a
  word within a few cycles and would ignore any other.
- A loss of signal other than one lost word, the go-back at the lane's return, and clock stops.
- Runs that combine resets with two channels, or a lost word with resets at both ends, data sent
  by the far end outside run both, and more than two lane-direction resets per run besides the reset
  of all four at once.

``make model`` runs the words model at the nine sizes of the table and the retry model once, and
every run passes, liveness included. A packet of the SPB is a two-frame or a one-frame packet, and
the figures are those of ``make model`` on commit 5ac3b73, the times the model checker's own, with two
threads on a loaded machine.

+--------------+-------------------+-----------+----------+-----------+--------+-----------+-------+
| Run          | Lane-direction    | Lost or   | Channels | Packets,  | Core   | States    | Time  |
|              | resets            | corrupted |          | SPB and   | resets |           |       |
|              |                   | words     |          | far end   |        |           |       |
+==============+===================+===========+==========+===========+========+===========+=======+
| reset_spb    | 2 at the SPB      | 0         | 1        | 1, 0      | 0      | 1,653,569 | 62 s  |
+--------------+-------------------+-----------+----------+-----------+--------+-----------+-------+
| reset_far    | 2 at the far end  | 0         | 1        | 1, 0      | 0      | 1,965,027 | 74 s  |
+--------------+-------------------+-----------+----------+-----------+--------+-----------+-------+
| reset_each   | 1 at each end     | 0         | 1        | 1, 0      | 0      | 3,845,259 | 129 s |
+--------------+-------------------+-----------+----------+-----------+--------+-----------+-------+
| reset_all    | all four at once, | 0         | 1        | 1, 0      | 0      | 3,180,781 | 107 s |
|              | then 1 at the SPB |           |          |           |        |           |       |
+--------------+-------------------+-----------+----------+-----------+--------+-----------+-------+
| loss_spb     | 1 at the SPB      | 1         | 1        | 1, 0      | 0      | 1,611,210 | 46 s  |
+--------------+-------------------+-----------+----------+-----------+--------+-----------+-------+
| loss_far     | 1 at the far end  | 1         | 1        | 1, 0      | 0      | 1,804,947 | 57 s  |
+--------------+-------------------+-----------+----------+-----------+--------+-----------+-------+
| data         | 0                 | 1         | 1        | 2, 0      | 1      | 1,872,039 | 76 s  |
+--------------+-------------------+-----------+----------+-----------+--------+-----------+-------+
| vc, one word | 0                 | 0         | 2        | 2, 0      | 1      | 4,124,930 | 207 s |
| in flight    |                   |           |          |           |        |           |       |
+--------------+-------------------+-----------+----------+-----------+--------+-----------+-------+
| both         | 1 at the SPB      | 0         | 1        | 1, 1      | 0      | 1,853,067 | 69 s  |
+--------------+-------------------+-----------+----------+-----------+--------+-----------+-------+
| retry model  |                   |           |          | 10 frames |        | 352,074   | 70 s  |
+--------------+-------------------+-----------+----------+-----------+--------+-----------+-------+

Each model was seen to fail on a bad input. Each counterexample above was a failing run of an
earlier version. A copy of the words model without the LRST with the up bit set fails run loss_spb
on liveness (CE-7), and a copy whose transmitter takes a NACK without the window check and reads the
ACK queue newest first fails runs loss_spb, loss_far and data on an ACK or NACK outside the window.
With the queue read in lane order the same copy passes, because no word of the current fence count
lies outside the window. The retry model fails without R1 on a read and a write of one address at
one edge, and without R2 on the word check.


6 Credit and flow control
=========================

6.1 Forward credit
------------------

Credit is counted in frames per channel. An FCT carries the channel's credit limit, the total number
of frames that the far end can take since the link reset, modulo 256. The credit of a channel is the
limit received, less the frames that the transmitter has started on it, less the frames granted and
not yet started, all modulo 256. A channel has credit when an FCT for it has arrived since the link
reset and this difference lies between 1 and 127. An FCT popped from the FIFO is first registered,
then its limit and the channel's credit flag are registered, so it gives credit to the grant
decision two cycles after the pop. The transmitter counts a frame as started when it takes the
frame's first word from the transmit FIFO. A frame granted but never started, because a core reset
flushed it, spends no credit. A closing frame after a core reset spends one credit like any frame.

An FCT that meets a full FCT FIFO waits in a register of its channel in the receiver, and a newer
FCT of the same channel replaces it. No limit is lost. Each FCT carries the receiver's fence count
into clk_core, and the scheduler uses a limit only while the transmitter is UP and the FCT's fence
count equals the one that the transmitter went UP with. An FCT of an earlier link period therefore
gives no credit.

6.2 Return credit
-----------------

The return-path block never stalls, so the receiver advertises a fixed window of 4 frames per
channel after each lane start and raises the limit by one for each frame that it takes. The
transmitter sends the newest limit of each channel in its FCT words.

6.3 SpaceWire flow control
--------------------------

An ingress unit lowers ``spwN_ready`` when its input queue or FIFO is full, while its port waits for
a channel, during a stop of clk_spw, and while it or the core is in reset. ``spwN_ready`` comes from
a flip-flop that changes only at a rising edge of clk_spw, so that the codec and the unit reach the
same verdict on every N-Char. It falls at the third edge after ``rst_spw_n`` or ``rst_core_n``
falls, through the synchronizers of section 3.1 or, for the core reset, the synchronizer of the
core's reset state. The spw and in-packet flag resets assert one cycle later, so no N-Char is
transferred while the unit is in reset. Section 3.4 gives what becomes of the N-Chars taken up to
the edge at which ready falls. A two-entry input queue takes the N-Char that can still arrive in the
cycle after ready falls. The codec then holds the N-Char, and its flow control stops the far end of
the SpaceWire link.

6.4 Fixed latencies
-------------------

The credit check and grant across all channels complete in one clk_core cycle. An FCT reaches the
grant that it enables within 12 cycles from the receive pins, both domains counted, for a channel
that waits for nothing but credit while the scheduler is free. The FCT limits cross from clk_sfrx to
clk_core in an 8-entry Gray-pointer FIFO that takes one FCT per cycle. A held-data handshake would
delay a second FCT until the first had been acknowledged and so break the bound (SPB Design Review,
R2-6). The table gives the budget.

+--------------------------------------------------------+----------+--------+
| Step                                                   | Clock    | Cycles |
+========================================================+==========+========+
| input register of ``sf_rx_symbol``                     | clk_sfrx | 1      |
+--------------------------------------------------------+----------+--------+
| 8b/10b decode                                          | clk_sfrx | 1      |
+--------------------------------------------------------+----------+--------+
| word classification, FIFO entry and Gray write pointer | clk_sfrx | 1      |
+--------------------------------------------------------+----------+--------+
| two-flip-flop synchronizer of the write pointer        | clk_core | 2      |
+--------------------------------------------------------+----------+--------+
| phase of clk_sfrx against clk_core                     |          | 1      |
+--------------------------------------------------------+----------+--------+
| registered FIFO level                                  | clk_core | 1      |
+--------------------------------------------------------+----------+--------+
| pop into the FCT register                              | clk_core | 1      |
+--------------------------------------------------------+----------+--------+
| capture of the new limit and its credit flag           | clk_core | 1      |
+--------------------------------------------------------+----------+--------+
| credit check and grant                                 | clk_core | 1      |
+--------------------------------------------------------+----------+--------+
| total, against 12                                      |          | 10     |
+--------------------------------------------------------+----------+--------+

A cycle of clk_sfrx is at most 100 ppm shorter than one of clk_core, which changes no count here. A
second FCT that reaches the pins one cycle after the first is written into the FIFO one cycle later
and popped one cycle later, so it sees the same latency from its own pins. A Gray pointer that
advances on two successive cycles is sampled either old or new, and an old sample costs at most the
phase cycle already counted. A burst of FCTs is taken without waiting while it fits in the FIFO. A
freed entry is seen by the writer 9 to 10 cycles after it was written, so the 8 entries hold any
burst of ``NUM_VC`` FCTs, which is what the far end sends after a lane start or a refresh.

The grant itself is not seen at a port. A testbench measures from the FCT at ``sf_rx_symbol`` to the
SDF of the granted frame at ``sf_tx_symbol`` and subtracts the fixed latency from the grant to that
SDF, which the table gives for an idle lane and a frame of ``w`` data words.

+--------------------------------------------------+----------+------------------------------------+
| Step                                             | Clock    | Cycles                             |
+==================================================+==========+====================================+
| frame setup after the grant edge                 | clk_core | 1                                  |
+--------------------------------------------------+----------+------------------------------------+
| first buffer read, SRAM, read capture            | clk_core | 3                                  |
+--------------------------------------------------+----------+------------------------------------+
| output queue and transmit FIFO write             | clk_core | 2                                  |
+--------------------------------------------------+----------+------------------------------------+
| synchronizer, level register, FIFO head register | clk_sftx | 4                                  |
| and pop                                          |          |                                    |
+--------------------------------------------------+----------+------------------------------------+
| phase of clk_core against clk_sftx               |          | 0 to 1                             |
+--------------------------------------------------+----------+------------------------------------+
| further pops up to the start condition,          | clk_sftx | 0 to 7                             |
| ``min(w, 8) - 1`` words                          |          |                                    |
+--------------------------------------------------+----------+------------------------------------+
| head register, retry buffer write, SDF planned   | clk_sftx | 6                                  |
| and through the lane pipeline                    |          |                                    |
+--------------------------------------------------+----------+------------------------------------+
| total, grant edge to SDF at the pins             |          | ``15 + min(w, 8)``, plus the phase |
+--------------------------------------------------+----------+------------------------------------+


7 Units and pipeline
====================

7.1 Units
---------

Each unit is one module under one clock. SRAMs, clock gates and synchronizers sit behind wrapper
modules. The lookup, APID table, channel buffers and scheduler are held in one ``core`` module. The
table lists the units.

+---------------------+-------------------+--------------------------------------------------------+
| Unit                | Clock             | Function                                               |
+=====================+===================+========================================================+
| ``spw_ingress`` (4) | clk_spw           | N-Char input queue, packing into words, primary header |
|                     |                   | checks, in-packet flag, remainder drop, FIFO write     |
|                     |                   | side                                                   |
+---------------------+-------------------+--------------------------------------------------------+
| ``lookup``          | clk_core          | picks one word per cycle from the four ingress FIFOs,  |
|                     |                   | reads and writes back the APID entry, checks and       |
|                     |                   | counts, writes the channel buffer, AHB table accesses  |
+---------------------+-------------------+--------------------------------------------------------+
| ``apid_table``      | clk_core          | two 1024x8 SRAMs, read port for lookups, read-write    |
|                     |                   | port for write-backs and AHB accesses                  |
+---------------------+-------------------+--------------------------------------------------------+
| ``chan_buffer``     | clk_core          | one 512x32 SRAM with write, commit and read pointers   |
| (``NUM_VC``)        |                   | and a 16-entry descriptor FIFO                         |
+---------------------+-------------------+--------------------------------------------------------+
| ``scheduler``       | clk_core          | credit check and round-robin grant, frame cutting,     |
|                     |                   | buffer read into the transmit FIFO, closing frames     |
+---------------------+-------------------+--------------------------------------------------------+
| ``sf_tx``           | clk_sftx          | retry buffer fill, frame build, CRC-16, go-back-N, ACK |
|                     |                   | and FCT insertion, open-packet flags, 8b/10b encoding  |
+---------------------+-------------------+--------------------------------------------------------+
| ``sf_rx``           | clk_sfrx          | 8b/10b decoding, word classification, FCT and ACK/NACK |
|                     |                   | extraction, CRC and sequence check, return frames      |
+---------------------+-------------------+--------------------------------------------------------+
| ``ahb_slave``       | hclk              | AHB-Lite slave, ID, STATUS and CTRL registers, error   |
|                     |                   | responder, requests to the core                        |
+---------------------+-------------------+--------------------------------------------------------+
| ``core_regs``       | clk_core          | counters, credit-limit read-out, table requests for    |
|                     |                   | the AHB slave                                          |
+---------------------+-------------------+--------------------------------------------------------+
| ``clock_stop`` (3), | root clock of its | stop handshake and root gate, loss-of-signal detection |
| ``los_monitor``     | domain            | and recovery                                           |
+---------------------+-------------------+--------------------------------------------------------+
| ``reset_sync``,     | root clock of its | reset synchronizers and distribution                   |
| ``reset_pipe``      | domain            |                                                        |
+---------------------+-------------------+--------------------------------------------------------+

7.2 Crossings
-------------

The table lists the crossings between domains. The FIFOs are held in flip-flops and give show-ahead
read data. A word written into a FIFO is visible to the reader three reader edges later (two
synchronizer stages and the level register), plus the phase between the clocks, and the reader can
take one word per cycle. The ingress and transmit FIFOs give their read data, valid flag and ready
flag from registers, which adds one edge on each side, and the FCT and ACK FIFOs do not, to keep the
flow-control budget and the time in which an ACK or NACK acts.

+-------------+--------------------+--------------------+-------------------+----------------------+
| Crossing    | Kind               | From, to           | Width, depth      | Content              |
+=============+====================+====================+===================+======================+
| ingress (4) | Gray-pointer FIFO  | clk_spw, clk_core  | 40 bits, 8        | ingress words        |
+-------------+--------------------+--------------------+-------------------+----------------------+
| transmit    | Gray-pointer FIFO  | clk_core, clk_sftx | 41 bits, 16       | transmit words       |
+-------------+--------------------+--------------------+-------------------+----------------------+
| FCT         | Gray-pointer FIFO  | clk_sfrx, clk_core | 15 bits, 8        | fence count, channel |
|             |                    |                    |                   | and credit limit     |
+-------------+--------------------+--------------------+-------------------+----------------------+
| ACK         | Gray-pointer FIFO  | clk_sfrx, clk_sftx | 13 bits, 8        | fence count, NACK    |
|             |                    |                    |                   | flag and expected    |
|             |                    |                    |                   | sequence number      |
+-------------+--------------------+--------------------+-------------------+----------------------+
| transmit    | held-data          | clk_sftx, clk_core | ``9 NUM_VC + 57`` | link state, frames   |
| state       | handshake          |                    | bits              | started, open-packet |
|             |                    |                    |                   | flags, sftx counters |
+-------------+--------------------+--------------------+-------------------+----------------------+
| receive     | held-data          | clk_sfrx, clk_sftx |                   | ACK value, NACK and  |
| state       | handshake          |                    |                   | resend requests to   |
|             |                    |                    |                   | send, return credit  |
|             |                    |                    |                   | limits, link-reset   |
|             |                    |                    |                   | state                |
+-------------+--------------------+--------------------+-------------------+----------------------+
| receive     | held-data          | clk_sfrx, clk_core | 32 bits           | CRC errors, frames   |
| counters    | handshake          |                    |                   | taken                |
+-------------+--------------------+--------------------+-------------------+----------------------+
| CTRL        | held-data          | hclk, clk_core     | 4 bits            | port enables         |
|             | handshake          |                    |                   |                      |
+-------------+--------------------+--------------------+-------------------+----------------------+
| core access | request and        | hclk, clk_core     |                   | AHB accesses to core |
|             | response handshake |                    |                   | registers and the    |
|             |                    |                    |                   | table                |
+-------------+--------------------+--------------------+-------------------+----------------------+
| written     | synchronizer       | clk_core, clk_spw  | 1 bit             | lookup flag of the   |
| part flag   |                    |                    |                   | port, toggled by a   |
| (4)         |                    |                    |                   | flush that removes a |
|             |                    |                    |                   | written part         |
+-------------+--------------------+--------------------+-------------------+----------------------+
| stop        | synchronizer       | pins, root clock   | 1 bit             |                      |
| requests    |                    | of the domain and  |                   |                      |
|             |                    | clk_core           |                   |                      |
+-------------+--------------------+--------------------+-------------------+----------------------+
| loss of     | Gray count and     | clk_sfrx,          |                   |                      |
| signal      | synchronizer       | clk_core, clk_sfrx |                   |                      |
+-------------+--------------------+--------------------+-------------------+----------------------+

A held-data handshake samples its source continuously, and each toggle that it carries is held for
at least 16 cycles so that no change is missed. The word formats are given in the SPB Interface
document, section 8.

7.3 Lookup pipeline
-------------------

The lookup handles one word of each port at a time. The table gives its stages, with edge 0 the edge
that loads stage A.

+--------+--------------+--------------------------------------------------------------------------+
| Stage  | Edge         | Work                                                                     |
+========+==============+==========================================================================+
| select | cycle before | round-robin pick of a port with a word at the head of its FIFO, none in  |
|        | edge 0       | flight and no flush, while no table access waits to start                |
+--------+--------------+--------------------------------------------------------------------------+
| A      | 0            | table read address loaded for a first word                               |
+--------+--------------+--------------------------------------------------------------------------+
| B      | 1            | the SRAM takes the address                                               |
+--------+--------------+--------------------------------------------------------------------------+
| C      | 2            | read data captured beside the macro, write-history match registered,     |
|        |              | then in cycle 2 the entry is chosen and the word decided                 |
+--------+--------------+--------------------------------------------------------------------------+
| write  | 3            | buffer write registers, pointers and descriptor, table write-back        |
|        |              | register, port state and events loaded, pop registered                   |
+--------+--------------+--------------------------------------------------------------------------+
| pop    | 4            | the FIFO pops and the SRAM writes the word                               |
+--------+--------------+--------------------------------------------------------------------------+

Each lookup writes its entry back, changed or not. The entry used in stage C is the youngest
write-back of the last three edges to the same entry, or else the read data, so back-to-back packets
of one APID see each other's sequence count. A word that must wait is not popped, and its port is
selected again from cycle 3 with a fresh table read. A port therefore moves at most one word per
four cycles, and the pipeline one word per cycle.

AHB table accesses use the read-write port. A waiting access blocks the selection of new words, so
it starts within three cycles, at an edge at which stage C holds no write-back. A write enters the
write-back register and is kept in the history like a lookup's write-back, and a read returns its
data three edges after it starts. Port 1 never reads an entry that port 0 writes in the same cycle,
and such a read takes its value from the history. The table then behaves as if a write and a lookup
happened one after the other, in the order of their edges, and neither update is lost. The outcome
of an AHB write at each edge of a lookup is given in the SPB Interface document, section 9.

7.4 Scheduler and transmitter
-----------------------------

A grant starts a frame. The scheduler loads the frame in the next cycle and then issues one word per
cycle while its output queue has room, and the next grant can be made in the cycle that issues the
frame's last word. One idle cycle between frames gives 64 words in 65 cycles. A word issued in cycle
``i`` is read from the channel buffer with its address at edge ``i+1``, captured at ``i+3``,
formatted and written into a four-word output queue at ``i+4``. The head of the queue is offered to
the transmit FIFO. While the stop of clk_sftx is requested no new frame is granted, and a frame
already granted is issued to its end.

The transmitter takes each word from the transmit FIFO as soon as it is visible and writes it into
the retry buffer. A frame is started on the lane when 8 of its words, or its last word, are in the
retry buffer, so a core that writes one word per cycle cannot underrun it. The lane side reads every
data word from the retry buffer, on the first transmission as on a retransmission. A word taken from
the FIFO passes a head register into the retry buffer, and the lane side has five stages (plan,
memory, data, word, symbol). A word planned in one cycle is on ``sf_tx_symbol`` four edges later.
The SDF of a frame whose eighth word, or last word, is taken at edge P is on the lane from edge P+6
when no control word is due, and a pending ACK or NACK and a pending FCT can each delay it by one
cycle. A data word that has not yet been stored is replaced by IDLE inside the frame, which happens
only after a core reset. Rules R1 to R3 of section 5.6 keep the write side and the lane side apart.


8 Memories
==========

Nine SRAM macros are placed at ``NUM_VC`` = 6, all dual-port macros of the kit. The table lists
them.

+---------+---------------------------------------+--------+------------+--------------+-----------+
| Memory  | Macro                                 | Size   | Count      | Port 0       | Port 1    |
|         |                                       | (um)   |            | (read-write) | (read)    |
+=========+=======================================+========+============+==============+===========+
| APID    | ``sky130_sram_1kbyte_1rw1r_8x1024_8`` | 455.3  | 2          | clk_core,    | clk_core, |
| table   |                                       | x      |            | write-back   | lookup    |
|         |                                       | 446.5  |            | and AHB      | read      |
+---------+---------------------------------------+--------+------------+--------------+-----------+
| channel | ``sky130_sram_2kbyte_1rw1r_32x512_8`` | 683.1  | ``NUM_VC`` | clk_core,    | clk_core, |
| buffer  |                                       | x      |            | write        | scheduler |
|         |                                       | 416.5  |            |              | read      |
+---------+---------------------------------------+--------+------------+--------------+-----------+
| retry   | ``sky130_sram_2kbyte_1rw1r_32x512_8`` | 683.1  | 1          | clk_sftx,    | clk_sftx, |
| buffer  |                                       | x      |            | write        | lane read |
|         |                                       | 416.5  |            |              |           |
+---------+---------------------------------------+--------+------------+--------------+-----------+

The two 1024x8 macros each hold 1,024 of the 2,048 entries. A channel buffer holds the data bytes of
its packets only, and the scheduler adds the end markers. The macros give read data after the
falling edge of the clock, and each read data bus is captured in a register with no logic in front
of it, placed beside the macro's pins. The address and mask pins carry a 0.04 ns slew limit in the
typical view that no cell meets at ss. These pins are listed with that reason in the sign-off
configuration, the constraints set a maximum transition, and the flow reads a copy of the view
without the limit. The macros have a typical view only, and all figures that rest on their timing or
power is an estimate.

The pins of both macros lie on all four edges. The table gives them for an unflipped macro.

+-----------+-------------------------------------------------+------------------------------------+
| Edge      | 512x32                                          | 1024x8                             |
+===========+=================================================+====================================+
| south     | din0, dout0, wmask0, addr0[1:0], addr1[8:7] at  | din0, dout0, wmask0, addr0[2:0]    |
|           | the east end                                    |                                    |
+-----------+-------------------------------------------------+------------------------------------+
| west, low | clk0, csb0, web0, addr0[8:2]                    | clk0, csb0, web0, addr0[9:3]       |
+-----------+-------------------------------------------------+------------------------------------+
| north     | dout1, addr1[1:0], clk1 at the east end         | dout1, addr1[2:0]                  |
+-----------+-------------------------------------------------+------------------------------------+
| east      | addr1[6:2] low, csb1 high                       | addr1[9:3] low, clk1 and csb1 high |
+-----------+-------------------------------------------------+------------------------------------+


9 Floorplan and power
=====================

9.1 Outline
-----------

The outline is a 3:2 rectangle with its long sides north and south, sized for 48% starting
utilization. Starting utilization is the cell area of the synthesized netlist plus the macro area,
over the core area, as the project's floorplan script measures it. Taps, scan flip-flops, clock
trees and repair come later and raise it, and the sign-off figure, which also counts taps, reads
higher. The derivation of the outline is in section 10.

The outline was derived once, from the netlist at RTL freeze, and is fixed from then on: a core of
2,898.0 x 1,931.2 um inside a ring of 10.12 um (east and west) and 10.88 um (north and south), a
die of 2,918.24 x 1,952.96 um. A later netlist therefore keeps the straps and the sign-off feed
points, and its starting utilization is reported against the same core.

9.2 Macro placement
-------------------

Data flows from west to east. Eight macros stand in two rows across the die. Each row holds an APID
macro at the west end and three channel buffers, with 60 um channels between macros and between the
macros and the core edge, which keeps the short edges of all macros open. A central channel runs
between the rows, and a north band and a south band, 150 um each, lie outside them. The lower row is
unflipped and the upper row is mirrored about the horizontal axis, so read data (dout1) faces the
central channel and the write ports face the bands. The middle buffer of each row is also mirrored
about the vertical axis, so each channel between two buffers serves the same port of both.

The ingress units take the west end of the central channel beside the SpaceWire pins, and the lookup
sits beside the APID macros. The scheduler and the read capture registers run along the central
channel. The retry buffer, 60 um from the east core edge, and the transmitter take its east end, and
the receiver takes the east strip beside the SerDes and return-frame pins. The AHB slave sits in the
south band at the middle of the south edge. Read address and write registers sit at the macro corner
that holds their pins.

The corner below the retry buffer's east end, where the 50 um strip between its halo and the east
pins opens into the central channel, is closed to the north and west by the buffer and its halo.
Global placement keeps cells out of it under a density cap of 30 %, which reaches from 60 um west
of the buffer's east edge to the core edge and from 60 um below to 60 um above its south edge, and
which then stays as a soft keep-out. Global placement also makes room for routes wherever its estimate
passes 80 % of capacity, and packs the cells that it swells to at most 0.60. Without these the
receiver's gates filled the corner, and global routing put 104 to 110 % of what detailed routing
can fill there (the run record "East corner").

9.3 Pins
--------

Each interface sits on the edge that faces its partner. The SpaceWire ports are on the west edge,
the SerDes symbols and return frames on the east edge, and the AHB-Lite slave, the stop handshake
and the test pins on the south edge. Clock and reset pins sit near their domains (the SPB Interface,
section 1).

9.4 Power grid
--------------

Signals route on met1 to met4. The supplies are VPWR and VGND, with met1 rails and met4 straps, and
met5 straps running east to west form the chip's grid and are the block's supply pins. The SRAMs'
met4 rings join the met5 straps that cross them. The grid is fed only where the chip's core ring
meets the met5 straps at the west and east edges, and these points are the sources of the static
IR-drop analysis. Static IR drop is limited to 3% of the supply on each rail, with 5 mW for each
SRAM.

9.5 Spare cells
---------------

Spare cells are placed with the design, so that a later fix can be made in the metal layers alone.
They are added after global placement and before the scan chains are stitched. Every spare cell,
its tie cell and its nets are named ``spare_*``, so that a metal-only change can hold every other
cell in its place and leave these out of the comparison.

A gate group holds the cells below in one row. One tie cell holds every input of the group low,
and the outputs are left open. The one fix so far needed an OR2, so each group has two.

==================  =================  =====
Member              Cell               Count
==================  =================  =====
OR2                 or2_2              2
AND2                and2_2             1
NAND2               nand2_2            1
NOR2                nor2_2             1
inverter            inv_2              2
2:1 multiplexer     mux2_2             1
buffer              buf_2              1
tie                 conb_1             1
==================  =================  =====

One group stands in every tile of a grid of about 400 um over the core, at the centre of the tile
or, where that lies under a macro, its halo, a channel keep-out or the east corner's keep-out
(section 9.2), at the nearest free spot in the tile. A strip narrower than 60 um between a keep-out and the core edge carries the wiring from the
pins and takes no group, so the tile of the retry buffer has none. The units that have changed, the transmitter (``u_sf_tx``), the scheduler, the lookup and
every handshake, are found by the placed cells of their hierarchy. Each gets one group more for
every 150 of its cells, and at least one. These groups stand among the unit's cells: the cells are
split into as many parts of equal count, each time across the longer side of their bounding box,
and each group stands at the cell nearest the centre of its part.

The spare flip-flops are scan flops with an asynchronous reset (sdfrtp_1). Each domain has one for
every 600 of its registers, rounded up, and at least two, and clk_sftx, the transmitter's domain,
has twice that. A domain's registers are split in the same way, and each flop stands at the
register nearest the centre of its part, inside the span that the domain's tree already covers.
A clk_sftx or clk_sfrx flop placed far from the east pins could take that tree past its 3.0 ns
(section 2.3). The clock pin is on the net that the domain's tree is built on, behind the root
gate where the domain has one, so the flop is a sink of its own tree. D is tied low and RESET_B
high by a tie cell of the flop's own, SCE is on ``scan_en``, and the flop joins a scan chain with
the registers of its tree.

The gates, the tie cells and the tie nets are marked so that repair keeps them. The flops are
left unmarked, because the tree builder must reconnect their clock pins.


10 Sizes and margins
====================

The main sizes follow from the requirements and the macro sizes as the table shows.

+--------------------------+--------------------------------------------+--------------------------+
| Quantity                 | Derivation                                 | Value                    |
+==========================+============================================+==========================+
| APID macro area          | 2 x 455.3 um x 446.5 um                    | 0.407 mm2                |
+--------------------------+--------------------------------------------+--------------------------+
| buffer macro area        | 7 x 683.1 um x 416.5 um (6 channels, 1     | 1.992 mm2                |
|                          | retry)                                     |                          |
+--------------------------+--------------------------------------------+--------------------------+
| macro area               | sum of the two rows above                  | 2.398 mm2                |
+--------------------------+--------------------------------------------+--------------------------+
| cell area                | synthesized netlist at RTL freeze,         | 0.286 mm2                |
|                          | ``NUM_VC`` = 6                             |                          |
+--------------------------+--------------------------------------------+--------------------------+
| core area                | (2.398 + 0.286) mm2 / 0.48                 | 5.59 mm2                 |
+--------------------------+--------------------------------------------+--------------------------+
| core outline             | height (5.59 mm2 / 1.5) ^ 0.5, width 1.5   | 2,898.0 um x 1,931.2 um  |
|                          | times the height, on 100 sites and 10 rows |                          |
+--------------------------+--------------------------------------------+--------------------------+
| die                      | core and a ring of at least 10 um, in      | 2,918.24 um x 1,952.96   |
|                          | whole sites and rows                       | um, 5.70 mm2             |
+--------------------------+--------------------------------------------+--------------------------+
| macro row width          | 455.3 + 3 x 683.1 + 5 x 60 um              | 2,804.6 um, 93 um spare  |
+--------------------------+--------------------------------------------+--------------------------+
| bands, north and south   | set by the floorplan                       | 150 um each              |
+--------------------------+--------------------------------------------+--------------------------+
| central channel height   | 1,931.2 - 2 x 446.5 - 2 x 150 um           | 738 um, against 537 um   |
|                          |                                            | for the retry buffer and |
|                          |                                            | two 60 um channels       |
+--------------------------+--------------------------------------------+--------------------------+
| frame                    | SDF + 64 data words + EDF                  | 66 lane cycles           |
+--------------------------+--------------------------------------------+--------------------------+
| lane rate, full frames   | 78.125 M words/s x 64 / 68 (frame and two  | 73.5 M words/s           |
|                          | control words)                             |                          |
+--------------------------+--------------------------------------------+--------------------------+
| SpaceWire input          | 4 ports x 50 M bytes/s / 4 bytes           | 50 M words/s             |
+--------------------------+--------------------------------------------+--------------------------+
| lane margin, full frames | 73.5 / 50                                  | 1.47                     |
+--------------------------+--------------------------------------------+--------------------------+
| shortest packet at full  | lane cycles per packet (words + 4) against | 33 bytes                 |
| input rate               | 4 ports x 50 M N-Chars/s                   |                          |
+--------------------------+--------------------------------------------+--------------------------+
| lookup rate per port     | one word per 4 clk_core cycles, 19.5 M     | margin 1.56              |
|                          | words/s, against 12.5 M words/s per port   |                          |
+--------------------------+--------------------------------------------+--------------------------+
| scheduler rate           | 64 words per 65 clk_core cycles, 76.9 M    | margin 1.05              |
|                          | words/s, against the lane's 73.5 M words/s |                          |
+--------------------------+--------------------------------------------+--------------------------+
| channel buffer           | 512 words of 4 data bytes                  | 2 packets of 1,024 bytes |
+--------------------------+--------------------------------------------+--------------------------+
| descriptor FIFO          | 16 entries of 10 bits, 512 / 16 words      | full by words for        |
|                          |                                            | packets of 32 words or   |
|                          |                                            | more                     |
+--------------------------+--------------------------------------------+--------------------------+
| retry window             | 7 frames x 68 lane cycles                  | 476 cycles (6.1 us)      |
+--------------------------+--------------------------------------------+--------------------------+
| round trip within the    | 256 - 66 (the frame) - 67 (far end's frame | about 115 cycles (1.5    |
| time-out                 | and ACK slot) - 8 (receiver and ACK FIFO,  | us)                      |
|                          | section 5.4)                               |                          |
+--------------------------+--------------------------------------------+--------------------------+
| FCT FIFO                 | a freed entry reaches the writer after 9   | 8 entries, bursts up to  |
|                          | to 10 cycles                               | ``NUM_VC``               |
+--------------------------+--------------------------------------------+--------------------------+
| met5 strap               | 3.2 um wide, 2,915 um long, 0.0285 ohm per | 26 ohm end to end        |
|                          | square                                     |                          |
+--------------------------+--------------------------------------------+--------------------------+
| drop along a strap       | load ``I`` spread along a strap fed at     | 3.2 mV per mA            |
|                          | both ends, ``I`` x 26 ohm / 8              |                          |
+--------------------------+--------------------------------------------+--------------------------+
| SRAM load of a strap in  | 4 macros x 5 mW / 1.8 V, each over 7       | 1.6 mA, 5.2 mV           |
| a macro row              | straps of a rail                           |                          |
+--------------------------+--------------------------------------------+--------------------------+
| static IR budget         | 3% of 1.8 V per rail                       | 54 mV                    |
+--------------------------+--------------------------------------------+--------------------------+
| spare budget             | about 1% of the placed cell area of        | about 4,000 um2          |
|                          | release 1.2, 399,282 um2                   |                          |
+--------------------------+--------------------------------------------+--------------------------+
| spare gate group         | 2 or2_2, and2_2, nand2_2, nor2_2, 2 inv_2, | 60.06 um2                |
|                          | mux2_2, buf_2 and conb_1                   |                          |
+--------------------------+--------------------------------------------+--------------------------+
| spare flip-flop          | sdfrtp_1 and conb_1                        | 35.03 um2                |
+--------------------------+--------------------------------------------+--------------------------+
| spare flip-flops         | registers / 600 rounded up, at least 2,    | 20, 701 um2              |
|                          | clk_sftx twice: 8 (clk_core), 4 (clk_spw), |                          |
|                          | 4 (clk_sftx), 2 (clk_sfrx), 2 (hclk)       |                          |
+--------------------------+--------------------------------------------+--------------------------+
| spare groups on the grid | round(2,898.0 / 400) x round(1,931.2 /     | 34 of 35 tiles of 414.0  |
|                          | 400) tiles, less the retry buffer's        | x 386.2 um               |
+--------------------------+--------------------------------------------+--------------------------+
| spare groups at changed  | cells / 150 rounded, at least 1: 5         | 21                       |
| units                    | (u_sf_tx), 4 (scheduler), 2 (lookup), 10   |                          |
|                          | handshakes of 18 to 20 cells               |                          |
+--------------------------+--------------------------------------------+--------------------------+
| spare area               | 55 x 60.06 + 20 x 35.03 um2                | 4,004 um2, 0.072% of the |
|                          |                                            | core                     |
+--------------------------+--------------------------------------------+--------------------------+

The plan had estimated 0.45 mm2 of cells, about 36,000 placed cells and a core of 5.93 mm2 (about
2,980 um x 1,990 um). The outline is taken from the synthesized netlist instead, as the definition
of starting utilization requires. The block is built at ``NUM_VC`` = 6 with nine macros, because a
tenth macro for ``NUM_VC`` = 7 would need a row of about 3,550 um against the 2,898 um core, and the
requirements hold the block to nine. At that size the placed design has about 31,000 standard cells
rather than 36,000, the figure of section 11 being the measured one. The count fell from 32,700
in the run record "Sign-off 2", since a clock gate replaces the multiplexer ahead of every register
of its group, while the drivers at the SRAM pins added about 1,200. The design is neither padded
nor cut to reach the estimate.

The shortest packet that the lane carries at the full input rate of all four ports follows from the
worst case of one frame per packet with an ACK and an FCT beside it. A packet of ``n`` bytes takes
``n + 1`` N-Chars and ``ceil((n + 1) / 4)`` lane data words. It needs ``ceil((n + 1) / 4) + 4`` lane
cycles while the four ports deliver ``200 / (n + 1)`` M packets per second. This fits in 78.125 M
cycles per second for any ``n`` of 33 bytes or more. Shorter packets at that rate are throttled by
SpaceWire flow control. Without control words a packet takes ``ceil((n + 1) / 4) + 3`` lane cycles,
because the transmitter leaves one cycle after every frame and an ACK from the far end holds no new
frame (section 5.4). Packets of 17 bytes then pass at about 0.88 of the full input rate, and every
packet of 25 bytes or more passes at the full rate. The bound of 33 bytes therefore holds with and
without control words.

A 16-entry descriptor FIFO costs 160 flip-flops per channel. Descriptors for the 256 shortest
packets that a 512-word buffer can hold would cost about 15,000 flip-flops in all, more than the
cell budget allows. A channel therefore holds at most 16 packets, and admission needs a free
descriptor.

The met5 grid has one strap of each rail every 60 um, 32 of each across the block, and each strap is
fed only at its two ends. A strap that crosses a row of four macros carries their current spread
along its length, so the macros take about 5 mV of the 54 mV budget on the met5 straps. The rest is
left for the cells and for the met4 and met1 levels of the grid. The cells' share rests on the
switching activity of the workload run, and the sign-off analysis gives the figure in section 11.

The time-out, not the retry window, bounds the lane's round trip. The ACK of a full frame reaches
the transmitter 66 + 67 + 8 cycles after its SDF plus the time outside the two link layers (both
SerDes, the fibre in both directions and the far end's input pipeline). Up to about 115 cycles of
that time, frames are sent again only when a word is lost. Beyond it the time-out sends frames again
whose ACK is still on its way, which costs lane time but no data. The retry window alone would allow
about 330 cycles.

The spares are planned at about 1% of the placed cell area, the flip-flops first. The register
counts behind the flip-flop row are those of the synthesized netlist's domains: 4,477 in clk_core,
1,882 in clk_spw, 1,071 in clk_sftx, 711 in clk_sfrx and 136 in hclk. The gate groups take the
rest, about 3,300 um2, of which the grid holds about 60%. Starting utilization is measured on the
floorplan, before the spares, so the 48% of section 9.1 stays, and the spares add 0.072% of the
core. The 20 flip-flops lengthen each scan chain by 2 or 3 flops. The run record "Spare cells"
(``runs/spare_cells.rst``) gives the measured counts and areas.


11 Measured figures
===================

Each figure below is printed by one bench run or read from one flow report. The table gives the
bound and the value of the release run of release 1.8, run 51 of the project's run records. Every
bench run passes in the two-state build that sign-off uses and in the four-state simulator (SPB
Design Review, section 2).

+-----------------------+----------------------------------------+--------------+------------------+
| Figure                | Source                                 | Bound        | Latest value     |
+=======================+========================================+==============+==================+
| ``NUM_VC``            | trial synthesis                        | 4 to 7       | 6                |
+-----------------------+----------------------------------------+--------------+------------------+
| frame_cycles          | bench run ``workload``                 | at most 66   | 66               |
+-----------------------+----------------------------------------+--------------+------------------+
| fct_grant_cycles      | bench run ``fct``                      | at most 12   | 9                |
+-----------------------+----------------------------------------+--------------+------------------+
| los_detect_cycles     | bench run ``stress``                   | at most 16   | 13               |
+-----------------------+----------------------------------------+--------------+------------------+
| stress_cycles         | bench run ``stress``                   | below 50,000 | 34,027           |
+-----------------------+----------------------------------------+--------------+------------------+
| stress_stops_min      | bench run ``stress``                   | at least 20  | 21               |
+-----------------------+----------------------------------------+--------------+------------------+
| stress_core_resets    | bench run ``stress``                   | at least 20  | 21               |
+-----------------------+----------------------------------------+--------------+------------------+
| stress_bad_packets    | bench run ``stress``                   | 0            | 0                |
+-----------------------+----------------------------------------+--------------+------------------+
| stress_uncounted_cuts | bench run ``stress``                   | 0            | 0                |
+-----------------------+----------------------------------------+--------------+------------------+
| cell area             | synthesis at RTL freeze, which set the | 0.45 mm2     | 0.286 mm2        |
|                       | outline                                | planned      |                  |
+-----------------------+----------------------------------------+--------------+------------------+
| synthesized cells     | synthesis of release 1.8 in the        |              | 21,889, of which |
|                       | release run                            |              | 8,734 registers  |
+-----------------------+----------------------------------------+--------------+------------------+
| placed standard cells | sign-off of the release run            | about 36,000 | 33,981, of which |
|                       |                                        | planned      | 600 spare cells  |
+-----------------------+----------------------------------------+--------------+------------------+
| utilization           | sign-off of the release run, taps      |              | 51.4 %           |
|                       | counted                                |              |                  |
+-----------------------+----------------------------------------+--------------+------------------+
| static IR drop, worst | sign-off of the release run, SRAMs at  | 3 % per rail | 0.39 % (7.07     |
| rail                  | 5 mW, activity of the workload run     |              | mV), an estimate |
+-----------------------+----------------------------------------+--------------+------------------+
| clock gates           | gating measure of the synthesized      | every        | 349 gates, 5,947 |
|                       | netlist                                | enabled      | of 6,063 enabled |
|                       |                                        | group of 4   | bits             |
|                       |                                        | bits or more |                  |
+-----------------------+----------------------------------------+--------------+------------------+
| insertion delay and   | clock check of the release run, ss,    | 3.5 ns, 0.6  | 3.062 ns, 0.453  |
| skew, clk_core        | root gate included                     | ns           | ns               |
+-----------------------+----------------------------------------+--------------+------------------+
| insertion delay and   | clock check of the release run, ss,    | 3.0 ns, 0.6  | 2.624 ns, 0.380  |
| skew, clk_sftx        | root gate included                     | ns           | ns               |
+-----------------------+----------------------------------------+--------------+------------------+
| insertion delay and   | clock check of the release run, ss,    | 3.0 ns, 0.6  | 2.417 ns, 0.351  |
| skew, clk_sfrx        | root gate included                     | ns           | ns               |
+-----------------------+----------------------------------------+--------------+------------------+
| insertion delay and   | clock check of the release run, ss,    | 3.5 ns, 0.6  | 2.441 ns, 0.338  |
| skew, clk_spw         | root gate included                     | ns           | ns               |
+-----------------------+----------------------------------------+--------------+------------------+
| insertion delay and   | clock check of the release run, ss,    | 3.5 ns, 0.6  | 3.200 ns, 0.123  |
| skew, hclk            | root gate included                     | ns           | ns               |
+-----------------------+----------------------------------------+--------------+------------------+
| worst setup and hold  | sign-off of the release run, ss and ff | at least 0   | +3.840 ns and    |
| slack                 |                                        | ns           | +0.073 ns        |
+-----------------------+----------------------------------------+--------------+------------------+


The fct run measures from the FCT at ``sf_rx_symbol`` to the SDF at ``sf_tx_symbol`` and subtracts
the smallest grant-to-SDF latency of section 6.4, so its figure is an upper bound of the grant
latency. The los run reads STATUS bit 2 and subtracts the fixed delay of the STATUS path, measured
on ``pm_stop_ack[0]`` through STATUS bit 3, so its figure overstates the monitor by up to one hclk
period.

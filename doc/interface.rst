=============
SPB Interface
=============

This document gives what is seen at the ports and registers of the ``spb`` block, fully enough to
verify the block from. Each interface is synchronous to one clock, and the clocks are mutually
asynchronous. Where two requests can meet on one address or resource, section 9 gives the outcome,
or states that the order is free. The functions behind the ports are described in the SPB
Specification.


1 Ports
=======

The table lists the ports. Input and output delays are the external budgets in functional mode,
counted from the mean clock arrival at the block's registers, with minimum delays of 0 ns.

+-------------------------------------+-----------+--------+--------------+-------+-------+--------+
| Port                                | Direction | Width  | Clock        | Edge  | Input | Output |
|                                     |           |        |              |       | delay | delay  |
|                                     |           |        |              |       | (ns)  | (ns)   |
+=====================================+===========+========+==============+=======+=======+========+
| ``clk_core``                        | in        | 1      |              | south |       |        |
+-------------------------------------+-----------+--------+--------------+-------+-------+--------+
| ``clk_sftx``                        | in        | 1      |              | east  |       |        |
+-------------------------------------+-----------+--------+--------------+-------+-------+--------+
| ``clk_sfrx``                        | in        | 1      |              | east  |       |        |
+-------------------------------------+-----------+--------+--------------+-------+-------+--------+
| ``clk_spw``                         | in        | 1      |              | west  |       |        |
+-------------------------------------+-----------+--------+--------------+-------+-------+--------+
| ``hclk``                            | in        | 1      |              | south |       |        |
+-------------------------------------+-----------+--------+--------------+-------+-------+--------+
| ``rst_core_n``                      | in        | 1      | asynchronous | south |       |        |
+-------------------------------------+-----------+--------+--------------+-------+-------+--------+
| ``rst_sftx_n``                      | in        | 1      | asynchronous | east  |       |        |
+-------------------------------------+-----------+--------+--------------+-------+-------+--------+
| ``rst_sfrx_n``                      | in        | 1      | asynchronous | east  |       |        |
+-------------------------------------+-----------+--------+--------------+-------+-------+--------+
| ``rst_spw_n``                       | in        | 1      | asynchronous | west  |       |        |
+-------------------------------------+-----------+--------+--------------+-------+-------+--------+
| ``hresetn``                         | in        | 1      | asynchronous | south |       |        |
+-------------------------------------+-----------+--------+--------------+-------+-------+--------+
| ``spw0_data`` to ``spw3_data``      | in        | 9 each | clk_spw      | west  | 9.0   |        |
+-------------------------------------+-----------+--------+--------------+-------+-------+--------+
| ``spw0_valid`` to ``spw3_valid``    | in        | 1 each | clk_spw      | west  | 9.0   |        |
+-------------------------------------+-----------+--------+--------------+-------+-------+--------+
| ``spw0_ready`` to ``spw3_ready``    | out       | 1 each | clk_spw      | west  |       | 10.0   |
+-------------------------------------+-----------+--------+--------------+-------+-------+--------+
| ``sf_tx_symbol``                    | out       | 40     | clk_sftx     | east  |       | 4.5    |
+-------------------------------------+-----------+--------+--------------+-------+-------+--------+
| ``sf_rx_symbol``                    | in        | 40     | clk_sfrx     | east  | 4.5   |        |
+-------------------------------------+-----------+--------+--------------+-------+-------+--------+
| ``rp_data``                         | out       | 32     | clk_sfrx     | east  |       | 6.4    |
+-------------------------------------+-----------+--------+--------------+-------+-------+--------+
| ``rp_k``                            | out       | 4      | clk_sfrx     | east  |       | 6.4    |
+-------------------------------------+-----------+--------+--------------+-------+-------+--------+
| ``rp_valid``, ``rp_sof``,           | out       | 1 each | clk_sfrx     | east  |       | 6.4    |
| ``rp_eof``, ``rp_error``            |           |        |              |       |       |        |
+-------------------------------------+-----------+--------+--------------+-------+-------+--------+
| ``rp_vc``                           | out       | 3      | clk_sfrx     | east  |       | 6.4    |
+-------------------------------------+-----------+--------+--------------+-------+-------+--------+
| ``ahb_hsel``, ``ahb_hwrite``,       | in        | 1 each | hclk         | south | 12.5  |        |
| ``ahb_hready``                      |           |        |              |       |       |        |
+-------------------------------------+-----------+--------+--------------+-------+-------+--------+
| ``ahb_haddr``                       | in        | 16     | hclk         | south | 12.5  |        |
+-------------------------------------+-----------+--------+--------------+-------+-------+--------+
| ``ahb_htrans``                      | in        | 2      | hclk         | south | 12.5  |        |
+-------------------------------------+-----------+--------+--------------+-------+-------+--------+
| ``ahb_hsize``                       | in        | 3      | hclk         | south | 12.5  |        |
+-------------------------------------+-----------+--------+--------------+-------+-------+--------+
| ``ahb_hwdata``                      | in        | 32     | hclk         | south | 12.5  |        |
+-------------------------------------+-----------+--------+--------------+-------+-------+--------+
| ``ahb_hrdata``                      | out       | 32     | hclk         | south |       | 13.75  |
+-------------------------------------+-----------+--------+--------------+-------+-------+--------+
| ``ahb_hreadyout``, ``ahb_hresp``    | out       | 1 each | hclk         | south |       | 13.75  |
+-------------------------------------+-----------+--------+--------------+-------+-------+--------+
| ``pm_stop_req``                     | in        | 3      | asynchronous | south |       |        |
+-------------------------------------+-----------+--------+--------------+-------+-------+--------+
| ``pm_stop_ack``                     | out       | 3      | asynchronous | south |       |        |
+-------------------------------------+-----------+--------+--------------+-------+-------+--------+
| ``test_mode``                       | in        | 1      | static       | south |       |        |
+-------------------------------------+-----------+--------+--------------+-------+-------+--------+
| ``scan_en``                         | in        | 1      | test clock   | south |       |        |
+-------------------------------------+-----------+--------+--------------+-------+-------+--------+
| ``scan_in``                         | in        | 8      | test clock   | south |       |        |
+-------------------------------------+-----------+--------+--------------+-------+-------+--------+
| ``scan_out``                        | out       | 8      | test clock   | south |       |        |
+-------------------------------------+-----------+--------+--------------+-------+-------+--------+

The asynchronous inputs are bounded by a maximum delay of one clk_core period (12.8 ns) to their
first flip-flop. Each output is driven straight from a register, except ``ahb_hreadyout`` and
``ahb_hresp``, which are chosen from registers by a multiplexer.


2 SpaceWire ports
=================

Each of the four ports takes N-Chars from one external codec. An N-Char is transferred at a rising
edge of clk_spw at which ``spwN_valid`` and ``spwN_ready`` are both 1. The table gives the coding of
``spwN_data``.

+--------------------------------+--------------------------+
| ``spwN_data``                  | Meaning                  |
+================================+==========================+
| ``0_xxxx_xxxx``                | data byte in bits [7:0]  |
+--------------------------------+--------------------------+
| ``1_0000_0000`` (0x100)        | EOP, end of packet       |
+--------------------------------+--------------------------+
| ``1_0000_0001`` (0x101)        | EEP, error end of packet |
+--------------------------------+--------------------------+
| any other value with bit 8 set | taken as EEP             |
+--------------------------------+--------------------------+

The bytes of a packet form a CCSDS space packet. Its primary header is the first six bytes, and the
table gives its fields.

+---------+---------+----------------------------------------------------------+
| Bytes   | Bits    | Field                                                    |
+=========+=========+==========================================================+
| 0 and 1 | [15:13] | version                                                  |
+---------+---------+----------------------------------------------------------+
| 0 and 1 | [12]    | type                                                     |
+---------+---------+----------------------------------------------------------+
| 0 and 1 | [11]    | secondary header flag                                    |
+---------+---------+----------------------------------------------------------+
| 0 and 1 | [10:0]  | APID                                                     |
+---------+---------+----------------------------------------------------------+
| 2 and 3 | [15:14] | sequence flags                                           |
+---------+---------+----------------------------------------------------------+
| 2 and 3 | [13:0]  | sequence count                                           |
+---------+---------+----------------------------------------------------------+
| 4 and 5 | [15:0]  | packet data length, the bytes of the data field less one |
+---------+---------+----------------------------------------------------------+

A packet holds ``length + 7`` bytes and at most 1024. Only the APID, the low four bits of the
sequence count and the length are checked. The outcome for each kind of packet is given in the SPB
Specification, section 1.2.

``spwN_ready`` is driven from a flip-flop, does not depend on ``spwN_valid`` and changes only at a
rising edge of clk_spw. It falls at the third rising edge of clk_spw after ``rst_spw_n`` or
``rst_core_n`` falls, also after a shorter pulse, and stays 0 until the ingress unit and the core
are out of reset. It is also 0 while the port's input queue or FIFO is full, while the port waits
for a channel, and while a stop of clk_spw is requested or in force. One more N-Char may be
transferred in the cycle after the unit decides to stall, and the input queue takes it.

An N-Char transferred after a reset pin falls, up to and including the edge at which ``spwN_ready``
falls, is taken by the port as any other, and its packet counts as interrupted by the reset. After
``rst_spw_n`` falls, the ingress unit enters reset one clk_spw cycle after that edge and loses these
N-Chars with its input queue, so their packet is dropped, up to its EOP or EEP when that is still to
come, and counted once in CUT_PKT[p]. After ``rst_core_n`` falls alone, the unit stays out of reset
and keeps them. Their packet is taken as any other when its first N-Char is still in the unit's
input queue as the reset reaches the unit, and is otherwise dropped and counted once in CUT_PKT[p]
(SPB Specification, section 3.4).


3 Lane ports
============

``sf_tx_symbol`` and ``sf_rx_symbol`` carry one 40-bit symbol per clock cycle. The lane format, the
control words and the CRC-16 are defined in the SPB Specification, section 5. ``sf_tx_symbol`` is
driven from a register and carries IDLE words whenever no frame or control word is due. During an
sftx reset it holds IDLE encoded from negative disparity. After the reset it carries IDLE for 512
clk_sftx cycles and then LRST words until the link-reset handshake completes. While clk_sftx is
stopped it holds its last value, which is an IDLE symbol, and the lane must be ignored.
``sf_rx_symbol`` is captured on each edge of clk_sfrx while its root gate is open. The SerDes must
deliver symbols aligned to character 0.


4 Return-frame ports
====================

The receiver forwards each data word of a return frame at the ``rp_*`` ports, in the order received.
There is no ready signal, and the return-path block must take every word. The table gives the
signals.

+--------------+-----------------------------------------------------------------------------------+
| Signal       | Meaning                                                                           |
+==============+===================================================================================+
| ``rp_valid`` | a word of a return frame is on ``rp_data``                                        |
+--------------+-----------------------------------------------------------------------------------+
| ``rp_data``  | the word, byte 0 in [31:24]                                                       |
+--------------+-----------------------------------------------------------------------------------+
| ``rp_k``     | bit i set marks byte i of ``rp_data`` as a K character (EOP 0xF7, EEP 0xFB, FILL  |
|              | 0xFD)                                                                             |
+--------------+-----------------------------------------------------------------------------------+
| ``rp_sof``   | with ``rp_valid``, first word of a frame                                          |
+--------------+-----------------------------------------------------------------------------------+
| ``rp_eof``   | with ``rp_valid``, last word of a frame                                           |
+--------------+-----------------------------------------------------------------------------------+
| ``rp_vc``    | virtual channel of the frame, valid with ``rp_valid``                             |
+--------------+-----------------------------------------------------------------------------------+
| ``rp_error`` | with ``rp_eof``, the frame is not taken and must be discarded                     |
+--------------+-----------------------------------------------------------------------------------+

A beat is transferred at the rising edge of clk_sfrx that follows the edge that presented it. A
frame is forwarded as it arrives, and its CRC and sequence number are known only at its EDF. A data
word leaves the ``rp_*`` ports five edges after the next data word or the EDF is sampled, so the
last word can carry ``rp_eof``. ``rp_error`` is 1 with ``rp_eof`` when the frame was not sound, had
an unexpected sequence number or was cut by a new SDF or a 65th data word. A frame that a fence, a
reset or a loss of signal cuts before its first beat has left the ports is not forwarded. One that a
new SDF cuts always ends with a beat that carries ``rp_eof`` and ``rp_error``. A frame that is open
at the ports when the sfrx reset or the loss-of-signal pipeline reset asserts is closed by one extra
beat with ``rp_valid``, ``rp_eof`` and ``rp_error`` at 1, ``rp_sof`` at 0, ``rp_data`` at 0 and
``rp_vc`` at the channel of the frame that it closes. The beat is presented at the third clk_sfrx
edge after the pipeline reset is released. When ``rst_sfrx_n`` and ``rst_core_n`` are asserted
together, no closing beat comes.

The ``rp_*`` registers have no reset and change only at rising edges of clk_sfrx. A beat on the
ports when the sfrx reset or the loss-of-signal pipeline reset asserts stays there until the next
rising edge, which transfers it. Beats that the receiver took before the reset can still be
presented at the next three edges, and ``rp_valid`` is 0 from the fourth rising edge after the reset
asserts at the latest until the pipeline restarts. Every beat on the ports is a word that the far
end sent or a closing beat. While clk_sfrx is stopped the ports hold their last beat, and the first
edge after the clock returns transfers it. ``rp_vc`` keeps the channel of the last beat and is
cleared at the third clk_sfrx edge after ``rst_sfrx_n`` and ``rst_core_n`` are both low. A return
frame is taken, acknowledged and counted at the rising edge that transfers its ``rp_eof`` beat, also
when a loss of signal or a link reset has asserted since the far end sent it. An sfrx reset that
asserts before that edge clears the receiver's acknowledge state and counters first, and a fence of
the far end's new period cancels the acknowledge of every frame that ended before it, so such a
frame is taken but neither acknowledged nor counted. The return-path block discards every frame that
ends with ``rp_error``, and the far end sends it again.


5 AHB-Lite slave
================

5.1 Transfers
-------------

The slave takes 32-bit transfers only (``ahb_hsize`` = 2) at word addresses. A transfer of any other
size, at an address with ``ahb_haddr[1:0]`` not 0, or to an address that section 7 does not list,
gets an ERROR response. IDLE and BUSY transfers get a zero-wait OKAY response. The table gives the
response to each kind of access.

+------------------------------------------------------+-------------------------------------------+
| Access                                               | Response                                  |
+======================================================+===========================================+
| ID, STATUS and CTRL, read or write                   | OKAY with no wait state, a CTRL write     |
|                                                      | takes effect at the end of its data phase |
+------------------------------------------------------+-------------------------------------------+
| a write to ID or STATUS                              | ignored, OKAY with no wait state          |
+------------------------------------------------------+-------------------------------------------+
| another address below 0x0100, a size other than a    | ERROR with no wait state before it        |
| word, or ``ahb_haddr[1:0]`` not 0                    |                                           |
+------------------------------------------------------+-------------------------------------------+
| a core register, address 0x0104 and above            | 7 wait states, then OKAY, or ERROR for an |
|                                                      | address that section 7 does not list      |
+------------------------------------------------------+-------------------------------------------+
| an APID table entry                                  | 9 to 12 wait states, then OKAY            |
+------------------------------------------------------+-------------------------------------------+
| any transfer while the slave is in reset, while a    | ERROR from the responder                  |
| stop of hclk is requested, or while hclk is stopped  |                                           |
+------------------------------------------------------+-------------------------------------------+
| a core register or the table while the core is in    | ERROR                                     |
| reset                                                |                                           |
+------------------------------------------------------+-------------------------------------------+

The wait states hold at the nominal clock frequencies, and another phase between hclk and clk_core
can change them by one. A table access takes 9 or 10 wait states when it starts at once. It starts
only at an edge at which no lookup holds the read-write port, which takes up to three clk_core
cycles (SPB Specification, section 7.3), so it can take up to two wait states more.

An ERROR response takes two cycles, as AHB-Lite defines it. ``ahb_hresp`` is 1 in both, and
``ahb_hreadyout`` is 0 in the first and 1 in the second. A write that gets ERROR has no effect,
except in the case of section 5.3. A read that gets ERROR from the slave returns 0, and the read
data of an ERROR from the responder (section 5.2) is undefined.

5.2 Responder
-------------

A responder on the free-running hclk, outside the slave's reset and root gate, watches each address
phase. While the slave is in reset, while a stop of hclk is requested, and while hclk is stopped at
the root gate, it answers each NONSEQ or SEQ transfer with the two-cycle ERROR response. No transfer
is therefore lost with an OKAY response. The responder has no reset and is defined after the first
hclk edge with an idle bus. A transfer whose address phase is sampled in the cycle in which
``hresetn`` asserts gets an undefined response, because the bus is reset then too.

5.3 Core accesses and a core reset
----------------------------------

An access to a core register or to the table crosses to clk_core by a request and response
handshake. An access that is waiting for the core when the core reset asserts ends with ERROR. A
write that ends this way may or may not have taken effect, and software must write it again.


6 Stop, reset and test pins
===========================

``pm_stop_req[i]`` and ``pm_stop_ack[i]`` form a four-phase handshake for clk_spw (bit 0), clk_sftx
(bit 1) and hclk (bit 2). ``pm_stop_ack[i]`` rises when the domain has drained and its clock is
stopped, and falls after the request falls and the clock runs again. The drain and the timing are
given in the SPB Specification, section 4.

The reset pins are active low and may assert at any time. Each domain leaves reset on the third
rising edge of its clock that sees its pin high, and the spw domain on the seventh. ``test_mode`` is
0 in functional operation. In shift mode ``test_mode`` and ``scan_en`` are 1, one test clock drives
all clock pins, and the reset pins have no effect.


7 Registers
===========

7.1 Register map
----------------

The table lists the registers at their byte addresses. A read returns 0 in bits that the table does
not name. Counters are 16 bits wide, wrap from 0xFFFF to 0, and are cleared by the reset of the
domain that counts them, given in the Domain column. A write to a read-only register is ignored and
gets an OKAY response. An access to an address that the table does not list gets an ERROR response.

+-------------+-----------------+--------+--------+-------------+----------------------------------+
| Address     | Name            | Access | Domain | Reset       | Content                          |
+=============+=================+========+========+=============+==================================+
| 0x0000      | ID              | RO     | hclk   | 0x5350_4201 | block identifier                 |
+-------------+-----------------+--------+--------+-------------+----------------------------------+
| 0x0004      | STATUS          | RO     | hclk   | 0x0000_0000 | section 7.2                      |
+-------------+-----------------+--------+--------+-------------+----------------------------------+
| 0x0100      | CTRL            | RW     | hclk   | 0x0000_0000 | [3:0] port enable, bit p for     |
|             |                 |        |        |             | port p                           |
+-------------+-----------------+--------+--------+-------------+----------------------------------+
| 0x0110 + 4p | BAD_PKT[p]      | RO     | core   | 0           | [15:0] bad packets of port p,    |
|             |                 |        |        |             | all classes                      |
+-------------+-----------------+--------+--------+-------------+----------------------------------+
| 0x0120 + 4p | CUT_PKT[p]      | RO     | core   | 0           | [15:0] resets that found port p  |
|             |                 |        |        |             | inside a packet (Specification,  |
|             |                 |        |        |             | section 3.4)                     |
+-------------+-----------------+--------+--------+-------------+----------------------------------+
| 0x0130      | DISABLED        | RO     | core   | 0           | [15:0] packets dropped for a     |
|             |                 |        |        |             | disabled port or APID            |
+-------------+-----------------+--------+--------+-------------+----------------------------------+
| 0x0134      | SEQ_GAPS        | RO     | core   | 0           | [15:0] packets whose sequence    |
|             |                 |        |        |             | count was not the stored count   |
|             |                 |        |        |             | plus 1 (mod 16)                  |
+-------------+-----------------+--------+--------+-------------+----------------------------------+
| 0x0138      | FRAMES_SENT     | RO     | sftx   | 0           | [15:0] frames sent,              |
|             |                 |        |        |             | retransmissions not counted      |
+-------------+-----------------+--------+--------+-------------+----------------------------------+
| 0x013C      | EEP_SENT        | RO     | sftx   | 0           | [15:0] frames sent whose last    |
|             |                 |        |        |             | word holds an EEP                |
+-------------+-----------------+--------+--------+-------------+----------------------------------+
| 0x0140      | RETRANSMITS     | RO     | sftx   | 0           | [15:0] frames sent again         |
+-------------+-----------------+--------+--------+-------------+----------------------------------+
| 0x0144      | RX_CRC_ERRORS   | RO     | sfrx   | 0           | [15:0] return frames that were   |
|             |                 |        |        |             | not sound                        |
+-------------+-----------------+--------+--------+-------------+----------------------------------+
| 0x0148      | RX_FRAMES       | RO     | sfrx   | 0           | [15:0] return frames taken       |
+-------------+-----------------+--------+--------+-------------+----------------------------------+
| 0x0180 + 4v | CREDIT_LIMIT[v] | RO     | link   | 0           | [7:0] credit limit of channel v  |
|             |                 |        |        |             | in the current link period, v    |
|             |                 |        |        |             | below ``NUM_VC`` (section 7.4)   |
+-------------+-----------------+--------+--------+-------------+----------------------------------+
| 0x8000 + 4a | APID[a]         | RW     | core,  | none        | [7:0] entry of APID a, a from 0  |
|             |                 |        | SRAM   |             | to 2047 (section 7.3)            |
+-------------+-----------------+--------+--------+-------------+----------------------------------+

Registers of the core, sftx, sfrx and link domains are read through clk_core and answer ERROR while
the core is in reset. The sftx and sfrx counters reach clk_core through held-data handshakes and lag
their source by a few cycles. Their copies in clk_core are cleared by the link reset and read 0
until the first sample after it. CTRL reaches clk_core in the same way, and the lookup samples a
port's enable bit at the first word of each packet.

7.2 STATUS
----------

STATUS is sampled in hclk through synchronizers, so each bit lags its source by up to three hclk
cycles. The table gives its bits.

+-------+------------------+--------------------------------------------------------------+
| Bits  | Name             | Meaning                                                      |
+=======+==================+==============================================================+
| [0]   | core up          | the core is out of reset                                     |
+-------+------------------+--------------------------------------------------------------+
| [1]   | link up          | the link reset is released and no loss of signal is declared |
+-------+------------------+--------------------------------------------------------------+
| [2]   | loss of signal   | loss of signal is declared                                   |
+-------+------------------+--------------------------------------------------------------+
| [5:3] | stop acknowledge | copy of ``pm_stop_ack[2:0]``                                 |
+-------+------------------+--------------------------------------------------------------+
| [6]   | spw up           | the clk_spw domain is out of reset                           |
+-------+------------------+--------------------------------------------------------------+
| [7]   | sftx up          | the clk_sftx domain is out of reset                          |
+-------+------------------+--------------------------------------------------------------+
| [8]   | sfrx up          | the clk_sfrx domain is out of reset                          |
+-------+------------------+--------------------------------------------------------------+

7.3 APID table entry
--------------------

Each of the 2,048 entries is one byte, read and written in bits [7:0] of its word. The table gives
its fields.

+-------+----------+------------------------------------------------------------------------+
| Bits  | Field    | Meaning                                                                |
+=======+==========+========================================================================+
| [7]   | enable   | packets of this APID are accepted                                      |
+-------+----------+------------------------------------------------------------------------+
| [6:4] | channel  | virtual channel of the packets, ``NUM_VC`` or above counts as disabled |
+-------+----------+------------------------------------------------------------------------+
| [3:0] | sequence | low bits of the sequence count of the last packet looked up            |
+-------+----------+------------------------------------------------------------------------+

The table is held in SRAM and is not cleared by any reset. Software must write each entry that
packets can reach before it enables a port in CTRL.

7.4 CREDIT_LIMIT
----------------

CREDIT_LIMIT[v] shows the limit that the credit check of channel v uses, so it follows the link
periods of the Specification, section 5.5. A period starts at every way into a new link: a
transmit lane reset, a receive reset and a reset of the far end. A loss of signal starts none,
since the receiver keeps its credit state across it (Specification, section 4.4), and the register
keeps its limits. The table gives what the register reads in each part of a period.

+-----------------------------------------------------+-------------------------------------------+
| Part of the link period                             | CREDIT_LIMIT[v] reads                     |
+=====================================================+===========================================+
| from the start of the period until the transmitter  | 0                                         |
| is UP in it and an FCT of the period for channel v  |                                           |
| is stored                                           |                                           |
+-----------------------------------------------------+-------------------------------------------+
| after that                                          | the limit of the last FCT of the period   |
|                                                     | stored for channel v                      |
+-----------------------------------------------------+-------------------------------------------+

The register follows the transmit state as clk_core samples it, so a period starts for the
register at the first sample that shows the link down, a few clk_core cycles after the event. An
FCT of an earlier period never shows. An FCT of the current period that arrives before the
transmitter is UP is kept and shows from the sample that brings UP. A core reset leaves the
register as it is. Like the credit check, the register tells the periods apart by the 4-bit fence
count, so a channel that gets no FCT in 16 successive periods can show an old limit again.

Release 1.4 and earlier show the last limit stored for channel v since the last lane reset, which
can be one that the far end sent before it saw the new period. Release 1.5 holds the rule of the
table.


8 Word formats
==============

8.1 Ingress word
----------------

Each ingress unit writes 40-bit words into its FIFO. The table gives the fields.

+---------+--------+-------------------------------------------------------------------------------+
| Bits    | Field  | Meaning                                                                       |
+=========+========+===============================================================================+
| [39]    | cut    | with first, last and bad, the word stands for a remainder dropped after a     |
|         |        | reset                                                                         |
+---------+--------+-------------------------------------------------------------------------------+
| [38]    | first  | first word of a packet                                                        |
+---------+--------+-------------------------------------------------------------------------------+
| [37]    | last   | last word of a packet, or of a truncated packet                               |
+---------+--------+-------------------------------------------------------------------------------+
| [36]    | bad    | with last, the packet is bad, and err gives the class                         |
+---------+--------+-------------------------------------------------------------------------------+
| [35:34] | err    | 0 ended with EEP, 1 length disagrees with the bytes received, 2 length field  |
|         |        | over 1024 bytes, 3 shorter than the header                                    |
+---------+--------+-------------------------------------------------------------------------------+
| [33:32] | nbytes | valid bytes less one, the valid bytes being the upper ones                    |
+---------+--------+-------------------------------------------------------------------------------+
| [31:0]  | data   | packet bytes in arrival order, first byte in [31:24]; in a cut word, [15:0]   |
|         |        | the cut number (SPB Specification, section 3.4), the rest 0                   |
+---------+--------+-------------------------------------------------------------------------------+

8.2 Transmit word
-----------------

The scheduler writes 41-bit words into the transmit FIFO. The table gives the fields.

+---------+-------+-----------------------------------------+
| Bits    | Field | Meaning                                 |
+=========+=======+=========================================+
| [40]    | sof   | first data word of a frame              |
+---------+-------+-----------------------------------------+
| [39]    | eof   | last data word of a frame               |
+---------+-------+-----------------------------------------+
| [38:36] | vc    | channel of the frame, valid with sof    |
+---------+-------+-----------------------------------------+
| [35:32] | k     | bit i set marks byte i as a K character |
+---------+-------+-----------------------------------------+
| [31:0]  | data  | byte 0 in [31:24]                       |
+---------+-------+-----------------------------------------+

The scheduler places the EOP and the FILL characters after the last byte of a packet, in a word of
its own when the last data word is full. A frame holds up to 64 data words of one packet, end marker
included. A closing frame is the single word 0x00, EEP, FILL, FILL with sof and eof set and k =
0b1110. After each link reset the scheduler writes one marker word with sof and eof set, vc 7, k 0
and the transmitter's link count in data[3:0]. The transmitter drops all words up to that marker, so
no word granted before the link reset is sent in the new link period.

8.3 Other crossing words
------------------------

Each entry of the FCT FIFO is 15 bits, the receiver's fence count in [14:11], the channel in [10:8]
and the credit limit in [7:0]. Each entry of the ACK FIFO is 13 bits, the receiver's fence count in
[12:9], 1 for a NACK in [8], and in [7:0] the sequence number that the far end expects next, which
is an ACK's number plus 1 or a NACK's number. The receive counters are 32 bits, the CRC errors in
[31:16] and the frames taken in [15:0]. The transmit state is ``9N + 57`` bits wide for ``N`` =
``NUM_VC``, and the table gives its fields.

+---------------+-------------+--------------------------------------------------------------------+
| Bits          | Field       | Meaning                                                            |
+===============+=============+====================================================================+
| [9N+56]       | link_up     | the transmitter is UP                                              |
+---------------+-------------+--------------------------------------------------------------------+
| [9N+55:9N+52] | link_count  | entries of the transmitter into RESET, modulo 16                   |
+---------------+-------------+--------------------------------------------------------------------+
| [9N+51:9N+48] | fence_up    | the receiver's fence count at which the transmitter went UP        |
+---------------+-------------+--------------------------------------------------------------------+
| [9N+47:9N+32] | retransmits | frames sent again                                                  |
+---------------+-------------+--------------------------------------------------------------------+
| [9N+31:9N+16] | eep_sent    | frames sent whose last word holds an EEP                           |
+---------------+-------------+--------------------------------------------------------------------+
| [9N+15:9N]    | frames_sent | frames sent once                                                   |
+---------------+-------------+--------------------------------------------------------------------+
| [9N-1:8N]     | open        | open-packet flag of each channel                                   |
+---------------+-------------+--------------------------------------------------------------------+
| [8N-1:0]      | started     | frames started on each channel, modulo 256, channel 0 in the low   |
|               |             | byte                                                               |
+---------------+-------------+--------------------------------------------------------------------+

The started counts and open flags are 0 while link_up is 0.


9 Requests that meet
====================

9.1 AHB table write against a lookup
------------------------------------

An AHB write to an APID entry can meet a lookup of the same entry at any edge of the lookup pipeline
(the SPB Specification, section 7.3). The table gives the outcome for a write that enters the
write-back register at edge ``x`` and a lookup whose stage A is loaded at edge ``m``, so that it
reads at ``m + 1``, decides in cycle ``m + 2`` and writes back at ``m + 3``.

+-----------------------+--------------------------------------------------------------------------+
| Write at              | Outcome                                                                  |
+=======================+==========================================================================+
| ``x`` up to ``m - 1`` | the lookup reads the written entry from the SRAM                         |
+-----------------------+--------------------------------------------------------------------------+
| ``x = m``             | cannot occur, because no word is selected while a table access waits     |
+-----------------------+--------------------------------------------------------------------------+
| ``x = m + 1`` or      | the lookup reads the old entry but takes the write from the history, so  |
| ``m + 2``             | its checks use the new enable bit, channel and sequence field, and its   |
|                       | write-back is the written entry with the packet's sequence count if the  |
|                       | packet is admitted                                                       |
+-----------------------+--------------------------------------------------------------------------+
| ``x = m + 3``         | cannot occur, because the lookup's write-back holds the read-write port  |
+-----------------------+--------------------------------------------------------------------------+
| ``x`` from ``m + 4``  | the write follows the lookup, the packet is decided on the old entry,    |
|                       | and the written entry replaces it whole                                  |
+-----------------------+--------------------------------------------------------------------------+

The table thus behaves as if the write and the lookup happened one after the other, in the order of
their edges, and no update is lost. A disabled written entry drops the packet of a lookup that takes
it, and the entry then stands as written.

9.2 Other cases
---------------

The table gives the outcome wherever two other requests meet on one resource.

+---------------------------------+----------------------------------------------------------------+
| Case                            | Outcome                                                        |
+=================================+================================================================+
| AHB table read and a lookup of  | the read starts at an edge at which stage C holds no           |
| the same entry                  | write-back and returns the entry as it stands at that edge     |
+---------------------------------+----------------------------------------------------------------+
| two lookups of one APID in      | the later one takes the earlier one's write-back from the      |
| successive cycles               | history, so its sequence check sees the earlier packet         |
+---------------------------------+----------------------------------------------------------------+
| two ports with packets for one  | the port whose first word is accepted first writes its whole   |
| channel                         | packet, and the other waits. Among waiting ports the order     |
|                                 | follows the round robin of the port select and is otherwise    |
|                                 | free                                                           |
+---------------------------------+----------------------------------------------------------------+
| a packet in progress while      | the packet stays open, and its channel stays closed to other   |
| clk_spw is stopped              | ports until the restart                                        |
+---------------------------------+----------------------------------------------------------------+
| a grant and an FCT for the same | the grant uses the limit and credit flag registered before     |
| channel in one cycle            | that cycle, and the FCT popped in that cycle counts for the    |
|                                 | grant decision two cycles later                                |
+---------------------------------+----------------------------------------------------------------+
| two FCTs for one channel        | they are applied in order and the later limit stands, and an   |
|                                 | FCT that waits for FIFO room is replaced by a newer one of its |
|                                 | channel                                                        |
+---------------------------------+----------------------------------------------------------------+
| an FCT during a link reset, or  | gives no credit and never shows in CREDIT_LIMIT, since the     |
| one of the old link period      | limits count only FCTs of the new period (section 7.4)         |
+---------------------------------+----------------------------------------------------------------+
| a NACK during a retransmission  | the transmitter finishes the frame on the lane and goes back   |
|                                 | to the number that the NACK carries                            |
+---------------------------------+----------------------------------------------------------------+
| an ACK beyond the frame being   | the frames acknowledged are skipped at the next frame boundary |
| sent                            |                                                                |
+---------------------------------+----------------------------------------------------------------+
| a closing frame on a channel    | it waits for credit like any frame                             |
| without credit                  |                                                                |
+---------------------------------+----------------------------------------------------------------+
| a stop request while the domain | the gate stays open until the reset is released, then the      |
| is in reset                     | domain drains and stops                                        |
+---------------------------------+----------------------------------------------------------------+
| a reset while a stop is in      | the gate opens and the acknowledge falls while the domain's    |
| progress or complete            | reset is asserted, which for clk_spw begins after the fourth   |
|                                 | clk_spw edge after the pin falls and so needs clk_spw to run   |
|                                 | at the pin. A request that is high when the domain leaves      |
|                                 | reset stops it again, and the chip must then keep it high      |
|                                 | until the acknowledge rises                                    |
+---------------------------------+----------------------------------------------------------------+
| a stop request of hclk during a | the transfer completes, and later transfers get ERROR          |
| transfer                        |                                                                |
+---------------------------------+----------------------------------------------------------------+
| a counter read and an increment | the read returns the value before the increment, and the       |
| in one cycle                    | increment is kept                                              |
+---------------------------------+----------------------------------------------------------------+
| a change of CTRL while a port   | a packet whose first word the lookup has taken completes. One  |
| is in the middle of a packet    | whose first word has not been taken, a waiting one included,   |
|                                 | takes the new enable                                           |
+---------------------------------+----------------------------------------------------------------+

9.3 First access after a reset
------------------------------

Each domain leaves reset on the third rising edge of its clock that sees its pin high, the spw
domain on the seventh, and the crossings to its neighbours open a few edges later. The table gives
what an access or a port shows after each reset, counted in rising edges of the named clock from the
rise of the pin, at the nominal clock frequencies. Another phase between the clocks can move a
figure by one edge.

+-------+------------------------------------------+-----------------------------------------------+
| Reset | Port or register                         | After the pin rises                           |
+=======+==========================================+===============================================+
| hclk  | ID, STATUS, CTRL                         | an address phase at hclk edge 1 to 3 gets     |
|       |                                          | ERROR, one at edge 4 or later is answered     |
|       |                                          | normally, and CTRL reads 0                    |
+-------+------------------------------------------+-----------------------------------------------+
| hclk  | core registers and the table             | ERROR until the access handshake is up, first |
|       |                                          | OKAY for an address phase at hclk edge 13     |
+-------+------------------------------------------+-----------------------------------------------+
| core  | core registers and the table             | ERROR, first OKAY for an address phase at     |
|       |                                          | hclk edge 9 or 10                             |
+-------+------------------------------------------+-----------------------------------------------+
| core  | ``spwN_ready``                           | 0 from clk_spw edge 3 after the pin falls,    |
|       |                                          | then 1 after clk_spw edge 12                  |
+-------+------------------------------------------+-----------------------------------------------+
| core  | port enables in clk_core                 | unchanged, the value of CTRL, also while hclk |
|       |                                          | is stopped                                    |
+-------+------------------------------------------+-----------------------------------------------+
| hclk  | port enables in clk_core                 | 0, as CTRL, from about clk_core edge 30, once |
|       |                                          | hclk runs at the pin                          |
+-------+------------------------------------------+-----------------------------------------------+
| spw   | ``spwN_ready``                           | 0 from clk_spw edge 3 after the pin falls,    |
|       |                                          | then 1 after clk_spw edge 18                  |
+-------+------------------------------------------+-----------------------------------------------+
| sftx  | ``sf_tx_symbol``                         | IDLE for 512 cycles, then LRST words until    |
|       |                                          | the handshake completes, and the transmit     |
|       |                                          | FIFO opens after clk_sftx edge 17             |
+-------+------------------------------------------+-----------------------------------------------+
| sftx  | receive side                             | closed by the loss-of-signal monitor, decode  |
| or    |                                          | pipeline released after clk_sfrx edge 267,    |
| sfrx  |                                          | FCT FIFO open after edge 280                  |
+-------+------------------------------------------+-----------------------------------------------+
| sfrx  | ``rp_*``                                 | ``rp_valid`` at 0, and the error beat if a    |
|       |                                          | frame was open                                |
+-------+------------------------------------------+-----------------------------------------------+
| link  | CREDIT_LIMIT[v] and the sftx and sfrx    | 0 until the first FCT or sample of the new    |
|       | counters                                 | link, and CREDIT_LIMIT[v] as in section 7.4   |
+-------+------------------------------------------+-----------------------------------------------+

The port enables in clk_core keep the value of CTRL across a core reset alone, whatever hclk does,
because their copy is cleared only while ``hresetn`` and ``rst_core_n`` are low together. After an
hclk reset alone they follow CTRL to 0 through the CTRL handshake, which needs hclk edges at the
pin. After both pins were low together they read 0 until software writes CTRL. The remainder of an
interrupted packet is dropped in the ingress unit and reaches the lookup only as a cut word, which
does not depend on the port enable.

================================================
Run 36: hold at the fast corner against sign-off
================================================

The finish stage's own report of shift-mode hold at ff read -0.010 ns at ``sf_tx_symbol[27]`` on
the release 1.3 layout, where sign-off's run of release 1.3 (run 34) read +0.218 ns on the same
path (Run 32: spare cells, section 5). This run traced the difference, moved the fast-corner hold
reports of the finish stage into a run of their own for each mode, and counted the release's hold
buffers. The layout is the finish checkpoint of release 1.3 in this build, whose placed cells are
exactly those of sign-off's database. Only the finish stage ran again (``make finish THREADS=3``,
after each change). The other figures come from runs of the layout tool and the open timer on the
same checkpoint and on sign-off's database, outside the flow. The sign-off command was not run,
and every sign-off figure below is from run 34's timing at ff_n40C_1v95.

1. Cause
========

The constraints count every port budget from the clock arrival at one register, the register
nearest the mean arrival of its clock, which sign-off's procedure ``at_mean_arrival`` picks while
the constraints are read. Sign-off reads the constraints in one run per mode and corner, after the
wires, so each corner gets its own register. The flow does not fix the register once after the
clock tree: each stage picks it again whenever it reads the constraints. The finish stage read
them when its checkpoint opened, before its corners were defined and before any wire was
extracted, so the layout tool measured the registers on the fast library's delays without wires
(Tools of the spb flow, section 6) and kept that register for the reports on extracted wires. The
fast corner did get the fast delays, so a slow view in the fast corner was not the cause.

The table gives each clock's mean arrival at ff on the routed wires, the arrival of the register
that the finish stage used, and the same two figures of sign-off's run. Arrivals are midway
between early and late, in ns. The flow's figures come from its own extraction, and sign-off's
mean is that of the registers that its run lists.

==========  ==========  ===============  ==========  ==============  ==============  ==========
Clock       Flow, mean  Flow, register   Offset      Sign-off, mean  Sign-off,       Offset
                                         (ps)                        register        (ps)
==========  ==========  ===============  ==========  ==============  ==============  ==========
clk_core    1.045       1.021            -24         1.079           1.079           0
clk_sftx    0.843       0.864            +20         0.860           0.860           0
clk_sfrx    0.789       0.800            +11         0.795           0.795           0
clk_spw     0.731       0.734            +3          0.747           0.747           0
hclk        0.572       0.559            -13         0.567           0.567           0
test_clock  0.918       1.021            +103        0.942           0.904           -38
==========  ==========  ===============  ==========  ==============  ==============  ==========

In shift mode the finish stage counted from ``u_core.g_channel[3].u_chan_buffer.packet_end[2]``,
a clk_core register whose late arrival at ff is 1.072 ns. A run with the fast corner alone picks
``u_fifo_transmit.g_read_registered.head[9]``, a clk_sftx register at 0.923 ns late. The hold
requirement of ``sf_tx_symbol[27]`` falls by 0.175 ns from the one to the other: 0.149 ns because
the register is earlier, and 0.026 ns of clock path that the clk_sftx register shares with the
launching register and the clk_core register does not. Sign-off's run took
``u_sf_tx.fill_seq_following[3]``, 38 ps before the mean of its 8,301 registers, as its effective
constraints show.

2. Fix
======

``flow/hold_report.tcl`` reads the fast library and the SRAM views, the finish checkpoint and the
stage's own extraction of the fast corner (``finish/spb_fast.spef``), and only then the
constraints of one mode, as sign-off does. It writes ``reports/final_hold_<mode>_fast.rpt`` with
each clock's mean arrival and port register, the worst 20 endpoints and the five worst paths of
each group. The finish rule of ``flow/backend.mk`` runs it for func and shift after the stage. The
multi-corner run of the stage reads the constraints again after extraction and reports hold at the
slow corner only. The finish stage printed:

.. code-block:: text

   hold_report: func at fast, worst 0.0801 ns, 0 endpoints below 0
   hold_report: shift at fast, worst 0.0949 ns, 0 endpoints below 0

The head of the new shift report reads:

.. code-block:: text

   clock         mean (ns)  port reference
   test_clock       0.9177  u_fifo_transmit.g_read_registered.head[9]$_DFF_P_/CLK

   17991 endpoints, 0 below 0, the worst 20:

3. Flow against sign-off
========================

The two tables give the flow's worst 20 hold endpoints of each mode at ff and the slack of each
in the flow before the fix (the finish stage's run of both corners), in the new report and in
sign-off's run, in ns. The difference is the new report less sign-off, and the last column is the
endpoint's rank in sign-off's list.

====  ================================================  ======  ======  ========  ==========  =============
Rank  Endpoint                                          Before    Flow  Sign-off  Diff. (ps)  Sign-off rank
====  ================================================  ======  ======  ========  ==========  =============
1     ``u_sf_rx.symbol_q[26]$_DFF_P_/D``                +0.091  +0.080    +0.092       -12.3              2
2     ``u_sf_rx.symbol_q[34]$_DFF_P_/D``                +0.093  +0.082    +0.077        +5.3              1
3     ``u_sf_rx.symbol_q[15]$_DFF_P_/D``                +0.104  +0.093    +0.102        -8.9             11
4     ``g_port[0].u_ingress.tail_char[0]$_DFF_PP0_/D``  +0.102  +0.100    +0.100        -0.3              8
5     ``u_sf_rx.symbol_q[1]$_DFF_P_/D``                 +0.111  +0.100    +0.097        +3.4              5
6     ``g_port[3].u_ingress.tail_char[1]$_DFF_PP0_/D``  +0.104  +0.102    +0.094        +7.2              4
7     ``u_sf_rx.symbol_q[27]$_DFF_P_/D``                +0.113  +0.103    +0.117       -14.0             28
8     ``g_port[3].u_ingress.tail_char[6]$_DFF_PP0_/D``  +0.105  +0.103    +0.103        +0.0             12
9     ``u_sf_rx.symbol_q[32]$_DFF_P_/D``                +0.116  +0.105    +0.101        +3.8             10
10    ``u_sf_rx.symbol_q[19]$_DFF_P_/D``                +0.116  +0.105    +0.100        +5.2              9
11    ``g_port[2].u_ingress.tail_char[1]$_DFF_PP0_/D``  +0.109  +0.107    +0.113        -6.1             16
12    ``g_port[3].u_ingress.tail_char[3]$_DFF_PP0_/D``  +0.110  +0.108    +0.097       +10.9              6
13    ``g_port[3].u_ingress.tail_char[5]$_DFF_PP0_/D``  +0.112  +0.109    +0.093       +15.9              3
14    ``g_port[2].u_ingress.tail_char[3]$_DFF_PP0_/D``  +0.112  +0.110    +0.113        -3.2             17
15    ``g_port[2].u_ingress.tail_char[4]$_DFF_PP0_/D``  +0.113  +0.111    +0.129       -18.3             47
16    ``g_port[2].u_ingress.tail_char[7]$_DFF_PP0_/D``  +0.115  +0.112    +0.119        -6.9             31
17    ``g_port[2].u_ingress.tail_char[5]$_DFF_PP0_/D``  +0.116  +0.113    +0.116        -3.4             25
18    ``g_port[2].u_ingress.tail_char[6]$_DFF_PP0_/D``  +0.116  +0.114    +0.124       -10.5             39
19    ``g_port[3].u_ingress.tail_char[4]$_DFF_PP0_/D``  +0.117  +0.114    +0.099       +14.8              7
20    ``u_state_tx.dst_data[23]$_DFF_PP0_/RESET_B``     +0.116  +0.116    +0.118        -2.6             30
====  ================================================  ======  ======  ========  ==========  =============

====  ========================================================================  ======  ======  ========  ==========  =============
Rank  Endpoint                                                                  Before    Flow  Sign-off  Diff. (ps)  Sign-off rank
====  ========================================================================  ======  ======  ========  ==========  =============
1     ``u_fifo_transmit.mem[108]$_DFF_P_/SCD``                                  +0.095  +0.095    +0.095        +0.4              1
2     ``u_fifo_transmit.mem[225]$_DFF_P_/SCD``                                  +0.101  +0.101    +0.100        +1.2              2
3     ``u_fifo_transmit.mem[16]$_DFF_P_/SCD``                                   +0.103  +0.103    +0.101        +1.9              3
4     ``u_core.g_channel[5].u_chan_buffer.entry_value[2]$_DFF_P_/SCD``          +0.105  +0.105    +0.109        -4.1              5
5     ``u_fifo_transmit.mem[184]$_DFF_P_/SCD``                                  +0.109  +0.109    +0.106        +2.9              4
6     ``u_fifo_transmit.mem[485]$_DFF_P_/SCD``                                  +0.113  +0.113    +0.120        -6.3             10
7     ``u_fifo_transmit.mem[402]$_DFF_P_/SCD``                                  +0.117  +0.117    +0.124        -7.4             18
8     ``u_core.g_channel[1].u_chan_buffer.descriptor[11][4]$_DFFE_PP_/SCD``     +0.123  +0.123    +0.118        +4.7              7
9     ``u_fifo_transmit.mem[480]$_DFF_P_/SCD``                                  +0.123  +0.123    +0.130        -6.8             46
10    ``u_core.g_channel[2].u_chan_buffer.entry_index[0]$_DFF_P_/D``            +0.124  +0.124    +0.122        +2.2             14
11    ``u_fifo_transmit.mem[460]$_DFF_P_/SCD``                                  +0.125  +0.125    +0.134        -8.8             60
12    ``u_core.g_channel[0].u_chan_buffer.write_din[14]$_DFF_P_/SCD``           +0.125  +0.125    +0.120        +5.1             11
13    ``u_state_rx.u_handshake.u_dst_side.u_sync_far_answer.meta$_DFF_PP0_/D``  +0.125  +0.125    +0.119        +6.2              9
14    ``u_core.g_channel[1].u_chan_buffer.descriptor[1][6]$_DFFE_PP_/SCD``      +0.125  +0.125    +0.118        +7.2              6
15    ``u_core.g_channel[1].u_chan_buffer.descriptor[10][1]$_DFFE_PP_/SCD``     +0.127  +0.127    +0.123        +3.8             15
16    ``u_core.g_channel[4].u_chan_buffer.descriptor[10][2]$_DFFE_PP_/SCD``     +0.127  +0.127    +0.124        +2.6             19
17    ``u_core.u_scheduler.queue_word[1][40]$_DFFE_PP_/SCD``                    +0.128  +0.128    +0.125        +3.0             20
18    ``u_core.g_channel[0].u_chan_buffer.descriptor[3][1]$_DFFE_PP_/SCD``      +0.128  +0.128    +0.119        +9.1              8
19    ``u_core.g_channel[0].u_chan_buffer.entry_value[0]$_DFF_P_/SCD``          +0.128  +0.128    +0.120        +8.1             12
20    ``u_core.g_channel[4].u_chan_buffer.entry_index[3]$_DFF_P_/SCD``          +0.128  +0.128    +0.125        +2.7             24
====  ========================================================================  ======  ======  ========  ==========  =============

The largest difference is 18.3 ps in func (``g_port[2].u_ingress.tail_char[4]``) and 9.1 ps in
shift (``u_core.g_channel[0].u_chan_buffer.descriptor[3][1]``), within the 30 ps asked for. Before
the fix the shift list was 20 outputs from -0.010 to +0.020 ns, 226 to 234 ps below sign-off, and
the func list agreed within 18.4 ps.

Taken from sign-off's side, its worst 20 of shift agree within 9.1 ps. Its func list has one
endpoint beyond 30 ps: ``u_ahb_slave.u_responder.error_first``, its 20th, reads +0.114 ns there and
+0.144 ns in the flow (30.5 ps). Its three ``u_stop_hclk`` removal checks come next at 26.1 to 26.3
ps. The same run with sign-off's parasitics in place of the flow's agrees within 0.1 ps on all 40
endpoints of both lists, so the rest is extraction. On the hclk branch into ``error_first`` the
flow extracts 10.0 fF on ``clknet_2_1__f_hclk`` and sign-off 14.3 fF, and the capture clock
arrives 17 ps sooner in the flow.

Output ports still read less hold slack in the flow than in sign-off. The table gives the five
worst shift outputs, in ns.

====================  ======  ======  ========  ==================================
Output                Before  Flow    Sign-off  Flow with sign-off's parasitics
====================  ======  ======  ========  ==================================
``sf_tx_symbol[27]``  -0.010  +0.165  +0.218    +0.154
``sf_tx_symbol[14]``  -0.010  +0.165  +0.222    +0.158
``sf_tx_symbol[33]``  -0.009  +0.166  +0.225    +0.161
``sf_tx_symbol[23]``  -0.008  +0.168  +0.220    +0.156
``sf_tx_symbol[22]``  -0.005  +0.170  +0.228    +0.164
====================  ======  ======  ========  ==================================

The layout tool counts an output's hold budget from the late arrival at its reference register
less the shared clock path, and sign-off from the early arrival, so the flow reads the 132 shift
outputs 44 to 107 ps below sign-off and the 121 func outputs from 55 ps below to 3 ps above. The
flow's worst output, +0.165 ns, lies outside its worst 20.

4. Repairs
==========

No repair counts from the register picked when a checkpoint opens. ``with_free_ports`` reads the
constraints again after the stage's wires are estimated, and ``repair_timing -hold`` runs after it
in cts, grt and eco. The register then comes from both corners at once. The table gives its offset
from each clock's mean at ff, in ps, from runs that opened each checkpoint and read the
constraints as those stages do: on placement estimates for cts and grt, whose repairs ran on
placement and global route estimates, and on extracted wires for eco, whose layout is that of
finish.

=====  ========  ========  ========  =======  =====  ==========
Stage  clk_core  clk_sftx  clk_sfrx  clk_spw  hclk   test_clock
=====  ========  ========  ========  =======  =====  ==========
cts    +1.6      +1.6      -0.5      -0.3     +1.1   -35.1
grt    +1.6      +1.6      -0.5      -0.3     -12.1  -35.1
eco    +0.2      -3.8      -4.7      +0.4     -12.4  +42.1
=====  ========  ========  ========  =======  =====  ==========

In cts and grt the shift register is 35 ps early at ff, which eases the shift outputs by that much
against a run of the fast corner alone. The tool's late reference arrival tightens them by 64 ps
or more against sign-off, so those repairs held the shift outputs at least 29 ps harder than
sign-off reads them, never easier. For the func outputs the offsets are 12 ps or less, and
sign-off gives every func output 0.259 ns or more. The repairs were not changed and not run
again. A run that holds both corners counts from one register for both, and hold repair in runs
of the fast corner alone would split three stages. Of the 1,226 hold buffers, 165 stand in buffer chains that end at an
output port and 17 in chains that start at an input port.

5. Hold buffers
===============

The hold repair names its buffers ``hold1``, ``hold2`` and so on. The placed netlist has none, the
cts checkpoint 649 and the grt checkpoint 1,226, and route, eco and finish keep them all. The
stage logs count 2 and 647 buffers in cts and 577 in grt; the 6 that grt's setup repair added went
with that repair when it was taken back. The finish stage now writes the count under its area
report:

.. code-block:: text

   Hold buffers 1226 cells, 7921.3 um^2

The table gives them by cell with their power in sign-off's workload (run 34, per-instance table
at tt), in uW.

====================================  =====  ==========
Cell                                  Count  Power (uW)
====================================  =====  ==========
``sky130_fd_sc_hd__clkbuf_1``         553    28.06
``sky130_fd_sc_hd__dlygate4sd3_1``    410    15.76
``sky130_fd_sc_hd__buf_2``            73     2.55
``sky130_fd_sc_hd__buf_1``            55     21.66
``sky130_fd_sc_hd__clkdlybuf4s50_1``  51     2.99
``sky130_fd_sc_hd__dlygate4sd1_1``    48     2.42
``sky130_fd_sc_hd__clkbuf_2``         17     2.50
``sky130_fd_sc_hd__clkbuf_4``         9      3.05
``sky130_fd_sc_hd__dlygate4sd2_1``    9      0.03
``sky130_fd_sc_hd__buf_4``            1      0.05
All                                   1,226  79.06
====================================  =====  ==========

The hold buffers take 79.1 uW (47.9 internal, 31.2 switching), 0.07 % of the 114.4 mW workload and
0.24 % of the 33.1 mW of its standard cells.

6. Not checked
==============

- Sign-off's own worst 20 of func differ by 30.5 ps at ``error_first``, 0.5 ps beyond the limit,
  from extraction. The flow's extraction was not changed.
- Output hold with a reference register reads 44 to 107 ps below sign-off in shift. It was not
  changed, and the margin of the hold repair on outputs was not revised.
- The repairs of cts, grt and eco were not changed or run again, and their offsets for cts and grt
  were measured on placement estimates, not on the global route estimates of grt.
- The slow-corner reports of the finish stage now count from a register of both corners on the
  extracted wires (test_clock 25 ps late at ss). They were not compared with sign-off at ss.
- The clock gating slack check reads the constraints before its wires too. With the wires first,
  its hold at ff reads +0.334 ns instead of +0.322 ns. The check was not changed.
- The plain SDC of the hand-off views resolves the registers in a run of several corners. It was
  not compared with sign-off.
- The finish script of the functional ECO flow still reports hold at ff from its run of both
  corners, with the register picked when its checkpoint opens. It was not changed.
- ``make ci`` and ``make signoff`` were not run.

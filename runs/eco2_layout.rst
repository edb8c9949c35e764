================================================
Run 41: ECO 2 in the metal layers of release 1.4
================================================

ECO 2 carries the CREDIT_LIMIT fix of run 40 into release 1.4's routed layout on its spare cells,
so that every cell, fill cell and base layer stays. The run built the ECO from the committed files
with ``make eco-all ECO_NAME=eco2 THREADS=4`` on release 1.4's layout as ``make`` rebuilds it at 8
threads, and read the flow's own reports. Sign-off of the ECO layout is in the release run (run 42).

1. Start
========

``flow/eco_start.py`` found the rebuilt layout equal to ``eco/eco2/start.json``: the DEF digest of
the release run (run 39), 31,622 placed cells with the 590 spares, 1,903,618.4 um of wire, 3,336
clock cells and 184,329.1 um of clock wire.

2. Sizing the fix
=================

The cone stage compared the patched RTL's synthesis with the routed netlist at 12,910 endpoints.
Random words showed none different, since a read of CREDIT_LIMIT takes one address in 2,048, and
the proofs found the eight bits of ``u_core_regs.rdata_q[7:0]`` changed, each shown by a
counterexample. The candidates were counted as spare functions (AND2, OR2, NAND2, NOR2, inverter,
MUX2 and buffer) over routed nets, and set against the spares within 400 um of the pins they join.
The table gives them.

=====  =========================================================  ===========  ================
Fix    Form                                                       Spare gates  Pins moved
=====  =========================================================  ===========  ================
A      each limit bit masked at the register by a flag of the     54 or more   48
       register's own period
B      read select gated by a registered flag, the stored fence   about 72     6
       count compared with the transmitter's (no XOR spare, so
       each bit takes a MUX2 and an inverter)
C      read select gated by the stored fence count against the    18           6
       transmitter state as it is loaded (three ANDs a channel)
D      read select gated by the credit check's own flag, and      14           68
       each limit's next state read (chosen)
E      the patched netlist's cones copied in (the cone stage's    181 cells,   -
       base-layer ECO)                                            not spares
=====  =========================================================  ===========  ================

``limit_seen`` is set by every FCT, old ones included, so a flag made of it alone cannot tell the
periods apart (run 40, mutant b). Fixes A to C hold the rule on the registered limit; fix D shows
the limit that the credit check takes at the same edge, which needs the D net of each limit
register and therefore moves 48 data pins but adds no comparator, because the credit check's
flags exist in the routed netlist. Fix C's gates would stand at the decoder, about 450 um west of
the flags, beyond the reach.

The fix is written in ``eco/eco2/rectify.txt`` as pins moved to routed nets and to expressions over
them. ``flow/eco_spares.py`` covered each expression gate by gate and Yosys proved the gates equal to
the expressions. The edited netlist was then proven equal to the patched RTL's synthesis at all
12,910 endpoints before the layout went on. With the reach set to 80 um on the same input, the
mapping stopped and named the gate:

.. code-block:: text

   eco_spares: no free spares within 80 um of every pin for gate 3 (AND driving eco2_net_3, expression
   net4383 & ~_10087_); the nearest free AND is spare_g52_mux2, 253 um from its farthest pin

3. Spares used
==============

Fourteen spares in five groups took the gates, and no spare flop was needed. The table lists each
with its function, its place, its farthest pin and the worst setup and hold slack through it, at ss
and ff on extracted wires in the finish stage. A used spare's inputs left its group's tie net, and
the unused A0 input of each MUX2 serving as an AND stays tied. No gate of the release drives nothing
after the edit.

=================  ========  ===================  ===========  ===========  ===========
Spare              Function  Place (um)           Farthest     Setup, ss    Hold, ff
                                                  pin (um)     (ns)         (ns)
=================  ========  ===================  ===========  ===========  ===========
spare_g41_buf      buffer    1801.8, 712.6        50.1         +2.640       +1.234
spare_g41_inva     inverter  1807.3, 709.9        181.9        +3.327       +1.128
spare_g22_mux2     AND       1880.5, 601.1        381.0        +3.327       +1.128
spare_g41_and2     AND       1799.1, 712.6        107.1        +3.232       +1.137
spare_g47_mux2     AND       1808.3, 810.6        107.1        +3.232       +1.137
spare_g47_and2     AND       1790.8, 813.3        396.0        +3.232       +1.137
spare_g55_inva     inverter  1947.2, 696.3        393.6        +1.989       +1.530
spare_g52_mux2     AND       1594.4, 737.1        393.6        +1.989       +1.530
spare_g41_mux2     AND       1809.6, 712.6        283.5        +2.977       +1.203
spare_g41_invb     inverter  1804.6, 709.9        31.4         +3.170       +1.166
spare_g41_or2a     OR        1794.5, 712.6        291.1        +3.170       +1.166
spare_g55_and2     AND       1943.0, 693.6        118.5        +2.499       +1.388
spare_g55_mux2     AND       1949.9, 693.6        171.1        +2.499       +1.388
spare_g22_and2     AND       1876.8, 595.7        341.6        +2.499       +1.388
=================  ========  ===================  ===========  ===========  ===========

The slacks come from the finish stage's session of both corners; hold at ff of the whole layout is
taken from the runs of one corner (section 5). Before routing, on wires estimated from placement,
the mapped paths read +2.454 ns setup and +1.156 ns hold at worst.

Two earlier mappings of the same fix were routed and failed the slew limit of 0.75 ns: a NOR2
driving a select's eight pins reached 1.12 ns, and the flags' own drivers, some of size 0 and 1,
reached up to 1.29 ns with 150 to 250 um of new wire. The mapping now lets a driver of size 0 or
1 feed only a spare within 120 um, weighs the wire to the release's pins three times, uses a
group's MUX2 as a second AND, and takes the link-up flag for two channels through one spare buffer
beside its driver.

4. Routing and masks
====================

The 130 touched nets (every net that gained or lost a pin) were routed in a scratch DEF in which
the 31,714 other nets are special and held, on met1 and met2 only, and their wiring was spliced
into the edited database. The detailed route took 4.3 s and left no rule marker and no antenna
violation. ``flow/def_compare.py`` found every untouched net's wiring equal to release 1.4's.

The layer-by-layer XOR of the ECO's GDS against release 1.4's (``make eco-xor``) lists eight of 53
layers:

.. code-block:: text

   67/44  mcon.drawing                 4.2381 um2 in    160 polygons
   68/20  met1.drawing               724.8862 um2 in    589 polygons
   68/44  via.drawing                 18.5070 um2 in    826 polygons
   69/20  met2.drawing               583.6083 um2 in    497 polygons
   69/44  via2.drawing                 2.8000 um2 in     70 polygons
   70/20  met3.drawing               253.4909 um2 in     51 polygons
   70/44  via3.drawing                 1.3600 um2 in     34 polygons
   71/20  met4.drawing               130.6446 um2 in     16 polygons

The new wiring lies on mcon, met1, via and met2 alone. via2 to met4 differ only where a touched net
lost its old wire: each touched net is routed whole, and 30 of the 130 had wire on met3 or met4. li1,
via4 and met5 are unchanged. Sign-off's frozen check holds via4 and met5. It cannot hold li1: the
new met1 wires' L1M1 vias put 69 li1 shapes into the DEF, each inside a cell's own li1 pin, and the
check counts them as changes of li1 (``layer/li1: 69 changes``, in a run of the frozen check alone
with li1 listed). The GDS comparison holds the merged li1 mask instead (``ECO_HELD_MASKS`` in
``eco/eco2/eco.mk``) and fails if it differs; with met1 held as well it failed on met1's 724.9 um2. Two ways of keeping a touched
net's old wire and routing only its new branch were tried on the scratch DEF and failed. With the
old wire held as a special net of the same name, the router took the net as special and routed
nothing. With the new branch as a net of its own, anchored at a pin of the old one, the held wire
closed every access to the pin (``DRT-0073`` on 10 pins).

5. Timing
=========

The repair stage timed the routed layout at both corners and needed no repair: setup +1.989 ns in
func and +20.565 ns in shift at ss, no slew, load or fanout violation. Hold at ff from the runs of
one corner is +0.1015 ns in func and +0.1054 ns in shift (release 1.4's finish stage: +0.1014 and
+0.1054 ns). The worst setup path is an ECO path, from ``u_state_tx.dst_update`` through the
channel 2 select's new gates to ``u_core_regs.rdata_q[0]``, against +3.981 ns in release 1.4.

6. Not covered
==============

- The rectification is written by hand and judged by the proof. The cone stage's own rectifier
  finds no substitution for this fix and copies cones (fix E).
- The mapping's choice is a search over the orders of the six expressions with the seven nearest
  candidates of each gate. It weighs wire, not slack.
- A route that keeps a touched net's old wire is not written, so via2 to met4 change by removed
  wires.

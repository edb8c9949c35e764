===================
Run 32: spare cells
===================

A flight part's next fix should be possible in the metal layers alone, so the layout now carries
spare cells as the Specification plans them (sections 9.5 and 10). A new stage, ``spares``
(``flow/spares.tcl``, settings in ``flow/settings/spares.tcl``), runs between global placement
and stitching. It adds 55 gate groups and 20 spare scan flops, all named ``spare_*``, and the stitch
stage then puts the flops into the eight chains. The run built the flow from synthesis to the
finished layout at the pinned 8 threads with the files of commit f59487c, ran every own check and
a partial sign-off. A build of the same flow without the stage, on the commit before it (68585f0),
gives the figures without spares from the same RTL. Release 1.2 is ECO 1 on release 1.1's layout,
built from the RTL before ECO 1 was merged, so its figures differ from both builds for that reason
too.

1. Plan and placement
=====================

The stage found the core, rows, macros and keep-outs by query, laid a grid of 7 x 5 tiles over the
core and placed a group in each tile with free rows, at the tile's centre or at the nearest spot
clear of the macros, their halos, the channel keep-outs and the strips beside the pins:

.. code-block:: text

   spares: grid of 7 x 5 tiles of 414.0 x 386.2 um, 34 with free rows
   spares: unit u_core.u_lookup                                            269 cells,  2 groups
   spares: unit u_core.u_scheduler                                         564 cells,  4 groups
   spares: unit u_sf_tx                                                    811 cells,  5 groups
   spares: clk_core 8 flops on clk_core among 4477 registers
   spares: clk_sftx 4 flops on _00593_ among 1063 registers
   spares: 55 groups (34 on the grid, 21 at changed units), 20 flops

The ten handshakes (18 to 20 cells each) got one group each. The flops hang on each domain's tree
net (behind the root gate for clk_sftx, clk_sfrx, clk_spw and hclk, on the pin's net for clk_core,
which has no root gate) and stand at registers of their domain. The picture ``runs/layout.png``
(``make spare-picture`` on the release 1.3 layout, run 34) marks every spare cell on the routed
layout's met3 and met4. Where a tile's centre lies under a macro, its group stands at the macro's edge, and
the groups of the changed units cluster along the central channel.

The stitch stage found the 20 flops in their own trees and chained them with the registers:

.. code-block:: text

   stitch: tree clk_core rise              4485 flops
   stitch: tree clk_sfrx rise               713 flops
   stitch: tree clk_sftx rise              1075 flops
   stitch: tree clk_spw rise               1886 flops
   stitch: tree hclk rise                   138 flops
   stitch: 8297 flops in 8 chains, 4 lockup latches

No chain ends on a spare flop, and the chains keep four lockup latches, as in the build without
spares.

2. Counts and areas
===================

The spares stage and the finish stage each print and write the count (``reports/spares.rpt``,
``reports/spares_finish.rpt``), with taps, fill and macros left out. The table gives the finished
layout beside the build without spares and release 1.2. The same count on release 1.1's finished
database gives 31,022 cells and 399,275 um2, the figures of its release record.

=============================  ====================  ====================  ====================
Figure                         With spares           Without spares        Release 1.2
=============================  ====================  ====================  ====================
design cells                   31,127                30,669                31,023
design cell area               401,030.9 um2         398,280.7 um2         399,282 um2
spare cells                    590                   -                     -
spare cell area                4,003.8 um2           -                     -
spare share of the cell area   0.99 %                -                     -
utilization added              0.072 % of the core   -                     -
wire length, routed            1,945,235 um          1,935,454 um          1,961,540 um
=============================  ====================  ====================  ====================

The design's own cells grew by 458 against the build without spares: 146 more designed-tree cells
and 358 more hold buffers, which follow from the later clk_core tree (section 4), less some
repair buffers.

3. Checks and how each treats the spares
========================================

Every check passed. The table names what each one saw of the spares.

=============================  ============================================================
Check                          Result and what it sees of the spares
=============================  ============================================================
spares and dplace stages       ``CHECK PASS constraints, endpoints, crossings, macros, clock
                               gates and supplies``. The flops are clocked registers, and a
                               tied D or RESET_B is no unconstrained endpoint.
floorcheck                     11 passed, chains of 1,037 to 1,038 flops against 1,034 to
                               1,035 before. The balance bound is unchanged.
scan-check, placed, finished   ``SCAN SHIFT PASS 8 chains, 11 loads, 12456 cycles`` on both
                               netlists. The flops shift like every chain flop.
reset-check, RTL and netlists  ``RESET STATE PASS 11 control outputs known from 900 ns`` on
                               the RTL and on the placed and finished netlists. A spare Q reaches
                               only the next scan input of its chain, no control output.
equivalence, placed netlist    Proved equal at 4 threads (exit 0), registers unpaired, 1,109
                               compare points, 8,531 storage elements in the reference and
                               8,641 in the netlist. The spare flops reach no compared point.
early sign-off, placed DEF     5 passed (lock, constrained, exceptions, sdc, placement).
clock-check at ss, tt, ff      PASS at every corner (section 4).
sram-slew, gating-slack        PASS; gating-check PASS, 5,798 of 5,899 bits gated.
finish stage                   0 rule markers, 0 antenna and 0 electrical violations.
=============================  ============================================================

``signoff run signoff/spb.toml --only equiv,rtl,structure,timing -j 4 --out build/so_spare`` on
the finished layout gave ``SIGNOFF PARTIAL spb (not signed off): 11 passed``, nothing failed.
Sign-off's help on closing says of spares: "create them after global placement, inputs tied, and
set dont_touch. A dont_touch spare flop stops the tree builder (ODB-0370): leave flops free.
signoff needs no entry for either." Its lines show that:

- structure: "0 unlisted constant outputs", "0 unlisted unread inputs" and "0 unlisted undriven
  nets and pins". The open outputs of the gates have no net, and no ``[[allow]]`` entry was needed.
- equiv: "8278 of 8278 registers' next states proved equal to the synthesised netlist" and 124 of
  124 outputs. The spare flops are not in the synthesized netlist and reach no compared point.
- rtl: 124 of 124 outputs, "8259 of 8269 registers' next states proved equal to the RTL", and the
  note "not a full proof: 10 of 25410 compare points rest on 20000 random cycles". All ten are CRC
  registers (``u_sf_rx.crc`` and ``u_sf_tx.crc``, in ``points.txt``). Release 1.2's run left 8
  CRC registers of the same 25,410 points to random cycles, so the spares add no compare point.
- clocks: 19 of 19, "tree/func: 8319 clock pins" (8,277 registers, 20 spare flops, 4 lockup latches
  and 18 macro clock pins), a clock-pin slew of 135 ps at tt and the shift-mode port registers
  within 0.884 ns of their mean at ss (at most 1.5).
- slack: 42 of 42 items, in the table below with release 1.2's figures.
- scan shift: sign-off compares scan in functional mode only ("the other modes are for the
  project to test"), so the own scan check is the one that shifts the spares.

Sign-off's slack with spares, and release 1.2's from its release run:

=====================  ====================  ====================
Check                  With spares           Release 1.2
=====================  ====================  ====================
setup, func, ss        +3.895 ns             +2.989 ns
hold, func, ff         +0.077 ns             +0.065 ns
setup, shift, ss       +20.353 ns            +20.294 ns
hold, shift, ff        +0.095 ns             +0.097 ns
output hold, shift ff  +0.218 ns             not recorded
recovery, func, ss     +7.731 ns             +7.221 ns
removal, func, ff      +0.108 ns             +0.107 ns
=====================  ====================  ====================

For a later metal-only change, ``signoff help logic`` gives the key for the frozen comparison:
``except = ["spare*"] (names as the failure prints them), with a reason``. The spare flops are
already sinks of their trees, so a fix that uses one leaves the tree's sinks as they are. Note that
the transmitter holds registers of its own named ``u_sf_tx.spare_*``, which the pattern
``spare*`` does not match and the count leaves with the design.

4. Clock trees
==============

The own clock check on the finished layout, latest register and skew in ns, wires extracted at
each corner, against the build without spares and release 1.2:

==========  =============  =============  =============  =============  =============
Domain      ss, spares     ss, without    ss, 1.2        tt, spares     ff, spares
==========  =============  =============  =============  =============  =============
clk_core    2.923 / 0.430  2.799 / 0.288  2.774 / 0.380  1.623 / 0.212  1.102 / 0.142
clk_sftx    2.419 / 0.250  2.485 / 0.274  2.429 / 0.332  1.311 / 0.135  0.879 / 0.095
clk_sfrx    2.277 / 0.230  2.282 / 0.219  2.296 / 0.273  1.239 / 0.144  0.829 / 0.103
clk_spw     2.180 / 0.338  2.189 / 0.323  2.267 / 0.365  1.202 / 0.203  0.813 / 0.142
hclk        1.743 / 0.095  1.700 / 0.063  2.063 / 0.121  0.907 / 0.055  0.593 / 0.041
==========  =============  =============  =============  =============  =============

Every domain stays within its limits. clk_sftx and clk_sfrx, whose flops stand among their
registers near the east pins, came no later. clk_core came 0.124 ns later than without spares,
with 0.142 ns more skew. The eight clk_core flops change the counts at every split of the designed
tree, so the leaf clusters differ. One leaf, ``clk_core_tree_0_3_2_gate_6``, a clkinv_4 at 1,544
um driving a clock gate at 1,382 um, set the first balance round's target 69 ps above the next
leaf, and every other leaf was balanced up to it:

.. code-block:: text

   without: designed tree clk_core: balance round 0, target 2.877 ns, latest 2.877 ns, 556 cells added
   spares:  designed tree clk_core: balance round 0, target 3.019 ns, latest 3.019 ns, 683 cells added

The latest routed clk_core path carries two clkbuf_2 and a clkdlybuf4s15_2 (0.395 ns) in front of
its leaf. hclk's 1.70 to 1.74 ns against release 1.2's 2.063 ns shows in the build without spares
too, so it comes with the merged RTL and not with the spares.

5. Routing and the flow's timing reports
========================================

Global routing cleared its overflow in the first round, and detailed routing ended with 0
violations. The tightest spot is the corner between the retry buffer and the east pins, the gcells
from (2,856.6, 731.4) to (2,884.2, 759.0) um. The router puts its demand there at 104 to 110 % of
what detailed routing can fill in both builds of the current RTL: 105 % and then 104 % in this
build, 108 % and then 110 % in the build without spares. The build of release 1.2 read 92 %.

Two other builds show how near the limit that corner is. The first build of the stage had a group
in the 50 um strip between the retry buffer and the east pins. Its repair left one track of
overflow there, which the fourth spreading round cleared. The strip rule of section 9.5 came from
it. A build with the spot search in 8 um steps instead of 10 um, once without and once with the
strip rule, failed with one track left at the same corner, where no spare cell stands:

.. code-block:: text

   global route: overflow 1 after repair, spreading round 3
   global route: 1 tracks of overflow remain, see build/spb/reports/grt_congestion.rpt

The flow's own report of shift-mode hold at the fast corner (``final_hold_shift_fast.rpt``) shows
one output path at -0.01 ns:

.. code-block:: text

   sf_tx_symbol[27] (output)               1.12    1.11   -0.01 (VIOLATED)

The flow times these outputs against a register at the mean arrival, which the later clk_core tree
moved later. The repair stage on the routed layout read a worst hold slack of +0.054 ns, which does
not count these paths, and made no repair. Sign-off's output hold on the same path in shift at ff
is +0.218 ns, and the same report of the build without spares has nothing below +0.09 ns. No stage
or check failed on it.

6. Not checked
==============

- No metal-only change was made with the spares, so their reach and the frozen comparison with
  ``except`` are untried.
- The sign-off run judged equiv, rtl, structure and the timing group only. The layout, decks,
  function and project groups were not run on this layout.
- The corner by the east pins passes global routing in this build but failed in a build with the
  spares a few microns apart. It was not made robust.
- The clk_core growth was traced in one build with spares and one without.

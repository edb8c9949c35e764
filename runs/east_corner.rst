===================
Run 38: east corner
===================

Global routing of every build of the current RTL put its tightest area in the corner between the
retry buffer and the east pins, the gcells from (2,856.6, 731.4) to (2,884.2, 759.0) um, at 104 to
110 % of what detailed routing can fill, and a build with the spare cells a few microns apart
failed global routing there (the run record "Spare cells", section 5). This run found the cause,
capped the cell density in the corner and let placement make room for routes, and added a demand
map of the east end to the grt stage. Each build ran the flow from placement to global routing
with ``THREADS=4``, and the committed settings also to detailed routing. Two placement seeds were
built before and after the fix. Seed 2 was set by hand in ``flow/settings/place.tcl`` and not
committed.

1. Cause
========

The retry buffer stands 60 um from the east core edge, so a strip of 50 um lies between its halo
and the east pins. The receive symbols, the return frames, the lane clocks and their resets have
their pins from 591.9 to 825.9 um, beside the buffer's south edge at 757.3 um and below it. The
receiver's gates nearest those pins stood in the corner at the placement density (50 to 54 % of
the area, against 40 % in the channel below the buffer), with the buffer and its halo closing the
corner to the north and west. Of the wire that the router put through its tightest area, 70 %
belonged to nets with a pin in that area or next to it, and none to the east ports themselves,
which have their own buffers. The corner was crowded by its own cells, not by wiring that passes
through. The root gates of clk_sftx and clk_sfrx stand 63 and 99 um south of the area, and clock nets
took 3 of the 474 gcell edges that its wires crossed.

The map below is the flow's own demand map of the east end (section 4) in the build before the fix.
Each square of 4 x 4 pixels is one gcell of 6.9 um, blue to green to red is 0 to 120 % of fill, grey is
under a macro, and the white frame is the corner box. The retry buffer is the grey block, and its
south-east corner is red.

.. image:: east_corner_before.png
   :width: 256

2. Fix
======

Two placement settings hold the fix, with their reasons in ``flow/settings/place.tcl``.

- A density cap of 30 % covers the corner, from 60 um west of the retry buffer's east edge to the
  core edge and from 60 um below to 60 um above its south edge (2,787.86 to 2,908.12 um by 697.26
  to 817.26 um). It holds for global placement and is then made a plain soft blockage, like the
  channel keep-outs of the floorplan, because taps stand under it and the placement check refuses
  fixed cells under a blockage that is not soft. Legalization may use it, and the spare groups keep
  out of it as out of every blockage.
- Global placement runs routability-driven and swells the cells wherever its route estimate passes
  80 % of capacity. Swollen cells pack to at most 0.60, the placer's limit without that mode.

With the cap alone the receiver's gates left the corner, but the router's tightest area moved
beside the cap or further west and stayed at 96 to 106 % (section 6). The swelling spreads the
cells wherever the estimate finds them crowded. The floorplan, the macros and the
pins did not change.

3. Results
==========

The table gives, for each build, the router's tightest area and its figure after the first route
and after repair, the map's figure for the corner (the worst area of 4 x 4 gcells in the corner
box, and the worst single gcell there), the overflow after repair and the slack of the grt stage
at ss (setup, func) and over both corners and modes (hold).

==============  ===============================  ==========  ============  ======  ==========  =========
Build           Router's tightest area (um)      Router (%)  Map, corner   Over-   Setup (ns)  Hold (ns)
                                                             area / gcell  flow
==============  ===============================  ==========  ============  ======  ==========  =========
before, seed 1  (2,856.6, 731.4), the corner     105, 104    105 / 127 %   0       +3.80       +0.11
before, seed 2  (2,856.6, 731.4), the corner     104, 108    112 / 139 %   0       +3.73       +0.12
after, seed 1   (2,249.4, 731.4), 607 um west    86, 86      55 / 81 %     0       +3.83       +0.11
after, seed 2   (1,269.6, 151.8), south pins     90, 92      58 / 89 %     0       +3.50       +0.11
==============  ===============================  ==========  ============  ======  ==========  =========

After the fix the router's tightest area lies elsewhere in both builds, at 86 and 92 %, so the
corner is below that in the router's own terms, and the map puts it at 55 and 58 %. The first
route of the seed-1 build named (2,166.6, 745.2) um at 86 %.

The grt log of the committed build, seed 1, holds these lines of the flow and of the map:

.. code-block:: text

   global route: overflow 0 after the first route
   global route: overflow 0 after repair, spreading round 0
   congestion: corner 55 % of fill at (2849.7, 745.2), worst gcell 81 %, die 98 % at (1269.6, 138.0)

and ``build/spb/reports/grt_corner.rpt`` reads:

.. code-block:: text

   area                           x1       y1       x2       y2   demand     free    figure
   corner, worst 4 x 4        2849.7    745.2   2877.3    772.8      222      558      55 %
   corner, worst gcell        2849.7    752.1   2856.6    759.0       21       36      81 %
   die, worst 4 x 4           1269.6    138.0   1297.2    165.6      359      508      98 %

The same map after the fix, seed 1:

.. image:: east_corner_after.png
   :width: 256

4. Demand map
=============

The grt stage writes the capacity and usage of every gcell on met1 to met4, in tracks, after the
final route (``build/spb/grt/gcells.txt``). Once the checkpoint is saved it routes again without
nets, which leaves only the tracks taken by blockages and by the layer adjustments
(``gcells_empty.txt``). For each gcell the demand is the usage less those tracks and the free
tracks are the capacity less them, both summed over the layers. The figure is the demand against
0.72 of the free tracks, the share that detailed routing fills, over an area of 4 x 4 gcells as the
router gives its tightest area, or over one gcell. Areas with less than a third of their tracks
free lie mostly under a macro and are left out.

``flow/congestion_map.py`` reads both tables and writes the corner's figures to the log and to
``reports/grt_corner.rpt``, every gcell of the corner box to ``reports/grt_corner_gcells.rpt``, and
the map of the east end to ``reports/grt_corner.png`` (256 x 426 pixels). The box reaches from the
retry buffer's east edge to the die edge and from one channel (60 um) below to one channel above
the buffer's south edge. Any other box can be read from the same tables with ``--box``.

The router prints its figure only for its tightest area, so the share was set so that the map read
the router's 104 % there in the build before the fix. The table compares the two at the router's
named area in each build.

==============  ==================  ==========  ========
Build           Area (um)           Router (%)  Map (%)
==============  ==================  ==========  ========
before, seed 1  (2,856.6, 731.4)    104         104
before, seed 2  (2,856.6, 731.4)    108         109
after, seed 1   (2,249.4, 731.4)    86          76
after, seed 2   (1,269.6, 151.8)    92          89
==============  ==================  ==========  ========

The map therefore follows the router in the corner but reads some areas up to 10 points lower
elsewhere. It also reads the south pins at (1,269.6, 138.0) um, by the AHB pins and the clk_core
pin, at 98 to 106 %, where the router reads less than its tightest area in every build, so the
map's die figure is not the router's. The corner's figure is read from the map, and the bound of
95 % is shown by the router's own tightest area.

5. Other figures
================

The pins did not move. The floorplan DEF of the committed build is identical to that of the build
before the fix (sha256 397c2f65...61dc6), and all 293 pin shapes of the global-route DEF match
those of the build before the fix one for one. The slack of each scene at the grt stage compares as
below, each seed against the same seed before the fix.

=================  ==============  ==============  ==============  ==============
Scene              Before, seed 1  After, seed 1   Before, seed 2  After, seed 2
=================  ==============  ==============  ==============  ==============
setup func ss      +3.80           +3.83           +3.73           +3.50
setup func ff      +4.92           +4.95           +4.97           +4.91
setup shift ss     +20.26          +20.10          +20.29          +20.15
setup shift ff     +22.21          +22.30          +22.27          +22.28
hold func ss       +0.35           +0.37           +0.33           +0.37
hold func ff       +0.11           +0.11           +0.12           +0.12
hold shift ss      +0.50           +0.53           +0.33           +0.49
hold shift ff      +0.12           +0.12           +0.12           +0.11
=================  ==============  ==============  ==============  ==============

The routability mode costs cell area. At the grt stage of seed 1 the cells less taps take 415,457
um2 against 405,025 um2 (2.6 % more), from 567 more buffers and inverters (6,745 um2) and larger
gates (3,682 um2). The spares are unchanged at 590 cells and 4,003.8 um2. ``make floorcheck``
passed 11 of 11 checks, with the scan chains at 1,037 to 1,038 flops, and failed on both of its
broken copies as it must. ``make early`` passed 5 of 5 checks. Its first run failed on the DEF,
which held the cap as a blockage both soft and partial, a form that DEF does not allow, so the cap
now drops its density when it turns soft. On the placed netlist of the committed build the
equivalence check to the RTL exited with 0, and the scan shift (8 chains), reset state and
clock-gate table checks passed. Detailed routing ended with 0 violations and 0 antenna violations.

6. Trials that did not hold
===========================

Each trial below ran on seed 1, the last also on seed 2, with the other settings of the flow as
they were.

===========================================================  ================================================
Trial                                                        Router's tightest area after repair
===========================================================  ================================================
retry buffer 50 um further west (strip of 100 um)            not routed: 250 of the 293 pins moved
cap of 30 % in the corner box alone                          96 % at (2,415.0, 690.0)
cap of 55 % in the corner box alone                          105 % at (2,829.0, 662.4), below the box
cap of 75 %, 180 um wide, 620 um to 80 um above the buffer   106 % at (2,842.8, 703.8)
cap of 60 %, 120 um wide, 590 um to 80 um above the buffer   101 % at (2,801.4, 690.0)
two free sites beside each cell of the box in legalization   106 % at the corner, 1 track left after 3 rounds
routability-driven alone, 90 %, packing to 0.65              97 % at the corner after one spreading round
cap of 30 % and routability-driven at 90 %, packing to 0.60  91 % (seed 1), 96 % (seed 2)
===========================================================  ================================================

The caps of 30 and 55 % emptied their box to 6 to 12 % of its area, and the gates gathered at
its edge or further west. The caps of 60 and 75 % over the wider box left 26 to 44 %, and the
gates stayed in it. Routability-driven placement alone left them in the corner, and the first route
kept a track of overflow there. Moving the retry buffer changes where the pin placer puts every pin,
since its trial placement sees the macros, so it was dropped after the floorplan stage.

7. Not checked
==============

- No sign-off run was made, and neither the finish stage, the views, IR drop nor the clock checks
  were run on the new placement. The clock trees and the tree insertion delays were not compared.
- The map's share was set in one build and compared with the router's figure only at the router's
  tightest area of four builds. The router's figure for the corner itself after the fix is known
  only to lie below its tightest area.
- Only two placement seeds were built with the fix. The spare search at 8 um, which had failed at
  the corner (the run record "Spare cells", section 5), was not run again.
- The 2.6 % of added cell area and its power were not traced further, and no setting of the
  routability mode other than the two in section 6 was built.

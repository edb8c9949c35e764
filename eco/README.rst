=====================
Functional ECO flow
=====================

A functional ECO carries a late fix into the routed layout of a release without a new place and
route. The release's RTL, bench, constraints and flow stay as they are, so ``make`` still rebuilds
the release in ``build/spb``. The change is a set of patches to a copy of ``rtl/`` and ``tb/``, and
the ECO is built in a folder of its own, ``build/spb_NAME``.

The flow makes either of two kinds of change. A base-layer ECO copies the new cones in as new cells,
which go into gaps of the fill, so the placement of the release's cells is kept but the base layers
are not. A metal-only ECO uses the spare cells that every layout carries (Specification, section
9.5) and changes only wires and vias, so every cell, fill cell and base layer of the release stays.
ECO 1 (release 1.2, ``runs/eco1_layout.rst``) was a base-layer ECO that added one OR gate to release
1.1's layout, and was merged into the sources for release 1.3. ECO 2 (release 1.5) is the first
metal-only ECO, on release 1.4's layout. Its fix and bench changes were merged into the sources for
release 1.6, which was laid out again from synthesis, so its patches apply only to release 1.4's
sources. ECO 2 is rebuilt and signed off at commit 3f29e60 (``make signoff``, or ``make eco-all
ECO_NAME=eco2`` after ``make gds``), and ``make signoff`` on later commits no longer builds it.

1. Inputs
=========

An ECO is named by ``ECO_NAME`` on make's command line, and its inputs are listed in the table.

================================  ==============================================================
File                              Contents
================================  ==============================================================
``eco/NAME/*.patch``              Patches to ``rtl/`` and ``tb/``, applied in name order
``eco/NAME/design.json``          Design description of the patched copy under
                                  ``build/spb_NAME/src``
``eco/NAME/start.json``           Record of the start layout, written by
                                  ``flow/eco_start.py --write``
``signoff/spb_NAME.toml``         Sign-off configuration: the same limits, a ``[frozen]`` table
                                  and the ECO's own targets
``eco/NAME/rectify.txt``          Metal-only ECO: the rectification of the routed netlist
``eco/NAME/eco.mk``               Settings of the ECO: ``ECO_LAYERS``, ``ECO_HELD_MASKS``
================================  ==============================================================

2. Stages
=========

Each stage is one script and saves its database under ``build/spb_NAME/STAGE``.

===============  =======================  =======================================================
Target           Script                   Step
===============  =======================  =======================================================
``eco-src``      none                     Copy of ``rtl/`` and ``tb/`` with the patches applied
``eco-start``    ``flow/eco_start.py``    Rebuilt release layout compared with ``start.json``
``eco-synth``    synthesis script         Patched RTL, with the release's script and settings
``eco-cones``    ``flow/eco_cones.py``    Changed endpoints, proven, and the edit
``eco-edit``     ``flow/eco_edit.tcl``    Edit applied to the routed database, then proven
``eco-place``    ``flow/eco_place.tcl``   New cells into gaps of the fill, fill refilled
``eco-route``    ``flow/eco_route.tcl``   Touched nets routed again, the rest kept
``eco-repair``   ``flow/eco_repair.tcl``  Timing and slew at both corners, repairs by added cells
``eco-finish``   ``flow/eco_finish.tcl``  Checks, extraction and reports, as in the finish stage
``eco-all``      GDS merge, views         GDS and hand-off views in ``views_out``
===============  =======================  =======================================================

A metal-only ECO has no placement stage, and its route stage follows the proven edit. Its
repair stage times the layout at both corners and stops with a message, rather than add a cell,
when a path or a slew fails.

``make eco-signoff ECO_NAME=NAME`` reads the views back, runs the own checks on the ECO layout with
the ECO's RTL, netlists and chain list, and runs the ECO's sign-off configuration. ``make eco-bench``
runs the patched design's bench. The cone stage stops on a fix that adds a register, because
stitching an added register into the chains is not written.

3. Spare mapping
================

A metal-only ECO is written as a rectification of the routed netlist in ``rectify.txt``. Each
line moves pins to routed nets or to new logic over routed nets:

======================================  =======================================================
Line                                    Pins moved
======================================  =======================================================
``next-state REGS cone ENDPOINTS``      each load pin of a register's output inside the fan-in
                                        of the endpoints' D pins, to the register's D net
``pin INST/PIN = EXPRESSION``           one pin, to the expression
``loads NET = EXPRESSION``              every load pin of the net, to the expression
======================================  =======================================================

A line ``net NAME = EXPRESSION`` names a new net, which later expressions may read, for example
a spare buffer beside a weak driver that feeds two far groups.

The cone stage still finds the changed endpoints of the new synthesis, and the edit check proves
the edited netlist equal to it at every endpoint before the layout goes on, so the rectification
is judged by proof and not by its author. ``flow/eco_spares.py`` covers each expression gate by
gate with the spare groups' functions (AND, OR, NAND and NOR of two inputs, the inverter and the
buffer, and a MUX2 with one data input tied, which serves as a second AND), in the form in which
it is written, and Yosys proves the gates equal to the expressions. The gates of one expression
then take free spares of their kinds together: the set with the least weighted wire among the
seven nearest candidates of each gate, with every spare within ``ECO_REACH`` (400 um, one tile of
the spare grid) of each pin that it joins. Wire to the release's pins counts three times against
wire between new gates, and a driver of size 0 or 1 feeds only a spare within 120 um. The
expressions take their spares one after another, and every order of them is tried, so that one
does not take the spares that another needs more. A used spare's inputs leave the group's tie
net, and its unused inputs stay tied. Where no set is within reach, the stage stops with a message
that names the gate, its function and expression, and the nearest free spare of that function.
``spares.json`` in the cone stage's folder lists every spare used, with its place and its farthest
pin.

4. Metal-only route and masks
=============================

The route stage of a metal-only ECO first times the mapped paths on wires estimated from
placement, hold at ff among them (``flow/eco_paths_estimate.tcl``). ``flow/def_hold.py`` then
writes a scratch DEF in which every net that did not gain or lose a pin is a special net, held as
routed, and the router routes the touched nets whole on ``ECO_LAYERS`` alone
(``flow/eco_route_metal.tcl``). ``flow/def_splice.py`` carries their wiring into the edited
database, ``flow/eco_route_wires.tcl`` reads it and checks the rules and antennas, and
``flow/def_compare.py`` fails if any untouched net's wiring differs from the start. A touched net
is routed whole, so its old wire goes from every layer that it used, and those layers change too.
The finish stage lists each ECO path with its slack at ss and ff (``flow/eco_paths.tcl``).

Each layer that differs is a mask. ``make eco-xor`` compares the ECO's GDS with the release's
layer by layer and lists the layers that differ, with their areas; it fails if a mask named in
``ECO_HELD_MASKS`` differs. The sign-off configuration's ``[frozen]`` table holds the other
unchanged layers (``layers``) and the base layers. ``make eco-picture`` draws the layout with the
used spares and the rerouted nets marked, and ``make eco-spares-left`` lists the spare cells of
each group of the grid, used and free, with the spare flops of each domain.

ECO 2 routes on met1 and met2 (``eco/eco2/eco.mk``). Sign-off's frozen check holds via4 and met5,
and the GDS comparison holds li1, because the new met1 wires' L1M1 vias put li1 shapes into the
DEF inside the cells' own li1 pins, which the frozen check counts as changes of li1
(``runs/eco2_layout.rst``).

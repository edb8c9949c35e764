=====================
Functional ECO flow
=====================

A functional ECO carries a late fix into the routed layout of a release without a new place and
route. The release's RTL, bench, constraints and flow stay as they are, so ``make`` still rebuilds
the release in ``build/spb``. The change is a set of patches to a copy of ``rtl/`` and ``tb/``, and
the ECO is built in a folder of its own, ``build/spb_NAME``.

The flow makes either of two kinds of change. A base-layer ECO copies the new cones in as new
cells, which go into gaps of the fill, so the placement of the release's cells is kept but the
base layers are not. A metal-only ECO uses the spare cells that every layout carries
(Specification, section 9.5) and changes only wires and vias, so every cell, fill cell and base
layer of the release stays. ECO 1 (release 1.2, ``runs/eco1_layout.rst``) was a base-layer ECO
that added one OR gate to release 1.1's layout, and was merged into the sources for release 1.3.
ECO 2 (release 1.5) is the first metal-only ECO, on release 1.4's layout.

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
``eco/NAME/eco.mk``               Settings of the ECO, such as ``ECO_ROUTING_LAYERS``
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

The cone stage still finds the changed endpoints of the new synthesis, and the edit check proves
the edited netlist equal to it at every endpoint before the layout goes on, so the rectification
is judged by proof and not by its author. ``flow/eco_spares.py`` covers each expression gate by
gate with the spare groups' functions (AND, OR, NAND and NOR of two inputs, and the inverter), in
the form in which it is written, and Yosys proves the gates equal to the expressions. The gates of
one expression then take free spares of their kinds together: the set with the least wire among
the eight nearest candidates of each gate, with every spare within ``ECO_REACH`` (400 um, one tile
of the spare grid) of each pin that it joins. A used spare's inputs leave the group's tie net, and
its unused inputs stay tied. Where no set is within reach, the stage stops with a message that
names the gate and the nearest spare. ``spares.json`` in the cone stage's folder lists every spare
used, with its place and its farthest pin.


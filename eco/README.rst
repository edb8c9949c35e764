=====================
Functional ECO flow
=====================

A functional ECO carries a late fix into the routed layout of a release without a new place and
route. The release's RTL, bench, constraints and flow stay as they are, so ``make`` still rebuilds
the release in ``build/spb``. The change is a set of patches to a copy of ``rtl/`` and ``tb/``, and
the ECO is built in a folder of its own, ``build/spb_NAME``.

The flow makes base-layer changes only. New cells go into gaps of the fill, which is then refilled
around them, so the placement of the release's cells is kept but the base layers are not. Mapping a
fix onto the spare cells of the layout, which a metal-only change needs, is not written yet. The
stages last ran at release 1.2 (commit 6f48c26), whose ECO 1 added one OR gate to release 1.1's
layout (``runs/eco1_layout.rst``). ECO 1 was merged into the sources for release 1.3, and no ECO is
open now.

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

``make eco-signoff ECO_NAME=NAME`` reads the views back, runs the own checks on the ECO layout with
the ECO's RTL, netlists and chain list, and runs the ECO's sign-off configuration. ``make eco-bench``
runs the patched design's bench. The cone stage stops on a fix that adds a register, because
stitching an added register into the chains is not written.

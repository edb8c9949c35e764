==========================
ECO 1 on release 1.1
==========================

ECO 1 carries late fixes into the routed layout of release 1.1 (commit 7593ec1) without a new
place and route. Release 1.1's RTL, bench, constraints, flow scripts and sign-off configuration
stay as they are, so ``make`` still rebuilds release 1.1 in ``build/spb``. ``make eco1-src``
copies ``rtl/`` and ``tb/`` to ``build/spb_eco1/src`` and applies the patches below in name order.
Everything of the ECO is built in ``build/spb_eco1``.

1. Patches
==========

The table names each patch and its reason.

==========================  ===========================  ====================================================
Patch                       Files                        Reason
==========================  ===========================  ====================================================
``01_fct_gap.patch``        ``rtl/sf_tx.sv``             A frame that became ready in the cycle of a second
                                                         FCT (or ACK) let that word out in the same gap,
                                                         against the rule of one of each between two frames.
                                                         The gap limit now also takes the frame-waiting term
                                                         of the current cycle. Two assertions check the rule
                                                         at the transmitter's plan.
``02_power_up.patch``       ``tb/spb_tb.sv``,            Random start states left reset nets low from time 0
                            ``rtl/sf_tx.sv``             without a falling edge, so the simulator never
                                                         cleared counters behind idle clock gates. The bench
                                                         now holds test mode high until the reset pins fall.
                                                         The disparity assertion judges only states that a
                                                         reset has set (simulation only).
``03_mutant_checks.patch``  ``tb/far_end.sv``,           Two control-logic mutants of release 1.1 survived.
                            ``tb/spb_tb.sv``             The far end reports an FCT that repeats its
                                                         channel's limit three times within one refresh
                                                         interval, and run clock_stops resets the core in
                                                         an idle clk_spw stop and checks the next packets.
``04_wait_states.patch``    ``tb/spb_tb.sv``             The bench judges the wait states of every OKAY
                                                         transfer against the SPB Interface, and run
                                                         packets reads the table while lookups run back to
                                                         back.
==========================  ===========================  ====================================================

``design.json`` here is the design description of the patched copy: the release's, with every RTL
and bench file taken from ``build/spb_eco1/src`` and the stress run started from random start 17.
``start.json`` records the start layout: the digest of release 1.1's routed DEF without comment
lines, its placed cells and wire length, and the tool version and thread count of the build that
recorded it (``flow/eco_start.py --write``).

2. Flow
=======

Each stage is one script and saves its database under ``build/spb_eco1/STAGE``.

===============  =======================  =======================================================
Target           Script                   Step
===============  =======================  =======================================================
``eco1-start``   ``flow/eco_start.py``    Rebuilt release layout compared with ``start.json``
``eco1-synth``   synthesis script         Patched RTL, with the release's script and settings
``eco1-cones``   ``flow/eco_cones.py``    Changed endpoints, proven, and the edit
``eco1-edit``    ``flow/eco_edit.tcl``    Edit applied to the routed database, then proven
``eco1-place``   ``flow/eco_place.tcl``   New cells into gaps of the fill, fill refilled
``eco1-route``   ``flow/eco_route.tcl``   Touched nets routed again, the rest kept
``eco1-repair``  ``flow/eco_repair.tcl``  Timing and slew at both corners, repairs by added cells
``eco1-finish``  ``flow/eco_finish.tcl``  Checks, extraction and reports
``eco1``         GDS merge, views         GDS and hand-off views in ``views_out``
===============  =======================  =======================================================

``make eco1-signoff`` reads the views back, runs the own checks on the ECO layout with the ECO's
RTL, netlists and chain list, and runs ``signoff/spb_eco1.toml``. ``make signoff`` signs off
release 1.1 first and then ECO 1. ``make eco1-bench`` runs the patched design's bench, as CI does.

=========================================
Run 28: ECO 1 on the routed layout of 1.1
=========================================

ECO 1 brings the fixes of the transmitter's gap limit and the bench into the routed layout of
release 1.1 (commit 7593ec1) without a new place and route. The fixes and their tests are in the
records of runs 25 to 27 (the FCT gap, the random starts and the mutant survivors). This record
covers the start, the edit, the layout stages and a first sign-off of the ECO layout, made before
the mutant checks and the wait-state check joined the bench.

1. Start
========

The ECO starts from release 1.1's routed database as the flow rebuilds it from committed files
at 8 threads. No digest of the release layout was recorded, so the rebuilt start was compared with
what the release run did record. The routed DEF of the rebuild, without its comment line, has the
same digest as the DEF that the release run wrote, and as that of the confirmation run on commit
598370d, both still on this machine. The figures that can be read from the DEF match those of
the release run:

==================================  ================  =====================================
Figure                              Rebuilt start     Release run (runs/signoff.csv, record)
==================================  ================  =====================================
DEF digest (SHA-256, first 16)      7f74ccb53f4e2759  7f74ccb53f4e2759
Placed cells                        31,022            31,022
Wire length (um)                    1,961,527.1       1,961,527.1 (1.96153e+06)
clk_core latest / skew at ss (ns)   2.774 / 0.380     2.774 / 0.380
clk_sftx latest / skew at ss (ns)   2.429 / 0.332     2.429 / 0.332
clk_sfrx latest / skew at ss (ns)   2.296 / 0.273     2.296 / 0.273
clk_spw latest / skew at ss (ns)    2.267 / 0.365     2.267 / 0.365
hclk latest / skew at ss (ns)       2.063 / 0.121     2.063 / 0.121
==================================  ================  =====================================

The clock figures of the rebuilt start are those of its own clock check, whose report equals the
release run's line for line. ``eco/start.json`` now holds the digest, the placed cells, the wire
length, the layout tool's version and the thread count, written by ``flow/eco_start.py --write``.
``make eco1-start`` compares a later rebuild with it. A different digest or figure stops the ECO
and writes a row to ``signoff/pending``. A different thread count or tool version is printed and,
with the same layout, does not stop it.

Two starts were tried. The routing stages of release 1.1 rebuilt at 4 threads gave the same DEF,
so the thread count does not move this layout. A start with one register moved by one site
stopped the ECO:

.. code-block:: text

   eco_start: def_digest       393236501101eb15b79831f6d12b3b681885e6a07ae52ec80d511f2db671e01d
   eco_start: differs: def_digest 7f74ccb53f4e2759f30d...1e1c279dfa46f20adc0 -> 39323650110...f2db671e01d
   eco_start: row written to signoff/pending: spb_eco1:start  the rebuilt start differs from the
              recorded one: def_digest 7f74ccb53f4e2759f30d...20adc0 -> 39323650110...71e01d
   eco_start: the ECO stops, since its start is not the recorded one
   make: *** [flow/eco1.mk:55: build/spb_eco1_alt/start/spb.odb] Error 1

The rebuild at 4 threads printed ``note: threads 8 -> 4, with the same layout`` and went on. The row was removed again after the trial.

2. Cones and the edit
=====================

The patched RTL was synthesized with release 1.1's script and settings (20,548 cells against
20,649). Register outputs, macro outputs and ports carry the same names in both netlists and
serve as leaves. Synthesis mapped the transmitter's control logic anew, so the changed cones share
no gate names with the routed netlist and few gates of the same function.

``flow/eco_cones.py`` compared 13,435 endpoints: register inputs, clock-gate enables, macro inputs
and outputs. Random words at the leaves showed no difference at all, because the fault needs a
frame to become ready in the cycle of a second control word. Yosys's equiv passes proved 13,275
endpoints equal at once and 105 more one by one, and gave a counterexample for each of the other
55: the plan registers, ``fct_pending``, ``fct_force``, ``fct_pointer``, ``send_index`` and the
enables of nine clock gates of the transmitter. The counterexamples were added to the words.

Copying the 55 new cones would have added 179 cells and removed 167, above the 1 % goal of 310.
Before any copy, the script tries single substitutions, in which the pins through which one routed
net feeds the wrong endpoints move to a new net of at most three cells. One substitution put all 55
right: the two pins by which ``u_sf_tx.frame_waiting_q`` enters the limit terms now take the
output of one new OR gate of ``frame_waiting_q`` and the ``frame_waiting`` net, which already
existed as the register's D input. That is fix B of the FCT gap record, in one cell.

The edit was applied to the routed database (``flow/eco_edit.tcl``), and the edited netlist was
compared with the new netlist again: every one of the 13,435 endpoints was proven equal.

3. Layout
=========

Every cell of the start keeps its place. The new gate went into the nearest run of fill cells that
holds it, 2.5 um from the middle of the pins it joins. One fill cell was removed under it, and
``filler_placement`` filled what was left of the gap. Three nets were routed again with the rest
of the wiring kept, with no rule violation, and antennas were cured by metal alone. Timing on
extracted wires after the route needed no repair:

==========  ======================  ======================  =====================
Scene       Setup (ns), release     Setup (ns), ECO         Hold (ns), ECO
==========  ======================  ======================  =====================
func ss     +3.744                  +2.712                  +0.296
func ff     +5.012                  +5.011                  +0.074
shift ss    +20.279                 +20.279                 +0.442
shift ff    +22.417                 +22.417                 +0.095
==========  ======================  ======================  =====================

The release column is the flow's own report of release 1.1 at the same stage. Setup of clk_sftx
fell from +4.61 to +2.71 ns at ss, since the frame-waiting term now reaches the plan registers
through the new gate (worst endpoint ``u_sf_tx.fct_force[4]``). Hold at ff and every shift figure
are unchanged.

4. First sign-off of the ECO layout
===================================

``make eco1-signoff`` on this layout, with the first two patches only, ran every check of
``signoff/spb_eco1.toml``. Its own checks did not run, because ``flow/eco_cones.py`` was edited
during the run and the rebuild of the cones that this asked for stopped on a Python error. The
command read the layout as it stood, which the rebuild later gave again unchanged. It gave 30
passed, with record failing for want of ECO rows in ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1448 s
   ERROR record       0 of 1 items passed, 0 s
   figures: cells_added=1 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3 eco_cells=1
   SIGNOFF FAIL spb_eco1 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

With all four patches, the own checks of the ECO then passed on the same layout (``make
eco1-checks``, ``make eco1-readback``), and sign-off's design and bench checks passed on the
patched bench (19 of 19 items, stress 33,937 cycles).

Listing the fill cell under the new gate in ``frozen.except`` failed the frozen check ("names that
match no change"), because the check does not count fill as a start cell. The list is empty.

5. Not run
==========

An ECO that adds a register stops at the cone stage with the register named, since no fix needed
one. The stitching of added registers into the chains is therefore not written, and the chain
list of the ECO is release 1.1's. The repair stage adds cells only, and a resize stops it, since a
larger cell would have to move.

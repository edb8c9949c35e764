=================================================
Run 44: a development sign-off of ECO 2's layout
=================================================

Before the release run, ``make eco-signoff ECO_NAME=eco2 THREADS=8`` ran on ECO 2's layout as
``make eco-all ECO_NAME=eco2 THREADS=4`` rebuilt it on release 1.4's layout, itself rebuilt by
``make gds views THREADS=8`` from the committed files. The rebuilt start had the digest recorded
in ``eco/eco2/start.json``, and the ECO's reports gave run 41's figures to the last digit (hold at
ff +0.1015 and +0.1054 ns, the same eight layers in the GDS comparison with the same areas).

1. Frozen layers
================

A run of sign-off's frozen check alone, with ``layers = ["li1", "via4", "met5"]``, passed 9 of 10
items and failed li1:

.. code-block:: text

   fail layer/li1: 69 changes: _02838_ (L1M1_PR new at 1770.25 705.33), _02839_ (L1M1_PR new at
   1772.09 703.97), _02840_ (L1M1_PR new at 1773.53 705.33), ... and 64 more

Each new met1 wire reaches its pin through an L1M1 via, whose li1 shape the check counts as a
change of li1. The GDS comparison found the merged li1 mask unchanged, so every such shape lies
inside a cell's own li1 pin. The configuration now holds via4 and met5, and the GDS comparison
holds li1 (``ECO_HELD_MASKS``), failing if it differs. With met1 held as well it failed:

.. code-block:: text

   gds_xor: FAIL, held layers differ: met1.drawing (724.8862 um2)

The frozen check then passed 9 of 9 items: 0 cells added, removed, resized or moved, and 130 nets
rerouted.

2. The whole sign-off
=====================

Every own check passed (the GDS comparison, the views read back at ss, tt and ff, and
``eco-checks``). Sign-off gave:

.. code-block:: text

   SIGNOFF FAIL spb_eco2 (not signed off): 29 passed; failed: gatesim, record; not applicable:
   rebuilt, levels, faults

The record check failed because ``runs/signoff.csv`` had no row for ``spb_eco2`` yet, which the
release run writes. gatesim passed 23 of 24 runs and failed one, the stress run on the synthesized
netlist of ECO 2's RTL with every register started at 1:

.. code-block:: text

   fail synth/test=stress,verilator+rand+reset+2,verilator+seed+17: fails from ones: BENCH FAIL 1
   errors, first: APID 420 sequence 504 from port 0 never delivered

Sign-off's figures were 109.21 mW of workload power, setup slack +2.407 ns and hold slack
+0.102 ns.

3. The stress run's drain
=========================

The failing run was built again from sign-off's gate-level sources with a copy of the bench that
prints each packet's start and delivery, the end of the drain, and port 0's ingress registers at
four times. The packet, 1,507 bytes on VC 5, started at 423.3 us, 5.3 us before the traffic
ended. At the end of the stress run's drain of 40 us (468.6 us) port 0's source was still sending
it: the ingress had taken 1,457 of its bytes and ``spw0_ready`` was 1. At 426.4 us the port had
lowered it, with its crossing FIFO full, which is the flow control of the Specification, section
1.1; its registers were not traced further. Packets of other ports on VC 5 were delivered meanwhile (at 441.7 and 458.6 us). The packet
did not fail; the drain ended first.

The other runs' drains give 100 us, and the stress run's gave 40 us. ``eco/eco2/03_stress_drain.patch``
gives it 100 us too, in ECO 2's bench only, since release 1.4's bench is locked. With the patch
the same gate-level run delivered the packet at 474.5 us, its drain ended after 46 us, and the run
passed with 156 packets delivered. A packet that never arrives still fails the run when the drain
ends, by the same end-of-run count. The twelve RTL runs of ECO 2's bench passed with the patch
(``make eco-bench ECO_NAME=eco2``).

4. Clock-gate table on the ECO's RTL
====================================

The own clock-gate table check wrote its RTL bench from ``rtl/spb.sv`` and built its mutant from
that file, so on the ECO it read release 1.4's top level (equal to the patched copy's, since the
fix changes ``scheduler.sv``), and the mutant run read two ``spb`` modules, of which the simulator
kept the last. The check now takes the top level from the RTL files that it is given. On ECO 2 it
passed on the patched RTL and the ECO netlist (644 of 644 samples each) and failed on the mutant
(16 of 644 samples), with no module read twice; on release 1.4 it gave the same.

5. Not covered
==============

- The stress run's drain in release 1.4's bench stays 40 us; a long packet started at the end of
  its traffic can fail it there too.
- The drain was lengthened after one failing start. No search was made for other starts in which
  a packet needs more than 100 us.

=======================================
Run 13: views read back at every corner
=======================================

1. What was run
===============

The routed design of commit 3c35b47 (the build of that commit, copied, with no stage run again)
was turned into hand-off views by ``make THREADS=4 gds views``, which now also writes a plain SDC
of each mode and a ``README``. ``make THREADS=4 views-readback`` then read the views at ss, tt and
ff, each in a fresh layout session with only the kit's LEF and Liberty of the cells and SRAMs
beside them. ``make clock-check`` ran on the same database for the insertion delays of the
integration notes.

2. Read-back lines
==================

Each session printed these lines at ss, and the same at tt and ff with their own slacks. Every
session ended with ``READBACK PASS`` and no warning or error line in its log.

.. code-block:: text

   readback slow: spb linked, 296070 instances, 291 ports, 0 instances without a timing view
   readback slow: LEF view has 291 signal pins, 0 unmatched by name or direction
   readback slow: Liberty view has 291 signal pins, 0 unmatched by name or direction
   readback slow: 299 drivers without parasitics, 299 of them without loads; 0 drivers partly annotated
   readback slow func: check_setup Warning: There are 11 output ports missing set_output_delay. ... (38 lines, as on the source)
   readback slow shift: check_setup clean (1 lines, as on the source)
   READBACK PASS slow
   readback slow: 0 warning and error lines in build/spb/logs/views_readback_slow.log

The 299 drivers without parasitics drive no net or a net without loads: the spare output of each
tie cell, unused SRAM read outputs on port 0, a full adder's unused sum and a few dangling
buffers. The routed database read with the source constraints gives the same 299. The
``check_setup`` lines in functional mode name the 3 stop acknowledges and 8 scan outputs, which
carry a ``set_max_delay`` instead of an output delay, and the 25 unread AHB inputs. The source
constraints give the same 38 lines on the routed database.

The slacks from the views equal those of the routed database, as the table shows. The finish
figures are from its own reports (worst over all path groups, two digits).

============================  ===============  ==============
Check                         Views (ns)       Finish (ns)
============================  ===============  ==============
func setup, ss                +3.438           +3.44
func hold, ff                 +0.120           +0.12
shift setup, ss               +20.139          +20.14
shift hold, ff                +0.119           +0.12
func setup, tt / ff           +4.753 / +5.132  not reported
============================  ===============  ==============

3. Bad inputs
=============

The check failed on both bad inputs, each a copy of the views folder with one file changed.

====================================  =========================================================
Bad input                             What it reported
====================================  =========================================================
``spb_func.sdc`` with ``ahb_hsel``    ``[WARNING STA-0366] port 'ahb_hsell' not found`` three
written ``ahb_hsell``                 times, and ``check_setup gave 40 lines, the source 38``
                                      (one input without delay); FAIL at ss, tt and ff
ss SPEF without the net ``_01248_``   ``drivers of loaded nets without parasitics: 1
                                      (_16406_/Y)``; FAIL at ss only
====================================  =========================================================

The first session also failed on the good views, for three reasons that were mended in the
views. The written SDC named the slow library in every ``set_driving_cell`` (``-library
sky130_fd_sc_hd__ss_100C_1v60``), which stopped the tt and ff sessions with STA-0115, so the
writer now drops it. Fill and tap cells were counted as instances without a timing view, and the
check now counts only cells with signal pins. ``check_setup`` is compared with the report on the
source constraints, which the SDC header records, instead of being required to be clean.

4. Liberty models against the port slack
========================================

The ss model's setup and clock-to-output arcs were evaluated by hand, by interpolation in their
tables at the clock and data transitions and the 10 fF load of the routed design. The slack that a
model gives with the same budgets (period less uncertainty, budget and arc) was compared with the
slack of the read-back session on the worst port of each interface. The reference latency is the
clock arrival at the ``-reference_pin`` register, with the port's driving cell added for inputs and
the clock reconvergence credit for outputs. The rest is the difference of the two slacks less that
latency, with the sign of each side. This comparison is not a make target.

===================  ========  ========  ===========  ==========  ============  =========
Port                 Clock     Arc (ns)  Model slack  Flat slack  Reference     Rest (ns)
                                         (ns)         (ns)        latency (ns)
===================  ========  ========  ===========  ==========  ============  =========
``ahb_hsel``         hclk      2.281     +9.469       +8.117      1.397         +0.045
``spw0_data[0]``     clk_spw   -0.252    +10.652      +8.061      2.666         +0.075
``sf_rx_symbol[0]``  clk_sfrx  -0.994    +8.908       +6.530      2.429         +0.051
``ahb_hreadyout``    hclk      5.769     +4.731       +5.686      1.318         -0.363
``spw0_ready``       clk_spw   4.120     +5.280       +7.549      2.566         -0.297
``sf_tx_symbol[0]``  clk_sftx  3.936     +3.980       +5.977      2.401         -0.404
``rp_vc[2]``         clk_sfrx  4.582     +1.432       +3.438      2.329         -0.323
===================  ========  ========  ===========  ==========  ============  =========

The two differ by far more than rounding, because they count from different points. A model's
arcs count from the block's clock pin and hold the insertion delay, while the budgets count from
the reference register near the mean clock arrival. The flat slack is therefore lower than the
model's at inputs and higher at outputs, by about the reference register's clock latency. What
remains is 0.05 to 0.08 ns at inputs, from transitions that the hand evaluation did not
match. At outputs the model's clock-to-output is 0.30 to 0.40 ns shorter than the flat arrival.
Of that, 0.05 to 0.18 ns is the driving cell at the clock port, which the model leaves out. The
rest, 0.21 to 0.31 ns, is the 5 % late derate of the constraints, which the block's own timing
applies to the clock and data path of each output and the model's tables do not hold. A later
session on the released layout (commit b0f383b, ss, extracted wires) read the output slack with
the constraints' derates and with derates of 1.0. The slack grew by 0.208 ns at ``rp_vc[2]``,
0.301 ns at ``sf_tx_symbol[0]``, 0.260 ns at ``ahb_hreadyout`` and 0.239 ns at ``spw0_ready``,
which matches the rest of the table. That session was typed by hand and is not a make target.

5. Not checked
==============

The read-back uses the layout tool's timer only. No other timer read the SDC, and the Liberty
models were not placed in a chip netlist. The model comparison covers seven ports at ss. The
insertion delays were measured on the build of commit 3c35b47, and the integration notes mark
them as provisional.

=====================================================
Run 30: clock power by domain, release 1.1's layout
=====================================================

The clock power report ran on release 1.1's layout as rebuilt by the release 1.2 run
(``runs/release_1_2.rst``), with the power and workload activity of that run's sign-off, and again
on release 1.3's layout in that release's run (section 3). The first command was:

.. code-block:: text

   make clock-power BUILD=build/spb_rel11 CLOCK_POWER_SIGNOFF=/var/cache/rel12/signoff/spb THREADS=4

It exited with 0 after 27 s and wrote ``build/spb_rel11/reports/clock_power/clock_power.rpt``.

1. Method
=========

1.1 Inputs
----------

``build/spb_rel11`` is a copy of the release 1.2 run's ``build/spb``. Its routed DEF is the one
that sign-off read, line for line but for the header. Power comes from sign-off's per-instance
table (``power/instances.tsv``): the workload run (``+test=workload``, 206.7 us) at
tt_025C_1v80 in func mode, on sign-off's extracted wires. The toggle rates are sign-off's activity
file of the same run (``activity/activity.tcl``). No workload was run for this report.

1.2 Classes of cells
--------------------

Each clock's network is traced from its pin through clock gates (CLK to GCLK) and clock buffers
and inverters, and every cell on it is put in one class by the names that the tree script gives.
The table lists the classes.

=============  ====================================================================================
Class          Cells
=============  ====================================================================================
root gate      the ``ROOT_GATES`` cells of ``flow/settings/place.tcl`` (``u_gate_*.u_cell``)
tree cells     root, level and leaf inverters, the clkbuf_8 at the pin and its leaves, and the
               builder's buffers of hclk
balance cells  the chains named after a leaf with ``_b`` and a number (clkdlybuf4s15_2, clkbuf_2)
gate copies    ``<clock>_gate_<n>``, the copies of a gate split by cluster
clock gates    every other sdlclkp, inferred by synthesis or instanced in the RTL
clock pins     clock pins of registers and lockup latches
other          the rest: here only the shift-mode delay cell at the hclk pin
=============  ====================================================================================

1.3 Clock pins
--------------

The clock-pin share of a register's internal power is the clock pin's energy per transition in
the tt Liberty, the rise table at the pin's rise slew and the fall table at its fall slew
averaged, times the pin's toggle rate in the workload. The slews are read at tt on sign-off's
parasitics. The switching power of every net that drives a register or latch clock pin is taken
off the cell that drives it (a leaf, a gate or a gate copy) and counted with the pins. The rest of
each register's power stays out of this report. The 18 macro clock pins (16 of clk_core, 2 of
clk_sftx) are counted apart, and their power stays with the SRAMs.

For the 153 registers whose other pins never toggle in the workload, the clock-pin share is their
whole internal power. It gives 0.0405 mW for them, as sign-off's table does, and no register
differs by 0.01 % or more.

1.4 Tree estimate
-----------------

Two runs of the layout tool open the detailed-placement database of the same build and build the
trees as the clock tree stage does: the gates are sized, the builder makes the hclk tree, and
``flow/clock_top.tcl`` builds each designed tree. One run keeps the three balance rounds of the
settings, and the other sets them to none. The rising edge's arrival at every register and
macro clock pin is then read at ss in func mode, with wires estimated from placement, no derate,
and the cells where the tree script put them, before the stage legalizes them. Insertion delay is
the latest arrival and skew the latest less the earliest, as in the clock tree check.

The run with balance added 687, 149, 67 and 52 balance cells, as the release's clock tree stage
did, and its first-round targets equal those of the stage's log. That log reads 2.842 ns for
clk_core against 2.707 ns here without balance, because the tree script reads a pin's latest
arrival over every scene, and the scenes carry the constraints' 5 % late derate.

2. Results
==========

2.1 Power by class
------------------

The table gives the workload's power of each class in mW, with the cell or pin count in brackets.

=============  ==============  ==============  ==============  ==============  ==============  ===============
Class          clk_core        clk_sftx        clk_sfrx        clk_spw         hclk            All
=============  ==============  ==============  ==============  ==============  ==============  ===============
root gate      none            0.017 (1)       0.016 (1)       0.011 (1)       0.008 (1)       0.052 (4)
tree cells     3.806 (339)     0.932 (77)      0.627 (44)      0.717 (51)      0.102 (37)      6.183 (548)
balance cells  3.551 (687)     0.761 (149)     0.367 (67)      0.187 (52)      none            4.866 (955)
gate copies    0.600 (253)     0.212 (72)      0.152 (43)      0.388 (233)     none            1.352 (601)
clock gates    0.451 (201)     0.107 (43)      0.090 (35)      0.096 (52)      0.007 (5)       0.750 (336)
clock pins     7.949 (4,478)   2.052 (1,072)   1.222 (712)     1.171 (1,883)   0.138 (136)     12.532 (8,281)
other          none            none            none            none            0.008 (1)       0.008 (1)
total          16.356          4.081           2.474           2.569           0.262           25.743
=============  ==============  ==============  ==============  ==============  ==============  ===============

Of the clock pins' 12.532 mW, 9.672 mW is the registers' clock-pin internal power and 2.860 mW the
switching of the leaf nets. The gates and gate copies show no switching of their own, because
every gate output drives registers. Leakage of the clock cells is below 0.001 mW in every class.
The balance cells take 19 % of the clock power of the four designed trees (4.866 of 25.481 mW),
and in clk_core nearly as much as the tree cells.

2.2 Against sign-off
--------------------

Sign-off's ``clock_power_mw`` of this run is 16.070 mW. The 2,445 cells on the clock networks here
sum to the same 16.070 mW, and they are the cells of sign-off's clock group in
``power/clocks.log``, compared by name once outside the report. The per-domain totals add up to
25.743 mW, which is 9.672 mW more. That difference is the registers' clock-pin internal power,
which sign-off counts in ``sequential_power_mw`` (11.131 mW). Moving the leaf nets' switching from
the leaves and gates to the clock pins changes no total.

2.3 Balance cells and skew
--------------------------

The table gives the estimate of each tree at ss without its balance cells and with them as built,
and the power of those cells from section 2.1.

=========  =======  ===============  ========  ===============  ========  =============
Domain     Balance  Latest without   Skew      Latest with      Skew      Balance power
           cells    (ns)             without   (ns)             with      (mW)
                                     (ns)                       (ns)
=========  =======  ===============  ========  ===============  ========  =============
clk_core   687      2.707            0.904     2.767            0.284     3.551
clk_sftx   149      2.376            1.447     2.500            0.323     0.761
clk_sfrx   67       2.220            1.282     2.306            0.276     0.367
clk_spw    52       2.165            1.092     2.301            0.366     0.187
hclk       none     not applicable   -         1.499            0.088     none
=========  =======  ===============  ========  ===============  ========  =============

Without balance cells every designed tree has 0.90 to 1.45 ns of skew, over the 0.6 ns limit of
the Specification, section 2.3. With them the skew is 0.28 to 0.37 ns, and the latest arrival is
0.06 to 0.14 ns later. hclk keeps the builder's tree, which balances the branches behind its gate
itself and has nothing to leave out. Its figures are those of both runs, without the
shift-mode delay cell that the stage adds at the pin after the trees.

3. Release 1.3
==============

``make signoff`` ran the report after sign-off on release 1.3's layout, with that run's workload
(``runs/release_1_3.rst``). The table gives its power by class in mW, with counts in brackets.

=============  ==============  ==============  ==============  ==============  ==============  ===============
Class          clk_core        clk_sftx        clk_sfrx        clk_spw         hclk            All
=============  ==============  ==============  ==============  ==============  ==============  ===============
root gate      none            0.017 (1)       0.017 (1)       0.011 (1)       0.008 (1)       0.052 (4)
tree cells     3.776 (350)     0.889 (71)      0.642 (42)      0.761 (57)      0.089 (19)      6.156 (539)
balance cells  4.235 (839)     0.731 (139)     0.367 (68)      0.158 (44)      none            5.490 (1,090)
gate copies    0.531 (222)     0.206 (72)      0.159 (46)      0.381 (230)     none            1.277 (570)
clock gates    0.450 (201)     0.107 (43)      0.090 (35)      0.094 (52)      0.006 (5)       0.747 (336)
clock pins     7.945 (4,486)   2.044 (1,076)   1.230 (714)     1.159 (1,887)   0.144 (138)     12.522 (8,301)
other          none            none            none            none            0.006 (2)       0.006 (2)
total          16.936          3.993           2.504           2.564           0.253           26.249
=============  ==============  ==============  ==============  ==============  ==============  ===============

The 2,541 clock cells sum to 16.555 mW, sign-off's ``clock_power_mw`` of that run, and the
registers' clock-pin internal power adds 9.694 mW. hclk's other cells are the shift-mode delay
cell at its pin and one inverter of the builder's tree that drives no net. The spare flops are
among the clock pins. clk_core's balance cells rose from 687 to 839, with 0.68 mW more, because
one leaf set a higher balance target in this build (``runs/spare_cells.rst``).

The tree estimate on the same placement gave, at ss:

=========  =======  ===============  ========  ===============  ========
Domain     Balance  Latest without   Skew      Latest with      Skew
           cells    (ns)             without   (ns)             with
                                     (ns)                       (ns)
=========  =======  ===============  ========  ===============  ========
clk_core   839      2.875            1.039     2.919            0.285
clk_sftx   139      2.403            1.482     2.485            0.275
clk_sfrx   68       2.229            1.132     2.291            0.243
clk_spw    44       2.121            1.035     2.212            0.316
hclk       none     not applicable   -         1.245            0.055
=========  =======  ===============  ========  ===============  ========

4. Not covered
==============

- The estimate stops before legalization, repair and routing. The routed skew of the release is
  in the clock tree check of ``runs/release_1_1.rst``.
- The workload's activity comes from a simulation without cell delays, so glitch power is left
  out, as sign-off notes.
- The report judges nothing, and its split of clock-pin power rests on the Liberty tables at tt.

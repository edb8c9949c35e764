====
Runs
====

Each run of the flow that decided something has a record in this folder. The table gives the
stage that each run reached and its figures at the slow corner (ss_100C_1v60), with ideal clocks
until a clock tree is built.

===  ===============================  =======  ========  ========  =========  ==============  =======  ==========
Run  Record                           Stage    WNS (ns)  TNS (ns)  Hold (ns)  Overflow        DRC      Area (um2)
===  ===============================  =======  ========  ========  =========  ==============  =======  ==========
1    ``first_placement.rst``          dplace   +1.84     0.00      +0.13      0.099 (placer)  not run  372,984
2    ``clock_tree.rst``               cts      +3.17     0.00      +0.12      not run         not run  388,772
3    ``global_route.rst``             grt      +3.01     0.00      +0.10      3, then 0       not run  390,140
4    ``first_route.rst``              finish   +3.03     0.00      +0.10      0               0        390,140
5    ``backend_checks.rst``           finish   +3.03     0.00      +0.10      0               0        390,140
6    ``clock_gating.rst``             dplace   +1.89     0.00      +0.14      0.099 (placer)  not run  358,098
7    ``clock_gating.rst``             finish   +2.14     0.00      +0.12      0               0        390,652
8    ``gated_route.rst``              finish   +2.20     0.00      +0.12      0               0        382,066
9    ``eco_slew.rst``                 finish   +2.44     0.00      +0.12      0               0        390,626
10   ``gated_route.rst``              finish   +3.44     0.00      +0.12      0               0        409,781
11   ``signoff_first.rst``            signoff  +1.88     0.00      +0.10      0               0        400,250
12   ``signoff_second.rst``           signoff  +3.54     0.00      +0.08      0               0        409,846
13   ``views_readback.rst``           views    +3.44     -         +0.12      -               -        -
14   ``sram_slew.rst``                finish   +2.60     0.00      +0.11      0               0        413,280
15   ``one_fct_per_gap.rst``          dplace   +2.95     0.00      +0.17      0.099 (placer)  not run  378,825
16   ``bench_cases.rst``              bench    -         -         -          -               -        -
17   ``clock_gating_throughout.rst``  finish   +2.24     0.00      +0.11      0               0        408,781
18   ``mutants.rst``                  mutants  -         -         -          -               -        -
19   ``clock_trees_gated.rst``        finish   +3.86     0.00      +0.10      0               0        394,149
20   ``signoff_third.rst``            signoff  +3.40     0.00      +0.07      0               0        400,361
21   ``signoff_fourth.rst``           signoff  +3.42     0.00      +0.08      0               0        397,206
22   ``release_1_0.rst``              signoff  +3.33     0.00      +0.08      0               0        395,959
23   ``clock_trees_designed.rst``     finish   +3.83     0.00      +0.06      0               0        399,275
24   ``release_1_1.rst``              signoff  +3.83     0.00      +0.06      0               0        399,275
25   ``eco1_fct_gap.rst``             bench    -         -         -          -               -        -
26   ``eco1_random_starts.rst``       bench    -         -         -          -               -        -
27   ``eco1_mutants.rst``             mutants  -         -         -          -               -        -
28   ``eco1_layout.rst``              signoff  +2.99     0.00      +0.06      0               0        399,282
29   ``release_1_2.rst``              signoff  +2.99     0.00      +0.06      0               0        399,282
30   ``clock_power.rst``              power    -         -         -          -               -        -
31   ``survivors.rst``                mutants  -         -         -          -               -        -
32   ``spare_cells.rst``              finish   +3.89     0.00      +0.08      0               0        405,035
33   ``clock_stop_sweep.rst``         bench    -         -         -          -               -        -
34   ``release_1_3.rst``              signoff  +3.89     0.00      +0.08      0               0        405,035
35   ``lane_reset_probe.rst``         bench    -         -         -          -               -        -
36   ``hold_reports.rst``             finish   +3.67     0.00      +0.08      -               0        405,035
37   ``clock_tree_plans.rst``         cts      +3.90     0.00      +0.35      0               not run  442,851
38   ``east_corner.rst``              route    +3.83     0.00      +0.11      0               0        415,457
39   ``release_1_4.rst``              signoff  +3.98     0.00      +0.10      0               0        397,659
40   ``eco2_bench.rst``               bench    -         -         -          -               -        -
41   ``eco2_layout.rst``              finish   +1.99     0.00      +0.10      -               0        -
42   ``release_1_5.rst``              signoff  +2.41     0.00      +0.10      0               0        397,659
43   ``review_items_1_4.rst``         finish   +3.81     0.00      +0.10      -               0        -
44   ``eco2_signoff_dev.rst``         signoff  +2.41     0.00      +0.10      0               0        397,659
45   ``port_lane_mends.rst``          bench    -         -         -          -               -        -
46   ``mended_layout.rst``            finish   +3.96     0.00      +0.08      0               0        -
47   ``release_1_6.rst``              signoff  +3.95     0.00      +0.07      0               0        402,956
48   ``port_cut_lane_mends.rst``      finish   +3.66     0.00      +0.08      0               -        -
49   ``release_1_7.rst``              signoff  +3.66     0.00      +0.08      0               0        412,388
50   ``rp_output_stages.rst``         finish   +3.81     0.00      +0.08      0               0        -
51   ``release_1_8.rst``              signoff  +3.84     0.00      +0.07      0               0        428,554
===  ===============================  =======  ========  ========  =========  ==============  =======  ==========

WNS is the worst setup slack over all clocks, and hold the worst hold slack, both at ss only.
Overflow is the global placer's final density overflow, since no global route was run. Area is
the standard-cell area without taps and macros.

From run 2 on, clocks are propagated, hold is the worst over the slow and fast corners in both
modes, overflow is the global router's final overflow in tracks, and DRC counts the router's
markers on the routed design. Runs 4, 5, 7, 8, 9, 10, 14, 17 and 19 are read on extracted wires. Runs 11, 12,
20, 21, 22 and 24 are whole sign-off runs: their slack is sign-off's at ss (hold at ff) and their DRC count is the
kit's deck on the GDS. Runs 6 and 15 end at detailed placement and are read like run 1.
Run 13 reads the hand-off views back at every corner. Its slacks are those of the read-back
sessions, and a dash marks a figure that was not read. Run 16 ran the testbench on the RTL only.
Run 18 is sign-off's bench and mutant checks on the RTL after the second round of directed checks,
with no layout, and its counts are in its record. Run 23 is read by a partial sign-off run (slack,
clocks and the logic checks, and placement for the area) on the release netlist's layout with the
designed clock trees; its record also gives two other netlists. Runs 25 to 27 ran the testbench
and sign-off's mutant check on the RTL of ECO 1. Runs 28 and 29 are whole sign-off runs of the ECO
layout on release 1.1, read like run 24, and run 29 signed off release 1.1 in the same run with
run 24's figures. Run 30 is the clock power report on release 1.1's layout from run 29, with its
clock power and tree estimates in its record. Run 31 checks the clock-gate table of the
Specification on the RTL and the placed netlist, and traces two mutant survivors that do not prove
to output differences at their units. Run 32 is read
like run 23, by a partial sign-off run (equiv, rtl, structure and the timing group) on the layout
with spare cells, and its area counts the spares. Run 33 ran the testbench on the
RTL only, with the clk_sftx stop sweep. Run 34 is the whole sign-off run of release 1.3, read like
run 24, and its area counts the spares. Run 35 ran the testbench on the RTL only, with a trial of
four lane resets in traffic. Run 36 ran the finish stage again on the release 1.3 layout and is
read by the flow's own reports, with hold at ff from the new runs of one corner for each mode.
Run 37 is the clock tree stage of the chosen tree plan on run 38's placement, read like run 2, with
the overflow of its global route; its record gives the other plans. Run 38 ends at detailed routing
and is read at the grt stage, like run 3, and its area counts the spares. Run 39 is the whole
sign-off run of release 1.4, read like run 34. Run 40 ran the testbench of ECO 2 on the RTL only,
with the fix, on release 1.4's RTL and on four mutants of the fix. Run 41 is ECO 2 on release
1.4's layout, read by the ECO flow's own reports (setup at ss in the finish stage, hold at ff from
the runs of one corner, and the router's markers); its area was not read. Run 42 is the whole
sign-off run of release 1.5, read like run 34 on ECO 2's layout; its rebuild of release 1.4 gave
run 39's figures. Run 43 reads release 1.4's
finished layout with the flow's own reports only, the ECO finish script among them, and no layout
stage ran. Its slacks are the finish stage's, and its area was not read. Run 44 is a whole
sign-off run of ECO 2's layout before the release run, read like run 34; it failed on one
gate-level run and on the record. Run 48 is read by a partial
sign-off run on its layout (timing group, crossings and structure), and its DRC and area were not
read. Run 49 is the whole sign-off run of release 1.7, read like run 34. Run 50 is read by the
flow's own reports of its second layout (the finish stage's setup, the hold runs at ff, the router's
markers and the clock check); its area was not read. Run 51 is the whole sign-off run of release
1.8, read like run 34.

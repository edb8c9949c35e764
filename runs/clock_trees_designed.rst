=====================================================
Run 23: where the clock time went, and designed trees
=====================================================

All figures here are the project's clock path report (``make clock-paths``) or clock tree check
(``make clock-check``) on routed layouts, with wires extracted by the layout tool at each corner's
RC (maximum at ss, nominal at tt, minimum at ff) and no derate. Arrivals count from the clock
pin's edge at 0 ns.

1. The release 1.0 trees
========================

Layout: the release run's build of commit b0f383b (README, release 1.0), read again with ``make
clock-paths``.

clk_core
--------

The latest clk_core register, ``u_core.u_lookup.request_addr[0]``, lies just above the lower
macro row, 1.1 mm from the tap and 300 um from the pin. Its clock passed ten cells:

=================================  ==============  ======  =====  ======  =====  ========  =====
Stage (driver)                     Cell            Fanout  Load   Wire    Slew   Arrival   Stage
                                                           (pF)   (um)    (ns)   (ns)      (ns)
=================================  ==============  ======  =====  ======  =====  ========  =====
pin                                port            1       0.011  24      0.073  0.047     0.047
trunk at the pin                   clkbuf_16       1       0.179  1,152   0.295  0.464     0.417
trunk at the middle (tap)          clkbuf_16       1       0.092  387     0.167  0.876     0.412
builder root, 386 um from the tap  clkinv_16       3       0.223  1,054   0.241  1.151     0.275
builder level 2                    clkinv_8        2       0.094  499     0.178  1.401     0.251
builder level 3                    clkinv_4        1       0.088  404     0.294  1.718     0.317
builder level 4                    clkinv_16       4       0.246  1,487   0.254  2.057     0.339
builder level 5                    clkbuf_16       4       0.143  737     0.238  2.505     0.448
builder leaf                       clkbuf_8        4       0.042  190     0.134  2.862     0.357
builder leaf                       clkbuf_2        2       0.021  81      0.189  3.171     0.309
clock gate ``clockgate$_16``       sdlclkp_4       10      0.035  51      0.193  3.621     0.450
=================================  ==============  ======  =====  ======  =====  ========  =====

Wire of the trunk and upper levels ran on met3 and met4, the leaves on met1 and met2. The
earliest register, ``u_core.g_channel[3].u_chan_buffer.write_row[8]``, at 3.163 ns, has no gate
and passed the same ten cells with two clkbuf_1 that the builder added to balance it against the
gated registers. Of the 4,494 sinks, 2,836 passed ten cells and 1,658 eleven; 2,787 sat behind a
gate. The pin-to-tap trunk took 0.876 ns; the builder's seven levels and the gate took 2.745 ns.

clk_sftx
--------

The latest clk_sftx register, ``u_sf_tx.word_data[2]``, at 2.933 ns, passed the pin, the root
gate (sdlclkp_2, 0.358 ns), eight builder cells (a clkinv_1 and a clkinv_2 among them, 0.369 and
0.333 ns) and a leaf clkbuf_8 with 21 registers (0.375 ns): ten cells, 67 ps inside 3.0 ns.

Why a small change moved the latest arrival
-------------------------------------------

The same report on two other builds of the time:

- The closure build of commit ed5a7e1 (3.608 ns) has the release's tree to the cell: the same ten
  cells with stage delays within 13 ps.
- An older build kept on the machine, whose RTL files equal commit 908ea2b's but for the top
  level (3.141 ns), passed nine cells: the trunk (0.420 and 0.378 ns), the builder's root 168 um
  from the tap (0.232 ns), four builder levels (0.294, 0.316, 0.246 and 0.381 ns), one leaf
  (0.345 ns) and the gate (0.479 ns). Its builder tree had 446 cells and H-tree levels up to index
  7; the release's had 493 cells and levels up to index 8.

The builder grows a binary H-tree over the region of its sinks from wherever it puts its root, and
gives it as many levels as its clusters need. Each level costs 0.25 to 0.45 ns at ss. A netlist
that adds gates or moves registers changes the count and spread of the root-level sinks (every
gate counts as one), and the tree gains or loses a whole level: 0.45 ns between the two builds
above, and 0.8 ns, two levels, between the extremes of run 19 (3.02 to 3.82 ns). The root's offset
from the tap (168 against 386 um) adds tens of picoseconds. Nothing in the flow fixed the level
count, so the latency followed the builder's choice on each placement.

2. Designed trees
=================

The tree stage (``flow/clock_top.tcl``, settings in ``flow/settings/cts.tcl``) now builds the
trees of clk_core, clk_sftx, clk_sfrx and clk_spw itself; specification section 2.3 describes
them. Every register passes the same cells to its leaf: the root (two inverters at the clk_core
pin, one after the other roots' gates), one clkinv_16 per level at split depths 1, 3 and 5
(clk_core) or 1 and 3, and a leaf inverter; then a gate of about 0.45 ns or a measured chain of
delay cells. hclk keeps the builder.

The trials that led there, all on the release netlist, each read at the tree stage with wires
estimated from placement (ss):

==================================================================  =========  =========  =========
Tree stage variant                                                  clk_core   clk_core   clk_sftx
                                                                    latest     skew       latest
==================================================================  =========  =========  =========
clkbuf_16 levels, builder's trees behind the gates                  3.923      1.472      3.943
clkinv_16 levels, leaves per kind, one balance cell kind            3.380      0.786      3.067
gates moved to their registers and split by count and span          2.919      0.400      2.714
==================================================================  =========  =========  =========

- A clkbuf_16 stage with 0.25 pF took 0.55 to 0.65 ns at ss, a clkinv_16 0.29 ns (Liberty, slew
  0.2 ns): the levels are inverters.
- The builder had built trees behind 176 of the 201 clk_core gates before the designed top was
  laid, and sdlclkp_1 gates with two levels behind them came 1.1 ns after their leaf. The gates now
  take the sdlclkp_4 and are kept from the builder.
- The latest sinks were then registers 650 um from their gate (``u_core_regs.rdata_q``, gate
  0.92 ns): each gate now stands at the centre of its registers and is copied for each cluster of
  at most 10 registers within 100 um.

Three faults were found on routed builds and mended before the figures of section 3:

- The free-running registers beside the clk_sftx and clk_sfrx root gates hung on the pin's net
  through one clkbuf_4: 1.05 ns slew at 22 clock pins (the finish stage's electrical check
  stopped the flow), and with leaves per cluster the pin drove 811 um of wire and came 0.4 ns
  late (clk_sftx 3.319 ns). They now sit behind one clkbuf_8 at the pin.
- Cells and nets of the same name stopped sign-off's netlist reader; the nets now end in
  ``_clk``.
- Sign-off holds every clock pin to 150 ps at tt. Gates driving up to 20 registers over 200 um
  reached 270 ps: the gate clusters are now 10 registers within 100 um (an sdlclkp_4 stays under
  150 ps up to about 0.045 pF). The hclk delay cell for shift mode, chosen for the builder's
  trees, made shift-mode hold from the AHB pins fail by 0.28 ns and is now a clkdlybuf4s15_2.

3. Three netlists
=================

Layouts: the flow of commit 2ef94fd from synthesis to the finished layout, 8 threads for the
release netlist and 4 for the others, on three sets of RTL: the release netlist (commit 5cf50b5,
the RTL of release 1.0), and the RTL files of commits f5bb5bd and 7c317f4 (two of run 19's
builds) with everything else from commit 2ef94fd. Latest arrival and skew per domain, in ns:

==========  ======  ==============  ==============  ==============
Domain      Corner  release RTL     f5bb5bd RTL     7c317f4 RTL
==========  ======  ==============  ==============  ==============
clk_core    ss      2.774 / 0.380   2.861 / 0.383   2.962 / 0.355
clk_sftx    ss      2.429 / 0.332   2.500 / 0.297   2.423 / 0.287
clk_sfrx    ss      2.296 / 0.273   2.231 / 0.281   2.296 / 0.257
clk_spw     ss      2.267 / 0.365   2.227 / 0.373   2.238 / 0.358
hclk        ss      2.063 / 0.121   2.274 / 0.051   2.174 / 0.090
clk_core    tt      1.546 / 0.211   1.587 / 0.219   1.646 / 0.197
clk_sftx    tt      1.315 / 0.186   1.353 / 0.155   1.312 / 0.163
clk_sfrx    tt      1.246 / 0.163   1.200 / 0.158   1.235 / 0.143
clk_spw     tt      1.229 / 0.193   1.207 / 0.197   1.213 / 0.187
hclk        tt      1.119 / 0.100   1.242 / 0.068   1.163 / 0.072
clk_core    ff      1.043 / 0.139   1.078 / 0.151   1.113 / 0.134
clk_sftx    ff      0.883 / 0.131   0.909 / 0.113   0.876 / 0.112
clk_sfrx    ff      0.830 / 0.111   0.802 / 0.110   0.823 / 0.098
clk_spw     ff      0.825 / 0.139   0.811 / 0.132   0.816 / 0.134
hclk        ff      0.733 / 0.074   0.830 / 0.066   0.761 / 0.060
==========  ======  ==============  ==============  ==============

At ss the latest arrival moved by at most 0.19 ns between the netlists on a designed tree
(clk_core 2.774 to 2.962) and 0.21 ns on hclk's builder tree, and the narrowest margin is 0.50 ns
(clk_sftx of f5bb5bd against 3.0 ns). Skew stays at or below 0.383 ns.

Sign-off's ``clocks`` and ``slack`` checks (``signoff run --only clocks,slack``) passed on all three
layouts; on the release netlist the run also took in structure, equiv, crossings, parasitics,
electrical, rtl, sdc, constrained and exceptions, and all passed.

=============================================  =========  =========  =========
Sign-off figure                                release    f5bb5bd    7c317f4
=============================================  =========  =========  =========
hold slack, func, ff (ns)                      +0.065     +0.084     +0.052
hold slack, shift, ff (ns)                     +0.097     +0.102     +0.091
worst setup slack (ns)                         +3.833     +3.882     +3.719
port registers from their mean (ns)            0.522      0.518      0.599
worst clock-pin slew at tt (ps, limit 150)     130.6      134.5      134.3
=============================================  =========  =========  =========

The shift-mode delay cell of hclk (clkdlybuf4s15_2) was derived on the release netlist (section
2) and kept for the others; the port registers stayed within 0.6 ns of their mean, against the
1.0 ns that sign-off allows in shift mode.

The project's own SRAM input slew, clock gating slack, scan shift and reset state checks passed
on the release netlist's layout (gating slack +4.453 ns setup at ss, +0.291 ns hold at ff, over
941 gates, the copies included).

The tree stage's figures: clk_core has 2,161 sinks on its tree net after splitting (454 gates, 253
of them copies), 295 leaves and 1,279 cells, 687 of them balance cells; clk_sftx 298 cells,
clk_sfrx 154, clk_spw 336.

4. Not checked
==============

- The figures of section 3 are the project's checks and a partial sign-off run on each build; no
  whole sign-off ran on these builds. The release run of release 1.1 (``runs/release_1_1.rst``) is
  the whole run.
- The balance chains are set on wires estimated from placement; the 0.2 to 0.4 ns of skew that
  remains comes from the difference to the extracted wires, and the chains were not re-trimmed
  after routing.
- The copies of the clock gates add load to each gate's enable and to ``scan_en``; their timing
  is in sign-off's gating, setup and hold figures, which passed. The gating measure counts the
  gates of the synthesized netlist (336), not the copies.
- clk_core's designed tree has 1,279 cells, 687 of them balance cells, and 253 gate copies,
  against the 493 cells of the builder's tree in release 1.0; clock power was not compared here.

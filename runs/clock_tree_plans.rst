==================================================
Run 37: clock tree plans at the clock tree stage
==================================================

Release 1.3's clock cells drew 16.6 mW of the workload's 114.4 mW, and its balance cells 5.5 mW
of that (``runs/clock_power.rst``, section 3). This run traced where the designed trees' skew
comes from, built plans that remove each cause in the tree's structure, and judged them at the
clock tree stage. The chosen plan is the one that ``flow/clock_top.tcl`` and
``flow/settings/cts.tcl`` now build.

1. Method
=========

Every plan ran the clock tree stage (``flow/cts.tcl``, with its repair) on one detailed placement,
that of release 1.3's layout as ``make`` rebuilds it, at 4 threads (3 for some). The plans were
built by versions of the tree script in a scratch copy, with their settings given through the
environment. Only the chosen plan is committed. Each plan was judged on its stage database by
what ``make clock-stage`` now runs:

- the clock check at ss, tt and ff on wires estimated from placement (``checks/clock_tree.tcl``),
- the clock gating checks at ss and ff (``checks/gating_slack.tcl``),
- each domain's mean arrival against the mean of all registers, and the clock pin slew at tt
  (``flow/clock_means.tcl``),
- the clock cells' power at tt (``flow/clock_power_stage.tcl``), with the toggle rates of release
  1.3's sign-off workload run. Cells that a plan adds take the rate of the clock they pass on, and
  a gate or copy the rate of its enable times the clock's edges,
- hold and removal at ff and ss after the stage's repair, and the hold buffers that it inserted.

The power figure is an estimate. On release 1.3's own trees it reads 17.37 mW at this stage and
16.83 mW on the finished layout with extracted wires, against sign-off's 16.56 mW.

2. Causes in release 1.3's trees
================================

The trees of release 1.3 were built again without balance cells, and the arrival at ss (no
derate) read at each leaf's input, at its loads and at the latest register behind it. The table
gives the ranges in ns.

=========  ============  ==============  ============  ============  ===============  ===================
Domain     Skew without  Leaf inputs     Leaf stage    Gate          Ungated leaves   Free-running
           balance       (levels)                                    ahead of gated   leaves, latest
=========  ============  ==============  ============  ============  ===============  ===================
clk_core   1.039         1.665 to 2.317  0.11 to 0.40  0.35 to 0.50  0.35             none
clk_sftx   1.483         1.441 to 1.638  0.13 to 0.31  0.34 to 0.46  0.49             0.92 (tree 2.40)
clk_sfrx   1.132         1.204 to 1.569  0.07 to 0.23  0.37 to 0.45  0.41             1.10 to 1.13 (2.23)
clk_spw    1.035         1.388 to 1.468  0.10 to 0.22  0.33 to 0.49  0.47             1.09 to 1.18 (2.12)
=========  ============  ==============  ============  ============  ===============  ===================

- **Gated against ungated leaves.** A leaf of ungated registers came a gate delay (0.35 to 0.49 ns
  on average) before a leaf of gates. clk_core's 244 ungated leaves carried 179.5 ns of chain
  between them, its 62 gate leaves 23.7 ns.
- **Level spread.** clk_core's leaf inputs spread over 0.65 ns. A level cell of the last level
  drove 2 to 14 leaves over 35 to 1,040 um, all with a clkinv_16, so its output came 1.54 to
  2.12 ns at ss by its load.
- **Derate.** The balance read the latest arrival over every scene, with the 5 % late derate, so
  it set its target 0.135 ns later than the tree without derate (2.842 against 2.707 ns).
- **Free-running sinks.** The leaves beside each root gate came 1.0 to 1.5 ns early and carried
  the longest chains.
- **Gate copies.** A gate drove its registers directly, so the 150 ps that sign-off allows at a
  clock pin at tt held it to ten registers within 100 um: 570 copies, each clocked at the full
  rate, drew 1.3 mW.
- **One far leaf.** ``clk_core_tree_0_3_2_gate_6`` set release 1.3's first target 69 ps above the
  next leaf (``runs/spare_cells.rst``), because it drove a gate 162 um away.

3. Plans
========

The table gives each plan's clock power at the stage (mW), its balance cells, clk_core's latest
register and skew at ss, the worst skew of any domain at ss, the hold buffers of the stage's
repair and the worst clock pin slew at tt with the count over 150 ps. Each row changes the plan
above it or the one named. The skew aim is how far below the latest register the balance brings
every leaf.

========  =====  =======  ==========  ==========  ======  =====  ===========  ==============================================
Plan      Power  Balance  clk_core    clk_core    Worst   Hold   Slew (ns)    Change
          (mW)   cells    latest      skew        skew    bufs   / over
========  =====  =======  ==========  ==========  ======  =====  ===========  ==============================================
r13       17.37  1,090    2.946       0.299       0.340   647    0.143 / 0    release 1.3's trees
s0        15.89  232      3.169       0.619       0.619   837    -            a buffer in place of a gate for ungated sinks
s30       15.58  179      2.869       0.559       0.559   705    -            s0 with an aim of 0.30 ns
k0        16.18  741      3.323       0.343       0.355   1,037  -            last level split by kind, zero aim
k30       15.52  581      3.166       0.501       0.501   677    -            k0 with an aim of 0.30 ns
d136      16.91  554      2.922       0.414       0.474   681    -            k30 with levels at split depths 1, 3, 6
d247      18.94  600      2.881       0.420       0.513   737    -            k30 with levels at split depths 2, 4, 7
c30       14.62  398      3.322       0.512       0.512   1,046  -            k30 with low-power delay cells
l30       15.13  467      2.729       0.464       0.464   610    -            k30 with level cells sized to their load
m30       14.74  521      2.667       0.347       0.418   611    -            c30 and l30, level chains trimmed
m20       14.95  498      2.690       0.379       0.379   606    -            m30 with an aim of 0.20 ns
g30       14.76  520      2.686       0.378       0.472   576    -            m30 with sdlclkp_2 for copies of up to 5
n30       14.74  593      2.767       0.362       0.436   675    -            m30 with a level slew of 0.40 ns
u30       15.19  884      2.878       0.424       0.471   673    -            m30 without the split by kind
v30       14.48  530      2.667       0.409       0.409   638    0.233 / 17   m30 with smaller leaf cells by count
w30       15.57  708      2.693       0.383       0.478   575    -            m30 with leaves of 150 um
x30       14.77  674      2.979       0.410       0.433   771    0.167 / 2    m30 with leaves sized to a slew of 0.22 ns
y30       13.96  648      2.782       0.426       0.438   628    0.161 / 66   x30 with a leaf slew of 0.28 ns
a30       14.92  542      2.724       0.403       0.464   575    0.152 / 1    v30 with leaf cells by load and span
a30b      14.16  481      2.678       0.398       0.431   587    0.180 / 2    a30 with clkinv_1 leaves
b30       14.11  462      2.675       0.420       0.433   612    0.140 / 0    a30b with a leaf for each macro pin
b25       14.67  498      2.682       0.401       0.456   571    0.139 / 0    b30 with an aim of 0.25 ns
s260      13.96  401      2.647       0.412       0.441   594    0.147 / 0    b30 with leaves of 260 um
s320      13.63  348      2.691       0.455       0.455   599    0.145 / 0    b30 with leaves of 320 um
s320k25   13.76  376      2.697       0.408       0.432   590    0.144 / 0    s320 with an aim of 0.25 ns
gs1       12.27  543      4.362       2.040       2.245   2,300  0.241 / 391  s320k25 with two inverters behind every gate
gs2       12.67  458      3.083       0.460       0.460   719    0.146 / 0    gs1 with a copy per 40 registers
gs3       12.55  448      3.083       0.460       0.460   725    0.148 / 0    gs2 with an aim of 0.20 ns
gs4       12.07  442      3.240       0.512       0.512   891    0.155 / 20   gs2 with a copy per 80 registers
fin2      12.61  593      3.083       0.365       0.365   733    0.145 / 0    gs2 with chains behind the gates (chosen)
========  =====  =======  ==========  ==========  ======  =====  ===========  ==============================================

What each step gained or cost:

- A buffer in place of a gate (s0, s30) matched the two kinds of path, but 592 such buffers on
  the full-rate clock drew 4.5 mW, nearly what the chains had.
- Splitting the last level into a gated and an ungated cell (k0) let one chain in front of the
  ungated cell serve all its leaves. Without the split (u30) the same plan drew 0.45 mW more.
- An aim of 0.30 ns below the latest register instead of zero saved 0.7 mW (k0 to k30).
- Low-power delay cells (clkdlybuf4s50_1, clkdlybuf4s15_1, clkbuf_1) saved 0.9 mW (c30). Their
  own power is small: most of a chain cell's switching is the next cell's input, which the level
  above would drive without it.
- Level cells sized to a slew of 0.30 ns at ss (l30) saved 0.4 mW and took clk_core's latest
  register 0.44 ns earlier, because the level above then drives smaller inputs.
- More levels (d136, d247) cost 1.4 and 3.4 mW for no less skew.
- Smaller leaf cells by load and span, and a leaf of its own for each macro clock pin, kept the
  pins within 150 ps at tt (b30). Leaves sized to a slew (x30) came out larger and cost more.
- Wider leaves (s260, s320) meant fewer leaf inputs on the level nets: 0.5 mW less at 320 um.
- Two inverters behind each gate (gs2), which toggle only while the gate is open (6.9 % of the
  clock edges in the workload on average), let a gate serve 40 registers within 250 um: 72 copies
  instead of 570, and the plan drew 1.1 mW less. Each gated register then passes two more inverters, so clk_core's
  latest register came 0.39 ns later. Copies per 80 registers (gs4) broke the pin slew limit.
- Chains in front of the early inverters behind a gate (fin2), which also toggle only while the
  gate is open, took the worst skew from 0.46 to 0.37 ns at no cost in power (12.61 against
  12.67 mW).
- An sdlclkp_2 for small copies (g30) and a looser level slew (n30) gained nothing.

The free-running sinks beside each root gate keep their own leaves and are balanced up to the
latest register itself in every plan, so the reset pipes launch no earlier than the registers
they release. Removal at ff after the stage's repair read +0.12 ns in every plan.

4. The chosen plan
==================

The chosen plan (fin2) at the stage, against release 1.3's trees on the same placement:

=============================  ====================  ====================
Figure                         Release 1.3 trees     Chosen plan
=============================  ====================  ====================
Clock cells (mW, estimate)     17.37                 12.61
Balance cells                  1,090 (5.55 mW)       593 (2.10 mW)
Gate copies                    570 (1.65 mW)         72 (0.26 mW)
Inverters behind gates         none                  899 (0.93 mW)
clk_core at ss                 2.946, skew 0.299     3.083, skew 0.365
clk_sftx at ss                 2.488, skew 0.263     2.654, skew 0.303
clk_sfrx at ss                 2.302, skew 0.242     2.291, skew 0.251
clk_spw at ss                  2.231, skew 0.340     2.541, skew 0.328
Gating setup, ss / hold, ff    +4.694 / +0.328 ns    +4.663 / +0.326 ns
Hold buffers of the stage      647                   733
Worst clock pin slew, tt       0.143 ns              0.145 ns
=============================  ====================  ====================

The latest leaf of each tree now stands 19 to 47 ps above the next (clk_core 3.004 against 2.985
ns), where release 1.3's far leaf stood 69 ps above. A gate's own output now drives one inverter
beside it, so no gate leaf waits for a long wire.

The shift-mode delay cell at the hclk pin was derived again. In shift mode the port budgets
count from the mean arrival of all registers, and sign-off holds the port registers within 1.5 ns
of it. The cell sets how far hclk's registers stand ahead of that mean, which trades hold from the
AHB pins against hold to them. Release 1.3 held them 0.42 ns ahead at ff, where sign-off read
+0.44 ns of hold from the AHB pins and +0.39 ns to them. On the corner's new placement hclk's own
tree came 0.27 ns later, and the candidates read, at the stage:

==================  =======================  =======================
Cell at the pin     hclk ahead at ss (ns)    hclk ahead at ff (ns)
==================  =======================  =======================
clkbuf_4            about 0.95               about 0.41
clkdlybuf4s15_2     0.73                     0.33
clkdlybuf4s25_2     0.62                     0.30
==================  =======================  =======================

The clkbuf_4 and clkdlybuf4s25_2 rows add the cells' differences from builds on release 1.3's
placement (0.22 ns earlier and 0.12 ns later at ss than the clkdlybuf4s15_2, 0.08 and 0.04 ns at
ff) to the clkdlybuf4s15_2's figure. The clkdlybuf4s15_2 stayed. In the release run it gave +0.352
ns of hold from the AHB pins and +0.376 ns to them at ff, within 25 ps of each other, and the shift
port registers lay within 0.673 ns of the mean at ss. The earlier draft of this derivation took
the port limit for 1.0 ns, as a comment of the flow did, where sign-off's clocks check holds 1.5
ns.

5. Routed confirmation
======================

Plan s320 (the chosen plan without the inverters behind the gates, aim 0.30 ns) was routed on
release 1.3's placement. Its clock cells read 13.09 mW with extracted wires at tt against 13.63
mW at the stage, and its skew at ss moved by +0.05 ns at most (clk_core 0.455 to 0.506 ns).

The committed flow was then run to the finish stage on the corner's new placement (``make finish``
in a build of the release branch, 4 threads), and its trees read with wires extracted at each
corner. The table gives the latest register and the skew in ns, at the clock tree stage on wires
estimated from placement and on the finished layout.

==========  =================  =================  =================  =================
Domain      ss, stage          ss, finished       tt, finished       ff, finished
==========  =================  =================  =================  =================
clk_core    3.001 / 0.322      2.932 / 0.447      1.620 / 0.230      1.091 / 0.147
clk_sftx    2.709 / 0.243      2.621 / 0.274      1.407 / 0.129      0.927 / 0.082
clk_sfrx    2.404 / 0.295      2.387 / 0.317      1.260 / 0.149      0.829 / 0.098
clk_spw     2.628 / 0.323      2.619 / 0.355      1.395 / 0.181      0.922 / 0.113
hclk        1.948 / 0.053      1.980 / 0.044      1.083 / 0.065      0.721 / 0.053
==========  =================  =================  =================  =================

The routed skew at ss came out 0.02 to 0.13 ns wider than the stage's estimate, the latest
register up to 0.09 ns earlier. The clock cells drew 11.78 mW with extracted wires at tt (release
1.3's toggle rates) against 12.38 mW at the stage. The finish stage reported 1,029 hold buffers
(release 1.3: 1,226), hold at ff +0.101 ns in func and +0.105 ns in shift (the flow's reports of
one corner), gating setup +5.016 ns at ss and gating hold +0.355 ns at ff, and no slew, load or
fanout violation.

6. The plans on the corner's placement
======================================

After the east corner's fix (run 38) every plan of section 3 ran the clock tree stage again on the
new detailed placement, with the same judgement, and "fin" is the committed flow. gs1, which was
replaced by gs2, was not run again. The versions of the tree script in the scratch copy gained two
switches so that the earlier plans run as they first did: a leaf for each macro pin (from b30) and
the trimming of level chains (from m30).

=======  =====  =======  ========  ========  =====  =====  ==========
Plan     Power  Balance  clk_core  clk_core  Worst  Hold   Slew (ns)
         (mW)   cells    latest    skew      skew   bufs   / over
=======  =====  =======  ========  ========  =====  =====  ==========
r13      17.71  1,092    2.864     0.257     0.408  616    0.144 / 0
s0       15.83  237      3.465     0.569     0.611  1,135  0.141 / 0
s30      15.79  209      3.315     0.614     0.614  948    0.143 / 0
k0       16.37  752      3.145     0.376     0.376  655    0.145 / 0
k30      15.99  661      2.949     0.343     0.419  661    0.145 / 0
d136     17.38  867      2.965     0.325     0.374  646    0.141 / 0
d247     19.67  922      2.966     0.366     0.409  685    0.141 / 0
c30      15.12  483      3.253     0.609     0.651  804    0.164 / 2
l30      14.95  450      2.597     0.345     0.365  567    0.145 / 0
m30      14.59  476      2.631     0.369     0.369  577    0.199 / 3
m20      14.66  496      2.641     0.381     0.381  577    0.191 / 3
g30      14.55  474      2.638     0.383     0.383  564    0.201 / 32
n30      14.84  618      2.687     0.377     0.422  601    0.161 / 24
u30      15.21  851      2.800     0.431     0.431  570    0.149 / 0
v30      14.39  587      2.697     0.451     0.451  574    0.256 / 16
w30      15.32  606      2.637     0.401     0.401  573    0.147 / 0
x30      14.39  562      2.715     0.378     0.378  558    0.168 / 1
y30      13.48  550      2.632     0.413     0.413  555    0.163 / 65
a30      14.58  465      2.636     0.385     0.385  560    0.163 / 3
a30b     14.38  482      2.639     0.382     0.408  581    0.163 / 2
b30      14.52  539      2.638     0.382     0.425  612    0.142 / 0
b25      14.53  555      2.635     0.384     0.384  579    0.146 / 0
s260     14.14  419      2.613     0.365     0.365  580    0.142 / 0
s320     14.09  392      2.621     0.431     0.431  570    0.148 / 0
s320k25  14.14  412      2.663     0.402     0.402  566    0.146 / 0
gs2      12.69  553      3.003     0.460     0.460  744    0.143 / 0
gs3      12.76  543      3.006     0.463     0.463  744    0.143 / 0
gs4      12.32  491      3.061     0.542     0.615  792    0.147 / 0
fin      12.38  566      3.001     0.322     0.323  724    0.144 / 0
=======  =====  =======  ========  ========  =====  =====  ==========

The order holds on the new placement: the committed plan draws the least clock power of the plans
that keep every domain's skew within 0.55 ns at the stage and every clock pin within 150 ps at tt.
Release 1.3's trees drew 17.71 mW here against 17.37 mW on their own placement. Global routing of
the stage gave the east corner 55 % with release 1.3's trees and 59 % with the committed ones, on
the flow's map, and the router's tightest area 86 and 89 % elsewhere; the other plans were not
routed. Plans before b30, which gave each macro pin a leaf of its own, broke the 150 ps pin slew
limit here in several cases (m30, m20, v30, x30, a30 and a30b, 1 to 16 pins), as did g30 and n30
(32 and 24 pins) and y30 with its looser leaf slew; no plan from b30 on did.

7. Not covered
==============

- The plans of section 3 were built on release 1.3's placement, before the east corner's fix
  (run 38); section 6 gives them again on the fixed placement.
- The power at the stage carries release 1.3's toggle rates onto the new nets. It leaves out any
  change of the workload's own activity and glitches.
- Plans with the gated inverters and copies per 40 registers were not tried with leaves other
  than the chosen ones, and no plan moved the clock gates themselves.

clk_core insertion
==================

The clk_core insertion of the final layout is 2.822 to 3.210 ns at
ss_100C_1v60 with maximum RC (mean 2.975, skew 0.389 ns), within the
specification's 3.5 ns (clock report on the routed block of the run in the
last section). The sections below follow the work in order: the misses on
the previous layout, which read 3.609 to 3.972 ns, the miss of the layout of
commit ``4adaa62`` at 3.807 to 4.174 ns, and the change that closed it.

Tree-builder settings
---------------------

We took the stitched placement of commit ``d59ceb8`` and rebuilt only the
clock tree, once per setting, with ``flow/cts.tcl``'s port buffers, cells and
leaf clusters. Each row is the tree builder's own figure for clk_core, on
placement parasitics, with 3 threads. On the routed block the same tree
reads up to 0.1 ns later at its latest sink.

================================================ ============ ======== =====
Setting                                          Insertion    Skew     Max
                                                 (ns)         (ps)     level
================================================ ============ ======== =====
as in the flow                                   3.63 to 3.90 264      14
clock mux moved 3 um, onto its pin               3.49 to 3.78 285      n/a
buffers at most 600 um apart                     3.58 to 3.83 251      n/a
non-default rule on every level                  3.63 to 3.90 264      n/a
clock buffers only, no inverters                 4.22 to 4.47 259      n/a
clock gates copied near their registers (467)    3.64 to 3.97 339      n/a
gates and buffers left out of the balance        3.23 to 5.18 1,954    17
clock mux sized to mux2_8                        3.63 to 3.90 264      n/a
clock inverters only                             3.76 to 3.89 134      n/a
wide gates split by region, 107 own copies       4.32 to 4.60 281      n/a
leaf clusters of 40 sinks over 150 um            4.14 to 4.32 180      n/a
leaf clusters of 50 sinks over 120 um            3.67 to 3.88 218      n/a
================================================ ============ ======== =====

We also routed the whole flow again with every clock net longer than a
leaf cluster held to met3 and met4 (310 nets), since the builder plans
clock wires with met3's resistance. The clock report of that routed block
gave 3.608 to 3.968 ns (skew 0.360 ns), against 3.609 to 3.972 ns for the
flow as it stands, so the routed layers are not the cause either.

The builder's figures move by 0.1 to 0.2 ns on changes that should not
matter, such as the 3 um move of the mux, which was already at its pin. No
setting brings the latest sink near 3.5 ns with margin for routing.

Where the time goes
-------------------

The tree is deep by construction. On the flow's tree the latest registers
are reached through the port buffer and the clock mux (0.70 ns), six levels
to the clock gate (1.85 ns), the gate (0.40 ns) and four levels below it
(0.92 ns). Each level of the builder's tree drives only 1 to 4 loads, and a
clkbuf_16 level costs 0.35 to 0.41 ns at ss.

With the balance switched off, the earliest register comes at 3.23 ns and
the latest at 5.18 ns. So even the branches without a gate need about
3.2 ns in this builder's tree, and the balance can only pull the gated
branches down to that. The gated branches are long because 25 of the 170
clock gates drive registers spread over 500 to 1,100 um of the die (the
Viterbi metric gate drives 1,056 registers over 978 by 498 um), and their
own trees then need three to five levels.

Copies of the gates near their registers did not help, because the builder
copied mostly small gates and left the wide ones, such as the demapper stage
gates, with their deep trees. Splitting the wide gates by region ourselves,
with each copy placed at its registers' centre, made the top of the tree
deeper still: the builder then took each copy as a leaf of its top tree,
ten levels down.

Hand-built trees and gate copies at the registers
-------------------------------------------------

We then built the clk_core tree ourselves on the stitched placement of
commit ``98dd378``, with the other clocks left to the builder as in the
flow. Every figure below comes from that placement with placement
parasitics and 4 threads. The builder rows give its own figure, and the
hand-built rows the latest arrival in the timing report at ss_100C_1v60.

================================================ ============ ======== =======
Tree                                             Insertion    Skew     Gates
                                                 (ns)         (ps)     added
================================================ ============ ======== =======
hand-built, bottom up: leaves of 32 sinks,       3.44 to 5.54 2,093    89
gates copied per 8 leaves, levels of 6
hand-built, top down: 3 loads at the root, 4     2.94 to 5.37 2,429    82
below, leaves of 40 sinks
builder over gate copies of 40 sinks in 200 um   3.35 to 3.66 318      415
builder over gate copies of 16 sinks in 140 um   3.18 to 3.54 358      636
the same with the clock mux on its pin           3.46 to 3.70 246      636
builder over gate copies of 8 sinks in 100 um    3.19 to 3.49 303      971
================================================ ============ ======== =======

The hand-built trees were far worse, and their paths show why. At ss a
``clkbuf_16`` costs about 0.28 ns with no load, 1.25 ns for each pF that it
drives and half of any input slew above 0.23 ns, and the placement
estimate prices a clock wire at about 0.2 fF/um. Wire resistance hardly
counts, so every net of the upper levels, which spans hundreds of microns
between its loads, pays for all of its own wire. These lines are from the
bottom-up tree:

.. code-block:: text

   Fanout   Cap    Slew   Delay   Time
        1  0.128  0.581  0.708  0.969  u_mux_core.u_mux/X (mux2_4)
        3  0.388  0.591  0.907  1.875  core_tree_801/X (clkbuf_16)
        4  0.303  0.468  0.831  2.706  core_tree_798/X (clkbuf_16)
        4  0.137  0.232  0.570  3.276  core_tree_790/X (clkbuf_16)
        6  0.141  0.235  0.456  3.732  core_tree_761/X (clkbuf_16)

A clock gate is a weaker driver still. An ``sdlclkp_4`` with 0.088 pF took
0.61 ns, so a gate must drive its registers or one buffer, never a branch.

Copies of each gate at its registers remove the trees below the gates,
which were 0.92 ns of the flow's latest path, and the builder then spends
that time again reaching the 400 to 1,000 copies. Its best figure, 3.49 ns,
would still miss 3.5 ns once routed, because routing added up to 0.1 ns to
every tree so far. It would also put 971 more clock gates on the enable
nets. We did not take any of these trees into the flow.

An inverter stage at ss costs far less than a buffer with no load (0.10
against 0.26 ns for ``clkinv_16`` and ``clkbuf_16`` in the kit's tables),
so we last built trees of inverters over the gate copies of 16 sinks: an
even number of inverter levels, each level splitting its loads into groups
of equal count by median cuts, with a driver at each group's centre. For
these rows we used the project's own clock measure (the midpoint of the
early and late arrival at every register and macro clock pin, from the
port) with global-route estimates, the way the clock report reads a placed
stage. The flow's tree reads 3.48 to 3.85 ns there, and 3.61 to 3.97 ns
once routed.

================================================ ============ ======== =======
Inverter tree (levels below the mux)             Insertion    Skew     Inverters
                                                 (ns)         (ps)
================================================ ============ ======== =======
6, four loads a level                            2.68 to 3.49 809      482
6, two and three loads at the top                2.73 to 3.58 855      406
6, a lighter first inverter, two loads at the    2.70 to 3.52 819      463
top, five levels of splits
================================================ ============ ======== =======

Every stage of these trees still cost 0.38 to 0.52 ns, because each net of
the upper levels carries 0.2 to 0.45 pF of wire and inverter pins, and a
tree with lighter nets needs more stages. The best is 0.36 ns earlier than
the flow's tree at the same stage. With the rise that routing gave the
flow's tree, it would read about 3.6 ns routed, and its skew would first
have to be balanced down from 0.81 ns.

The floorplan sets the floor. The farthest clock pin, the SRAM of the
north-west corner, lies 2,475 um from the clock mux at the mouth of the
central channel, and 1,936 of the 6,857 clock pins lie more than 1,500 um
away. Whatever the cells, about six stages of 0.4 to 0.5 ns lie between
the mux and the registers, after 0.6 ns in the port buffer and the mux.

The root of the tree
--------------------

On a new machine, ``make signoff`` from a clean checkout of commit
``77b4c56`` gave the same figures as the run of ``a60d205``, 3.609 to
3.972 ns. We then traced its latest sink back to the pin on the extracted
block. Every path began with a ``clkbuf_16`` that the builder had put
between the clk_core pin and the clock mux, 3 um apart, and with the mux,
a ``mux2_4``. The buffer cost 0.2 ns and drove nothing but the mux. Since
commit ``21ec805`` the flow removes that buffer after the tree is built and
sizes the mux to ``mux2_8``. Every sink lies behind both, so the balance of
the tree stays as built. The other clocks keep their root buffers.

=============================== ================= ================= ========
Routed block, ss_100C_1v60      Insertion (ns)    Mean (ns)         Skew
=============================== ================= ================= ========
``77b4c56``, as before          3.609 to 3.972    3.757             0.362
root buffer removed             3.422 to 3.769    3.563             0.348
and the mux sized to mux2_8     3.275 to 3.628    3.447             0.352
=============================== ================= ================= ========

The mean now lies below 3.5 ns, but the latest sinks still miss by
0.13 ns. The latest path of the last row, from the pin, costs as follows
(stage delay in ns, with the fanout and the wire the stage drives):

.. code-block:: text

   mux2_8                       0.342
   clkinv_16   fanout 1  0.101 pF  0.193
   clkinv_16   fanout 2  0.108 pF  0.220
   clkinv_8    fanout 2  0.091 pF  0.274
   clkinv_16   fanout 3  0.081 pF  0.227
   clkbuf_16   fanout 3  0.152 pF  0.421
   clkbuf_8    fanout 2  0.019 pF  0.369   (leaf, drives the gate)
   sdlclkp_4   fanout 1            0.317   (u_demapper_a stage gate 6)
   clkbuf_16   fanout 3  0.044 pF  0.332
   clkinv_8    fanout 1  0.095 pF  0.272
   clkinv_16   fanout 5  0.170 pF  0.285
   clkbuf_4    fanout 7  0.009 pF  0.368   (leaf)

The upper nets already carry the builder's spacing rule, and coupling is
still 26 to 31% of their wire capacitance (14 to 51% on the path in all),
so wider spacing would gain little. The 1,973 registers behind no gate
reach 3.609 to 3.934 ns on the block of ``77b4c56``, through 9 to 11 tree
cells, because the balance holds them within 0.45 ns of the gated
branches.

We tried three more changes on the placement, each judged by the latest
late arrival at ss with placement parasitics (3.755 ns for the flow of
``21ec805``). None was taken:

- Removing the leaf buffer in front of each clock gate that drives at most
  2, 4 or 40 loads (24 to 105 gates) lowered the earliest sinks to 2.82 ns
  but left the latest at 3.75 to 3.79 ns, because the latest sinks of the
  balanced tree then lie behind no gate.
- Sizing every tree cell on the paths to sinks later than 3.4 or 3.6 ns up
  to its 16-drive version made the latest sink later, 3.92 and 3.97 ns,
  because the larger inputs slow the cells above them.
- Leaf clusters of 45, 50 and 55 sinks (40 in the flow) gave 4.10, 3.55
  and 4.21 ns, and leaf clusters of 30 gave 4.72 ns. The builder's result
  is not smooth in this setting, and we found no cause for the best point,
  so we did not take it. A slew aim of 0.25 or 0.4 ns, buffers at most 400
  or 600 um apart, strong cells only and a skew limit of 0.6 ns were also
  no better than 3.71 ns.

The tree after the last RTL change
----------------------------------

Commit ``4adaa62`` added 10 flops to the time deinterleaver's pass
(``rtl-freeze.rst``). Synthesis and placement moved every cell a little,
and the same flow then built a tree 0.55 ns later. Its routed clock report
at ss_100C_1v60 reads 3.807 to 4.174 ns (mean 3.960, skew 0.367 ns) on the
block of the whole run (``clean-signoff.rst``). On placement parasitics
the latest path of that tree climbs the central channel, goes 520 um west to a level-2 buffer and back east, and
runs through buffers only on its upper levels. The builder had also moved
the clock mux from its pin to 519 um up the channel, so the pin drove
500 um of wire to it.

We probed this placement as we did the last one, with the flow's root
change and the latest late arrival on placement parasitics (4.411 ns as
the flow stands):

====================================== =====================
Setting                                Latest arrival (ns)
====================================== =====================
as in the flow, leaf clusters of 40    4.411
clock muxes held at their pins         4.398
leaf clusters of 35                    4.292
leaf clusters of 45                    4.168
leaf clusters of 50                    4.132
leaf clusters of 55                    4.286
leaf clusters of 60                    3.599
====================================== =====================

Holding the muxes at their pins made the tree of the previous placement
later (4.092 against 3.755 ns) and gained 0.013 ns here. We still took it
into the flow for a whole run (commits ``5526d81`` and ``a613644``),
because the plan starts the trees at the pins. The routed block read 3.910
to 4.480 ns with 0.570 ns of skew, and shift-mode hold at ff_n40C_1v95
missed by 0.001 ns, so the sign-off failed on slack. Commit ``ac4c79c``
took it back, and the flow is again that of ``4adaa62``. The best
cluster size differs between the two placements (50 there, 60 here), and
its neighbours lie up to 0.7 ns later. We took no setting from these probes:
the builder's result is not smooth in them, and a value that is best for
one placement by chance gives no margin for the next change.

Where the work stood before the last change
-------------------------------------------

Three different approaches missed the target: the builder's settings,
copies of the clock gates (the builder's, our regional ones and ours at the
registers) and trees built by hand, of buffers and of inverters. The root
change of commit ``21ec805`` then brought the flow's tree to 3.628 ns
routed, 0.13 ns over, and the RTL change of ``4adaa62`` put it back at
4.174 ns with nothing changed in the flow. The inverter trees over gate copies were 0.36 ns
earlier than the builder's tree at global route, but they were built on the
old root, need 400 to 1,000 more clock gates and were never routed, and we
have not built one on the new root. Closing with margin needs a tree that
is shallower everywhere, or a clock entry nearer the middle of the die or a
smaller outline, and the floorplan fixes both. The miss stays in
``signoff/pending`` with the flow's tree.

The probes of this record ran as scripts of their own on copies of the
databases named above. They are not part of the flow, which at that point
held only the root change.

Gate copies that drive their registers
--------------------------------------

We traced the latest sinks of the tree of ``4adaa62`` on its placement
again, with the root change. Three causes stood out:

- The builder had moved the clock mux 500 um up the central channel, so the
  port's 4x driver (``set_driving_cell``) drove that wire: the mux output
  came 0.70 ns after the pin, against 0.32 ns with the mux at its pin.
- The builder builds a tree behind each clock gate and balances every other
  branch to the deepest one. The Viterbi metric gate drives 1,056 registers
  over 1,076 by 267 um, and the latest paths ran through a gate and three to
  four levels behind it, with the other branches padded to that depth by
  buffers of fanout 1 (the median sink was 4.27 ns, the latest 4.41 ns).
- Behind a copy of a gate that the builder made, it still put a leaf buffer,
  so a gated register sat one level deeper than a free one.

So the flow now copies each gate of clk_core and clk_cfg once for every
small group of its registers, places the copy at the group's centre, lets
it drive the group directly, and has the builder build nothing behind the
gates (``flow/cts.tcl``). A gate is then the last cell before its
registers, as a leaf buffer is, and the builder reaches gates and leaf
buffers over the same levels. The clock muxes are held at their pins while
the trees are built.

Each row below is a tree built on the stitched placement of ``4adaa62``
by a probe script, with the flow's root change, judged by the latest late
arrival at ss_100C_1v60 on placement parasitics (4.411 ns for the flow of
``4adaa62``, which its routed block read as 4.174 ns by the clock report).
Groups are at most N registers within D um, found by halving the group
along the longer side of its box.

============================================== ========== ==========
Tree                                           Copies     Latest (ns)
============================================== ========== ==========
flow of ``4adaa62``                            0          4.411
copies, builder behind them, mux free, 8/100   938        4.225
same, 16/140                                   555        4.394
same, 32/200                                   351        3.827
same, 64/250                                   229        4.359
copies, builder behind them, mux held, 24/150  427        3.702
same, 32/200                                   351        3.736
same, 48/250                                   242        3.863
same, 64/300                                   199        3.876
copies drive registers, mux free, 16/100       626        3.733
same, 24/120                                   482        3.947
same, 32/150                                   399        3.998
copies drive registers, mux held, 8/60         1,039      3.751
same, 10/70                                    897        3.824
same, 12/80                                    781        4.049
same, 16/100                                   626        3.385
same, 20/110                                   540        3.766
same, 24/120                                   482        3.449
same, 32/150                                   399        3.869
same, 16/100, clock cells of drive 8 and 16    626        4.143
same, 20/110, clock cells of drive 8 and 16    540        3.611
same, 24/120, clock cells of drive 8 and 16    482        3.861
============================================== ========== ==========

The builder's result still moves by up to 0.7 ns between neighbouring
settings, but every tree whose copies drive their registers with the mux
held is earlier than the flow of ``4adaa62``, by 0.68 ns on average. Two other
probes failed: a clk_core tree built wholly by script over the gate copies
and leaf buffers, with median cuts from the pin, reached 5.22 ns, because
its top levels wandered across the die, and removing buffers of fanout 1
and stages that sit beside their parent on the latest paths of a built tree
made it later (3.82 to 3.92 ns), because their loads then slowed the parent.

Whole runs in a work tree of the flow, with the enables and the test
enable of the copies repaired before the tree:

- Groups of 16 within 100 um (644 copies): clk_core 3.152 to 3.621 ns
  routed, still over. The sign-off failed its clock check: a gate driving
  16 registers gave 211 ps of edge at the typical corner, over the 150 ps
  allowed, on 1,290 clock pins.
- Groups of 10 within 70 um (913 copies), which keep a gate's load near
  40 fF: clk_core 2.802 to 3.186 ns, every clock target met at both
  corners, and the sign-off's clock check passed. Its electrical check
  failed on one net: a tie cell's net of 180 fF behind a ``buf_4`` read
  0.815 ns of slew against 0.75 ns. The router's timer leaves a constant
  net's slew ideal (0.05 ns), so its repairs never saw it. The flow now
  gives every constant input more than 20 um from its tie cell a tie cell
  of its own (29 added, 19 buffers and tie cells removed), before the
  timing repair of the tree stage.
- The same with the tie cells: clk_core 2.822 to 3.210 ns, mean 2.975,
  skew 0.389 ns at ss_100C_1v60, and 1.055 to 1.171 ns at ff_n40C_1v95.
  ``make signoff`` from a clean clone of ``a7c679e`` rebuilt the same
  layout, byte for byte, and signed it off (``clean-signoff.rst``).

The probe rows above ran as scripts of their own on copies of the stitched
database, which are not in the repository; the flow holds the change as
``flow/cts.tcl`` gives it. The tie-cell step stops the stage if a constant
net reaches an inverter, which it cannot mend. No net of this layout does,
and the stop was seen on a bad input (``checks-bad-input.rst``).

The copies cost power: the workload run read 57.6 mW against 53.7 mW for
``4adaa62``, since about 900 more gates see every clock edge. The clock
report's port-offset step also needed a change for this layout: the worst
200 paths into clk_cfg all ended on rising-edge registers, so the falling
edge of its one lockup latch had no port arrival, and the script now takes
that edge from the paths that clk_cfg launches into its falling-edge
registers when the first search finds none (``scripts/clock_session.tcl``).

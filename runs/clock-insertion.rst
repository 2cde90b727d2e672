clk_core insertion: tree-builder settings on the final placement
=================================================================

The clk_core insertion of the final layout, 3.609 to 3.972 ns, misses the
specification's 3.5 ns at ss_100C_1v60 (clock report on the routed block,
maximum RC). We
took the stitched placement of commit ``d59ceb8`` and rebuilt only the clock
tree, once per setting, with ``flow/cts.tcl``'s port buffers, cells and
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

What would close it
-------------------

Three different approaches have now missed the target: the builder's
settings, copies of the clock gates (the builder's, our regional ones and
ours at the registers) and trees built by hand, of buffers and of
inverters. The best of them would read about 3.6 ns once routed, and needs
600 to 1,000 more clock gates. Closing with margin needs a clock entry
nearer the middle of the die or a smaller outline, and the floorplan fixes
both. The miss stays in
``signoff/pending`` with the flow's tree, 3.972 ns on the final block.

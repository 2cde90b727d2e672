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

What would close it
-------------------

A hand-built top of the tree with fewer and wider levels (a trunk from the
central channel and one branch driver per macro channel), with the clock
gates cloned per region under it, so that each gated branch needs one or
two levels. This was not tried, because it needs its own placement of the
tree cells and a new hold and skew balance, which did not fit this pass.
The miss stays in ``signoff/pending`` as the project's own item.

Placement and the central channel
=================================

The first placement of the full design used the plan's floorplan as it
stands: a 4 x 3 grid of SRAMs, 60 um channels, 10 um halos and a 2:1 die. It
met the floorplan targets (utilization 46.3% by the plan's definition,
densest 50 um bin 63%), but the global route left 264 gcell edges short of
tracks, almost all of them in two places:

- the central channel where it crosses the channel between the middle and
  south rows, beside the south-west corner of ``DI2`` (tightest gcell at
  (1504, 538) um, 216% of what detailed routing can fill),
- the west channel where it crosses the channel between the north and middle
  rows, among the carrier-store banks.

The congestion report showed vertical overflow (nets running north and south
in the central channel) in the first place. Every wire between the carrier
half and the decoder half, and the core clock from its pin, runs in that
channel, and it has only 40 um of rows and 130 met2 tracks.

We first put soft placement blockages over all six channel crossings, which
is the usual cure for channels that fill with logic. That made it worse
(404 edges), because the crossings were not full of cells. The wires simply
had too few tracks.

We then widened the central channel to 80 um and left the other two at
60 um. The die grew by 20 um to 2,973 x 1,485 um and stays 2:1. The global
route then ends with no overflow, and the tightest gcell reads 136% of the
detailed router's capacity over 1.4% of the die, which is usual before
routing.

=============================== =========== ============= ==========
Figure                          60 um       60 um, soft   80 um
                                             blockages     central
=============================== =========== ============= ==========
Global-route overflow (edges)   264         404           0
clk_core WNS (ns)               -0.676      -0.655        +0.143
clk_core TNS (ns)               -0.891      -1.237        0
Utilization (plan's definition) 46.3%       not measured  44.6%
Densest 50 um bin               63.0%       not measured  64.6%
Die (um)                        2953 x 1474 2953 x 1474   2973 x 1485
=============================== =========== ============= ==========

Timing is at ss_100C_1v60 with 5% OCV, the SRAMs at 10%, the specification's
uncertainties, ideal clocks and global-route parasitics. Part of the slack
change between the first and last column is placement noise: a density
target of 0.55 in place of 0.6 alone moved clk_core WNS by 0.24 ns.

Final timing of the 80 um floorplan:

========== ========= ========= ============ ==========
Clock      Setup WNS Setup TNS Hold (ideal) Endpoints
========== ========= ========= ============ ==========
clk_core   +0.143    0.000     +0.846       17,233
clk_cfg    +5.726    0.000     +0.355       1,161
clk_fa     +0.579    0.000     +0.243       3,592
clk_fb     +0.578    0.000     +0.339       3,592
========== ========= ========= ============ ==========

The worst clk_core paths are the combiner's inverse frequency-interleaving
lookup (``u_combiner.carrier_10`` to ``u_combiner.position``, about 24
levels, +0.143 ns here and -0.72 ns in the 60 um run) and the demapper
products (``u_carrier_store.prev_b_q`` to ``u_demapper_b.i_qp_hi_5``,
+0.27 ns). The Viterbi decoder, the add-compare-select loop included, keeps
1.37 ns.

Not checked: hold with a real clock tree, the lane capture skew, and
detailed routing. The picture of this placement is ``placed.png``.

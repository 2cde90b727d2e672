Clock targets on the placed block and the first tree
=====================================================

The clock report and the capture-skew report were run on the placed
database, which has no tree, and on the first clock tree, before timing
repair and routing. Each corner ran in its own session with global-route
parasitics of the stage and the platform's per-layer RC.

Placed database
---------------

Both scripts failed, as they must, because no tree stands. The largest
clock-pin net of ``clk_core`` drives 1,973 pins, far above the 64 of a leaf
cluster, so the clocks stayed ideal::

  clocks       ideal (no tree)
               clk_core drives at most 1973 clock pins from one net
  FAIL no clock tree: a clock net drives more than 64 clock pins, so every latency below is ideal

With ideal clocks every insertion is 0 and every capture skew is minus the
wire delay from the data port to its flop, under 1 ps here. The one figure
that means something before the tree is the lane half-cycle path, which had
7.35 ns (lane A) and 7.70 ns (lane B) of slack at ss, 6.13 ns and 6.48 ns
above the 1.22 ns that it must keep in hand.

First tree
----------

The tree builder met its own skew bound, but the targets of the
specification are missed in three places:

- ``clk_core`` insertion at ss is 4.24 ns, over the 3.5 ns limit. Skew is
  0.68 ns, just inside 0.7 ns.
- ``clk_cfg`` was not built to the insertion of ``clk_core``. At the crossing
  registers its mean is 2.29 ns earlier at ss and 0.91 ns earlier at ff, and
  the worst crossing path sees 2.50 ns of skew at ss (limit 0.7 ns).
- No lane input path is delayed yet, so every capture flop sees the whole
  lane insertion as skew: +1.81 to +2.02 ns at ss and +0.69 to +0.74 ns at
  ff, against a window of +/-0.6 ns.

======================================= ========= ========= ======= =======
Figure                                  Placed    Tree, ss  Tree,   Limit
                                        (ideal)             ff
======================================= ========= ========= ======= =======
clk_core insertion, max (ns)            0         4.243     1.669   3.5
clk_core skew (ns)                      0         0.679     0.286   0.7
clk_cfg mean minus clk_core mean (ns)   0         -2.291    -0.914  n/a
worst cfg/core crossing skew (ns)       0         -2.504    -1.012  0.7
clk_fa insertion, max (ns)              0         2.016     0.742   3.0
clk_fb insertion, max (ns)              0         1.855     0.715   3.0
capture skew lane A, worst (ns)         -0.000    +2.016    +0.742  +/-0.6
capture skew lane B, worst (ns)         -0.000    +1.854    +0.715  +/-0.6
half-cycle margin lane A (ns)           +6.133    +5.911    +8.866  >= 0
half-cycle margin lane B (ns)           +6.480    +6.298    +8.988  >= 0
======================================= ========= ========= ======= =======

The fix belongs to the clock tree and placement stage: a shorter
``clk_core`` tree, a ``clk_cfg`` tree delayed to the core insertion at the
crossing registers, and delay on each lane data input sized so that the skew
sits near +0.2 ns at ss. At the ss to ff ratio of this tree (0.37), a data
delay of about 1.75 ns at ss would give about +0.2 ns at ss and about +0.1 ns
at ff, inside the window at both.

What was not checked
--------------------

- No routed database existed yet, so the extraction path of the scripts
  (rules of the corner, then SPEF) has not run.
- The estimates used the platform's per-layer RC at both corners. With the
  corner's extraction rules applied to the estimates, the same tree gave
  3.74 ns of ``clk_core`` insertion and 0.34 ns of skew at ss, and 1.33 ns
  and 0.12 ns at ff, so the RC source moves these figures by up to 0.5 ns.
- The launching side of the cfg/core crossings counts only the register that
  starts the worst path to each endpoint.

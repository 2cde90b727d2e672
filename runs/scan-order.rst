Scan chain order for routing
============================

The first stitched placement did not route with the tracks kept. Its chains
were ordered by a serpentine of 20 um strips, so each chain ran north and
south through the channels between the macro rows many times. 137 chain nets
crossed the top of the middle row (y = 945 um), where the west and central
channels are already close to full with the demapper and carrier-store
buses. The same placement without the chains routes.

We now deal the flops to the chains by location and order each chain as a
tour. Lane A fills chain 0 and lane B chain 4, each with its 13
falling-edge flops at the head. The 386 flops that each lane has left over
go to chains 1 and 5, taken from the part of the lane nearest to the core
flops of that chain. The register file goes to chain 7. The core flops are
sorted by the difference of their straight distances to the centre of the
lanes and to the centre of the register file, which cuts the floorplan into
bands from the south-west slot to the south-east slot, and are dealt in that
order to chains 1, 5, 2, 3, 6 and 7. That puts the south-west core and the
north-west gap on chain 1, the west channel and the gaps beside it on chain
5, the central channel on chain 2, the east channel on chain 3 and the
south-east slot on chains 6 and 7.

Each chain is then a closed tour through its flops and a point between its
two test pins. It is built nearest neighbour first and shortened by 2-opt
and by moving runs of up to three flops. Distances are Manhattan, plus the
way round a macro row where no gap lies between the two points. A change of
clock tree or edge costs more than any wire, so each chain changes tree once
at most and keeps its falling-edge flops together. The tour is read in the
direction that puts them first. The stitch stage writes the die, macro and
scan pin boxes to ``floorplan.txt`` for this, and orders the eight chains in
parallel on the stage's threads.

Results
-------

Both orders were stitched on the same placement (``NUM_ACS`` = 4, 10,822
scan flops) and routed globally in a session of their own, first with the
place stage's command (``global_route -allow_congestion``) and then with the
tracks kept and no layer adjustment (the on-track global route), as
the routing stage will.

============================================ ============== ==============
Figure                                       Serpentine     Tour
============================================ ============== ==============
Wire between flops, Manhattan                206.9 mm       107.9 mm
Same, round macro rows                       251.5 mm       108.5 mm
Wire to the test pins                        31.3 mm        25.2 mm
Chain nets across y = 945 um                 137            10
Buffers added by repair in the stage         282 (221 nets) 103 (84 nets)
Lockup latches                               3              3
Chain lengths                                1,352 to 1,353 1,352 to 1,353
Global route, place command: overflow        0              0
Same: extra iterations to close              44             7
Same: worst area, share of die above 100%    143%, 2.2%     117%, 0.5%
Global route, tracks kept: edges short       1,055          7
Same: worst area                             273% at        142% at
                                             (676, 911)     (1518, 911)
Same: nets that must cross y = 945 um        726 for 711    not reported
                                             tracks
============================================ ============== ==============

The unstitched placement, routed with the tracks kept, reports the same 7
short edges through 37 extra iterations, then closes, with its worst area
at 140% near (1518, 911). With the tour, the short edges are left in the
west channel at the top of the middle row (x 704 to 766, y 945 to 952), one
track each and two on one edge, and the route stops at its iteration limit.
Chain 5 crosses there with two short nets, up the channel and back, and
one of the two long nets by which chain 1 passes the middle row (about 600
um each) may take it too. A variant that sent every chain round the west
and central channels at the top of the middle row, through the east channel
and the die margins, left 9 short edges at the same place, so it was
dropped.

The 8 chains together carry at least 87.4 mm of wire between flops on
this placement. That is the minimum spanning tree of all scan flops (88.1
mm, Manhattan) less its seven longest edges, since eight chains form a
forest of eight trees. The tours are 23% above that bound.

The stage took about 25 s on 4 threads, 14 s of it in the chain order. Repair
in the stage still buffers the long nets to the test pins, all in the
south-east, and legalization moved nothing.

============ ============ ======= ============ ============================ ========= ========= =========
Chain        Flops        Lockups Falling head Trees                        Wire (mm) Pins (mm) Crossings
============ ============ ======= ============ ============================ ========= ========= =========
0            1,353        0       13           clk_fa                       11.6      4.9       0
1            1,353        1       0            clk_core, clk_fa             14.7      5.0       2
2            1,353        0       0            clk_core                     14.3      2.9       4
3            1,353        0       0            clk_core                     13.4      1.1       2
4            1,353        0       13           clk_fb                       11.5      4.8       0
5            1,353        1       0            clk_core, clk_fb             14.5      4.8       2
6            1,352        0       0            clk_core                     14.1      1.5       2
7            1,352        1       0            clk_core, clk_cfg            14.5      0.2       0
============ ============ ======= ============ ============================ ========= ========= =========

Crossings are the chain's nets across the top of the middle row, pin nets
included. Chain 2 has one end in the north gap, so its pin net crosses too.

Checks
------

On the stitched tour, ``make scan-sim xprop-sim check-floorplan
equivalence`` passed: all 8 chains shifted 1,553 cycles with no error, 643
falling clock edges were checked with no unknown control output, the
floorplan check found 8 chains of 1,352 and 1,353 flops with 3 lockup
latches and every chain on its own ``scan_out``, and the netlist without
its scan outputs was proved equal to the RTL. The chain order was given a
flop table with 1,500 core flops moved to lane A, and stopped with exit 1
because lane A no longer fits chains 0 and 1.

Not checked
-----------

- Routing with the tracks kept does not close by 7 edges in the west
  channel. The unstitched placement is as close to the limit there, so the
  placement or the channel width has to give the room, not the order.
- Detailed routing, timing and hold in shift mode on the new order.
- The lanes' leftover flops share the south-west slot with the lane that
  fills chain 0 or 4, so chains 1 and 5 are not one compact area each.
  Chains 1, 2 and 6 pass the middle row by single nets of 450 to 600 um,
  which the router takes round the macros.

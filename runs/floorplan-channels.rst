Channels, strip density and the final outline
==============================================

The signed-off layout of ``98e3f12`` had two faults that the checks of the
time did not show, because the floorplan check read only the stitched
placement:

- Detailed routing started from global routes that exceeded their planned
  capacity by 774 tracks on 508 gcell edges at the first route and 936
  tracks on 647 edges after repair. The router ended two of its routes
  with congestion. Nearly all of the excess was vertical, in the three
  channels beside the middle row of SRAMs.
- The final layout stood at 49.6% utilization by the plan's definition,
  and its densest 50 um bin at 86.2%, in front of the lane B pins. The
  stitched placement had read 45.5% and 65.0%, and the clock trees, the
  capture delay cells, the clock-gate copies and the hold repair added the
  rest.

Cause
-----

The middle row of SRAMs is a wall from the west to the east edge of the
core, so every wire between the north and south halves passes it in one of
the three channels. The SRAMs block met1 to met4, which leaves met2 and
met4 for the vertical wires, and the met4 straps take part of met4. Of the
nets on the overfull gcell edges of the central channel, 410 of 570 had
every pin inside the band of the middle row, so most of the demand came
from the cells that the placer had put in the channel strips themselves
(20% to 38% of their rows after placement, 23% to 42% in the final
layout). The lane bin filled after placement: there the lane trees, 22
capture delay cells and the copies of the lane clock gates took it from 60%
to 86% of its area.

Fix
---

- All three channels are 80 um. The die grows from 2,973.4 x 1,485.1 um to
  3,013.0 x 1,504.2 um, so the final layout comes to 45% utilization.
- During global placement, partial blockages hold the rows beside the
  middle row to 20% and a strip of 150 um in front of the lane pins to 35%.
  They are removed before legalization, so repair and the trees can still
  use the room.
- The placement density target is 0.5 in place of 0.6, to leave room for
  the tree and the repairs.
- The global routes of the routing stage no longer allow congestion, so a
  route with a gcell edge short of free tracks stops the flow.
- ``make signoff`` runs the floorplan check on the final DEF as well, with
  fill and decap cells left out, and holds it to 45 +/- 3% and 70% a bin.

Trials
------

Each trial ran the flow from the floorplan through detailed routing on the
synthesis of ``98e3f12``. The routed setup is the router's own timing at
ss_100C_1v60 with the maximum RC rules. Utilization and the densest bin are
those of the routed DEF, fill and decap left out. The overflow is the
excess over the planned capacity at the first global route and at the last
one, in tracks on gcell edges.

============================================ ============= ============= ======== ====== =======
Trial                                        First route   Last route    Setup    Util.  Densest
============================================ ============= ============= ======== ====== =======
60/80/60 um, density 0.6 (``98e3f12``)       774 on 508    936 on 647    +0.455   49.6%  86.2%
80/80/80 um, density 0.6                     224 on 166    93 on 75      +0.164   n/a    n/a
60/80/60 um, no cells beside the middle row  215 on 193    31 on 30      +0.239   n/a    n/a
80/80/80 um, density 0.5                     147 on 113    42 on 39      +0.024   44.9%  70.5%
same, middle strips at 20%                   2 on 2        2 on 2        +0.475   45.0%  71.7%
same, lane strip at 35% (taken)              130 on 79     36 on 29      +0.406   45.3%  65.2%
same, north-row strips at 20% too            1,553 on 989  1,553 on 989  +0.074   46.1%  65.8%
same, south-row strip too                    46 on 33      136 on 100    +0.208   45.5%  64.6%
============================================ ============= ============= ======== ====== =======

The second trial kept the 60 um channels and put soft blockages over the
rows beside the middle row, which leaves them empty. We took partial
blockages instead, so that the macro-edge registers of the middle row can
still sit beside their pins. Every trial with the 80 um channels ended its
global routes with free tracks on every gcell edge. The excess over the
planned capacity moves with the placement by a hundred tracks or more from
trial to trial, which the last two rows show. The middle strips and the
lane strip are the two settings that each answer a measured cause, and the
run taken has both.

The taken trial was repeated at 8 threads with the same figures as at 7.
Its remaining excess lies at the north end of the central channel, where it
meets the channel between the middle and north rows, with free tracks on
every edge.

Result
------

The clean ``make signoff`` of commit ``3ef34a3`` (``clean-signoff.rst``)
built this floorplan with the last shift-mode hold pass that its first
clean run called for. Against the signed-off layout of ``98e3f12``:

=================================== ================== ==================
Figure                              60/80/60 um        80/80/80 um
=================================== ================== ==================
Die (um)                            2,973.4 x 1,485.1  3,013.0 x 1,504.2
Excess over planned capacity, first 774 tracks         130 tracks
Excess over planned capacity, last  936 tracks         36 tracks
Global routes ending in congestion  2                  0
Utilization, stitched placement     45.5%              41.7%
Utilization, final layout           49.6%              45.4%
Densest 50 um bin, stitched         65.0%              54.2%
Densest 50 um bin, final layout     86.2%              65.6%
Setup, worst of both modes          +0.372 ns          +0.520 ns
Hold, worst of both modes           +0.067 ns          +0.046 ns
clk_core insertion at ss            2.831 to 3.219 ns  2.700 to 3.053 ns
Power, workload                     57.7 mW            58.7 mW
=================================== ================== ==================

The die grows by 2.6%. The clk_core tree spans the wider die with less
insertion than before, and the extra milliwatt of power is in the clock
trees (13.4 to 14.4 mW). We did not trace either change further.

Not checked: whether the 60 um outer channels with only the partial
blockages would also have routed without congestion. The trial with soft
blockages on the 60 um channels came close, but it kept the die of
``98e3f12``, whose final layout stood at 49.6%.

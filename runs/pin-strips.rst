Rows beside the macro pins and chain ends
=========================================

Every edge of the SRAM carries pins, and the first floorplan put the north
and south macro rows and the outer columns flush with the core edge. The
dout1 pins of the macros facing the die edge had no rows beside them, so
each wire ran along the macro to a channel before it met a cell. We now
leave a strip of rows between the macro grid and each core edge.

Floorplan
---------

- The west and east strips are 57 sites (26.22 um) from macro to core edge,
  so 16.1 um of rows lie outside the 10 um halo. That width also makes the
  core 110 met4 pitches (27.14 um) wide, so a met4 strap runs at 13.57 um
  from each core edge, in the middle of those rows.
- The north and south rows stand about 25 um inside the core edge, on the
  nearest line 0.8 um above a multiple of 6.9 um (north 26.96 um, south
  24.80 um, so 14.8 um of rows or more outside the halos).
- The middle row takes the grid line at or below the midpoint, which makes
  the channel above it 87.16 um and the one below 80.26 um.
- Channels (60, 80, 60 um), halos, pin order and the met5 straps over the
  macros are unchanged. The 20 um margin outside the core is kept.

The die goes from 2973.44 x 1485.12 um to 3025.88 x 1512.32 um (aspect
2.001). By the plan's definition (cells and taps over the core outside the
keep-outs) utilization falls from 45.3% to 41.4% after placement and 41.5%
after stitching, because the outline is now the macro grid with its strips.
The densest 50 um bin is 66.3% at (2670, 972), against 64.8% before.

The floorplan check gained two rules: rows must run along at least 90% of
every SRAM edge within 5 um outside its halo, and the rows between an SRAM
and the core edge must be at least 14 um wide. On the previous stitched
layout both fail::

  FAIL  rows along every SRAM edge outside its halo, worst 0% of the edge: ...
  FAIL  rows between the SRAMs and the core edge at least 14 um wide, narrowest -10.0 um: ...

On the new one both pass, worst 100% and narrowest 14.8 um.

Chain ends
----------

The scan outputs are timed on clk_core in functional mode, and chains 0, 1
and 4 ended on lane flops (chain 5 ended on a lane flop that a synchronizer
entry happened to cover). Chains 0 and 4 now end on eight core flops next to
the lanes, and the chain tour ranks its classes (lane or register falling
edge, then rising edge, then core), so every mixed chain runs from the lane
or register flops through its lockup latch to the core flops. Chain 7 starts
at the register flops, which lie at the test pins, and ends on core flops.
The ordering script stops if a chain ends off clk_core.

===== ================= ===================================== ===== =======
Chain Trees             Last flop                             Flops Lockups
===== ================= ===================================== ===== =======
0     clk_fa, clk_core  u_lane_b.head[13]                     1353  1
1     clk_fa, clk_core  u_lane_a.wptr_bin_late[5]             1353  1
4     clk_fb, clk_core  u_lane_b.head[24]                     1353  1
5     clk_fb, clk_core  u_combiner.g_carrier_slot[6].value[3] 1353  1
7     clk_cfg, clk_core u_regs.entry_l[77]                    1352  1
===== ================= ===================================== ===== =======

There are five lockup latches, against three before, and 109.8 mm of chain
wire between flops (26.4 mm to the test pins). The shift simulation passes
on all eight chains, and the four-state check saw 643 falling clk_core
edges with no unknown control output.

Results
-------

Figures are from the stitched placement with global-route parasitics at
ss_100C_1v60, with the place stage's global route.

=================================== ============ ============
Figure                              Before       After
=================================== ============ ============
dout1 pins over 27.56 fF (of 320)   188          0
Largest dout1 load                  127.8 fF     23.2 fF
Capacitance violations, all pins    191          7
clk_core WNS, placed (ns)           +0.236       -0.262
Overflow, place-stage global route  0            0
Overflow, wires on tracks           7 edges      159 edges
Overflow, route-stage adjustments   n/a          642 edges
=================================== ============ ============

The seven remaining capacitance violations are repair buffers at up to
70 fF over a 350 fF limit. Setup of clk_core at the placed stage is
-0.262 ns (TNS -0.483 ns), and -0.47 ns on the stitched placement, all on
the demapper's q_sq_5 registers.

The new floorplan does not yet route on the tracks. The place-stage global
route ends with no overflow only by moving upper-layer wires off the
tracks. With wires kept on tracks, 159 gcell edges are short, most of them
vertical in the west channel beside the middle row (x 700 to 760 um,
y 500 to 960 um) and a few in the east channel at (2200, 1000). With the
routing stage's met1 and met2 adjustments it is 642 edges. The cause is not
found yet: the west channel kept its width and position against the grid,
and the global placement, which changed everywhere, is the first suspect.
Not checked: the clock tree, detailed route and sign-off on this floorplan.

Decision
--------

We did not take the strips into the flow for the final run. On the stitched
placement they cured the dout1 loads, but global route with the routing
stage's on-track global route went from 7 to 159 gcell edges short (642 with
the stage's layer adjustments), mostly vertical demand in the west channel
beside the middle row, and clk_core setup after placement fell from +0.236
to -0.262 ns on the demapper. We found no cause in the time we had, so the
final run keeps the flush grid and the dout1 capacitance stays open in
``signoff/pending`` with this record as its attempt. The chain-end change
is independent of the strips and is taken: every chain now ends on a
clk_core flop, through five lockup latches.

Not checked with the strips: the clock tree, detailed routing and sign-off.

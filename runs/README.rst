Runs
====

This folder keeps one row for each run of the flow that decided something,
and a short record of it. Figures of the placed runs are at ss_100C_1v60 with
5% OCV (10% on the SRAMs, whose view is typical only, so slack through them
is an estimate), the specification's uncertainties, ideal clocks and
global-route parasitics. Hold before the clock tree is not meaningful and is
given only as read.

Area is the standard-cell area with the taps, without the macros (10 x
284,538 um2).

===================================== ============ ======== ======== ======== ========== ===== ==========
Run                                   Stage        WNS (ns) TNS (ns) Hold     Overflow   DRC   Area (um2)
===================================== ============ ======== ======== ======== ========== ===== ==========
``synthesis-first``                   synthesis    -0.15    n/a      n/a      n/a        n/a   393,550
``placement-central-channel``, 60 um  global route -0.676   -0.891   +0.348   264 edges  n/a   529,503
same, soft blockages at crossings     global route -0.655   -1.237   +0.347   404 edges  n/a   n/a
same, 80 um central channel           global route +0.143   0.000    +0.243   0          n/a   532,204
``scan-order``, stitched tour         global route n/a      n/a      n/a      0          n/a   n/a
``backend-first``, unstitched         sign-off     +0.238   0.000    +0.046   0          0     586,003
same, leaf clusters of 40, shift ECO  sign-off     +0.278   0.000    +0.101   0          0     574,637
stitched, after the tree              global route n/a      n/a      n/a      29 edges   n/a   n/a
same, overflow let through            detail route +0.455   0.000    +0.097   29 edges   0     581,717
``pin-strips``, rows beside all pins  global route -0.262   -0.483   +0.369   0          n/a   545,190
same, stitched, wires on tracks       global route n/a      n/a      n/a      159 edges  n/a   545,508
``eco-electrical``, not taken         sign-off     -0.229   -0.267   +0.025   n/a        n/a   n/a
``first-signoff``, clean make signoff sign-off     -0.182   -0.206   +0.026   0          2     556,865
``misses-closed``, second whole run   sign-off     +0.208   0.000    +0.024   2,082 trk  0     552,328
same, third run, ECO limits step      sign-off     +0.211   0.000    +0.024   2,082 trk  0     552,476
``final-signoff``, whole run          sign-off     +0.436   0.000    +0.013   1,673 trk  0     560,616
``slew-eco``, whole run               sign-off     +0.417   0.000    +0.013   1,142 trk  0     560,698
``clean-signoff``, clean make signoff sign-off     +0.417   0.000    +0.013   1,142 trk  0     560,698
same, at ``a60d205``                  sign-off     +0.417   0.000    +0.013   1,142 trk  0     560,698
same, at ``77b4c56``, new machine     sign-off     +0.417   0.000    +0.013   1,142 trk  0     560,698
``clock-insertion``, root change      detail route n/a      n/a      n/a      n/a        n/a   n/a
``clean-signoff``, at ``4adaa62``     sign-off     +0.562   0.000    +0.022   1,197 trk  0     554,629
same, muxes held (``a613644``)        sign-off     +0.434   0.000    -0.001   1,150 trk  0     556,638
``clock-insertion``, gate copies 16   sign-off     +0.346   0.000    +0.059   n/a        0     562,860
same, gate copies of 10               sign-off     +0.405   0.000    +0.014   n/a        0     569,460
``clean-signoff``, at ``a7c679e``     sign-off     +0.360   0.000    +0.069   897 trk    0     571,967
same, at ``eeddfbf``, FIC case        sign-off     +0.360   0.000    +0.069   897 trk    0     571,967
``grid-current``, 3.2 um in floorplan sign-off     +0.098   0.000    +0.003   n/a        0     570,580
same, widened at finish, probe        sign-off     +0.372   0.000    +0.067   897 trk    0     571,967
``clean-signoff``, at ``aad7471``     sign-off     +0.372   0.000    +0.067   897 trk    0     571,967
same, at ``d6b437e``, FIC symbol 3    sign-off     +0.372   0.000    +0.067   897 trk    0     571,967
same, at ``7c2bf04``, symbol 76 gap   sign-off     +0.372   0.000    +0.067   897 trk    0     571,967
same, at ``a47821c``, signal current  sign-off     +0.372   0.000    +0.067   897 trk    0     571,967
same, at ``1df7236``, burst after 76  sign-off     +0.372   0.000    +0.067   897 trk    0     571,967
same, at ``98e3f12``, early reference sign-off     +0.372   0.000    +0.067   897 trk    0     571,967
``floorplan-channels``, taken trial   detail route +0.406   0.000    +0.100   36 trk     0     n/a
``clean-signoff``, at ``07c8437``     sign-off     +0.520   0.000    -0.021   54 trk     0     574,178
same, at ``3ef34a3``, last hold pass  sign-off     +0.520   0.000    +0.046   55 trk     0     574,182
same, at ``2ab7525``, final commit    sign-off     +0.520   0.000    +0.046   55 trk     0     574,182
same, at ``d16a276``, die-area goal   sign-off     +0.520   0.000    +0.046   55 trk     0     574,182
same, at ``4914728``, frame stall     sign-off     +0.520   0.000    +0.046   55 trk     0     574,182
release 1.0, ``make release``         sign-off     +0.520   0.000    +0.046   55 trk     0     574,182
``power-recovery``, gated store       sign-off     +0.589   0.000    +0.068   n/a        n/a   578,073
same, no placement buffers            sign-off     +0.621   0.000    +0.040   n/a        0     552,566
same, read clocks after the tree      sign-off     +0.431   0.000    +0.033   n/a        0     551,430
same, gate copies for clock slew      sign-off     +0.616   0.000    +0.038   n/a        n/a   552,773
release 1.1, ``make release``         sign-off     +0.616   0.000    +0.038   n/a        0     552,773
``owed-counts``, free placement       global route n/a      n/a      n/a      91 edges   n/a   n/a
same, lane region over the slot       final        -0.135   -0.260   +0.101   n/a        n/a   n/a
same, sized region, tree repair       sign-off     +0.435   0.000    +0.043   n/a        0     574,606
same, repair on global routes         sign-off     +0.438   0.000    +0.048   n/a        0     550,998
same, density step                    sign-off     +0.454   0.000    +0.049   n/a        0     551,069
same, clock cells held                sign-off     +0.434   0.000    +0.038   n/a        0     552,251
===================================== ============ ======== ======== ======== ========== ===== ==========

The ``power-recovery`` rows are runs of the flow in work trees on eight
threads, judged by the sign-off command (``power-recovery.rst``). The
first and last judged only some checks, and their overflow was not kept.
The ``owed-counts`` rows are runs of the flow in the main tree on eight
threads (``owed-counts.rst``). The first stopped at global route, the
second gives the flow's final report at ss and ff, and the last four the
sign-off's figures, the last three from ``make signoff`` at ``a1cdc65``,
``ccd88b7`` and ``31ee4b0``.
WNS and TNS are those of clk_core, the clock with the least slack. In the
``eco-electrical``, ``first-signoff``, ``misses-closed``,
``final-signoff``, ``slew-eco`` and ``clean-signoff`` rows and the rows
below them they are the sign-off's worst setup over both modes
and all corners (in the first two from ``scan_in[5]`` to the head of scan
chain 5), and hold is its worst hold. Elsewhere hold is the worst over all
clocks. The synthesis figure is the synthesis estimate. The
``clock-insertion`` row is the root change of ``21ec805`` on the placement
of ``77b4c56``, routed to the end of the flow, and was judged by the clock
report alone (clk_core 3.275 to 3.628 ns). The two gate-copy rows are whole
runs of the flow in a work tree, before commit ``7e7f9e7``; their overflow
was not kept.
The routed rows are the router's timing on its own extraction, setup at
ss_100C_1v60 with the maximum RC rules and hold at ff_n40C_1v95 with the
minimum ones, with propagated clocks. Their DRC count is the router's, and
overflow is that of the last global route, in gcell edges or, where marked
trk, in tracks as the router gave it after its incremental repair.
Those tracks are counted against the planned capacity, which keeps back
20% of met1 and 15% of met2. We routed the repaired netlist of the clean
run of ``a7c679e`` (its ``route/global.odb``) again from scratch, in a
session of its own outside the flow. Without the rule that keeps wires on
tracks, it left 140 tracks on 128 gcell edges over the planned capacity,
all of them with free tracks, and none at the full capacity of every
layer. With the rule, as the flow routes, it left 1 track on 1 gcell edge
at full capacity. The flow does not use such a route. Run in the flow's
own session after the incremental repair, a fresh route on tracks at full
capacity stopped on congestion, with 2 gcell edges short of free tracks,
so the flow keeps the incremental routes and lets detailed routing
decide, which ends with no violation.
On the database after the tree of the clean run of ``7c2bf04``, the flow's
first global route exceeded the planned capacity by 774 tracks on 508
gcell edges, all with free tracks, and a route at full capacity left 1
track on 1 gcell edge. After the flow's repairs, in a session of its own
that repeated the route stage up to the incremental route, a fresh route
exceeded the planned capacity by 951 tracks on 570 gcell edges and the
full capacity by 1 track on each of 2 gcell edges. Nearly all of the
excess is vertical, in the channels beside the middle row of SRAMs, and
the 2 edges lie at the south mouth of the central channel, at (1470, 538)
and (1518, 538) um, beside the SRAM of deinterleaver bank 2. Cells cover
13% to 29% of the area of those channels, halos included, so we took the
wires that pass between the rows of SRAMs to take most of the tracks. A
later look at the nets on the overfull edges of the central channel
(``floorplan-channels.rst``) found 410 of 570 with every pin inside the
band of the middle row, so the cells in the channel strips made most of
the demand. With 80 um channels and partial blockages over those strips
during placement (commit ``3ef34a3``), the first global route exceeds the
planned capacity by 130 tracks on 79 gcell edges and the last by 36 tracks
on 29 edges, all with free tracks, and the routing stage now stops on any
gcell edge without a free track.

Records:

- ``synthesis-first.rst``: the first synthesis at full size and its cell count.
- ``placement-central-channel.rst``: global-route overflow in the central
  channel, a soft-blockage attempt, and the 80 um central channel.
- ``floorplan-channels.rst``: the excess over the planned routing capacity
  and the final utilization and bin density of the 60/80/60 um floorplan,
  the trials, and the 80 um channels with partial blockages that replaced
  it.
- ``equivalence-resets.rst``: the equivalence check of the placed netlist,
  without and with the resets named.
- ``checks-bad-input.rst``: the floorplan check and the flow's constraint
  checks seen to fail on bad inputs.
- ``backend-first.rst``: the clock-tree settings, the routing failures at the
  central channel crossing, the post-route repair, the shift-mode ECO and the
  first two sign-off runs.
- ``scan-order.rst``: the scan chains dealt by location and ordered as
  tours, against the serpentine order, with their global routes.
- ``pin-strips.rst``: strips of rows between the macro grid and the core
  edge for the SRAM pins that face out, and the scan chains ending on core
  flops.
- ``eco-electrical.rst``: a functional-mode slew, capacitance and setup
  repair on the routed block, tried and not taken.
- ``first-signoff.rst``: the first ``make signoff`` from a clean
  checkout, its verdict and every miss.
- ``misses-closed.rst``: the causes of those misses, the changes that
  closed them, the second whole run and the ECO variants for the last slew
  faults.
- ``final-signoff.rst``: the whole sign-off of the mended layout, its
  verdict and what stays open.
- ``slew-eco.rst``: the net-by-net slew repair of the ECO, which closed
  the last 10 slew pins, and the whole run of its layout.
- ``clock-insertion.rst``: tree-builder settings, copies of the clock
  gates and trees built by hand, the root change, and the tree of the last
  placement, for the clk_core insertion, why none reached 3.5 ns, and the
  gate copies and held clock muxes that closed it.
- ``grid-current.rst``: the average current of the supply grid, the
  single-cut via4 at the west SRAM rings, a wider grid in the floorplan that
  moved the placement, and the straps widened on the routed database.
- ``signal-current.rst``: the RMS and average current of every signal and
  clock net, bounded from its capacitance and edge, against the technology
  LEF's limits.
- ``clean-signoff.rst``: the release run of ``a096340`` (``make release``
  from a clean checkout), its verdict and every check's line, and a table
  of the earlier clean runs with the one miss that no other record holds.
- ``power-recovery.rst``: the workload's power of release 1.0 and 1.1 by
  kind and by unit, the changes of release 1.1 with their causes,
  estimates and sign-off figures, and what was tried and not taken.
- ``owed-counts.rst``: the owed counts, the diagnostic read at a core
  reset, the synchronous clears and the macro read capture check, the bench
  cases that fail on release 1.1, the placements and repairs that the new
  RTL needed, and the bin density left open.
- ``bench-history.rst``: the testbench's run time and instruction count as
  its cases were added, and the coverage and mutant figures over time.
- ``rtl-freeze.rst``: the RTL freeze and the outline figures.
- ``signoff.csv``: the main figures that the sign-off's record check
  compares with, written by ``signoff run signoff/cdec.toml --record``
  (with ``--only size,placement,routing,slack,electrical,bench,sdc,``
  ``exceptions,constrained,crossings,clocks,corners,parasitics,power``),
  for the layout of ``31ee4b0``, in the main tree, after that layout's
  sign-off run, whose record check had passed against the figures of the
  layout of ``117f4e8``.
- ``num-acs.rst``: the cell counts at each value of ``NUM_ACS``.
- ``worst-paths.rst``: the worst setup and hold path of each path class on
  the final layout of the release run, taken by ``make worst-paths``, with the
  slack of the ACS loop, of each port group and the exceptions on the lane
  capture paths.

``placed.png`` and ``routed.png`` are the placed and the final block of
``117f4e8``, drawn by ``make picture`` and ``make picture-routed``.

Stage times
-----------

On 8 threads from an empty build folder: synthesis 18 s, floorplan with scan
swap and power grid 2 s, placement with repair and global route 38 s,
equivalence about 35 s, the sign-off early run about 1.5 min, the floorplan
check 6 s and the picture 7 s. From the placement on, the clock trees take
about 1.5 to 2 min, routing with its repairs 3 to 4 min, the shift-mode ECO
0.5 to 2 min, and the final database with the GDS 25 to 40 s. The release
run (``make release``, commit ``a096340``) took 25.8 min from a clean
clone, the sign-off command's longest checks being the RTL comparison
(19.4 min), mutants and DRC (19.1 min each) with eight jobs, and the views
with their standalone check and the worst paths about 3 min. The release run
of 1.1 (``374168c``) took 51 min, of which the drop at 4 mW a macro took
10 min, since it runs the workload again for its activity. ``.ci/run``
from a clean clone took 5.6 min at ``6d7db17`` and 11.0 min at ``19a323c``,
with the machine otherwise idle. Earlier machines were
slower (``bench-history.rst``).

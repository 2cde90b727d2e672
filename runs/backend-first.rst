First clock trees, routes and sign-off runs
===========================================

These runs took the placed block (before scan stitching, which did not yet
route) through the clock trees, global and detailed routing, the shift-mode
ECO and the GDS, and then through the whole sign-off run. They settled the
settings of ``flow/cts.tcl``, ``flow/route.tcl`` and ``flow/eco.tcl``. All
ran on 8 threads. Clock figures are from the project's clock report on the
routed block, extracted with the slow corner's maximum RC rules.

Clock trees
-----------

The first tree, built with the cells that the tree builder picks by itself,
reached 4.19 to 4.38 ns at ``clk_core``'s registers at the slow corner
(tree builder's figure, placement parasitics). The limit is 3.5 ns. On the
same placement we then tried one setting at a time:

=========================================== ===================== =============
Setting                                     Insertion (ns)        Slew at sinks
=========================================== ===================== =============
builder's own cells, leaf clusters of 24    4.19 to 4.38          198 ps
clkbuf/clkinv 4, 8 and 16 only              3.57 to 3.80          165 ps
same, buffers at most 350 um apart          4.65 to 4.97          165 ps
same, non-default rule on every level       3.69 to 3.89          190 ps
same, copies of the clock gates             4.31 to 4.51          198 ps
=========================================== ===================== =============

On the next placement of the same netlist:

=========================================== ===================== =============
Setting                                     Insertion (ns)        Slew at sinks
=========================================== ===================== =============
strong cells, leaf clusters of 24           3.92 to 4.12          168 ps
strong cells, leaf clusters of 40           3.70 to 3.87          204 ps
strong cells, leaf clusters of 48           3.88 to 4.09          238 ps
strong cells, leaf clusters of 64           3.49 to 3.75          307 ps
strong cells, clusters of 40, no gate copy  3.52 to 3.71          204 ps
=========================================== ===================== =============

The builder's results move by about 0.2 ns between similar settings, so
only the large steps are trusted. We keep the strong cells and clusters of
40. Clusters of 64 would give 0.3 ns of slew at the registers, near the
typical corner's 150 ps limit. The builder also copied the ``clk_core``
mux, which put a clock buffer and two inverters (0.58 ns) between the pin
and the copies, so it now makes no copies.

The tree itself is deep: about 1.1 ns from the pin through the mux, four
levels to the clock gates (1.4 ns), the gate (0.37 ns) and three levels
below it (1.0 ns). On the routed block ``clk_core`` reads:

============================= ======== ======== ======
Figure (slow corner)          Min (ns) Max (ns) Limit
============================= ======== ======== ======
clk_core insertion            3.618    3.956    3.5
clk_core skew                          0.338    0.7
clk_fa insertion              2.360    2.448    3.0
clk_fb insertion              2.057    2.358    3.0
============================= ======== ======== ======

The insertion still misses by 0.46 ns in that run and stands in
``signoff/pending``. The core mux sits where placement put it, about
800 um from the ``clk_core`` pin behind a buffer of its own. Moving each
clock mux to its pin took 0.16 ns off the tree builder's figure on the
stitched placement (3.78 to 4.05 ns against 3.99 to 4.21 ns), but in that
one run setup repair after the tree left a demapper path at -1.226 ns, so
the move is not in the flow yet.

clk_cfg and the lane capture flops
----------------------------------

``clk_cfg`` has a small tree and reached its registers 1.8 to 2.0 ns ahead
of ``clk_core`` at the crossing registers. The clock-tree stage now puts
``clkbuf_2`` and ``clkbuf_1`` cells after the ``clk_cfg`` mux until the
mean capture latencies at the crossings differ by less than 0.15 ns at the
slow corner. In the first sign-off run the builder had copied that mux, the
chain sat behind one copy only, and the AXI port registers were 1.66 ns
apart (``port_skew/func/ss_100C_1v60/clk_cfg``). With one mux the routed
offset is +0.237 ns (``clk_cfg`` later) and the worst crossing path skew
-0.300 ns.

The capture flops sit at the lane pins, so their data arrived about 1.9 ns
ahead of the lane clock. The stage puts ``dlygate4sd3_1``,
``clkdlybuf4s50_1`` and ``clkbuf_1`` cells in front of each D pin until the
midpoint of clock minus data is within 0.25 ns of +0.2 ns at the slow
corner. The first version aimed with the late clock and early data only and
came out at +0.52 ns mean. Routed:

====== ============= ============ =============
Lane   Slow mean     Slow worst   Fast worst
====== ============= ============ =============
A      +0.153 ns     +0.352 ns    +0.172 ns
B      +0.186 ns     +0.400 ns    +0.188 ns
====== ============= ============ =============

Routing
-------

Heavier layer adjustments (0.45, 0.35, 0.15 and 0.1 on met1 to met4) left
2,136 gcell edges over the planned capacity, and the router then
drew upper-layer wires off the tracks. With 0.2 on met1, 0.15 on met2 and
the on-track global route the first global route is clean. Three failures
followed, all at the second global route after the timing repairs, at the
central channel crossing near (1518, 911) um:

- met3 and met4 cut by 5%: 608 nets had to cross the middle macro row on
  581 tracks,
- a hold margin of 0.12 ns: over 500 hold buffers,
- a hold margin of 0.05 ns: still 955 hold buffers for 59 endpoints, because
  the repair also pads endpoints that already meet the margin.

Hold repair now pads only the endpoints that miss (the hold repair hook),
65 buffers in place of 955, and the repairs run inside an incremental
global route, which ended clean. Detailed routing takes 47 s and ends with
no violations.

The first sign-off run showed 380 pins over the 0.75 ns slew limit at the
slow corner. Extraction found 38 nets with detours of over 300 um, up to
2.3 mm, all in the west and central channels between y = 500 and 1,120 um
(``_16044_``: 353 um of bounding box, 2,323 um of wire). The route stage now
ends with the router's repair on extracted wires, which took slew
misses from 46 to 3.

187 SRAM output pins stay over their 27.56 fF limit (up to 103 fF). They are
the ``dout1`` pins of the six macros whose top edge faces the die edge
(``CS0``, ``CS1``, ``DI0``, ``DI1`` in the north row at R0 or MY, ``CS4``
and ``SV`` in the south row at MX). No rows lie between those pins and the
die edge, so every wire runs along the macro to the nearest channel. This
needs a change of macro orientation in the floorplan and stands in
``signoff/pending``.

Shift mode
----------

The flow times the functional mode. In the first sign-off run shift mode
missed hold by 0.087 ns at 14 endpoints (configuration to core registers)
and by 0.056 ns at 23 AXI outputs. ``flow/eco.tcl`` reads the routed
database with the shift constraints alone and repairs hold on the routed
wires. The first try left ``::clock_tree_built`` unset, so the port delays
counted from an ideal clock and 671 endpoints showed up to -3.8 ns; its 583
hold buffers took functional setup to -5.66 ns. With the flag set, 209 hold
buffers brought shift hold to +0.051 ns at the fast corner and functional
setup stayed at +0.278 ns. Letting the same rounds repair slew undid them
and left hold at -0.23 ns, so they repair hold only, and 27 slew misses
remain on the hold buffers' wires.

Figures
-------

=================================== ============ ============
Figure                              First run    Second run
=================================== ============ ============
clk_core setup WNS, ss, extracted   +0.238 ns    +0.278 ns
hold WNS, ff, extracted             +0.046 ns    +0.101 ns
Router violations                   0            0
Slew misses at ss (sign-off)        380          181
Capacitance misses at ss            187          185
Shift hold WNS (sign-off)           -0.087 ns    -0.021 ns
=================================== ============ ============

Sign-off of the second run
--------------------------

The whole run took 41 minutes, 16 of them in DRC. Its last line::

   SIGNOFF FAIL cdec (not signed off): 22 passed; failed: mutants, rtl,
   structure, crossings, drc, slack, electrical, record

LVS, routing, antenna, grid, IR drop (fed at the 212 strap ends), power,
equivalence, gate simulation, clocks and placement pass. Functional timing
passes at every corner (setup slack +0.306 ns). The misses:

- ``drc``: one ``npc.2`` marker at (2241.66, 55.89) um, where a ``buf_1``
  added by the post-route repair abuts an ``and2_0``.
- ``slack``: shift-mode hold at ff_n40C_1v95, -0.021 ns at 7 endpoints
  (``u_regs.cfg_rejected[1]`` to ``u_regs.pending_rejected[1]``). The ECO
  aimed at +0.05 ns on the router's extraction, and now aims at 0.1 ns.
- ``electrical``: the 185 ``dout1`` pins above, 181 slew misses at ss (the
  scan-enable tree at ``u_carrier_store.u_read_gate``, 1.646 ns, and wires
  behind shift-mode hold buffers), and 62 ports with no buffer. The route
  stage now repairs the scan-enable tree and the clock-tree stage buffers
  every port, neither seen in sign-off yet.
- ``structure`` and ``crossings``: the scan ports and the shift-mode reset
  entry, which need the stitched chains.
- ``rtl``: reading the RTL did not finish in 15 minutes at patience 3.
- ``mutants``: 25 of 30 caught, 85% needed.

GDS
---

KLayout builds the GDS from the final DEF, the cell GDS of the PDK and the
SRAM's GDS, and copies the block's pin shapes from datatype 16 to 20. In the
first sign-off run LVS found the SRAM cell empty
(``gds/macros: 1 macros differ from their own GDS files``): the LEF/DEF
reader took the standard cells from their GDS but left the SRAM as its LEF
abstract. ``flow/gds.py`` now fills that cell from the SRAM's GDS, and the
result matches the PDK's cell shape for shape.

Stitched chains
---------------

With the chains stitched as short tours within each region (108.5 mm of
chain wire and 25.2 mm to the test pins), the first global route after the
tree ends 29 gcell edges short at the central channel crossing (1518,
911) um even with no layer cut, and 79 edges short with the cuts above, with
a second hot spot at (690, 911) um. The unstitched placement of the same
netlist routes clean, so the flow stops there. A scratch run that let the
global route through with that overflow routed in detail with 447, 130, 7
and then 0 violations, and after the repairs and the ECO reached:

=================================== ============
Figure                              Stitched
=================================== ============
Setup WNS, ss, maximum RC           +0.455 ns
Hold WNS, ff, minimum RC            +0.097 ns
Shift hold WNS, ff, minimum RC      +0.100 ns
Router violations                   0
Slew misses at ss (router)          8
Capacitance misses at ss (router)   181
=================================== ============

The overflow belongs to the placement at the two crossings, and the
routing stage keeps its rule of no overflow before detailed routing.

A whole sign-off run of that scratch block was started at the end of these
runs. By the time it reached timing, ``structure``, ``slack`` (42 of 42,
both modes, every corner), ``equiv``, ``antenna``, ``placement``,
``grid``, ``coverage`` and ``bench`` passed, and with the port buffers in
place ``port_buffers`` passed as well. ``electrical`` still failed: 184
``dout1`` pins over their capacitance limit and 284 pins over the slew
limit at ss (worst ``hold12172/A``, 2.022 ns, a hold buffer), where the
router's own extraction had counted 8. ``crossings`` failed on three chain
ends in the lane domains that drive ``scan_out``, and on the shift-mode
reset entry.

Not checked
-----------

- The scan chains were not stitched in these runs, so ``structure`` fails on
  the constant ``scan_out`` ports and the unread ``scan_in`` ports. The first
  stitched placement overflowed the middle macro row (1,055 gcell edges) and
  was not routed.
- The RTL of the depuncturer changed after the netlist of the second run was
  synthesized, so that run's equivalence and gate simulation compare against
  newer RTL.
- DRC was not finished in the first sign-off run, which was stopped for the
  second one.

Scan chains and test-mode simulations
=====================================

The stitch stage reads the placed block, orders every scan flop into eight
chains by location and connects them from ``scan_in[7:0]`` to
``scan_out[7:0]``. The die is walked in vertical strips of 20 um, west to
east and up and down in turn. Each lane starts a chain of its own, with its
13 falling-edge capture flops at the head. Lane A and the west half of the
core flops fill chains 0 to 3, lane B, the east half and the register file
chains 4 to 7. A lockup latch (``dlxtn``) clocked by the launching flop's
own clock stands wherever a chain passes from one tree to the next. No chain
ends on a synchronizer's first stage, and none feeds a lockup latch.

The run below is on the placement with ``NUM_ACS`` = 4 and 10,822 scan
flops, on 4 threads. The stage took 7 s, with the chain order, repair of the
new scan nets and legalization.

===== ====== ======= ============ ============== =========
Chain Flops  Lockups Falling head Trees          Wire (mm)
===== ====== ======= ============ ============== =========
0     1,353  0       13           clk_fa         16.2
1     1,353  1       0            clk_fa, core   32.8
2     1,353  0       0            clk_core       34.6
3     1,353  0       0            clk_core       33.5
4     1,353  0       13           clk_fb         16.2
5     1,353  1       0            clk_fb, core   24.1
6     1,352  0       0            clk_core       24.2
7     1,352  1       0            core, clk_cfg  25.3
===== ====== ======= ============ ============== =========

Wire is the Manhattan length between neighbours in a chain, before routing.
Repair added 282 buffers on 221 nets, most of them on the long runs
between the chain ends and the test pins at the south-east, and
legalization then moved nothing. The scan
enable keeps the tree that placement's repair built: 1,045 buffers and
inverters to 10,992 pins (flops and clock gates), 22 levels deep, widest
fanout 32.

Shift simulation
----------------

``make scan-sim`` runs the stitched netlist with the kit's cell models in
test mode, ``scan_en`` and the four reset pins high, on ``clk_scan`` at
40 ns. The tester drives ``scan_in`` 5 ns after each rising edge and samples
``scan_out`` 35 ns after it. Every chain carries its own pseudo-random
pattern. A chain must show the unknown start state until it has shifted its
own length and exactly the bit sent that many cycles earlier from then on,
so a chain one flop short or long fails. The delay is one cycle for each
rising-edge flop, and one less on chains 0 and 4, whose falling-edge head
samples ``scan_in`` half a cycle after it changes.

All eight chains passed, 1,553 cycles each. ``make signoff`` runs the same
simulation, and the four-state one, on the final netlist
(``SCAN_STAGE=finish``), since the clock trees, the hold buffers and the
ECOs change the scan paths after stitching. On the final netlists of
``98e3f12`` and ``3ef34a3`` every chain passed. The pattern passes through every
reset synchronizer flop, so a synchronizer that was not bypassed in test mode
would have cleared its domain in mid-shift and failed the run.

Four-state simulation
---------------------

``make xprop-sim`` starts the same netlist from X in functional mode, with
all four clocks running, holds the four reset pins low for 16 core cycles,
releases them and idles for 300 cycles. It then reads ``ID``, writes and
reads back ``CTRL``, reads an unmapped address (``SLVERR``) and idles again.
The control outputs (``os_valid``, ``os_last``, ``os_err``, ``os_fic``, the
five AXI ready and valid outputs, ``axi_bresp`` and ``axi_rresp``) are
checked at every falling ``clk_core`` edge from the fourth rising edge after
the reset pins fall. So the rule holds during reset too. No control output
was unknown at any of the 643 edges.

Equivalence
-----------

The stitched netlist without its scan outputs, which the stage writes as
``cdec_functional.v``, was proved equal to the RTL with ``scan_out`` taken
off the reference, ``scan_en`` held at 0 and the four resets named, in
26 s. A first attempt compared a reference of newer RTL with a netlist of
the older synthesis and used up its 30 minute budget without an answer, which
fails the target as it should.

Bad inputs
----------

===================================================== =============================================
Input                                                 Result
===================================================== =============================================
chain 3 cut at position 600 (its SCD tied to its Q)   shift fails: chain 3, 200 errors, ``scan_out`` stays X
chain 2 expected one cycle longer than its list       shift fails: chain 2, 117 errors
reset of the ``os_valid`` flop tied off               four-state fails: ``os_valid`` X at all 643 edges
===================================================== =============================================

Not checked
-----------

- Hold on the shift paths. The flow times functional mode only, where
  ``scan_en`` is 0, so the short flop-to-flop scan paths get no hold repair
  yet. The simulations run without delays.
- The order inside a chain. Two flops that trade places shift the same
  length, so the simulation cannot see it. The chain list is the reference
  for that.
- Crossings and slack in shift mode, which need the routed block.
- Capture. Only shift is simulated, and there is no pattern generation.

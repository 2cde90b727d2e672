Whole sign-off from a clean checkout
====================================

``make signoff THREADS=8`` ran in a fresh clone of commit ``99e39dd`` with
an empty build folder: synthesis, floorplan, placement, scan stitching,
clock trees, routing, the shift-mode hold ECO, the GDS, then the whole
sign-off run and the project's own checks. The flow took about 14 minutes
and the sign-off 47 (DRC 16 of them, on a loaded machine). The verdict was::

  SIGNOFF FAIL cdec (not signed off): 24 passed; failed: slack, electrical;
  open: rtl, drc, record; not applicable: lock, frozen, rebuilt, levels, faults

(``lock`` is not applicable only because the clone had no specification
folder beside it; CI has one. ``record`` was open because no figures had
been recorded; ``runs/signoff.csv`` was then written from this layout by a
``--record`` run of the figure-giving checks, so the next whole run
compares with it.) Two pending rows of earlier runs no longer
had anything under them (port buffers and shift-mode hold), which is part
of the two failures; ``signoff/pending`` now lists exactly what failed.

What passed
-----------

design, size, structure, bench (twelve runs), coverage, mutants (86.7% and
75.0%), gate simulation (24 runs), equivalence, crossings, placement,
macros, grid, routing (no router violation), antennas, parasitics, power,
IR drop, LVS, timing corners, clocks, SDC, constraints and exceptions.

================================== ================== =====================
Figure                             Value              Limit
================================== ================== =====================
Setup, func, ss_100C_1v60          -0.182 ns          0
Setup, func, tt / ff               +1.068 / +1.192 ns 0
Setup, shift, ss                   +5.195 ns          0
Hold, func, ff / ss                +0.076 / +0.377 ns 0
Hold, shift, ff                    +0.026 ns          0
Power, workload run                53.7 mW            none
SRAM power (all ten)               26.2 mW            4 mW each when active
Static IR drop                     0.19% (3.5 mV)     3%
Router violations                  0                  0
DRC markers                        2 (npc.2)          0
Synthesized cells                  34,307             68,000 ceiling
Placed cells (no fill, decap, tap) 46,682             about 34,000 estimate
Wire length                        2,504 mm           none
================================== ================== =====================

The IR drop feeds both supplies at the 212 met5 strap ends where the chip
grid meets the block. The macros' power is what their typical Liberty
charges, so power and drop are estimates.

The project's own checks after it:

- clock report at ss, maximum RC: clk_core insertion 4.086 to 4.577 ns
  (limit 3.5), skew 0.491 ns (limit 0.7); clk_fa 2.107 to 2.402 ns and
  clk_fb 2.185 to 2.401 ns (limit 3.0); the lane half-cycle path keeps
  5.43 and 5.84 ns beyond the 1.22 ns reserve; every target met at ff.
  The crossing check first failed at -6.418 ns because it counted the
  clk_cfg lockup latch as a crossing register (10.7 ns through its open
  phase). The report now leaves lockup latches out, and on the same block
  the worst crossing path reads -0.435 ns (limit 0.7) with the clk_cfg
  mean +0.327 ns from clk_core's at the crossings.
- capture skew: every capture flop of both lanes within +/-0.6 ns at ss and
  ff.
- scan shift simulation: all eight chains, 0 errors; four-state
  simulation: 643 edges, no unknown control output.
- floorplan check: every target met, utilization 45.3% by the plan's
  definition, densest 50 um bin 64.8%, five lockup latches.

What failed
-----------

::

  fail setup/func/ss_100C_1v60: -0.18223 ns (at least 0), scan_in[5] to
       u_lane_b.lane_req$_DFFE_PP1P_/SCD; 3 of 22772 endpoints miss
  fail capacitance/func/ss_100C_1v60: 182 pins over; worst
       u_deinterleaver.g_bank[0].u_bank.u_macro/dout1[0] 104.4 fF (at most 27.56)
  fail slew/shift/ss_100C_1v60: 335 pins over; worst hold12963/A 1.512 ns
  fail rule/npc.2: 2 markers at (719.52, 1206.19) and (720.44, 1211.60)

The register comparison (``rtl``) could not read the RTL. Its Yosys read,
run again by hand, grew to 14.5 GB in 18.5 minutes and was killed by the
kernel for want of memory. We have not found which construct makes it so
large; the Yosys read that the mutants check makes finishes.

``make views`` ran afterwards on the same layout and wrote the hand-off
views: LEF, netlist, DEF, GDS, the SDC, and Liberty and SPEF for ss, tt and
ff, each corner in a session of its own. Nothing reads them back yet: the
Liberty is not compared with the layout's own timing.

Whole sign-off of the mended layout
===================================

``make finish THREADS=8`` built the layout of commit ``402de7d`` (the same
as ``8b8615b`` for every flow input but one router option, which ran no
extra round). Then ``signoff run signoff/cdec.toml -j 8`` judged it, while
a ``--record`` run of the figure-giving checks wrote ``runs/signoff.csv``
beside it, and the project's own checks ran after it. The verdict was::

  SIGNOFF OPEN cdec (not signed off): 29 passed; open: electrical;
  not applicable: frozen, rebuilt, levels, faults

What passed
-----------

lock, design, size, structure, bench (twelve runs), coverage (98.8% of
lines, 98.2% of branches), mutants (86.7% and 75.0%), gate simulation (24
runs), equivalence, the RTL register comparison, crossings, placement,
macros, grid, routing (no router violation), antennas, parasitics, power,
IR drop, DRC, LVS, timing corners, slack in both modes at every corner,
clocks, SDC, constraints, exceptions, goals and the record of figures.
Electrical is open on its pending row only: capacitance and fanout pass,
and slew fails on 10 pins.

================================== ================== =====================
Figure                             Value              Limit
================================== ================== =====================
Setup, func, ss_100C_1v60          +0.436 ns          0
Setup, func, tt / ff               +1.049 / +1.180 ns 0
Setup, shift, ss                   +5.087 ns          0
Hold, func, ff / ss                +0.084 / +0.349 ns 0
Hold, shift, ff                    +0.013 ns          0
Power, workload run                54.0 mW            none
SRAM power (all ten)               26.1 mW            4 mW each when active
Static IR drop                     0.20% (3.5 mV)     3%
Router violations                  0                  0
DRC markers                        0                  0
Synthesized cells                  34,377             68,000 ceiling
Placed cells (no fill, decap, tap) 46,352             about 34,000 estimate
Wire length                        2,553 mm           none
================================== ================== =====================

The IR drop feeds both supplies at the 212 met5 strap ends where the chip
grid meets the block. The macros' power is what their typical Liberty
charges, so power and drop are estimates.

The project's own checks after it:

- clock report at ss, maximum RC: clk_core insertion 3.609 to 4.109 ns
  (mean 3.757, limit 3.5), skew 0.500 ns (limit 0.7); clk_fa 2.296 to
  2.477 ns and clk_fb 2.168 to 2.360 ns (limit 3.0); the clk_cfg mean
  +0.115 ns from clk_core's at the crossings, with a worst crossing path
  skew of -0.287 ns (limit 0.7); the lane half-cycle path keeps 5.78 and
  6.88 ns beyond the 1.22 ns reserve; every target met at ff.
- capture skew: every capture flop of both lanes within +/-0.6 ns at ss and
  ff.
- scan shift simulation: all eight chains, 0 errors; four-state
  simulation: 643 edges, no unknown control output.
- floorplan check: every target met, utilization 45.3% by the plan's
  definition, densest 50 um bin 64.5%, five lockup latches.

The scan simulations and the floorplan check ran on a rebuild of the
placement and the stitched netlist with 4 threads, which make started
because a router option had changed. A later rebuild with 8 threads gave
the same placement and stitched DEF, byte for byte.

What stays open
---------------

::

  fail slew/func/ss_100C_1v60: 10 pins over; worst load_slew12166/A
       1.291 ns (at most 0.75), load_slew12165/X 1.09 ns (at most 0.75)
  fail slew/func/tt_025C_1v80: 1 pins over; worst load_slew12166/A
       0.8261 ns (at most 0.75)

The same pins fail in ``shift``. The deinterleaver change moved the
placement, and on this layout the shift-mode hold ECO left functional setup
at -0.533 ns and 25 pins at a limit. The ECO's functional limits step
recovered setup (+0.210 ns) and brought the pins down to 16 in two rounds,
then took its third round back, which had made them 35. The worst net runs
from a buf_4 in the channel south of the middle macro row in the west
column to a buffer in the channel north of it, about 500 um apart. A
stronger driver on the few nets that sign-off lists, as a scripted ECO
step, is the next fix. It was not tried, because another whole run did not
fit the time left.

The clk_core insertion, 4.109 ns against the project's 3.5 ns, stays open.
On the layout before the deinterleaver change it was 3.758 ns
(``misses-closed.rst``).

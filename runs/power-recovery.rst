Power recovery
==============

Release 1.0 drew 58.75 mW in the sign-off's power check, which charges the
workload's activity at the typical corner. Most of it went into clocks, and
the largest single share into the five carrier-store macros, which were
clocked on every core edge while they did nothing. Release 1.1 had to bring
the figure to 47.0 mW or less with every limit of 1.0 held, and with the
cells and cell area no larger than in 1.0.

The tables below sum the power check's table of every instance
(``power/instances.tsv``) with ``scripts/power_groups.py``. The 1.0 column
comes from the flow rebuilt from tag ``release-1.0`` at eight threads and
the sign-off's power check alone, which gave 58.75 mW, the figure of the
1.0 release run. The 1.1 column comes from the sign-off run that wrote
``runs/signoff.csv`` on the layout of the release content in a work tree
(eight threads), and the release run repeated its figures
(``runs/README.rst``).

By kind
-------

=============================== ========= ======= ========= =======
Kind                            1.0 cells 1.0 mW  1.1 cells 1.1 mW
=============================== ========= ======= ========= =======
SRAM macros                     10        26.13   10        4.90
flip-flops and latches          10,827    14.10   10,827    13.50
clock buffers and inverters     2,645     9.92    1,823     9.13
clock gates                     1,143     4.72    1,241     5.00
data buffers and inverters      11,183    2.64    8,327     2.52
other logic                     21,191    1.23    21,268    1.29
total                                     58.75             36.35
=============================== ========= ======= ========= =======

The counts leave out fill, decap, taps and diodes, which draw nothing in
the check. The grouping differs slightly from the one that first described
the problem (latches and delay cells fall elsewhere), but both columns use
the same script.

By unit
-------

Registers, clock gates and macros carry their unit's name. Buffers, logic
and the clock trees do not, and are left out here.

================= ============= ============= ============= =============
Unit              1.0 macros mW 1.0 regs mW   1.1 macros mW 1.1 regs mW
================= ============= ============= ============= =============
carrier store     22.72         0.79          1.49          0.18
deinterleaver     1.93          4.42          1.92          4.43
Viterbi decoder   1.48          3.91          1.48          3.91
combiner          0             0.98          0             0.97
output stream     0             0.88          0             0.88
lanes A and B     0             1.14          0             1.14
demappers A and B 0             1.01          0             1.03
depuncturer       0             0.53          0             0.53
================= ============= ============= ============= =============

Changes
-------

Each change was judged first on ``make power-estimate``, which runs the
workload on the netlist after the clock tree and adds up the power with
placement parasitics. On release 1.0 it read 58.98 mW against 58.75 mW
signed off.

1. **Carrier-store macro clocks** (``b448263``). The macro's Liberty
   charges 13.81 pJ on every rising and falling edge of each port clock,
   selected or not, so each carrier-store macro drew 4.54 mW although two
   of the three I/Q banks are idle in every busy cycle and all five are
   idle between bursts. Each port now has a clock gate that opens in the
   cycles that access it, and the read port once more for its macro-edge
   register. The estimate fell to 36.83 mW, and the sign-off power check
   on that layout read 36.76 mW. The carrier store's macros now draw
   1.49 mW, and its registers 0.18 mW, since the wrapper's read registers
   share the gated clock. The stock placement then left 47,399 placed
   cells and 578,073 um2 of cell area, over the 47,022 and 574,182 of 1.0.

2. **Placement buffers** (``bbb5ca6``). The timing-driven placement kept
   the sizing and buffering of its own passes from 0.3 overflow on, about
   8,000 buffers more than the repair after placement needs. With none
   kept, the estimate read 36.40 mW, and the first whole sign-off run read
   36.17 mW with 43,531 placed cells and 552,566 um2. That run failed two
   checks, which the next two changes close.

3. **Scan clock balance** (``9f6712a``). With fewer buffers near the
   clock muxes, ``clk_scan`` reached the four trees 0.9 ns apart in shift,
   and sign-off's port skew in shift read 1.35 ns against its 1.2 ns. Clock
   delay cells at the scan input of each early mux bring the trees' input
   port registers within 0.25 ns of the latest, and the skew then read
   0.504 ns. No power effect is expected, since shift is not in the
   workload.

4. **Clock slew at the typical corner** (``e3d6557``). Sign-off's clock
   slew at tt failed at 150.23 ps against 150 ps on eight registers behind
   one clock-gate copy, whose leaf inverter drove 15 gate copies. The ECO
   now gives clock nets over 0.22 ns at ss a larger driver or the upper
   layers, and the check passed. The power moved from 36.17 to 36.28 mW.

5. **Macro read clocks** (``e992e50``, the clock-gate review's G7,
   ``doc/design_review.rst``). The layout clocked the macros' read
   registers up to 0.235 ns after the read clock pin at ss. Placed after
   the tree on placement estimates, one or two ``clkbuf_1`` in front of
   each read clock pin left one deinterleaver bank 0.027 ns late in the
   clock report, and that whole run read 36.24 mW (estimate 36.31 mW).
   The step now runs on the global routes, with one to three buffers a
   pin, and every macro comes 0.096 to 0.296 ns after its registers at ss.

6. **Clock gate copies for slew** (``951b631``). With the read clock
   buffers the layout moved a little, and sign-off failed again on the
   typical-corner clock slew (151.86 ps at the same eight registers) and
   on one SRAM output (27.75 fF against 27.56 fF). The gate of those
   registers read 0.18 ns at its clock pin and 0.30 ns at its registers at
   ss, so its own drive was the limit, and moving its net to the upper
   layers made it worse (0.299 ns). The ECO now copies each gate whose net
   stays over the aim, the copy taking the farther half of its registers
   (eleven gates), and the routed limits repair keeps a 10% capacitance
   margin. Sign-off then read 36.35 mW and setup +0.616 ns, since the worst
   demapper path captures behind one of the copied gates.

Results
-------

The release run ended with every sign-off check passed and the goals
met:

============================ ================ ========== ==========
Figure                       Goal             1.0        1.1
============================ ================ ========== ==========
``power_mw``                 47.0 at most     58.75      36.35
``placed_cells``             47,022 at most   47,022     43,536
``cell_area_um2``            574,182 at most  574,182    552,773
setup at ss, both modes      +0.40 ns         +0.520     +0.616
hold at every corner         0                +0.046     +0.038
============================ ================ ========== ==========

Tried and not taken
-------------------

- Placement keeping the timing-driven changes from 0.2 overflow on, in
  place of none, gave 45,982 cells after the tree against 44,568 with
  none, and was not taken.
- A first form of the clock slew repair counted the clock pins of the
  clock gates as well. It took 66 nets and upsized 48 leaf inverters, and
  the flow's setup at ss fell to +0.480 ns. The repair now leaves the gate
  pins to the gate's own clock net.
- The bench's own build with SAIF tracing would have given the estimate
  the sign-off's activity. It stopped with an internal error of the
  compiler (``tools/README.rst``), so the estimate runs the simulator on
  the netlist instead.

Not tried
---------

The goal was met after the first change with 10.2 mW to spare, so the
next shares were left as they are: registers that load rarely (the
deinterleaver's 4.42 mW and the Viterbi decoder's 3.91 mW of registers
outside their active cycles, the settings copies and the lane FIFO words)
and the clock trees (9.13 mW in 1,823 buffers and inverters and 5.00 mW in
1,241 gates and copies, set by the 3.5 ns insertion). Each would change the
RTL or the tree of units whose figures stand. The clock-gate review's G9,
a trailing edge for the write ports, was also left open.

The power figures rest on the macro's Liberty, whose flat charge per edge
the review found to overstate what a deselected edge costs in silicon
(G8), so the saving on silicon may be smaller than the check shows.

Whole sign-off from a clean checkout
====================================

``make signoff THREADS=8`` ran in a fresh clone of commit ``4adaa62``
with an empty build folder, beside the folder that holds the
specification's locked limits, so that the lock check applies. It rebuilt
the block from the RTL to the GDS, ran ``signoff run signoff/cdec.toml -j 8``
with every check in both modes at the three corners, and then the
project's own clock, capture-skew, scan and floorplan checks. It took
25 min on this machine. Later commits change only records, and the commits
that held the clock muxes at their pins were taken back, so ``flow/`` and
``rtl/`` at ``ac4c79c`` are those of ``4adaa62``. The verdict was::

  SIGNOFF PASS cdec: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check of the sign-off command passed, and ``signoff/pending`` holds
no row for it. ``make signoff`` still ends with an error, because the
project's clock report fails the clk_core insertion target (below).

================================== ================== =====================
Figure                             Value              Limit
================================== ================== =====================
Setup, func, ss_100C_1v60          +0.562 ns          0
Setup, func, tt / ff               +1.066 / +1.185 ns 0
Setup, shift, ss                   +5.111 ns          0
Hold, func, ff / ss                +0.079 / +0.408 ns 0
Hold, shift, ff                    +0.022 ns          0
Pins over the slew limit           0                  0
Power, workload run                53.7 mW            none
SRAM power (all ten)               26.1 mW            4 mW each when active
Static IR drop                     0.18% (3.3 mV)     3%
Router violations                  0                  0
DRC markers                        0                  0
Synthesized cells                  34,524             68,000 ceiling
Placed cells (no fill, decap, tap) 46,221             about 34,000 estimate
Wire length                        2,549 mm           none
Coverage, lines / branches         99.0% / 98.5%      90% / 90%
Mutants, all / control             29/30 / 18/20      85% / 70%
Bench, sum of the twelve runs      32.4 s             about 40 s
================================== ================== =====================

The mutant survivors are the same three of the five that
``doc/verification.rst`` lists as changing nothing at the ports. The bench
figure is the sum of the twelve runs' simulation times in this run, with
the other checks beside it.

The checks of the sign-off command, from its log::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 4 s
  PASS  size         2 of 2 items passed, 9 s
  PASS  structure    7 of 7 items passed, 27 s
  PASS  equiv        6 of 6 items passed, 108 s
  PASS  bench        18 of 18 items passed, 113 s
  PASS  antenna      1 of 1 items passed, 115 s
  PASS  crossings    9 of 9 items passed, 116 s
  PASS  grid         7 of 7 items passed, 126 s
  PASS  placement    4 of 4 items passed, 126 s
  PASS  coverage     3 of 3 items passed, 135 s
  PASS  parasitics   3 of 3 items passed, 197 s
  PASS  electrical   19 of 19 items passed, 198 s
  PASS  slack        42 of 42 items passed, 202 s
  PASS  corners      12 of 12 items passed, 205 s
  PASS  macros       7 of 7 items passed, 272 s
  PASS  routing      6 of 6 items passed, 389 s
  PASS  power        6 of 6 items passed, 420 s
  PASS  constrained  19 of 19 items passed, 438 s
  PASS  clocks       19 of 19 items passed, 438 s
  PASS  exceptions   3 of 3 items passed, 438 s
  PASS  sdc          25 of 25 items passed, 438 s
  PASS  ir           2 of 2 items passed, 509 s
  PASS  rtl          6 of 6 items passed, 764 s
  PASS  gatesim      24 of 24 items passed, 765 s
  PASS  lvs          10 of 10 items passed, 781 s
  PASS  mutants      2 of 2 items passed, 924 s
  PASS  drc          3 of 3 items passed, 1171 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS cdec: 30 passed; not applicable: frozen, rebuilt, levels, faults

The clock report at ss, from ``build/clocks/finish/clock_report_slow.txt``::

  CLK_CORE TREE

  sinks        6867 (6847 register, 20 macro clock pins)
  insertion    min 3.807  mean 3.960  max 4.174 ns  (limit 3.50)
  skew         0.367 ns  (limit 0.70)
  earliest     3.807 u_regs.lane_enable_b$_DFF_PP0_/CLK
  latest       4.174 u_combiner.g_carrier_slot[7].value[12]$_DFF_P_/CLK

The project's own checks after it:

- clock report at ss, maximum RC: clk_core insertion 3.807 to 4.174 ns
  (mean 3.960, limit 3.5), skew 0.367 ns (limit 0.7); clk_fa 2.151 to
  2.321 ns and clk_fb 2.209 to 2.406 ns (limit 3.0); the clk_cfg mean
  +0.102 ns from clk_core's at the crossings, worst crossing path skew
  +0.206 ns (limit 0.7); the lane half-cycle path keeps 5.73 and 6.51 ns
  beyond the 1.22 ns reserve. At ff every clock target is met (clk_core
  1.351 to 1.487 ns).
- capture skew: every capture flop of both lanes within +/-0.6 ns at ss and
  ff.
- scan shift simulation: all eight chains, 0 errors; four-state
  simulation: 643 edges, no unknown control output.
- floorplan check: every target met, utilization 45.5% by the plan's
  definition, densest 50 um bin 65.0%, five lockup latches.

``make views`` then built the hand-off views from this layout in the same
clone: the GDS, the LEF abstract, the routed netlist and DEF, the
constraints of both modes, and the SPEF and Liberty view at each of
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, each corner in a session of
its own. The clock-to-output of ``os_valid`` reads 5.35, 2.86 and 1.86 ns
in the three views at the smallest load, so no view took another corner's
delays.

The same command on a clean clone of ``5526d81`` and ``a613644``, with the
clock muxes held at their pins, ended SIGNOFF FAIL on slack (shift-mode
hold at ff missed by 0.001 ns) and read clk_core insertion 3.910 to
4.480 ns, so that change was taken back (``clock-insertion.rst``). The
first of those two stopped in the clock-tree stage on a placement check
before it reached sign-off.

Runs of the previous layout
---------------------------

On this machine, which replaced the one of the earlier runs, ``make
signoff`` from a clean clone of ``77b4c56`` gave the verdict and every
figure of the run of ``a60d205`` below, to the last digit that the
report gives (setup +0.417 ns, hold +0.013 ns, 54.0 mW, clk_core 3.609 to
3.972 ns), in 27.5 min. The flow is deterministic at a fixed thread count
across the two machines.

On the earlier machine, ``make signoff THREADS=8`` ran in the same way in
a fresh clone of commit ``a60d205``. It took 50 min. The DEF was the same,
byte for byte, as that of the earlier whole run of commit ``98dd378`` below
and of ``slew-eco.rst``. The verdict was::

  SIGNOFF PASS cdec: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check of the sign-off command passed, and ``signoff/pending`` holds
no row for it. ``make signoff`` still ends with an error, because the
project's clock report fails the clk_core insertion target (3.972 ns).

================================== ================== =====================
Figure                             Value              Limit
================================== ================== =====================
Setup, func, ss_100C_1v60          +0.417 ns          0
Setup, func, tt / ff               +1.049 / +1.180 ns 0
Setup, shift, ss                   +5.085 ns          0
Hold, func, ff / ss                +0.084 / +0.352 ns 0
Hold, shift, ff                    +0.013 ns          0
Pins over the slew limit           0                  0
Power, workload run                54.0 mW            none
SRAM power (all ten)               26.1 mW            4 mW each when active
Static IR drop                     0.20% (3.5 mV)     3%
Router violations                  0                  0
DRC markers                        0                  0
Synthesized cells                  34,377             68,000 ceiling
Placed cells (no fill, decap, tap) 46,358             about 34,000 estimate
Wire length                        2,550 mm           none
Coverage, lines / branches         98.8% / 98.2%      90% / 90%
Mutants, all / control             29/30 / 18/20      85% / 70%
Bench, sum of the twelve runs      48 s (38.2 s idle) about 40 s
================================== ================== =====================

The mutant survivors are three of the five that ``doc/verification.rst``
lists as changing nothing at the ports. The bench check sums the twelve
runs while the other checks run beside it. Alone on the idle machine it
gave a median of 38.2 s over five checks (``doc/verification.rst``).

Earlier runs of the previous layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole run of commit ``98dd378`` gave the same verdict and the same
figures, with 28 of 30 mutants and 17 of 20 in control logic and 49 s for
the bench. Commit ``e215bd1`` adds chosen sign errors to the ``fic_crc``
case, for the start-metric mutant. Nothing that the layout reads changed, so the checks
that read the bench ran again in the same clone on the same build::

  signoff run signoff/cdec.toml --only lock,design,bench,coverage,mutants,gatesim,power,ir,record -j 8

All nine passed (SIGNOFF PARTIAL, 9 passed). Mutants rose to 29 of 30
(96.7%) and stayed at 17 of 20 in control logic; coverage, power (54.0 mW)
and IR drop (0.20%) did not move, and the bench took 54 s.

Commit ``ba222e3`` adds a lane pause in mid-burst to ``lane_faults``, for
the stall-flag mutant. The checks that read it ran again in the same clone::

  signoff run signoff/cdec.toml --only lock,design,bench,coverage,mutants,gatesim -j 8

All six passed (SIGNOFF PARTIAL, 6 passed). Mutants rose to 18 of 20 in
control logic (90%) and stayed at 29 of 30 (96.7%), coverage stayed at
98.8% of lines and 98.2% of branches, and gate simulation passed all 24
runs. The bench check read 46 s with the other checks beside it, and a
median of 38.2 s in five checks of design and bench alone on the idle
machine (``doc/verification.rst``).

``make views`` then built the hand-off views from this layout, in the
clone of the ``98dd378`` run at commit ``5fce4e7``, and again at ``debcf3f``,
which adds both modes' constraints: the GDS, the LEF abstract, the routed
netlist and DEF, the constraints, and the SPEF and Liberty view at each of
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, each corner in a session of
its own. The clock-to-output of ``os_valid`` reads 5.09, 2.71 and 1.78 ns
in the three views at the smallest load, so no view took another
corner's delays.

What stays open
---------------

- clk_core insertion, 4.174 ns against the specification's 3.5 ns at ss
  (``clock-insertion.rst``). Three different approaches missed it, the
  root change brought the previous layout to 3.628 ns, and the last RTL
  change moved the placement to a tree 0.55 ns later. It stays in
  ``signoff/pending`` with this figure as the project's own item, and the
  block is not signed off. Hand-off goes on from this layout.

Whole sign-off from a clean checkout
====================================

Final commit
------------

``make signoff THREADS=8`` in a fresh clone of ``4914728`` took 22 min
and ended with SIGNOFF PASS, 30 checks passed, and every project check
passed after it. Against ``d16a276`` it adds the whole-frame stall to
``overrun`` (``doc/verification.rst``) and changes records and notes. The
final DEF has the same SHA-256, coverage stays at 99.0% of lines and 98.5%
of branches, the mutants check catches 29 of 30 and 18 of 20 in control
logic with the same three survivors, and the bench summed 28.8 s with
nothing else running.

``make signoff THREADS=8`` in a fresh clone of ``d16a276`` took 20 min
and ended with SIGNOFF PASS, 30 checks passed. Against ``2ab7525`` it adds
the die-area goal (4,532,034 um2 against at most 4,532,100 um2, passed)
and moves the decap fill of two stages into one procedure. The final DEF
has the same SHA-256 as before, every project check passed after the run,
and the bench summed 32.1 s with nothing else running.

``make signoff THREADS=8`` in a fresh clone of ``2ab7525``, whose later
changes against ``3ef34a3`` move the synthesis-only clock margin into
``constraints/cdec_synth.sdc`` and add records and notes, took 21 min and
ended with SIGNOFF PASS, 30 checks passed and the record within its
figures. Every project check passed after it. The synthesized netlist and
the final DEF have the same SHA-256 as those of ``3ef34a3``, so every
figure below stands for both runs except the bench, whose twelve runs
summed 34.1 s here with nothing else running on the machine. ``make views``
in the same clone wrote Liberty views and a LEF abstract that are the same,
byte for byte, as those of ``3ef34a3``.

80 um channels
--------------

Commit ``07c8437`` widens the two outer channels to 80 um and adds the
partial blockages of placement (``floorplan-channels.rst``), and the
commits before it run the scan and four-state simulations on the final
netlist and the floorplan check on the final DEF, and write the supply
sources from the floorplan. Its clean ``make signoff THREADS=8`` took
23 min and ended with SIGNOFF FAIL, 28 checks passed, on two items:

.. code-block:: text

   hold/shift/ff_n40C_1v95: -0.021213 ns (at least 0), u_regs.cfg_scale[0]$_DFFE_PP_/Q to u_regs.pending_scale[0]$_DFF_PP0_/D; 1 of 23739 endpoints miss, by 0.02121 ns in all
   record core_area_um2 | 4.3418e+06, recorded as 4.2282e+06 (within 8.46e+04)

The record also differed on the die area and the wire length, since
``signoff.csv`` still held the figures of the old outline. The hold path
is a configuration crossing in shift mode, which the shift-mode hold rounds
had left at +0.162 ns in the flow's extraction. The functional limits
repair after them rebuffered its wire with two faster inverters and took
it to +0.035 ns, and sign-off's extraction reads about 0.06 ns less again.
Commit ``3ef34a3`` adds a last shift-mode hold pass after the limits repair
(``flow/eco_hold.tcl``), which mended that one end with 20 buffers and 16
resized cells. A larger margin in the first hold rounds was tried first in
a work tree: at 0.2 ns, 3,675 ends fell inside it, and the 3,448 hold
buffers overflowed the router and were taken back.

The clean ``make signoff THREADS=8`` of ``3ef34a3`` took 23 min. Every
check passed except the record, whose figures were then written from this
layout (``signoff.csv``, see ``README.rst``). Every project check passed
after it. The figures, against the layout of ``98e3f12``:

================================== ================== ==================
Figure                             ``98e3f12``        ``3ef34a3``
================================== ================== ==================
Die (um)                           2,973.4 x 1,485.1  3,013.0 x 1,504.2
Setup, func, ss_100C_1v60          +0.372 ns          +0.520 ns
Setup, func, tt / ff               +1.024 / +1.164 ns +1.099 / +1.204 ns
Setup, shift, ss_100C_1v60         +5.563 ns          +5.711 ns
Hold, func, ff_n40C_1v95           +0.097 ns          +0.087 ns
Hold, shift, ff_n40C_1v95          +0.067 ns          +0.046 ns
clk_core insertion at ss           2.831 to 3.219 ns  2.700 to 3.053 ns
clk_core skew at ss / ff           0.388 / 0.117 ns   0.353 / 0.145 ns
Lane insertion, max at ss          2.74 / 2.56 ns     2.76 / 2.65 ns
Lane half-cycle margin at ss       +5.57 / +6.40 ns   +5.73 / +5.79 ns
Capture skew, mean at ss           +0.213 / +0.236 ns +0.220 / +0.202 ns
Placed cells                       46,625             47,022
Cell area, sign-off figure         571,967 um2        574,182 um2
Utilization, final layout          49.6%              45.4%
Densest 50 um bin, final layout    86.2%              65.6%
Global route over planned capacity 774 / 936 tracks   130 / 36 tracks
Power, workload                    57.7 mW            58.7 mW
Clock power                        13.4 mW            14.4 mW
Static IR drop                     0.12% (2.2 mV)     0.12% (2.1 mV)
Worst via4, average-current limit  52.4%              50.3%
Worst signal wire, RMS limit       87.7%              90.7%
DRC markers, router violations     0, 0               0, 0
Bench, twelve runs                 26.3 s             40.0 s
================================== ================== ==================

The global-route row gives the excess over the planned capacity at the
first route and after repair, all with free tracks in the new layout. The
cell area is the sign-off's figure, and the floorplan check counts
596,148 um2 by the plan's rule (taps in, fill and decap out).
The bench time rose from 26.3 to 40.0 s. About 1.2 s of it is the lane B
reset in mid-burst that ``resets`` gained, and the rest is load, since the
bench shares the machine with the sign-off's other checks and, in these
runs, with trials in work trees. The worst signal wire is
``net3301``, a data net on met1 and met2 with 0.774 mA against the RMS
limit of a minimum-width wire, at the maximum RC rules. The worst clock
net reads 76.2% there.

``make views`` in the same clone wrote each corner's view in a session of
its own. The clock-to-output of ``os_valid`` reads 4.07, 2.21 and 1.47 ns at
ss, tt and ff at the smallest load. ``make picture-routed`` and
``make picture`` drew ``routed.png`` and ``placed.png`` of this layout.

Early phase reference
---------------------

Commit ``98e3f12`` adds an early phase reference to ``review_cases``
(``doc/verification.rst``), with the model's rule for a frame that ends
before symbol 76. Its clean ``make signoff THREADS=8`` took 19 min and
ended without an error, with SIGNOFF PASS and 30 checks passed, and every
project check passed after it. ``make views`` in the same clone wrote the
same Liberty views as the run of ``a47821c``. The final DEF was the same as
before, and every figure of the sign-off report was the same except the
bench, whose twelve runs summed 26.3 s, with ``review_cases`` at 9.4 s and
774,553 core cycles in its longest run. Coverage and mutant figures and
the three survivors did not change.

Burst after symbol 76
---------------------

Commit ``1df7236`` adds a burst without the phase-reference flag after
symbol 76 to ``review_cases`` (``doc/verification.rst``), with the model's
rule for it. Its clean ``make signoff THREADS=8`` took 17 min and ended
without an error, with SIGNOFF PASS and 30 checks passed, and every
project check passed after it. The final DEF and the views were the same
as those of ``a47821c``, and every figure of the sign-off report was the
same except the bench. The bench check summed 26.4 s for the twelve runs,
with ``review_cases`` at 9.1 s and 755,023 core cycles in its longest run.
Coverage stayed at 99.0% of lines and 98.5% of branches, and the mutants
check caught 29 of 30 and 18 of 20 in control logic, with the same three
survivors.

Signal current check
--------------------

Commit ``a47821c`` adds the signal current-density check
(``signal-current.rst``) to ``make signoff`` and changes nothing that the
layout is built from. Its clean ``make signoff THREADS=8`` took 19 min and
ended without an error. The final DEF had the same SHA-256 as that of the
run of ``7c2bf04`` below, every figure of the sign-off report was the
same except the bench sum (27.3 s), the verdict was again SIGNOFF PASS
with 30 checks passed, and the clock, capture-skew, scan, floorplan,
grid-current and signal-current checks passed. The signal check read
87.7% of the met2 RMS limit on ``net11106``, as in the work tree.
``make views`` in the same clone wrote each corner's timing view in a
session of its own, and the clock-to-output of ``os_valid`` again read
4.49, 2.44 and 1.61 ns at ss, tt and ff at the smallest load.

Symbol 76 gap
-------------

``make signoff THREADS=8`` ran in a fresh clone of commit ``7c2bf04``
with an empty build folder, beside the folder that holds the
specification's locked limits, so that the lock check applies. It rebuilt
the block from the RTL to the GDS, ran ``signoff run signoff/cdec.toml -j 8``
with every check in both modes at the three corners, and then the
project's own clock, capture-skew, scan, floorplan and grid-current checks.
It took 19 min on this machine and ended without an error. Since
``aad7471``, which widened the met5 supply straps to 3.2 um in the finish
stage and added the grid-current check (``grid-current.rst``), only
records, notes and two testbench cases have changed: the loss of FIC
symbol 3 in ``fic_crc`` and the silence after symbol 76 in
``review_cases`` (``doc/verification.rst``). The final DEF, the Liberty
views and the LEF abstract were the same, byte for byte, as those of the
clean runs of ``aad7471`` and ``d6b437e``, and the database after the
shift-mode ECO was the same as that of ``eeddfbf``, so every cell and
signal wire stands where it stood. Every figure below is the same in the
three runs except the bench sum, which read 31.3 s for ``aad7471`` and
25.2 s for ``d6b437e``. The verdict was::

  SIGNOFF PASS cdec: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check of the sign-off command passed, every target of the project's
clock report was met at both corners, and no item stands open, so the
project has no ``signoff/pending`` file.

================================== ================== =====================
Figure                             Value              Limit
================================== ================== =====================
Setup, func, ss_100C_1v60          +0.372 ns          0
Setup, func, tt / ff               +1.024 / +1.164 ns 0
Setup, shift, ss                   +5.563 ns          0
Hold, func, ff / ss                +0.097 / +0.442 ns 0
Hold, shift, ff                    +0.067 ns          0
Pins over the slew limit           0                  0
Power, workload run                57.7 mW            none
Clock power                        13.4 mW            none
SRAM power (all ten)               26.1 mW            4 mW each when active
Static IR drop                     0.12% (2.2 mV)     3%
Worst via4, share of its limit     52.4%              100%
Router violations                  0                  0
DRC markers                        0                  0
Synthesized cells                  34,524             68,000 ceiling
Placed cells (no fill, decap, tap) 46,625             about 34,000 estimate
Wire length                        2,571 mm           none
Coverage, lines / branches         99.0% / 98.5%      90% / 90%
Mutants, all / control             29/30 / 18/20      85% / 70%
Bench, sum of the twelve runs      27.1 s             about 40 s
================================== ================== =====================

The mutant survivors are the same three that
``doc/verification.rst`` lists as changing nothing at the ports. The bench
figure is the sum of the twelve runs' simulation times in this run, with
the other checks beside it. The silence after symbol 76 adds about 3.3 s
to ``review_cases`` alone, and ``bench-history.rst`` gives sums of 27 s
to 50 s for the bench with it, with the load of the machine. The whole runs
of the shorter benches read 25.2 s (``d6b437e``), 31.3 s (``aad7471``),
40.5 s (``eeddfbf``) and 36.3 s (``a7c679e``). Against the run of ``4adaa62`` below, the copies of the
clock gates raised the clock power from 9.6 to 13.4 mW.

The checks of the sign-off command, from its log::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 7 s
  PASS  structure    7 of 7 items passed, 22 s
  PASS  bench        18 of 18 items passed, 43 s
  PASS  grid         7 of 7 items passed, 67 s
  PASS  antenna      1 of 1 items passed, 80 s
  PASS  crossings    9 of 9 items passed, 82 s
  PASS  placement    4 of 4 items passed, 93 s
  PASS  macros       7 of 7 items passed, 107 s
  PASS  parasitics   3 of 3 items passed, 128 s
  PASS  electrical   19 of 19 items passed, 129 s
  PASS  slack        42 of 42 items passed, 132 s
  PASS  corners      12 of 12 items passed, 136 s
  PASS  coverage     3 of 3 items passed, 146 s
  PASS  clocks       19 of 19 items passed, 248 s
  PASS  constrained  19 of 19 items passed, 248 s
  PASS  exceptions   3 of 3 items passed, 248 s
  PASS  sdc          25 of 25 items passed, 248 s
  PASS  routing      6 of 6 items passed, 270 s
  PASS  power        6 of 6 items passed, 275 s
  PASS  ir           2 of 2 items passed, 377 s
  PASS  equiv        6 of 6 items passed, 453 s
  PASS  lvs          10 of 10 items passed, 644 s
  PASS  gatesim      24 of 24 items passed, 816 s
  PASS  drc          3 of 3 items passed, 876 s
  PASS  mutants      2 of 2 items passed, 909 s
  PASS  rtl          7 of 7 items passed, 931 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS cdec: 30 passed; not applicable: frozen, rebuilt, levels, faults

The clock report at ss, from ``build/clocks/finish/clock_report_slow.txt``::

  CLK_CORE TREE

  sinks        6867 (6847 register, 20 macro clock pins)
  insertion    min 2.831  mean 2.986  max 3.219 ns  (limit 3.50)
  skew         0.388 ns  (limit 0.70)
  earliest     2.831 u_deinterleaver.desc_buffer[1][22]$_DFFE_PP0P_/CLK
  latest       3.219 u_demapper_a.q_qp_lo_5[10]$_DFF_P_/CLK

The project's own checks after it:

- clock report at ss, maximum RC: clk_core insertion 2.831 to 3.219 ns
  (mean 2.986, limit 3.5), skew 0.388 ns (limit 0.7); clk_fa 2.576 to
  2.740 ns and clk_fb 2.410 to 2.561 ns (limit 3.0); the clk_cfg mean
  -0.030 ns from clk_core's at the crossings, worst crossing path skew
  +0.234 ns (limit 0.7); the lane half-cycle path keeps 5.57 and 6.40 ns
  beyond the 1.22 ns reserve. At ff every clock target is met (clk_core
  1.058 to 1.174 ns).
- capture skew: every capture flop of both lanes within +/-0.6 ns at ss and
  ff, from ``build/clocks/finish/capture_skew_slow.rst`` and
  ``capture_skew_fast.rst``:

  ====== ====== ================================== ========
  Lane   Corner Worst (ns), flop                   Mean (ns)
  ====== ====== ================================== ========
  A      ss     +0.481, ``u_lane_a.q_fall[1]``     +0.213
  B      ss     +0.452, ``u_lane_b.i_rise[4]``     +0.236
  A      ff     +0.221, ``u_lane_a.q_fall[1]``     +0.145
  B      ff     +0.167, ``u_lane_b.i_rise[4]``     +0.111
  ====== ====== ================================== ========

  The worst values are those of the earlier data transition, and the means
  lie within 0.04 ns of the +0.2 ns aim at ss.
- scan shift simulation: all eight chains, 0 errors; four-state
  simulation: 643 edges, no unknown control output.
- floorplan check: every target met, utilization 45.5% by the plan's
  definition, densest 50 um bin 65.0%, five lockup latches.
- grid current: every segment and via within the technology LEF's
  average-current limit, the worst a via4 onto the west SRAM ring at
  (22.47, 742.56) with 2.611 mA over two cuts (52.4%), the worst met4 at
  14.4% and the worst met5 at 2.5%.

``make views`` then built the hand-off views from this layout in the same
clone: the GDS, the LEF abstract, the routed netlist and DEF, the
constraints of both modes, and the SPEF and Liberty view at each of
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, each corner in a session of
its own. The clock-to-output of ``os_valid`` reads 4.49, 2.44 and 1.61 ns
in the three views at the smallest load, so no view took another corner's
delays. The LEF abstract gives the met5 supply pins 3.2 um wide.
``make picture-routed`` drew the same picture, byte for byte, as
``runs/routed.png`` of ``a7c679e``, which does not show met5.

Run of ``eeddfbf``
------------------

``make signoff THREADS=8`` in a fresh clone of commit ``eeddfbf``, which
adds the lost FIC symbols to ``fic_crc`` and a word count to the bench's
CUTS check, took 21 min and ended with the same verdict. Its routed DEF and
netlist and its three Liberty views were the same, byte for byte, as those
of ``a7c679e``, with setup +0.360 ns (func, ss), hold +0.069 ns (shift, ff),
static IR drop 0.19% (3.4 mV) and a bench sum of 40.5 s. Each via4 had one
cut, and the grid-current check, run by hand on its outputs, read 91.6% of
the limit at the worst via (``grid-current.rst``). Its capture skew was at
most +0.475 ns (lane A) and +0.443 ns (lane B) at ss.

Run of ``a7c679e``
------------------

``make signoff THREADS=8`` in a fresh clone of commit ``a7c679e`` took
26.7 min and ended with the same verdict and the same figures as the run
of ``eeddfbf``, except the bench sum of 36.3 s. Its routed DEF and netlist
were the same, byte for byte, as those of the work-tree run of commit
``7e7f9e7`` in ``clock-insertion.rst``, and ``make views`` in that clone
built the views that the run of ``eeddfbf`` reproduced.
``runs/routed.png`` was drawn in that clone.

Run of ``4adaa62``
------------------

``make signoff THREADS=8`` in a fresh clone of commit ``4adaa62``, before
the clock gates were copied, took 25 min and ended with the same verdict
of the sign-off command::

  SIGNOFF PASS cdec: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff`` still ended with an error there, because the project's
clock report failed the clk_core insertion target: 3.807 to 4.174 ns
(mean 3.960, skew 0.367 ns) against 3.5 ns. Its other figures: setup
+0.562 ns (func, ss), hold +0.022 ns (shift, ff), 53.7 mW of power with
9.6 mW in the clocks, IR drop 0.18%, 46,221 placed cells, 2,549 mm of wire,
clk_fa 2.151 to 2.321 ns and clk_fb 2.209 to 2.406 ns. The capture-skew,
scan and floorplan checks passed. ``make views`` built the hand-off views
from it; the clock-to-output of ``os_valid`` read 5.35, 2.86 and 1.86 ns in
the three views at the smallest load.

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

The mutant survivors are the three that ``doc/verification.rst``
lists as changing nothing at the ports. The bench check sums the twelve
runs while the other checks run beside it. Alone on the idle machine it
gave a median of 38.2 s over five checks (``bench-history.rst``).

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
machine (``bench-history.rst``).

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

Nothing of the layout. The clk_core insertion, which stood in
``signoff/pending`` at 4.174 ns after the run of ``4adaa62``, closed at
3.210 ns in the run of ``a7c679e`` (``clock-insertion.rst``). The
testbench's known gaps are listed in ``doc/verification.rst``.

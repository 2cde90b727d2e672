Whole sign-off from a clean checkout
====================================

Release 1.0
-----------

Release 1.0 is the content of commit ``a096340``. We cloned it into an
empty folder beside the specification's locked limits, linked ``build/``
to an empty folder and ran ``make release`` with ``THREADS=8`` and an empty
home folder, with nothing else running on the machine. That rebuilt the
block from the RTL to the GDS, ran ``signoff run signoff/cdec.toml -j 8
--release`` and the project's checks, then built the hand-off views,
checked that they time alone and wrote the worst paths of each class
(``worst-paths.rst``). It took 25.8 min and exited 0. The final DEF has the
SHA-256 ``1636b31948cb407b...``, the same as that of the clean run of
``4914728``, so the layout, pictures and figures are those of that run,
except the bench time.

The sign-off command's lines, in the order it printed them:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 22 s
   PASS  bench        18 of 18 items passed, 41 s
   PASS  antenna      1 of 1 items passed, 69 s
   PASS  grid         7 of 7 items passed, 84 s
   PASS  crossings    9 of 9 items passed, 90 s
   PASS  placement    4 of 4 items passed, 98 s
   PASS  macros       7 of 7 items passed, 117 s
   PASS  parasitics   3 of 3 items passed, 129 s
   PASS  electrical   19 of 19 items passed, 131 s
   PASS  slack        42 of 42 items passed, 135 s
   PASS  corners      12 of 12 items passed, 135 s
   PASS  coverage     3 of 3 items passed, 147 s
   PASS  exceptions   3 of 3 items passed, 240 s
   PASS  constrained  19 of 19 items passed, 240 s
   PASS  clocks       19 of 19 items passed, 240 s
   PASS  sdc          25 of 25 items passed, 242 s
   PASS  routing      6 of 6 items passed, 386 s
   PASS  power        6 of 6 items passed, 445 s
   PASS  ir           2 of 2 items passed, 600 s
   PASS  lvs          10 of 10 items passed, 628 s
   PASS  equiv        6 of 6 items passed, 761 s
   PASS  gatesim      24 of 24 items passed, 1028 s
   PASS  drc          3 of 3 items passed, 1147 s
   PASS  mutants      2 of 2 items passed, 1149 s
   PASS  rtl          7 of 7 items passed, 1161 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cdec: 30 passed; not applicable: frozen, rebuilt, levels, faults

``report.json`` gives ``"release": true`` and no check left unrun. The
project's checks after it:

.. code-block:: text

   supply sources of signoff/cdec.toml equal those written from the floorplan
   PASS every clock target at the slow corner
   PASS every clock target at the fast corner
   PASS: every capture flop of both lanes is within +0.60 ns at the slow corner.
   PASS: every capture flop of both lanes is within +0.60 ns at the fast corner.
   chain 0 to 7: 1553 cycles checked, 0 errors each (SCAN SHIFT PASSED)
   643 falling clk_core edges checked, 0 with an unknown control output
   floorplan and scan targets met
   PASS: every supply segment and via is within the average-current limit.
   PASS: every signal and clock net is within the current limits of its layers.
   VIEWS func  ss_100C_1v60 setup +0.520 ns  hold +0.419 ns
   VIEWS func  tt_025C_1v80 setup +1.099 ns  hold +0.193 ns
   VIEWS func  ff_n40C_1v95 setup +1.204 ns  hold +0.078 ns
   VIEWS shift ss_100C_1v60 setup +5.711 ns  hold +0.433 ns
   VIEWS shift tt_025C_1v80 setup +7.536 ns  hold +0.151 ns
   VIEWS shift ff_n40C_1v95 setup +8.247 ns  hold +0.046 ns

The first and sixth lines are summaries of the target's output, which
prints no pass line of its own for them. The views folder holds the GDS,
the LEF abstract, the DEF, both netlists, the SPEF of each corner, a
Liberty view of each mode at each corner, an SDC of each mode and the
clock and capture-skew reports at ss and ff (``doc/integration.rst``).

=============================== =================================
Figure                          Release run
=============================== =================================
Setup, worst                    +0.520 ns (func, ss)
Hold, worst                     +0.046 ns (shift, ff)
clk_core insertion, skew (ss)   2.700 to 3.053 ns, 0.353 ns
Lane insertion (ss)             2.764 / 2.651 ns
Capture skew, worst             +0.482 ns ss, +0.235 ns ff
Power, workload                 58.7 mW
Synthesized / placed cells      34,524 / 47,022
Bench, twelve runs              27.9 s
Coverage, lines / branches      99.0% / 98.5%
Mutants, all / control          29 of 30 / 18 of 20
Worst via4, worst signal wire   50.3%, 90.7% of their limits
=============================== =================================

After it, ``signoff run ... --record`` with the record's checks wrote
``signoff.csv`` the same, byte for byte, as the committed file, and ``make
picture picture-routed`` drew ``placed.png`` and ``routed.png`` the same as
the committed pictures. Not run at release: CI, which runs on every commit,
and the placement-stage figures of ``make ci``.

Earlier runs
------------

Each run but the two partial ones is ``make signoff THREADS=8`` in a fresh
clone with an empty build folder, beside the folder that holds the
specification's locked limits, so that the lock check applies. It rebuilds
the block from the RTL to the GDS, runs
``signoff run signoff/cdec.toml -j 8`` with every check in both modes at the three corners, and then the
project's own checks. The verdict is that of the sign-off command, where 30
passed means every check that applies (frozen, rebuilt, levels and faults
do not). Setup and hold are the worst over both modes and all corners, and
in the table ss is ss_100C_1v60 and ff is ff_n40C_1v95. The setup of
``07c8437`` and ``a613644`` is taken from the table of ``README.rst``,
which names no mode or corner for it. The bench is the sum of the twelve
runs' simulation times within the run, so it moves with the load of the
machine.

The 80 um layout has three 80 um channels between the macro columns
(``floorplan-channels.rst``). The layout of ``98e3f12`` is the 60/80/60 um
floorplan with the met5 straps widened to 3.2 um at finish, built the same
from ``aad7471`` on, and the runs of ``eeddfbf`` and ``a7c679e`` placed and
routed the same cells and wires with 1.6 um straps. The layout of
``98dd378`` is that of ``slew-eco.rst``, and the muxes-held layout keeps
the clock muxes at their pins. Where the clock report failed, ``make
signoff`` ended with an error after the sign-off command had passed. Newest
first:

=========== =========== ============ ============== =============== ========= ========================================
Commit      Layout      Verdict      Setup (ns)     Hold (ns)       Bench (s) Decided or changed
=========== =========== ============ ============== =============== ========= ========================================
``4914728`` 80 um       PASS, 30     +0.520 func ss +0.046 shift ff 28.8      whole-frame stall in ``overrun``, DEF,
                                                                              coverage and mutants unchanged
``d16a276`` 80 um       PASS, 30     +0.520 func ss +0.046 shift ff 32.1      die-area goal, 4,532,034 against at most
                                                                              4,532,100 um2, passed
``2ab7525`` 80 um       PASS, 30     +0.520 func ss +0.046 shift ff 34.1      synthesis-only clock margin moved to
                                                                              ``constraints/cdec_synth.sdc``, same
                                                                              netlist, DEF and views
``3ef34a3`` 80 um       FAIL, record +0.520 func ss +0.046 shift ff 40.0      last shift-mode hold pass,
                                                                              ``signoff.csv`` written from it (below)
``07c8437`` 80 um       FAIL, 28     +0.520, n/a    -0.021 shift ff n/a       80 um channels, one hold miss (below)
``98e3f12`` ``98e3f12`` PASS, 30     +0.372 func ss +0.067 shift ff 26.3      early phase reference in
                                                                              ``review_cases``, same DEF
``1df7236`` ``98e3f12`` PASS, 30     +0.372 func ss +0.067 shift ff 26.4      burst after symbol 76 in
                                                                              ``review_cases``
``a47821c`` ``98e3f12`` PASS, 30     +0.372 func ss +0.067 shift ff 27.3      signal current check, 87.7% on
                                                                              ``net11106`` (``signal-current.rst``)
``7c2bf04`` ``98e3f12`` PASS, 30     +0.372 func ss +0.067 shift ff 27.1      silence after symbol 76 in
                                                                              ``review_cases``
``d6b437e`` ``98e3f12`` PASS, 30     +0.372 func ss +0.067 shift ff 25.2      loss of FIC symbol 3 in ``fic_crc``
``aad7471`` ``98e3f12`` PASS, 30     +0.372 func ss +0.067 shift ff 31.3      met5 widened to 3.2 um, grid-current
                                                                              check (``grid-current.rst``)
``eeddfbf`` 1.6 um met5 PASS, 30     +0.360 func ss +0.069 shift ff 40.5      lost FIC symbols in ``fic_crc``,
                                                                              single-cut via4 at 91.6%
                                                                              (``grid-current.rst``)
``a7c679e`` 1.6 um met5 PASS, 30     +0.360 func ss +0.069 shift ff 36.3      clock-gate copies, clk_core insertion
                                                                              closed at 3.210 ns, DEF of the work tree
                                                                              at ``7e7f9e7`` (``clock-insertion.rst``)
``a613644`` muxes held  FAIL, slack  +0.434, n/a    -0.001 shift ff n/a       clock muxes held at their pins, taken
                                                                              back (``clock-insertion.rst``)
``5526d81`` muxes held  n/a          n/a            n/a             n/a       stopped in the clock-tree stage on a
                                                                              placement check
``4adaa62`` ``4adaa62`` PASS, 30     +0.562 func ss +0.022 shift ff n/a       clock report failed, clk_core 3.807 to
                                                                              4.174 ns (``clock-insertion.rst``)
``77b4c56`` ``98dd378`` PASS, 30     +0.417 func ss +0.013 shift ff n/a       new machine, every figure of ``a60d205``
                                                                              (``clock-insertion.rst``)
``a60d205`` ``98dd378`` PASS, 30     +0.417 func ss +0.013 shift ff 48        clock report failed, clk_core 3.972 ns
                                                                              (``slew-eco.rst``), bench median 38.2 s
                                                                              alone
``ba222e3`` ``98dd378`` PARTIAL, 6   n/a            n/a             46        lane pause in ``lane_faults``, partial
                                                                              rerun (``doc/verification.rst``)
``e215bd1`` ``98dd378`` PARTIAL, 9   n/a            n/a             54        sign errors in ``fic_crc``, partial
                                                                              rerun (``doc/verification.rst``)
``98dd378`` ``98dd378`` PASS, 30     +0.417 func ss +0.013 shift ff 49        clock report failed, mutants 28 of 30
                                                                              and 17 of 20 in control logic
=========== =========== ============ ============== =============== ========= ========================================

The partial runs of ``e215bd1`` and ``ba222e3`` ran in the clone of
``98dd378`` on its build, since nothing that the layout reads had changed.
Every project check passed after the runs of ``3ef34a3`` to ``4914728``
and after those of ``7c2bf04`` to ``98e3f12``. The run of ``4914728``
kept coverage at 99.0% of lines and 98.5% of branches, and its mutants
check caught 29 of 30 and 18 of 20 in control logic with the same three
survivors as before.

Hold miss on the 80 um channels
-------------------------------

Commit ``07c8437`` widens the two outer channels to 80 um and adds the
partial blockages of placement (``floorplan-channels.rst``). The commits
before it run the scan and four-state simulations on the final netlist and
the floorplan check on the final DEF, and write the supply sources from the
floorplan. Its clean run failed on two items:

.. code-block:: text

   hold/shift/ff_n40C_1v95: -0.021213 ns (at least 0), u_regs.cfg_scale[0]$_DFFE_PP_/Q to u_regs.pending_scale[0]$_DFF_PP0_/D; 1 of 23739 endpoints miss, by 0.02121 ns in all
   record core_area_um2 | 4.3418e+06, recorded as 4.2282e+06 (within 8.46e+04)

The record failed because ``signoff.csv`` still held the figures of the old
outline, which also put the die area and the wire length out. The hold path
is a configuration crossing in shift mode. The shift-mode hold rounds had
left it at +0.162 ns in the flow's extraction, the functional limits repair
after them rebuffered its wire with two faster inverters (+0.035 ns), and
sign-off's extraction reads about 0.06 ns less again. A larger margin in
the first hold rounds was tried first in a work tree and not taken. At
0.2 ns, 3,675 ends fell inside it, and the 3,448 hold buffers overflowed
the router. Commit ``3ef34a3`` instead adds a last shift-mode hold pass
after the limits repair (``flow/eco_hold.tcl``), which mended that one end
with 20 buffers and 16 resized cells.

The clean run of ``3ef34a3`` then passed every check except the record,
whose figures were written from this layout (``signoff.csv``, see
``README.rst``). Every project check passed after it, and every capture
flop of both lanes lay within +/-0.6 ns at ss and ff. The die, the excess
over the planned routing capacity, the utilization and the bin density of
both layouts are in ``floorplan-channels.rst``. The other figures, against
the layout of ``98e3f12``:

================================== ================== ==================
Figure                             ``98e3f12``        ``3ef34a3``
================================== ================== ==================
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
Power, workload                    57.7 mW            58.7 mW
Clock power                        13.4 mW            14.4 mW
SRAM power (all ten)               26.1 mW            n/a
Static IR drop                     0.12% (2.2 mV)     0.12% (2.1 mV)
Worst via4, average-current limit  52.4%              50.3%
Worst signal wire, RMS limit       87.7%              90.7%
DRC markers, router violations     0, 0               0, 0
Bench, twelve runs                 26.3 s             40.0 s
================================== ================== ==================

The SRAM power of ``98e3f12`` is that of the run of ``7c2bf04`` on the same
layout. About 1.2 s of the bench's rise is the lane B reset in mid-burst
that ``resets`` gained, and the rest is load, since the bench shared the
machine with the other checks and with trials in work trees.

``make views`` in the clone of ``3ef34a3`` wrote each corner's view in a
session of its own, and in the clone of ``2ab7525`` the same Liberty views
and LEF abstract, byte for byte. The clock-to-output of ``os_valid``
reads 4.07, 2.21 and 1.47 ns at ss, tt and ff at the smallest load.
``make picture-routed`` and ``make picture`` in the clone of ``3ef34a3``
drew ``routed.png`` and ``placed.png`` of this layout.

What stays open
---------------

Nothing of the layout. The testbench's known gaps are listed in
``doc/verification.rst``.

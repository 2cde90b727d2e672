Closing the misses of the first sign-off
========================================

The first whole sign-off (``final-signoff.rst`` at the time, now
``first-signoff.rst``) left six misses: SRAM read-pin loads, slew, one
functional setup path from a scan input, two npc.2 markers, an RTL that the
register comparison could not read, and the clk_core insertion of the
project's clock report. We traced each to its cause and made six changes,
then ran the whole sign-off again on the result (``make signoff
THREADS=8`` in the working tree of commit ``388f855``), and tried the last
slew fix as an ECO on that layout.

Causes and changes
------------------

- **Read pins.** The north row stood at R0 and the south row at MX, so the
  read data pins (``dout1``, port 1, on the north edge at R0) of six macros
  faced the die edge. Each wire ran along the macro to a channel, up to
  104 fF against the pin's 27.56 fF. The north row is now mirrored and the
  south row stands at R0, so every read pin faces a channel between the
  rows, and the write pins of port 0, all inputs driven by cells, take the
  die edge. Nothing else in the floorplan moved.
- **Test controls in repair.** The functional constraints hold
  ``scan_en`` and ``test_mode`` at 0, so the timer saw no transition on
  their buffer trees and the repair left them, while sign-off held every
  SCE pin to the 0.75 ns limit. Placement and routing now run the
  electrical repair with the two ports free.
- **Scan inputs.** Every scan input counted from clk_core in functional
  mode, so a chain that starts in a lane made its input a crossing, bounded
  from the core tree's mean arrival of about 4.6 ns. Each input now counts
  from the clock of its chain head, which the chain ordering checks.
- **npc.2.** The kit's and2_0 has a 0.16 um step in its npc layer at its
  west edge. A scan of every cell layout of the library found that step
  only there and in the tie cell, which placement already pads, so and2_0
  is no longer used.
- **RTL read.** The register comparison maps the RTL to gates before any
  optimization. The combiner's twelve table lookups were part-selects of a
  24,576-bit table by a 32-bit offset, which that read turns into 24
  shifters of 24,576 x 32 bits, and the deinterleaver's branch resets were
  28 dividers of 32-bit integers. With per-group tables and reset values
  evaluated at elaboration, the same read takes 16 s and 0.4 GB. The read
  of the old RTL had not finished after 22 minutes, at 33 GB.
- **ECO.** See below.

The second whole run
--------------------

::

  SIGNOFF FAIL cdec (not signed off): 25 passed; failed: rtl, drc, slack,
  electrical, record; not applicable: frozen, rebuilt, levels, faults

DRC and slack failed only because their pending rows had nothing left
under them, and record because the figures had moved. The rest:

::

  fail registers: 2 of 10856 registers' next states differ from the RTL:
       u_deinterleaver.u_pass.first_word_offset[4], ...[5]
  fail slew/func/ss_100C_1v60: 24 pins over; worst
       u_lane_b.u_wptr_sync.stage1[2]$_DFF_PP0_/D 1.315 ns (at most 0.75)

The two registers take the word pointer of branch 15, which never leaves
its reset value. Its six flops hold their own output and drive nothing in
the synthesized netlist, because synthesis folded the constant into the
next state of ``first_word_offset``. The flow's equivalence check proves
every output of the stitched netlist equal to the RTL's from reset. We
first listed the register under ``[[retimed]]`` (see the third run below).

================================== ================ ================
Figure                             First run        Second run
================================== ================ ================
dout1 pins over 27.56 fF           182              0
Slew, pins over (ss / tt)          335 / 21         24 / 8
Setup, func, ss_100C_1v60          -0.182 ns        +0.208 ns
Hold, shift, ff_n40C_1v95          +0.026 ns        +0.024 ns
npc.2 markers                      2                0
RTL comparison                     could not read   2 registers
clk_core insertion, ss (max)       4.577 ns         3.758 ns
clk_core skew, ss                  0.491 ns         0.399 ns
Router violations                  0                0
Standard-cell area                 556,865 um2      552,328 um2
Placed cells                       46,682           45,534
Power, workload run                53.7 mW          53.6 mW
================================== ================ ================

One difference shows in the tree: the clock mux now stays at the clk_core
pin as a mux2_4, where in the first run the tree stage had moved it 500 um
into the die and resized it to a mux2_2. We did not trace the rest of the
fall in insertion. The new floorplan also left
the global route of the routing stage with more congestion (an overflow of
2,082 tracks after the incremental repair, against 694), mostly in the
west channel beside the middle row, which detailed routing cleared.

ECO for the last slew faults
----------------------------

All 24 slew faults lay behind hold cells of the shift-mode ECO, on lane
B's write pointer into its synchronizer. The ECO adds hold cells under the
shift constraints with the minimum RC rules and, until then, repaired no
limits. We tried five variants on a copy of the second run's routed
database (4 threads), each judged by ``signoff run --only
slack,electrical``:

================================================== ============ =========
ECO variant                                        Slew pins    Setup
                                                   over (ss)    func ss
================================================== ============ =========
hold rounds repair the limits too (min RC)         13           met
and a limits round, shift constraints, max RC      2            met
the same with 15% slew and 10% load margins        not judged   -2.437
hold rounds, then limits in a functional session   2            met
the same with a 10% slew margin                    0            met
================================================== ============ =========

The margin variant under the shift constraints was stopped at the router's
own report, which showed functional setup at -2.437 ns: that session cannot
see functional timing, so its buffers landed on functional paths. The two
variants with 2 pins left one net at 0.851 ns, which the router's own
extraction put just under the limit. The last variant is taken: the hold
rounds repair limits too, and a second step reads the database with the
functional constraints and repairs slew and capacitance on the maximum RC
rules with the test controls free and a 10% slew margin. Its slack and
electrical checks passed in both modes at every corner, with shift hold at
+0.023 ns in the router's last hold round.

The third whole run
-------------------

With the ECO's limits step and the pending list cut to the clk_core
insertion, the figures were recorded (``--record`` with the checks that
give them) and the whole sign-off ran again on the layout of commit
``11a16e4``::

  SIGNOFF FAIL cdec (not signed off): 28 passed; failed: rtl, record;
  not applicable: frozen, rebuilt, levels, faults

  error run: nothing behind [[retimed]] changed in the random cycles
        (u_deinterleaver.u_pass.second_addr[10], ...); check the design's
        clocks and each reset's level
  fail listed: 1 figures are not in runs/signoff.csv (--record writes
        them): power_mw

Slack, electrical and DRC passed, with setup at +0.211 ns (func, ss) and
hold at +0.024 ns (shift, ff). A retimed register is judged by random runs
of the whole block, which never move the deinterleaver's addresses. The
cause was in the RTL, so it was mended there: branch 15's slot, word and
field pointers are now constants, with registers for branches 0 to 14
only, and the ``[[retimed]]`` entry is gone. The record was written again
with the power check included.

Open after these runs
---------------------

- clk_core insertion, 3.758 ns against 3.5 ns (the project's own target).

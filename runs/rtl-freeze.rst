RTL freeze
==========

The RTL is frozen at commit ``7c78236``, the last commit that touched
``rtl/``. From here on every RTL change needs a reason from a report, a
review or a failing test, and coverage runs in CI with the bench and the
mutants.

At the freeze all twelve bench runs pass, coverage is 98.8% of lines and
98.1% of branches with no exclusion, and the mutants check catches 26 of 30
drawn over all modules and 14 of 20 in control logic (verification run of
commit ``027e676``, bench and RTL as frozen).

Outline
-------

The figures come from the stitched placement of commit ``9419dc2``
(``make stitch``, the floorplan check's own count).

========================================================== ==============
Figure                                                     Value
========================================================== ==============
Standard-cell area, taps included, fill excluded           542,777 um2
Keep-out (each SRAM with its 10 um halo, inside the core)  3.034 mm2
Core outside the keep-outs                                 1.194 mm2
Utilization by the plan's definition                       45.5%
Core that 45% gives (keep-out + cells / 0.45)              4.240 mm2
2:1 outline of that core                                   2,912 x 1,456 um
Smallest grid with 60 um channels (4 x 683.1 + 3 x 60)     2,912.4 um wide
Its 2:1 core                                               2,912.4 x 1,456.2 um
Core as built, 80 um central channel                       2,932.96 x 1,441.6 um
Die as built, with the 20 um wiring margin                 2,973.44 x 1,485.12 um
========================================================== ==============

The 45% outline and the smallest 2:1 outline of the grid with 60 um
channels come out the same, so the macro grid binds. The central channel is
80 um wide because 60 um overflowed global routing there
(``placement-central-channel.rst``), which costs 20 um of width, and the
core keeps the grid's height, so the core is 2.03:1 and the die 2.002:1.

Changes after the freeze
------------------------

Three changes. The first two came from a report of the sign-off register
comparison (``misses-closed.rst``):

- Commit ``f2bd23d``: the comparison could not read the RTL (its read grew
  past 14 GB and was killed). The combiner's table lookups became
  per-group tables read by the 7-bit index, and the deinterleaver's branch
  reset values became tables evaluated at elaboration.
- Commit ``a201ae7``: the next state of two bits of ``first_word_offset``
  differed from the RTL's, because synthesis had folded branch 15's
  never-moving word pointer into it. Branch 15's pointers are now
  constants in the RTL.

The function is unchanged by either: the twelve bench runs pass and the
flow's equivalence check proves the new netlist equal to the RTL.

The third came from a failing test. The run ``overrun`` cuts two passes
with the burst that starts a CIF at which a commit turns FIC decoding off
or clears an entry, and BLOCK_DROP_COUNT read 17 where the specification
gives 20 and 21. The symbol pass of the time deinterleaver took the blocks
it owed, and the entries it marked, from the table that the boundary had
just activated. It now keeps the cut symbol's owed blocks and entries from
that symbol's end (10 more flops), and ``overrun`` passes with the other
eleven runs. Coverage reads 99.0% of lines and 98.5% of branches, and the
mutants 29 of 30 and 18 of 20, with the same three survivors. This change
moves the placement, and with it the clock tree (``clock-insertion.rst``).

The outline above rests on the stitched placement. The final layout of
that outline stood at 49.6%, because the clock trees and the repairs after
placement add about 9%, so the outline was later widened to 80 um channels
throughout (3,013.0 x 1,504.2 um, ``floorplan-channels.rst``), which brings
the final layout to 45.4%. The RTL did not change for it.

Supply current density
======================

The sign-off drop analysis writes the current of every segment and via of
both supply grids, and leaves current density to the project. We hold them
to the average-current limits of the technology LEF (at a junction
temperature of 90 C) with ``scripts/grid_current.py``, which ``make
signoff`` now runs after the sign-off command as ``make grid-current``.

Single-cut via4
---------------

On the layout of ``eeddfbf`` (``clean-signoff.rst``) every via4 had one cut,
because the met4 and met5 straps were both 1.6 um wide. The check passed,
but with little to spare where the met5 straps land on the met4 rings of
the west SRAMs, next to the feed points of the drop analysis. Those rings
gather current from several straps for their macro and the logic around
it:

.. code-block:: text

   vssd1  via4    91.6%  2.281 mA over 1 cut(s)  (22.47, 742.56) to (22.47, 742.56)
   vccd1  via4    79.9%  1.990 mA over 1 cut(s)  (25.87, 1245.76) to (25.87, 1245.76)
   vccd1  via4    56.1%  1.398 mA over 1 cut(s)  (25.87, 756.16) to (25.87, 756.16)

The limit is given for 90 C, while the slow corner runs at 100 C, and a
current 10% higher already failed the check (``checks-bad-input.rst``). No
other layer came above 17% of its limit.

A wider grid in the floorplan
-----------------------------

Commit ``d135ff3`` built the met5 straps 3.2 um wide in the floorplan, so
that pdngen put two cuts into each via4. The placer reads the grid, and
the whole placement moved. The clean ``make signoff`` of that commit ended
SIGNOFF FAIL on the record check alone, because setup had moved further
from the recorded figure than the record allows, and the grid check could
not match 28 via segments whose nodes lay more than 3 um from their via on
the wider straps (its reach is 6 um since ``0925f71``):

=================================== ============= =============
Figure                              ``eeddfbf``   ``d135ff3``
=================================== ============= =============
Setup, func, ss_100C_1v60           +0.360 ns     +0.098 ns
Hold, shift, ff_n40C_1v95           +0.069 ns     +0.003 ns
Worst via4, share of its limit      91.6%         52.4%
Power, workload                     57.6 mW       57.9 mW
Wire length                         2,571 mm      2,537 mm
=================================== ============= =============

The worst shift-mode hold paths ran from the configuration registers to
the commit staging registers (``u_regs.pending_*``), which take clk_scan
through the deeper clk_core tree. The router's extraction read 0.100 ns on
the worst of them, and the sign-off extraction loads that tree more. A
shift-mode hold margin of 0.2 ns in the ECO stage, tried in the same clone,
inserted 3,430 hold buffers, and the stage's report after the repair read
-0.163 ns, the figure from before it. We did not keep either change.

Straps widened on the routed database
-------------------------------------

The straps are now built 1.6 um wide and widened to 3.2 um in the finish
stage (``flow/finish.tcl``, commit ``aad7471``). Met5 carries no signal, and
the second cut of each via4 lands on the met4 strap or macro ring that the
first cut already uses, so no signal wire or cell moves. Of the 4,072 via4,
3,758 took a second cut. The other 314 stand at the ends of met4 straps
between macro rows, where the larger landing would leave the strap, and
keep one cut. The supply pins on met5 are widened with the straps.

The sign-off run of that finish stage, on the layout of ``eeddfbf`` in the
same clone, ended SIGNOFF PASS with all 30 checks, and the project's own
checks passed:

=================================== ============= =============
Figure                              ``eeddfbf``   widened
=================================== ============= =============
Setup, func, ss_100C_1v60           +0.360 ns     +0.372 ns
Hold, shift, ff_n40C_1v95           +0.069 ns     +0.067 ns
Hold, func, ff_n40C_1v95            +0.098 ns     +0.097 ns
clk_core insertion at ss            2.822-3.210   2.831-3.219
Static IR drop                      0.19%         0.12%
Worst via4, share of its limit      91.6%         52.4%
Worst met4, share of its limit      16.3%         14.4%
Power, workload                     57.6 mW       57.7 mW
DRC markers                         0             0
=================================== ============= =============

The worst vias are the same two, now with two cuts:

.. code-block:: text

   vssd1  via4    52.4%  2.611 mA over 2 cut(s)  (22.47, 742.56) to (22.47, 742.56)
   vccd1  via4    46.8%  2.329 mA over 2 cut(s)  (25.87, 1245.76) to (25.87, 1245.76)

They carry more than before because the wider met5 has half the
resistance and draws more of the current to the first crossing. The
single-cut vias at the strap ends carry at most 2.1% of their limit.

Not checked: the limits at 100 C, which the technology LEF does not give.
The signal and clock wires, which the drop analysis does not cover, are
held to their limits by a check of their own (``signal-current.rst``).

80 um channels
--------------

On the layout with 80 um channels (clean run of ``3ef34a3``,
``floorplan-channels.rst``) every segment and via passes. The worst is a
via4 onto the west SRAM ring beside a feed point, as before:

.. code-block:: text

   vccd1  via4    50.3%  2.504 mA over 2 cut(s)  at (25.87, 756.16)
   vssd1  via4    31.1%  1.547 mA over 2 cut(s)  at (22.47, 742.56)

The worst met4 carries 15.9% of its limit and the worst met5 3.8%. The
finish stage gave 4,326 via4 two cuts and left 209 with one.

Electrical ECO on the routed block
==================================

The final flow left two kinds of electrical fault at sign-off besides the
SRAM ``dout1`` loads, which face the die edge and are left as they are.
Some scan wires that already ran long had taken shift-mode hold buffers, so
their drivers broke the 0.75 ns slew limit (worst ``hold12963/A`` at
1.512 ns, behind ``u_lane_a.wptr_gray[5]``). Three endpoints from
``scan_in[5]`` to ``u_lane_b.lane_req`` also missed setup in functional
mode, because the scan ports lie in the south-east and lane B in the
south-west.

We tried a stage between the shift-mode ECO and the final database, on a
copy of the final run's database. It reads the routed database with the functional
constraints, repairs slew, capacitance, setup and missed hold on the
router's extraction with the maximum RC rules, and routes the changed nets
again. The shift constraints are then loaded and any shift-mode hold miss
is padded, before fill and the last detailed route. The scan enable is
repaired with its case-analysis port included. The run used 4 threads, and
the stage took 2.5 min.

Results
-------

The router's own repair kept two rounds, ending at -0.088 ns of setup
slack and +0.102 ns of hold slack, and undid two more for too little gain.

At sign-off (``--only slack,electrical``), slow corner, both modes:

=============================== ===================== =====================
Figure                          Before                After
=============================== ===================== =====================
Slew, pins over (ss / tt)       335 / 21              306 / 11
Worst slew pin                  ``hold12963/A`` 1.512 ``rebuffer50/A`` 1.331
Capacitance, pins over (ss)     182                   182
Setup WNS, func (ns)            -0.182                -0.229
Setup TNS, func (ns)            -0.206                -0.267
Hold WNS (ns)                   see the full run      +0.025
=============================== ===================== =====================

The slew faults behind the hold buffers are gone (12 hold-buffer pins and
4 ``wptr_gray`` pins before, none after). What remains is mostly the scan
enable tree: 214 ``SCE`` pins and the buffers that feed them
(``u_demapper_a`` and others), about 1.2 to 1.3 ns. The router holds
``scan_en`` at 0 by case analysis, so it sees no transition on that tree
and reports no slew fault there, while sign-off does. Its final report
after this stage listed no slew violator at all.

The ``scan_in[5]`` setup miss did not close. Its path is four buffers
(``buf_6`` then three ``buf_12``) over about 2.5 mm, against a 0.73 ns
setup time at the ``sdfstp_1`` scan input. Resizing any of the buffers or
the flop gave nothing on the router's timing, and the larger flops have a
longer setup time. Sign-off's slack on it is 47 ps worse than before.

Open points
-----------

- The scan enable tree needs a repair that sees its transitions, for
  example with the case analysis on ``scan_en`` lifted for the repair only.
  This was not tried.
- The ``scan_in[5]`` path needs a shorter or faster route (upper layers) or
  a different budget for the scan inputs in functional mode.
- Only slack and electrical were run on the new layout. DRC, LVS,
  antennas, equivalence, the frozen-placement check and the rest were not
  run, so the stage is not yet fit for the flow.

Decision
--------

The stage is not in the flow. It did not converge in the time we gave it,
and it made the setup miss worse. The slew and setup misses of the final
run stand in ``signoff/pending`` with their figures, and the next attempts
are the ones above: repair the scan-enable tree with its case analysis
lifted, and a shorter route or a smaller functional budget for the scan
inputs.

Signal current density
======================

The sign-off command and the supply check (``grid-current.rst``) leave the
signal and clock wires unjudged for current density. The technology LEF
gives an RMS limit for every routing layer and an average limit for every
routing and cut layer, both at a junction temperature of 90 C. We hold
every net of the final database to them with ``scripts/signal_current.tcl``
and ``scripts/signal_current.py``, which ``make signoff`` runs after the
grid check as ``make signal-current``.

The check bounds each net's current rather than simulating it:

- A clock net switches twice in the period of the fastest clock (clk_core,
  12.207 ns), and any other net once. Glitches are not counted. Nets of tie
  cells and nets with no load carry nothing.
- Each edge moves the charge of the net's total capacitance at the fast
  corner's 1.95 V. Its squared current over the edge is taken as Q^2 / t,
  with t the fastest 20-80% transition at any pin of the net. A linear edge
  gives 0.60 Q^2 / t and a single-pole edge 0.69 Q^2 / t.
- Every wire and via of the net carries the whole current, at the net's
  narrowest width on that layer and its fewest cuts on that cut layer.

The cells are timed with the ff_n40C_1v95 library, which gives the
sharpest edges, on each of the sign-off run's two extractions. The test
controls are freed from case analysis for the timing, so that the scan
enable and test mode trees have edges too.

Result
------

On the final database and extractions of the sign-off run of ``7c2bf04``,
in the work tree, every net passed, and the clean ``make signoff`` of
``a47821c`` gave the same report (``clean-signoff.rst``). Of 48,715 nets, 2,239 belong to the
clock network, 46,090 are data nets, 49 come from tie cells and 337 have no
load (328 of them unused SRAM outputs). The worst figure of each layer:

========== ======== ================= ================= =========================
Layer      Measure  Min RC            Max RC            Worst net (max RC)
========== ======== ================= ================= =========================
met1, met2 RMS      72.4%             87.7%             ``net11106``, data
met3, met4 RMS      13.8%             16.8%             ``net11106``, data
met1, met2 average  23.5%             26.3%             ``clknet_leaf_18__00641_``
via        average  31.7%             35.5%             ``clknet_leaf_18__00641_``
mcon       average  25.6%             28.6%             ``clknet_leaf_18__00641_``
via2, via3 average  19.2%             21.5%             ``clknet_leaf_18__00641_``
========== ======== ================= ================= =========================

.. code-block:: text

   max RC  met2  rms       87.7%  0.749 mA over 0.140 um  net11106 (data)
   max RC  met2  rms       84.2%  0.719 mA over 0.140 um  net9736 (data)
   max RC  met2  rms       81.9%  0.699 mA over 0.140 um  net11049 (data)
   max RC  met2  rms       79.8%  0.681 mA over 0.140 um  net2566 (data)
   max RC  met1  rms       78.3%  0.669 mA over 0.140 um  clknet_leaf_18__00641_ (clock)

The worst nets are long wires between repair buffers. ``net11106`` runs
from a ``buf_12`` (``load_slew11105``) to one inverter, with 0.230 pF of
wire, 0.009 pF of pins and a 47 ps edge. The worst clock net is a leaf of
the clk_core tree, driven by a ``clkinv_16`` with 0.29 pF and a 135 ps
edge. Both stay under the RMS limit of a minimum-width met1 or met2 wire,
although the bound charges every wire of the net with the driver's whole
current.

Not checked
-----------

- li1, which the LEF gives no limit. The router draws no li1 wire beyond
  its landings on the cell pins.
- The RMS current of vias, which the LEF gives no limit.
- The limits at 100 C, the slow corner's temperature, because the LEF gives
  them only at 90 C.
- Glitches, which can add edges to a data net in some cycles.

Bad inputs
----------

The check failed on each of these inputs (``checks-bad-input.rst``): a
copy of the technology LEF with the met1 and met2 RMS limit cut from 6.1 to
3.0 mA/um, a net table in which ``net11106`` has no transition time, a net
table with one unparsed line, a table without its period, a missing table,
a LEF that gives a limit as a table, and a missing SPEF.

80 um channels
--------------

On the layout with 80 um channels (clean run of ``3ef34a3``,
``floorplan-channels.rst``) every net passes. The worst data net and the
worst clock net at the maximum RC rules are these:

.. code-block:: text

   max RC  met2  rms       90.7%  0.774 mA over 0.140 um  net3301 (data)
   max RC  met2  rms       76.2%  0.651 mA over 0.140 um  clknet_4_1_0__00641_ (clock)

``net3301`` has 10% of margin left at the slowest extraction. Its driver
and wire were not looked at further.

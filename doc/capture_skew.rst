Lane capture-skew report
========================

Each lane delivers 12 data bits and a symbol marker at double data rate. The
front end holds every bit valid from 1.8 ns before to 1.8 ns after each edge
at our pins. Inside the block the clock reaches each capture flop through the
lane clock tree, and the data reaches it through its own input path. Setup
and hold at the flop stay balanced only while those two arrivals match, so
the specification bounds their difference for every capture flop at both
corners. This report gives that difference, flop by flop, for top-level
integration.

Definition
----------

For each capture flop, the skew is the clock arrival at the flop minus the
data arrival at its D pin:

- The clock arrival is counted from the lane clock port (``clk_fa`` or
  ``clk_fb``) to the flop's clock pin, on the edge that the flop captures.
- The data arrival is counted from the lane data port (``fa_d[*]``,
  ``fa_sym`` and likewise for lane B) to the D pin.
- Each arrival is the midpoint of its early and late value under the 5% OCV
  derates, so the figure is that of the layout at the corner without OCV.

A positive skew means that the clock comes later than the data. The
specification requires every value within -0.6 to +0.6 ns at both corners.
We aim at +0.2 ns at the slow corner, because the setup of the falling-edge
scan flop (about 0.7 ns at ss) leaves the setup side the tighter one, and
buffers and delay cells scale differently from ss to ff.

The capture flops are found from the timing graph as every register that a
lane data port reaches. There are 26 a lane: 12 I bits and the symbol marker
on the rising edge, and 12 Q bits and the phase-reference flag on the falling
edge. The script fails if any data port lacks a rising-edge or a
falling-edge capture flop.

Corners and parasitics
----------------------

=========== ===================== ===========
Corner      Cell library          Wire RC
=========== ===================== ===========
slow        ``ss_100C_1v60``      max
fast        ``ff_n40C_1v95``      min
=========== ===================== ===========

Each corner runs in a session of its own. Before routing the parasitics come
from a global route of the stage, after routing from extraction with the
PDK's rules of that corner, or from a SPEF given to the run. The report names
the source in its header.

Running it
----------

``make capture-skew`` runs the script at both corners on one stage's
database and leaves ``build/clocks/STAGE/capture_skew_slow.rst`` and
``capture_skew_fast.rst``. The stage is ``route`` unless ``CLOCK_STAGE``
names another, and ``CLOCK_DESIGN`` or ``CLOCK_SPEF`` can point at other
files. The target fails when any flop is outside the window at either corner,
and also when the report cannot be measured: no clock tree (the clocks stay
ideal and the header says so), no capture flop for a lane, a flop without a
setup or hold path, or a timer line that the script does not parse.

Reading the report
------------------

The report is reStructuredText. Its header gives the database, the corner,
the source of the parasitics and whether the clocks were propagated. Each
lane has a table with one row a flop:

=============== ========================================================
Column          Meaning
=============== ========================================================
Flop            instance name in the netlist handed off
Edge            clock edge that the flop captures (rise for I and the
                marker, fall for Q and the phase-reference flag)
Clock (ns)      clock arrival from the lane clock port
Data (ns)       data arrival from the data port, the later of the rising
                and the falling data transition
Skew (ns)       clock minus the later data transition
Early data (ns) clock minus the earlier data transition
=============== ========================================================

Below each table stand the number of flops, the worst value (the one farthest
from zero over both skew columns) with its flop, and the mean of the skew
column with its distance from the +0.2 ns aim. The report ends with PASS, or
with one FAIL line for each flop outside the window and for each figure that
could not be measured.

Integration uses the worst value of each lane at each corner to check its own
budget for the front-end interface. Note that the table holds the block alone.
The wires from the front end to our pins and the board or package are the
integration's share.

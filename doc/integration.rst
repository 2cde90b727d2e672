Integration notes
=================

``cdec`` is placed at the chip's top level as one hardened macro with all
signal pins on its south edge, in the order given in the interface
specification. It
needs four functional clocks, four reset pins and the chip grid on its met5
straps.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - clock
     - what the chip must keep
   * - ``clk_core``
     - 81.92 MHz from the chip PLL.
   * - ``clk_cfg``
     - exactly ``clk_core`` divided by two, from the same PLL through the
       clock controller, with every rising edge aligned to a rising edge of
       ``clk_core`` at our pins. The block times the paths between the two
       as synchronous paths of one core period, and its trees are balanced
       to each other from the pins inward. Any skew between the two pins is
       therefore taken from those paths. The timing view has no internal
       paths, so the chip must keep the skew between the two pins below the
       worst slack of the ``clk_core`` to ``clk_cfg`` paths in the block's
       sign-off timing report, at both corners.
   * - ``clk_fa``, ``clk_fb``
     - forwarded by each front end, 40.96 MHz, 45 to 55% duty, asynchronous
       to every other clock and to each other. Each lane's clock and data
       must reach our pins with the data valid from 1.8 ns before to 1.8 ns
       after each clock edge, so the chip routes each lane's 14 pins as a
       matched group. The clock must run for one rising edge after the last
       carrier of a burst.
   * - ``clk_scan``
     - 25 MHz from the test controller, used only while ``test_mode`` is
       high.

The AXI4-Lite bridge launches and captures on ``clk_cfg`` itself, and the DSP
on ``clk_core``. The budgets at our pins are 12.2 ns each way for AXI4-Lite
and 5.5 ns each way for the stream, counted from the mean clock arrival at
the block's port registers.

Resets
------

Each of ``rst_core_n``, ``rst_cfg_n``, ``rst_fa_n`` and ``rst_fb_n`` may be
asserted at any time and released in any order. The block synchronizes each
release to its own clock, so the chip needs no synchronizer of its own, but
the clock of a domain must run while its reset is released.

The chip must reset the DSP's stream input with ``rst_core_n``. A core reset
drops ``os_valid`` at once, so a block in progress on the stream ends
without ``os_last``. With its input reset by the same pin, the DSP discards
the partial block instead of joining it to the next one. The first block
that the block sends after the reset is whole.

``rst_cfg_n`` alone leaves decoding running with the last committed table.
The bridge must allow for writes that stall with ``axi_awready`` low. A
write to ``CTRL``, ``COMMIT`` or a table entry waits while a commit is being
acknowledged, and for the whole of a core reset if a commit request is
pending.

In functional use ``test_mode`` and ``scan_en`` must be held low, and all
four reset pins must be held high while the chip shifts its scan chains.

Power
-----

The supply nets are ``vccd1`` and ``vssd1``. Met5 straps 3.2 um wide run
east to west across the whole core, a pair of them (one of each net) every
27.2 um, and carry on over the macros. The block is fed where the chip grid
meets these straps at the west and east edges of the block. Each strap end
is a feed point, and the block's IR-drop run uses exactly these points as
its sources. The chip grid must connect to every one of them on both rails.

Static drop inside the block is within 3% of the supply per rail, measured
from those feed points. The chip's own drop to the feed points adds to it,
so the chip's budget for that path must leave room for the block's 3%. The
drop is run from the workload's activity and again with 4 mW added to
every macro at once, as the specification assumes for active macros. Each
macro port is clocked only in the cycles that access it, so over the
workload the ten macros draw 4.9 mW, and at most 45.2 mW when all are
clocked on both ports (25.1 mA at 1.8 V). The cells' share and the total
come from the workload's power report, which the hand-off includes.

Hand-off
--------

The Makefile builds every view from a clean checkout, and ``make views``
puts them in ``build/flow/views``. The folder stands alone. Nothing in it
names a path of the build machine, and the constraints need none of the
sign-off's procedures. The kit's cell libraries and the kit's SRAM view
are all that it needs beside it.

.. list-table::
   :header-rows: 1
   :widths: 27 19 54

   * - file
     - mode and corner
     - made by, and what is estimated
   * - ``cdec.gds``
     - none
     - the final DEF merged with the cell and macro layouts of the kit
   * - ``cdec.lef``
     - none
     - the router's abstract of the final database: outline, pins in the
       south-edge order, obstructions on met1 to met4 and the met5 straps
       as power pins
   * - ``cdec.def``
     - none
     - the final DEF
   * - ``cdec.v``
     - none
     - the final netlist, with the scan chains stitched, for timing and
       simulation
   * - ``cdec_pg.v``
     - none
     - the same netlist with ``vccd1`` and ``vssd1`` on every cell and
       macro, for the chip's LVS
   * - ``cdec_CORNER.spef``
     - ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
     - OpenROAD's extraction of the final DEF with the maximum, nominal
       and minimum RC rules and the kit's cut resistances, the same
       extraction and files as sign-off
   * - ``cdec_func.sdc``, ``cdec_shift.sdc``
     - func, shift
     - the block's constraints as the timer writes them back at ss, every
       port budget resolved to its reference register, with the sign-off's
       driving cells and loads
   * - ``cdec_MODE_CORNER.lib``
     - func and shift at each corner
     - the router's timing model, one corner and mode in each session, from
       the SDC without driving cells. Paths through the SRAMs rest on
       their typical-only view and are estimates, and the SRAM tables end
       at 0.04 ns of input slew, beyond which the timer extrapolates.
   * - ``clock_report_slow.txt``, ``clock_report_fast.txt``
     - func at ss and ff
     - the clock tree targets of the final database
   * - ``capture_skew_slow.rst``, ``capture_skew_fast.rst``
     - func at ss and ff
     - the per-lane capture-skew report (see below)

The clock and capture-skew reports extract the final database with the
router's own extractor. At ss their lane arrivals and skews lie within
0.03 ns of those timed on the folder's SPEF, and every lane flop stays
inside the window on both. The timing models leave out
the driving cells because the model would count them into every arc, so
the chip's own drivers are added at the top. The workload's power report
stays with the sign-off run (``build/signoff/cdec/power``) and is not in the
folder.

``make views`` ends with a standalone check. The timer (OpenSTA) reads
only the folder and the kit's libraries, links ``cdec.v``, and reads each
corner's SPEF and each mode's SDC in a session of its own. It fails on a
missing file, a command error or any warning, such as a constraint that
matches nothing, and it judges no slack. On the layout of ``31ee4b0``
(``runs/owed-counts.rst``) it gave these worst slacks in ns, beside those of
the sign-off run on the same layout.

.. list-table::
   :header-rows: 1
   :widths: 12 18 17 17 18 18

   * - mode
     - corner
     - setup
     - sign-off setup
     - hold
     - sign-off hold
   * - func
     - ss_100C_1v60
     - +0.434
     - +0.434
     - +0.384
     - +0.384
   * - func
     - tt_025C_1v80
     - +1.052
     - +1.052
     - +0.184
     - +0.184
   * - func
     - ff_n40C_1v95
     - +1.174
     - +1.174
     - +0.102
     - +0.102
   * - shift
     - ss_100C_1v60
     - +5.656
     - +5.656
     - +0.328
     - +0.328
   * - shift
     - tt_025C_1v80
     - +7.587
     - +7.581
     - +0.110
     - +0.110
   * - shift
     - ff_n40C_1v95
     - +8.268
     - +8.268
     - +0.038
     - +0.038

At ss the figures are the sign-off's. At tt and ff the folder's SDC still
counts every port budget from the reference register chosen at ss, where
sign-off chooses one at each corner, so port paths may read up to 0.03 ns
more or less slack. On this layout only the shift setup at tt differs
(+7.587 against +7.581 ns).

Capture-skew report
-------------------

The front ends' window is stated at our pins, so the chip needs proof that
every lane capture flop samples inside it. The report lists, for each lane
and each capture flop (the rising-edge I and marker flops and the
falling-edge Q and phase-reference flops), at ss and at ff:

- the clock arrival at the flop, measured from the lane clock pin
- the data arrival at the flop, measured from its data pin
- the skew, clock arrival minus data arrival, which must lie within
  +/-0.6 ns and is aimed at +0.2 ns at ss
- the setup and hold slack of the capture.

It also gives each lane's clock insertion (at most 3.0 ns) and the margin of
the lane's half-cycle path, which must keep 1.221 ns more setup slack than
the SDC reports. A line that misses its limit is marked, and the report
ends with the count of misses per lane and corner.

Scan
----

Eight chains of 1,352 or 1,353 flops run through every flop, the lane
capture flops included. They are entered at ``scan_in[7:0]`` and leave at
``scan_out[7:0]``. Chains 0 and 4 start with the falling-edge capture flops
of lane A and lane B, chain 7 with the register flops, and five lockup
latches join the clock trees inside chains 0, 1, 4, 5 and 7, so that every
chain ends on a ``clk_core`` flop. While ``test_mode`` is high every clock root takes
``clk_scan``, and the reset synchronizers pass their pins straight through.
The chip shifts at 25 MHz with ``scan_en`` high and all four reset pins
high, inputs and outputs with 10 ns of the period each way at our pins. In
functional use the scan pins are timed against ``clk_core`` with the output
stream's budget (0.0 to 5.5 ns). ``scan_en`` must change only while
``clk_scan`` is stopped low, because it reaches the clock gates' latches
and neither mode times its change.

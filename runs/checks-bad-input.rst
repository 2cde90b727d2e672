Flow checks seen to fail
========================

Each of the project's own checks was run once on a bad input, to see it
fail. None of the bad inputs is kept.

Floorplan check
---------------

``scripts/check_floorplan.py`` was given copies of the placed DEF with one
fault each.

``fa_d[3]`` moved to the north edge at the same x:

.. code-block:: text

   FAIL  every signal pin on the south edge: not fa_d[3]
   1 check(s) failed

``fa_d[3]`` and ``fa_d[4]`` swapped:

.. code-block:: text

   FAIL  pin order west to east follows the bus list of rtl/cdec.sv: position 9 is fa_d[3], expected fa_d[4]
   1 check(s) failed

Both exited with 1. On the unchanged stitched DEF every check passes.

The check now fails where it cannot judge the chains. On the DEF of the
placement stage, before stitching, it exits with 1:

.. code-block:: text

   FAIL  scan chains stitched: no scan input reaches a scan flop
   1 check(s) failed

With ``--stage final`` it holds the routed and filled layout to the
utilization target and the density limit, with fill and decap cells left
out. On the final DEF of the signed-off layout of ``98e3f12``, whose
placement had been checked only before the clock tree, it failed on both:

.. code-block:: text

   FAIL  utilization 49.6% (62338 cells, 591627 um2 over 1193927 um2 outside the keep-outs), target 45 +/- 3
   FAIL  densest 50 um bin 86.2% at (420, 22), limit 70%
   2 check(s) failed

The scan chain tracer of the check was wrong once on a good input. On the
first final DEF of the 80 um floorplan it lost chains 6 and 7 behind a
``clkdlybuf4s50_1`` that the hold repair had put on ``scan_in[6]``, a cell
it did not count as a buffer. The scan shift simulation of the same netlist
passed every chain, so the tracer now passes through those cells too.

The grid's layers are read from the stripe and ring commands of
``flow/pdn.tcl`` only. A copy with the met4 straps moved to met3 fails, and
a copy with a comment naming met3 passes, as the unchanged file does
(stitched DEF of the carrier-store clock gates, commit ``989272b`` plus the
placement and tree changes of release 1.1):

.. code-block:: text

   FAIL  power grid on met1 met3 met5
   PASS  power grid on met1 met4 met5

Power sources
-------------

The configuration's supply sources, written for the 80 um floorplan, were
compared with the sources that ``scripts/power_sources.py`` writes from the
floorplan DEF of ``98e3f12``. The comparison exited with 1, which fails
``make check-power-sources`` with its message that the power sources differ.
On the floorplan that they were written from, they match.

Constraints that match nothing
------------------------------

In a copy of the repository, a line ``set_load 0.012 [get_ports os_vald]``
was added to the functional SDC. The router only warned that the port was
not found and wrote its database, and the floorplan stage then failed on
that warning and deleted the database:

.. code-block:: text

   make: *** [Makefile:78: build/flow/floorplan/cdec.odb] Error 1

Unconstrained endpoints
-----------------------

In the same copy, the case analysis of ``scan_en`` was pointed at a port
that does not exist. ``scan_en`` then had no value and no input delay, the
scan-enable pins of the clock gates and flops became unconstrained
endpoints, and the floorplan stage stopped:

.. code-block:: text

   floorplan: unconstrained endpoints or unclocked registers

Macros and supplies
-------------------

The same procedure was run on the floorplan database in a scratch session,
once with each fault made in memory, and stopped each time:

.. code-block:: text

   badinput: macro u_carrier_store.g_csi_bank\[0\].u_sram.u_macro is not fixed
   badinput: macros u_carrier_store.g_csi_bank\[1\].u_sram.u_macro and u_carrier_store.g_csi_bank\[0\].u_sram.u_macro overlap
   badinput: supply pin TAP_TAPCELL_ROW_1_1_0/VPWR is unconnected

The first SRAM was set to unfixed, then moved 1 um into its neighbour, and
the supply pin of the first tap cell was disconnected.

Constant net behind an inverter
-------------------------------

The tie-cell step of ``flow/cts.tcl`` gives distant constant inputs their
own tie cells and cannot mend a constant net that passes an inverter, so it
stops there. A session read the stitched database of commit ``a7c679e``,
put an ``inv_2`` between the first tie cell and one of its loads, and ran
the step's lines from ``flow/cts.tcl`` unchanged. It stopped:

.. code-block:: text

   the constant net _25693_ reaches the inverter bad_inverter

In the whole run of ``a7c679e``, on the database after the tree, the step
added 29 tie cells and removed 19 buffers and tie cells without a stop.

Grid current density
--------------------

``scripts/grid_current.py`` was run on the routed DEF of the clean run of
``eeddfbf`` (one via4 cut at each crossing) with copies of the sign-off
run's segment currents, each with one fault:

- the current of the via4 onto the west SRAM ring at (22.47, 742.56) raised
  by 10%:

  .. code-block:: text

     FAIL: vssd1 via4 at (22.47, 742.56): 100.8% of the limit (2.509 mA over 1 cut(s))

- one current replaced by text:

  .. code-block:: text

     FAIL: /tmp/bad/vssd1_unparsed.csv:6: unparsed row ['met1', '20.4700', '511.3600', 'met1', '22.7700', '511.3600', 'n/a']

- one met1 segment moved off the die:

  .. code-block:: text

     FAIL: /tmp/bad/vssd1_offgrid.csv:8: no vssd1 shape on met1 holds (5000.0, 968.32) to (5003.0, 968.32)

- a table that does not exist:

  .. code-block:: text

     FAIL: missing input /nonexistent.csv, x

Each exited with 1. On the unchanged tables the check passed.

Signal current density
----------------------

``scripts/signal_current.py`` was run on the net tables of the final
database of ``7c2bf04`` (``signal-current.rst``), with one fault at a time:

- a copy of the technology LEF with the RMS limit of met1 and met2 cut from
  6.1 to 3.0 mA/um, which failed 206 wire limits, the worst:

  .. code-block:: text

     FAIL: max RC net11106 met2 rms: 178.3% of the limit (0.749 mA over 0.140 um)

- ``net11106`` given no transition time:

  .. code-block:: text

     FAIL: min RC: net net11106 (data, 2.4e-13 F, driver sky130_fd_sc_hd__buf_12) has no transition time

- one capacitance replaced by text, which failed as an unparsed line
- the period line taken out:

  .. code-block:: text

     FAIL: /tmp/exp/bad/noperiod.txt: no period_ns line

- a table that does not exist:

  .. code-block:: text

     FAIL: missing input /tmp/exp/bad/none.txt

- the met1 RMS limit written as a table, which stopped the script with
  ``current limit in a form that is not read``.

``scripts/signal_current.tcl`` stopped with ``SIGNAL_SPEF: no file at
/tmp/exp/none.spef`` when given a SPEF that does not exist. Each exited
with 1. On the unchanged inputs the check passed.

Standalone views
----------------

``make views-check`` was run on copies of the views folder of the final
layout of ``4914728`` with one fault each. Every copy failed with exit 2
from make, and the unchanged folder passed.

- ``cdec_ff_n40C_1v95.spef`` removed. Both ff sessions stopped before
  reading anything, and the summary kept the other four corners' lines:

  .. code-block:: text

     missing file: /tmp/vbad/cdec_ff_n40C_1v95.spef
     func:ff_n40C_1v95: no figures
     shift:ff_n40C_1v95: no figures

- the reference register of the AXI4-Lite budgets renamed in
  ``cdec_func.sdc``, which the timer reads as a command error:

  .. code-block:: text

     Warning 363: cdec_func.sdc line 25, pin 'u_regs.cfg_pq[34]$_DFFE_PP_/CLK' not found.
     error: Error 130: cdec_func.sdc line 25, pin  not found.

- the port ``os_fic`` renamed to ``os_fix`` in ``cdec_func.sdc``. The timer
  only warns and still gives figures, so the target fails on the warning:

  .. code-block:: text

     build/views_check/func_ss_100C_1v60.log:Warning 366: cdec_func.sdc line 498, port 'os_fix' not found.

Power by kind and unit
----------------------

``scripts/power_groups.py`` was given three copies of the sign-off power
check's instance table with one fault each, and each exited with 1:

.. code-block:: text

   bad1.tsv:3: unparsed line 'u_x\tsky130_fd_sc_hd__buf_1\tabc\n'
   bad2.tsv: unexpected header ['inst', 'cell', 'total_w']
   bad3.tsv: no instances

The unchanged table gives its sums with exit 0.

Carrier-store unit bench
------------------------

``make unit-sim`` was pointed (``UNIT_RTL``, ``UNITS``) at two scratch
copies of the carrier store and its SRAM wrapper with one fault each, and
failed on both with exit 2. Without the trailing read edge
(``read_here_2`` taken out of both read-gate enables):

.. code-block:: text

   ERROR cycle 5 (symbol 1, full rate, both lanes): macro 3 read port has no trailing clock edge after its access
   UNIT FAIL carrier store: 36038 errors after 23230 reads and 130140 values compared, the first 10 shown above

With the wrapper's read data register on ``clk0`` in place of ``clk1``:

.. code-block:: text

   ERROR cycle 1542 (symbol 2, full rate, both lanes): read of carrier 0, stage 4: prev_a_i xx (expected 20) prev_a_q xx (expected f7) prev_a_csi xx (expected 28) prev_b_i xx (expected 19) prev_b_q xx (expected 76) prev_b_csi xx (expected 99)
   UNIT FAIL carrier store: 3989 errors after 23230 reads and 130140 values compared, the first 10 shown above

The unchanged RTL passes with seeds 1, 2, 3, 77 and 12345.

Macro read capture
------------------

The clock report's section on the macros' read capture takes each read
clock pin's early arrival, less the latest read register's late arrival,
its library hold time and the 0.05 ns hold uncertainty, plus the pessimism
of the clock path that the two share (``scripts/read_capture.tcl``). It was
run on release 1.1 (``374168c``) rebuilt on this machine. On the layout
after the clock tree, before the routing stage delays any read clock pin, it
failed at ff on six of the ten macros, and ``make clock-report`` stopped
with an error:

.. code-block:: text

   u_deinterleaver.g_bank[3].u_bank            30    1.037     1.211  -0.098  0.050   -0.075  dout1[1]$_DFFE_PP_
   FAIL u_carrier_store.g_csi_bank[0].u_sram read clock pin 0.061 ns short of its read registers' hold window
   FAIL u_deinterleaver.g_bank[1].u_bank read clock pin 0.071 ns short of its read registers' hold window
   FAIL u_deinterleaver.g_bank[3].u_bank read clock pin 0.075 ns short of its read registers' hold window

At ss the same layout passed, worst +0.008 ns. On the final layout of
release 1.1 it passed at both corners, worst +0.018 ns at ff
(``u_carrier_store.g_csi_bank[0].u_sram``) and +0.311 ns at ss.

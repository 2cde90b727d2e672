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

Both exited with 1. On the unchanged DEF every check passes, and the scan
chains are reported as not stitched yet.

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

Not tried on a bad input: an overlapping or unfixed macro and an unconnected
supply pin. Both are tested by the same procedure, but no DEF with such a
fault was made.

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

cdec
====

The top level holds the clock muxes and reset synchronizers of the four
functional domains and connects the units. It contains no logic of its own
beyond the tie of ``scan_out``.

Parameter
---------

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - parameter
     - default
     - meaning
   * - ``NUM_ACS``
     - 4
     - add-compare-select units of the Viterbi decoder (2, 4 or 8)

Ports
-----

The ports are listed in pin order, west to east along the south edge.

.. list-table::
   :header-rows: 1
   :widths: 28 6 14 52

   * - port
     - dir
     - clock
     - meaning
   * - ``clk_fa``
     - in
     -
     - lane A clock, 40.96 MHz, from front end A
   * - ``rst_fa_n``
     - in
     - async
     - lane A reset, active low
   * - ``fa_d[11:0]``
     - in
     - ``clk_fa``, both edges
     - I at the rising edge, Q at the falling edge
   * - ``fa_sym``
     - in
     - ``clk_fa``, both edges
     - high at the rising edge: first carrier of a symbol. High at the
       falling edge of that carrier: phase reference symbol.
   * - ``clk_fb``, ``rst_fb_n``, ``fb_d[11:0]``, ``fb_sym``
     - in
     - ``clk_fb``
     - lane B, as lane A
   * - ``clk_core``
     - in
     -
     - core clock, 81.92 MHz
   * - ``rst_core_n``
     - in
     - async
     - core reset, active low
   * - ``os_valid``
     - out
     - ``clk_core``
     - output word valid
   * - ``os_ready``
     - in
     - ``clk_core``
     - the DSP takes the word
   * - ``os_data[31:0]``
     - out
     - ``clk_core``
     - 32 decoded bits, the first transmitted in bit 31
   * - ``os_subch[5:0]``
     - out
     - ``clk_core``
     - subchannel ID of an MSC frame, 0 for a FIB
   * - ``os_fic``
     - out
     - ``clk_core``
     - the word belongs to a FIB
   * - ``os_last``
     - out
     - ``clk_core``
     - last word of a block
   * - ``os_err``
     - out
     - ``clk_core``
     - with ``os_last``: the FIB failed its CRC, or the block is incomplete
       or cut
   * - ``clk_cfg``
     - in
     -
     - register clock, 40.96 MHz, edge aligned with ``clk_core``
   * - ``rst_cfg_n``
     - in
     - async
     - register reset, active low
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - 
     - ``clk_cfg``
     - AXI4-Lite slave (see cdec_regs)
   * - ``clk_scan``
     - in
     -
     - scan shift clock, 25 MHz
   * - ``test_mode``
     - in
     - static
     - selects ``clk_scan`` at every clock root and passes the reset pins
       straight to their domains
   * - ``scan_en``
     - in
     - ``clk_scan``
     - shift enable, also the test enable of every clock gate
   * - ``scan_in[7:0]``
     - in
     - ``clk_scan``
     - chain inputs, connected when the chains are stitched in the layout
   * - ``scan_out[7:0]``
     - out
     - ``clk_scan``
     - chain outputs, tied to 0 in the RTL

Clocks and resets
-----------------

Each functional clock pin drives a ``cdec_clock_mux`` whose output is the root
of that domain's tree. ``test_mode`` selects ``clk_scan`` at all four roots.

The core and cfg resets are synchronized at the top by ``cdec_reset_sync``
and reach every register of their domain from there. Each lane synchronizes
its own reset pin inside ``cdec_lane``, because the lane FIFO needs the lane
reset in both the lane and the core domain. A reset of one domain reaches
another domain only through a two-flop synchronizer and acts there
synchronously.

Data path
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - from
     - to
   * - ``u_lane_a``, ``u_lane_b``
     - ``u_combiner`` (FIFO read side)
   * - ``u_combiner``
     - ``u_demapper_a``, ``u_demapper_b`` (new carriers) and
       ``u_carrier_store`` (read and write requests)
   * - ``u_carrier_store``
     - demappers (previous I, Q and CSI)
   * - demappers
     - ``u_carrier_store`` (values to store) and ``u_combiner`` (weighted
       products)
   * - ``u_combiner``
     - ``u_deinterleaver`` (staging writes and symbol events)
   * - ``u_deinterleaver``
     - ``u_depuncturer``, ``u_viterbi``, ``u_descrambler``, ``u_crc16``,
       ``u_output_stream`` in turn, each by valid and ready
   * - ``u_regs``
     - active settings to the lanes, the combiner and the deinterleaver
   * - lanes, combiner, deinterleaver, output stream
     - ``u_regs`` (event pulses and status)

Test
----

The RTL has no scan logic. The scan flops are swapped in and stitched into
eight chains after the floorplan, which connects ``scan_in`` and ``scan_out``.
In functional mode ``test_mode`` and ``scan_en`` are held low.

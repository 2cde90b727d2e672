Wrappers
========

Every SRAM, clock gate, clock mux and synchronizer in the design sits behind
one of five small wrappers. The wrappers name the kit cells in one place, so a
change of cell or macro touches one file, and the crossing and clock checks can
find every such structure by module name.

cdec_sram
---------

One ``sky130_sram_2kbyte_1rw1r_32x512_8`` (512 words of 32 bits) with a read
register beside the macro on each port. Port 0 reads and writes, port 1 only
reads. Each macro port runs on its own clock, with the read register of
that port. A user that clocks a port only in some cycles must give its read
port one more edge after each read, on which the register takes the data.

.. list-table::
   :header-rows: 1
   :widths: 20 6 74

   * - port
     - dir
     - meaning
   * - ``clk0``
     - in
     - clock of port 0 and its read register
   * - ``en0``, ``we0``
     - in
     - port 0 request: a write when both are high, a read when only ``en0``
       is high
   * - ``addr0[8:0]``, ``wmask0[3:0]``, ``din0[31:0]``
     - in
     - port 0 address, byte write mask (bit b writes ``din0[8b+7:8b]``) and
       write data
   * - ``dout0[31:0]``
     - out
     - port 0 read data
   * - ``clk1``
     - in
     - clock of port 1 and its read register
   * - ``en1``, ``addr1[8:0]``
     - in
     - port 1 read request and address
   * - ``dout1[31:0]``
     - out
     - port 1 read data

A request is taken at rising edge t. A write changes the word at the falling
edge of that cycle. A read gives its data in ``dout0`` or ``dout1`` from edge
t+1 on, because the macro drives its outputs after the falling edge and lets
them go undefined shortly after the next rising edge, so they are registered
at that edge. The user adds its own register where the data has to cross the
block.

- ``dout0`` loads only after a port 0 read and holds through idle cycles and
  writes. ``dout1`` loads at the ``clk1`` edge after every cycle with
  ``en1`` high and holds while ``en1`` is low.
- The read registers have no reset. They are undefined until the first read.
- A read and a write of the same word in one cycle are never issued, because
  the macro's result is then undefined. Every user states how it avoids them.

The macro has a typical-corner view only, so its timing figures are estimates.
Its Liberty has no arc for the read data going undefined after the rising
edge, so the layout must clock each read register early enough that its
hold window ends before the macro's own clock pin sees the edge, and the
clock report checks it.

cdec_clock_gate
---------------

A latch-based clock gate (``sky130_fd_sc_hd__sdlclkp_4``). ``gated_clk``
follows ``clk`` in every cycle whose rising edge finds ``enable`` or
``test_enable`` high. The latch holds the enable while ``clk`` is high, so the
gated clock has no glitch. ``test_enable`` is driven from ``scan_en``, so
every gated register shifts in scan mode. The layout copies the gate once
for every small group of its registers (``doc/architecture.rst``, clock
trees), and the copies share its enable and test enable.

.. list-table::
   :header-rows: 1
   :widths: 20 6 74

   * - port
     - dir
     - meaning
   * - ``clk``
     - in
     - clock
   * - ``enable``
     - in
     - functional enable, must settle before the rising edge like a
       register input
   * - ``test_enable``
     - in
     - forces the clock on (``scan_en``)
   * - ``gated_clk``
     - out
     - gated clock

cdec_clock_mux
--------------

A static clock select at a clock tree root (``sky130_fd_sc_hd__mux2_4``).
``clk_out`` is ``clk_b`` when ``select`` is high and ``clk_a`` otherwise. The
top places one at each of the four functional roots with ``test_mode`` as the
select and ``clk_scan`` as ``clk_b``. The select changes only while both clocks
are stopped or the block is in reset, so the mux needs no glitch protection.

.. list-table::
   :header-rows: 1
   :widths: 20 6 74

   * - port
     - dir
     - meaning
   * - ``clk_a``
     - in
     - functional clock
   * - ``clk_b``
     - in
     - test clock
   * - ``select``
     - in
     - selects ``clk_b``
   * - ``clk_out``
     - out
     - tree root

cdec_sync
---------

A two-flop synchronizer for levels entering a clock domain. The parameters
are ``WIDTH`` (default 1) and ``RESET_VALUE`` (default 0), the value both
stages take while ``rst_n`` is low. Each bit is synchronized on its own, so a
multi-bit value may only be passed through it when at most one bit changes at
a time (a Gray count) or when the value is held until a synchronized flag
qualifies it.

.. list-table::
   :header-rows: 1
   :widths: 20 6 74

   * - port
     - dir
     - meaning
   * - ``clk``
     - in
     - clock of the receiving domain
   * - ``rst_n``
     - in
     - asynchronous reset of the receiving domain, active low
   * - ``d[WIDTH-1:0]``
     - in
     - signal from the other domain
   * - ``q[WIDTH-1:0]``
     - out
     - ``d`` after two rising edges of ``clk``

cdec_reset_sync
---------------

The reset synchronizer of one domain. ``rst_out_n`` falls as soon as
``rst_in_n`` falls and rises at the second rising edge of ``clk`` after
``rst_in_n`` rises, so every register of the domain leaves reset on the same
edge. When ``test_mode`` is high, ``rst_out_n`` is ``rst_in_n`` itself. The two
synchronizer flops are in the scan chains, and without the bypass a 0
shifting through them would reset the domain in the middle of a shift.

.. list-table::
   :header-rows: 1
   :widths: 20 6 74

   * - port
     - dir
     - meaning
   * - ``clk``
     - in
     - clock of the domain (after its clock mux)
   * - ``rst_in_n``
     - in
     - reset pin, asynchronous, active low
   * - ``test_mode``
     - in
     - passes the pin through
   * - ``rst_out_n``
     - out
     - reset of the domain

Simulation
----------

The testbench and the gate-level runs take the kit's own models of the two
cells. The macro is replaced by the zero-delay model ``tb/sram_model.sv``
with the kit's ports, which the architecture describes under memories.

cdec_crc16
==========

The CRC unit splits each FIC codeword into its three FIBs and checks the
CRC of every FIB. MSC frames pass through unchanged. Like the descrambler,
it has no register in the data path, so a bit that it takes leaves in the
same cycle.

Ports
-----

All ports are in the ``clk_core`` domain.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - port
     - dir
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - core clock and the core's synchronized reset
   * - ``in_valid``, ``in_ready``
     - in, out
     - handshake of the descrambled bit stream
   * - ``in_bit``, ``in_first``, ``in_last``, ``in_abort``
     - in
     - bit, first and last bit of a block, abort item
   * - ``in_fic``, ``in_subch[5:0]``, ``in_err``
     - in
     - descriptor, valid on every item
   * - ``out_valid``, ``out_ready``
     - out, in
     - handshake of the stream to the output stream unit
   * - ``out_bit``, ``out_first``, ``out_last``, ``out_abort``
     - out
     - bit, first and last bit of a block (a FIB or an MSC frame), abort
       item
   * - ``out_fic``, ``out_subch[5:0]``, ``out_err``
     - out
     - descriptor of the block
   * - ``out_crc_fail``
     - out
     - with ``out_last`` of a FIB: the FIB failed its CRC

FIBs
----

Bits 256f to 256f + 255 of an FIC codeword form FIB f (f = 0, 1, 2). Each
FIB leaves as a block of its own, with ``out_first`` on its first bit and
``out_last`` on its last.

The CRC of "Sistema Eureka 147" uses the polynomial x^16 + x^12 + x^5 + 1
and a register preset to all ones, and the 16-bit result is sent
complemented in the last 16 bits of the FIB. The unit presets its register
at the FIB's first bit and shifts in all 256 bits, first bit first (the
feedback is the register's bit 15 added to the incoming bit, and 0x1021 is
added when it is 1). The FIB passes when the register then holds 0x1D0F,
which is the same as its last 16 bits being the complement of the CRC of
its first 240.

On the last bit of a FIB, ``out_crc_fail`` is 1 when the check fails, and
``out_err`` is ``in_err`` or ``out_crc_fail``. On an MSC frame
``out_crc_fail`` is 0 and ``out_err`` is ``in_err``.

Aborts
------

An abort item in an MSC frame passes through. An abort item in an FIC
codeword ends the FIB that the codeword's next bit would belong to, and the
later FIBs of the codeword are never sent. The unit therefore sends one
abort item for that FIB, with ``out_first`` = 1 if none of its bits was
sent, followed by one abort item with ``out_first`` for each later FIB of
the codeword. An abort item that opens an empty codeword (``in_first`` and
``in_abort`` together) gives three abort items with ``out_first``.
``in_ready`` is low while the extra items are sent. The output stream
counts each FIB that ends without a word sent as an omitted block.

Reset
-----

``rst_n`` clears the bit count and the pending abort items.

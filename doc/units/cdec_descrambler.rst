cdec_descrambler
================

The descrambler undoes the energy dispersal of "Sistema Eureka 147",
section 1.5. It adds the PRBS of the polynomial x^9 + x^5 + 1 modulo 2 to
each decoded bit. The generator starts from the all-ones state at the first
bit of every block, which is an FIC codeword of 768 bits (three FIBs) or an
MSC logical frame. The first 16 bits of the sequence are
0000 0111 1011 1110 (Table 13 of the same section), and bit i of the
sequence is p(i) = p(i-5) ^ p(i-9) with p(-1) to p(-9) all 1.

Ports
-----

All ports are in the ``clk_core`` domain. The unit has no register in the
data path: each ``out_*`` signal is the matching ``in_*`` signal, except
that ``out_bit`` is ``in_bit`` added to the sequence bit, and
``in_ready`` is ``out_ready``.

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
     - handshake of the decoded bit stream
   * - ``in_bit``, ``in_first``, ``in_last``, ``in_abort``
     - in
     - decoded bit, first and last bit of a block, abort item
   * - ``in_fic``, ``in_subch[5:0]``, ``in_err``
     - in
     - descriptor, valid on every item
   * - ``out_valid``, ``out_ready``, ``out_bit``, ``out_first``,
       ``out_last``, ``out_abort``, ``out_fic``, ``out_subch[5:0]``,
       ``out_err``
     - out (``out_ready`` in)
     - the same stream, descrambled

The sequence advances by one bit with every bit item taken, and an item
with ``in_first`` uses p(0). Abort items pass through unchanged and leave
the generator alone.

Reset
-----

``rst_n`` returns the generator to the all-ones state.

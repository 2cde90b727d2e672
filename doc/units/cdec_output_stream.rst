cdec_output_stream
==================

The output stream unit packs the decoded bits into 32-bit words and sends
them to the audio DSP through a four-word FIFO with a valid/ready handshake.
It also closes blocks that the decoder has cut and gives the event pulses
that the register block counts.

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
     - handshake of the bit stream from the CRC unit
   * - ``in_bit``, ``in_first``, ``in_last``, ``in_abort``
     - in
     - bit, first and last bit of a block, abort item
   * - ``in_fic``, ``in_subch[5:0]``, ``in_err``, ``in_crc_fail``
     - in
     - descriptor of the block, and the CRC result with ``in_last``
   * - ``os_valid``, ``os_ready``
     - out, in
     - output stream handshake (top-level ports)
   * - ``os_data[31:0]``, ``os_subch[5:0]``, ``os_fic``, ``os_last``,
       ``os_err``
     - out
     - output stream word and its flags (top-level ports)
   * - ``ev_fib_sent``, ``ev_frame_sent``, ``ev_crc_fail``,
       ``ev_block_drop``
     - out
     - one-cycle event pulses

Words
-----

A word holds 32 consecutive bits of a block, and the first of them is in
``os_data[31]``. A FIB is 8 words with ``os_fic`` = 1 and ``os_subch`` = 0.
An MSC frame of I bits is I / 32 words with ``os_fic`` = 0 and ``os_subch``
the subchannel ID of its table entry. Every block length is a multiple of
32 bits. ``os_last`` marks the last word of a block, and ``os_err`` is
valid on that word only (0 elsewhere). On the last word of a whole block
``os_err`` is ``in_err`` of the block's last bit, which for a FIB includes
the CRC result. All stream outputs come straight from the FIFO's head
registers, and ``os_valid`` is low while the core is in reset.

Cut blocks
----------

A block is started once one of its words has entered the FIFO. The FIFO
accepts a data word only while it has at least two free places, or one for
the last word of a block, so one place is always free for the filler word
of a started block. When an abort item arrives:

* a started block is closed at once with one filler word (data 0,
  ``os_last`` = 1, ``os_err`` = 1) in the reserved place, and the bits of
  the word being packed are dropped;
* a block that is not started is omitted, its packed bits are dropped and
  ``ev_block_drop`` pulses once.

Abort items are taken in every cycle, also while the FIFO is full. Because
the decoder's items arrive in order, an abort reaches this unit only after
the bits before it; when the DSP holds ``os_ready`` low long enough for the
decoder to stop, the filler waits for the stream to move on.

Events
------

Each event is a one-cycle pulse in the cycle after the one named below.

===================  ======================================================
event                cause
===================  ======================================================
``ev_fib_sent``      the last word of a FIB, whole or cut, is taken on the
                     stream (``os_valid``, ``os_ready``, ``os_last``,
                     ``os_fic``)
``ev_frame_sent``    the last word of an MSC frame, whole or cut, is taken
``ev_crc_fail``      the last word of a whole FIB that failed its CRC is
                     taken
``ev_block_drop``    a block is omitted (its abort item is taken)
===================  ======================================================

Reset
-----

``rst_n`` empties the FIFO and drops the word being packed. A block that is
on the stream when the core is reset is not completed.

cdec_depuncturer
================

The depuncturer turns the coded values of a block into trellis steps of the
rate-1/4 mother code. It puts each received value in its place and fills the
punctured places with erasures (soft value 0), following the block's
protection profile and the tail vector of "Sistema Eureka 147", section
1.6.1.2. It then drops the padding values that the block carries beyond its
coded length.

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
     - handshake of the value stream from the time deinterleaver
   * - ``in_soft[2:0]``, ``in_first``, ``in_last``, ``in_abort``
     - in
     - one coded value, first and last value of a block, abort item
   * - ``in_fic``, ``in_subch[5:0]``, ``in_err``, ``in_l[3:0][7:0]``,
       ``in_pi[3:0][4:0]``
     - in
     - descriptor, valid with ``in_first`` only (index 0 is L1 and PI1)
   * - ``out_valid``, ``out_ready``
     - out, in
     - handshake of the step stream to the Viterbi decoder
   * - ``out_soft[11:0]``
     - out
     - soft values of x0 (bits 2:0), x1 (5:3), x2 (8:6) and x3 (11:9)
   * - ``out_first``, ``out_last``, ``out_abort``
     - out
     - first step, last tail step, abort item
   * - ``out_fic``, ``out_subch[5:0]``, ``out_err``, ``out_words[9:0]``
     - out
     - descriptor, valid on every item; ``out_words`` is
       L1 + L2 + L3 + L4, the number of 32-bit words of decoded data

Profile
-------

A profile has four parts (L1, PI1) to (L4, PI4), taken in that order. Part
k covers Lk blocks of 128 mother-code bits, which are 32 trellis steps, and
a part with Lk = 0 is skipped. A block has I = 32 · (L1 + L2 + L3 + L4)
information bits and I + 6 steps. The FIC profile is {21, 16, 3, 15, 0, 0,
0, 0}, so an FIC codeword has I = 768 and 2,304 coded values.

Within a block, step t has group g = t mod 8 (its place in a 32-bit
sub-block). With PI - 1 = 8q + r (q from 0 to 2, r from 0 to 7), step t keeps
the first

    keep(PI, g) = 1 + q + (1 if reverse(g) <= r else 0)

of its four code bits x0 to x3, where reverse(g) is g with its three bits in
reverse order. This rule gives exactly the 24 vectors of Table 14 of
"Sistema Eureka 147", section 1.6.1.2 (for example PI = 1 keeps two bits in
group 0 and one in the others, and PI = 24 keeps all four). Each of the six
tail steps keeps x0 and x1.

A block thus takes 4 · (8 + PIk) values for each of its Lk blocks of part k
and 12 values of tail. The values fill the kept places in the order x0, x1,
x2, x3 of each step, and every other place gets 0.

Blocks
------

* ``in_first`` starts a block and latches its descriptor.
* The first step leaves with ``out_first`` and the sixth tail step with
  ``out_last``.
* Values after the tail, up to and including the one with ``in_last``, are
  padding and are dropped.
* The value with ``in_last`` may also be the block's last tail value, in
  which case there is no padding.

The unit takes at most one value a cycle, and only while its output
register is empty or being emptied. A step leaves in the cycle after its
last value, so the unit keeps ahead of the Viterbi decoder, which takes at
most one step every 8 cycles.

Special cases
-------------

* An ``in_abort`` item while a block is being depunctured ends it. The
  values gathered for the current step are dropped, and one abort item
  follows the steps already sent, with ``out_first`` = 1 if no step of the
  block was sent.
* An ``in_abort`` item during the padding is ignored, because the block's
  steps are all sent. It ends the padding.
* A block whose values end (``in_last``) before its last tail value is
  passed on as an abort, in the same way.
* A profile with L1 + L2 + L3 + L4 = 0, or with a part that has Lk > 0 and
  PIk outside 1 to 24, cannot be decoded. The block's values are dropped up
  to ``in_last`` (or ``in_abort``), and one abort item with ``out_first``
  and the descriptor is sent in its place.
* An ``in_abort`` item with ``in_first`` stands for a whole block that the
  time deinterleaver owes but could not send. It is passed on as one abort
  item with ``out_first`` and its own descriptor. It never comes while a
  block is open, because the open block's abort item is sent ahead of it.
* Any other ``in_abort`` item while no block is open is ignored.

An abort item carries ``out_soft`` = 0. The output stream counts a block
that ends this way before any of its words has been sent as omitted.

Reset
-----

``rst_n`` drops the block in progress and empties the output register.

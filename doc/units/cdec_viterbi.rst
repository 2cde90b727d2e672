cdec_viterbi
============

The Viterbi decoder takes one depunctured trellis step at a time (four soft
values of the rate-1/4 mother code) and returns the decoded bits of each
block in transmission order. It has ``NUM_ACS`` add-compare-select units
(2, 4 or 8) and spends 64 / ``NUM_ACS`` core cycles on a trellis step. The
decisions go into one survivor store macro, and a traceback unit reads them
back in windows of 32 decoded bits. A block is terminated in state 0 at its
last tail step.

Ports
-----

All ports are in the ``clk_core`` domain. The descriptor fields are valid
with ``in_first`` and are taken from that item only.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - port
     - dir
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - core clock and the core's synchronized reset
   * - ``scan_en``
     - in
     - test enable of the unit's clock gates
   * - ``in_valid``, ``in_ready``
     - in, out
     - handshake of the step stream from the depuncturer
   * - ``in_soft[11:0]``
     - in
     - soft values of x0 (bits 2:0), x1 (5:3), x2 (8:6) and x3 (11:9)
   * - ``in_first``, ``in_last``, ``in_abort``
     - in
     - first step of a block, last tail step of a block, abort item
   * - ``in_fic``, ``in_subch[5:0]``, ``in_err``, ``in_words[9:0]``
     - in
     - descriptor: FIC codeword, subchannel ID, incomplete data, and the
       number of 32-bit words of decoded data (I / 32)
   * - ``out_valid``, ``out_ready``
     - out, in
     - handshake of the decoded bit stream
   * - ``out_bit``, ``out_first``, ``out_last``, ``out_abort``
     - out
     - decoded bit, first and last bit of a block, abort item
   * - ``out_fic``, ``out_subch[5:0]``, ``out_err``
     - out
     - descriptor of the block, valid on every item

Soft values are 3-bit two's complement from -3 to +3. A positive value
means that bit 0 was sent, and 0 is an erasure. The value -4 is not
produced upstream and is decoded as -3.

Trellis
-------

The code is the mother code of "Sistema Eureka 147", section 1.6.1.1, with
constraint length 7. The state after step i is the 6-bit number
s = a(i)·32 + a(i-1)·16 + ... + a(i-5), so the newest input bit is bit 5.
New state n has the predecessors p0 = 2·(n mod 32) and p1 = p0 + 1 and is
reached with input bit a = n[5]. The code bits of a transition from state p
with input a are::

    x0 = a ^ p[4] ^ p[3] ^ p[1] ^ p[0]
    x1 = a ^ p[5] ^ p[4] ^ p[3] ^ p[0]
    x2 = a ^ p[5] ^ p[2] ^ p[0]
    x3 = x0

Path metrics
------------

The branch metric of a step with soft values s0 to s3 for code bits c0 to
c3 is the sum of the four costs, where cost(s, 0) = max(-s, 0) and
cost(s, 1) = max(s, 0). It lies between 0 and 12. This is the correlation
metric shifted by a constant, so no scaling is lost.

At the first step of a block the metrics are 0 for state 0 and 48 for the
other 63 states. Every step then computes, for each new state n::

    m0 = PM(p0) + BM(p0 -> n)
    m1 = PM(p1) + BM(p1 -> n)
    PM'(n) = min(m0, m1)
    d(n) = 1 if m1 < m0, else 0

A tie therefore keeps the even predecessor. The metrics are kept modulo 256
in 8 bits, and two values are compared by the sign of their 8-bit
difference. No normalisation step is needed, because the compared values
never differ by more than 127: the spread of the 64 metrics is at most
48 + 12·k after k steps of a block and at most 6·12 = 72 from the sixth
step on, and a comparison adds at most one branch metric of 12. The
decisions are therefore those of the same recursion in unbounded integers,
which is what the reference model computes.

ACS schedule
------------

Two new states n = j and n = j + 32 share the predecessors 2j and 2j + 1
(a butterfly). In cycle c of a step (c = 0 to 64 / ``NUM_ACS`` - 1) the
units handle butterflies j = c·``NUM_ACS``/2 to (c+1)·``NUM_ACS``/2 - 1, so
they read old states c·``NUM_ACS`` to (c+1)·``NUM_ACS`` - 1 in order. The
metrics sit in two banks of 64 registers that swap roles every step. The
bank being read shifts by ``NUM_ACS`` places a cycle, so the units always
read its first ``NUM_ACS`` places. The bank being written is two chains of
32 that shift by ``NUM_ACS``/2 places a cycle and take the new metrics of
states j and j + 32 at their tails. After the last cycle it holds states 0
to 63 in order and is read in the next step. This write order is the
trellis shuffle, so no metric passes through an address decoder or a wide
read multiplexer.

The recursion closes in one cycle with no pipeline register and no timing
exception: bank select, the difference of the two old metrics compared
with the precomputed difference of the two branch metrics (one carry-save
level and the sign of an 8-bit sum), the select, and the chain input
multiplexer. The branch metrics and their differences for the step are
computed when the step is taken and held in registers.

The bank select drives the shift multiplexer of all 128 places, so it is
held in eight equal registers, one for each group of eight places in both
banks. The two read enables are held once for each unit. Each copy then
drives a few dozen loads instead of a buffer tree in front of the loop.

Survivor store
--------------

The survivor store is one ``cdec_sram`` (512 words of 32 bits). A step
writes its 64 decisions as two words, which gives 256 steps of history.
Steps are numbered by a 9-bit counter that runs on over block boundaries,
and step g uses words 2·(g mod 256) and 2·(g mod 256) + 1.

==========  =================================================
word        decisions
==========  =================================================
2·g + 0     new states n with n[4] = 0, d(n) at bit {n[5], n[3:0]}
2·g + 1     new states n with n[4] = 1, d(n) at bit {n[5], n[3:0]}
==========  =================================================

Butterflies 0 to 15 fill word 0 in the first half of the step and
butterflies 16 to 31 fill word 1 in the second half, so one 32-bit decision
register is enough. Word 0 is written in the middle of the step and word 1
in the cycle after its last cycle.

The ACS never starts a step that would overwrite history that the
traceback still has to read. It starts step g only when g is less than 256
steps ahead of the oldest step still needed (the first step of the window
being traced, or of the next window).

Traceback
---------

A block of I information bits has I + 6 steps (0 to I + 5). Its decoded
bits are produced in W = I / 32 windows. Window w (w = 0 to W - 1) gives
the bits of steps 32w to 32w + 31 and is traced back from step

    e(w) = min(32w + 223, I + 5)

starting in state 0. The last six windows start at the block's last tail
step, where state 0 is the encoder's true end state, and the others have a
traceback depth of 192 steps beyond their last decoded bit. The rule
depends only on the block, never on timing, so the output is fixed by the
input steps.

From state s at step j the traceback reads d(s) of step j, gives a(j) =
s[5] as the decoded bit of step j, and moves to state
(2·s + d(s)) mod 64 at step j - 1. The word to read for step j is known
two steps ahead (s(j)[4] equals bit 2 of the state at step j + 2), so the
traceback advances one step a cycle with the store's one-cycle read
latency. A window of interior type takes 224 steps plus 3 cycles, which is
less than the 32 · 64 / ``NUM_ACS`` cycles that the ACS needs for 32 steps
at all three sizes.

A window may start when the ACS has completed its step e(w). Its 32 bits
are collected in a register and then handed to an output register, from
which they leave one a cycle. The traceback starts the next block only
after the output register has sent the last bit of the block before.

Output stream
-------------

Every decoded bit leaves as one item. The first bit of a block carries
``out_first``, the last bit (the last bit of window W - 1) carries
``out_last``, and the descriptor is given on every item. ``out_err`` is the
block's ``in_err``.

Blocks and aborts
-----------------

The decoder keeps the descriptors of at most two blocks: the one being
traced and the one the ACS works on. A block whose first step arrives while
both are in use waits until the older block has left.

An ``in_abort`` item ends the block that the ACS is working on. It is taken
at a step boundary, also while the ACS waits for the survivor store.

* The ACS drops the rest of that block and waits for the next ``in_first``.
* Bits of the block that have already left on the output stream stay sent.
  Every other bit of it is dropped, including bits that a finished window
  holds and bits in the output register.
* When the traceback reaches the block (or at once, if it is on it), it
  sends one item with ``out_abort`` = 1 and the descriptor, and
  ``out_first`` = 1 if no bit of the block had left before.
* An abort item with ``in_first`` (an empty block, as the depuncturer sends
  for a block that it cannot decode) is passed on in order as an abort item
  with ``out_first``.
* An abort item while no block is open is ignored.

A block that arrives whole is never cut by a later abort.

Throughput
----------

The ACS takes a step every 64 / ``NUM_ACS`` cycles while steps are waiting,
and blocks follow each other without a gap, so a block of I bits takes
(I + 6) · 64 / ``NUM_ACS`` cycles plus the traceback of its last six
windows, which overlaps the next block. With ``NUM_ACS`` = 4 that is
16.1 cycles a decoded bit for an FIC codeword (I = 768).

Clock gating
------------

Three clock gates switch off the bulk of the unit when it has nothing to
do:

* the metric gate clocks the two metric banks and the decision register,
  and is enabled in the cycles of a step;
* the branch gate clocks the branch-metric registers, and is enabled in
  the cycles of a step and in the cycle in which one is taken;
* the survivor gate clocks the survivor store macro, the traceback state
  and the window register, and is enabled while the store is written or
  read and while read data is on its way.

Control, the descriptor queue and the output register run on the free
clock.

Reset
-----

``rst_n`` clears every block in flight and all handshakes. The survivor
store needs no reset, because no window reads a step before the ACS has
written it.

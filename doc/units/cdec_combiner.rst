cdec_combiner
=============

The combiner is the control of the carrier path. Its front pairs the two
lanes' FIFOs carrier by carrier, keeps frame sync and the symbol count, and
decides for each lane whether it is used. Its back sums the two lanes'
weighted products, scales the sums to 3-bit soft values and writes them to
the deinterleaver's staging area at the position that undoes the frequency
interleaving. Between the two, the carrier store and the demappers run as a
fixed pipeline with no stalls.

Ports
-----

All ports are in the ``clk_core`` domain. The lane ports exist once for each
lane, with the prefix ``a_`` or ``b_``.

.. list-table::
   :header-rows: 1
   :widths: 34 6 8 52

   * - port
     - dir
     - stage
     - meaning
   * - ``clk_core``, ``rst_core_n``, ``scan_en``
     - in
     -
     - core clock, synchronized core reset, clock gate test enable
   * - ``core_run``
     - in
     -
     - ``rst_core_n`` released through the register block's synchronizer
   * - ``a_valid``, ``a_pref``, ``a_sym``, ``a_i[11:0]``, ``a_q[11:0]``,
       ``a_level[6:0]``, ``a_usable``, ``a_drop``
     - in
     - 0
     - the lane's read side (see cdec_lane)
   * - ``a_pop``
     - out
     - 0
     - takes the lane's presented entry
   * - ``dm_a_valid``, ``dm_a_i[11:0]``, ``dm_a_q[11:0]``,
       ``dm_a_csi_reset``
     - out
     - 1
     - carrier into lane A's demapper
   * - ``cs_rd_valid``, ``cs_rd_carrier[10:0]``
     - out
     - 1
     - carrier store read
   * - ``cs_wr_valid``, ``cs_wr_carrier[10:0]``, ``cs_wr_lane_a``,
       ``cs_wr_lane_b``
     - out
     - 9
     - carrier store write (data from the demappers)
   * - ``dm_a_re[20:0]``, ``dm_a_im[20:0]``
     - in
     - 9
     - lane A's weighted product
   * - ``scale[4:0]``
     - in
     -
     - active scale setting
   * - ``stg_valid``, ``stg_word[8:0]``, ``stg_slot[2:0]``,
       ``stg_soft_lo[2:0]``, ``stg_soft_hi[2:0]``
     - out
     - 12
     - staging write
   * - ``sym_start``, ``sym_number[6:0]``, ``cif_boundary``
     - out
     -
     - start of a staged symbol
   * - ``sym_end``, ``sym_lost``
     - out
     -
     - end of a staged symbol
   * - ``sync_lost``, ``frame_sync``
     - out
     -
     - loss of frame sync (pulse) and frame sync (level)
   * - ``ev_lane_a_drop``, ``ev_lane_b_drop``, ``ev_symbol_lost``
     - out
     -
     - one-cycle events for the counters
   * - ``symbol_cycles[15:0]``
     - out
     -
     - SYMBOL_CYCLES register value

Carrier c (0 to 1,535) is the c-th carrier of a burst, k = c - 768 for
c < 768 and k = c - 767 otherwise.

Pipeline
--------

Stage s of a carrier is the cycle s cycles after its pop. Every stage takes a
new carrier each cycle, so one pair a cycle is sustained with both lanes at
the core rate.

=====  ==============================================================
stage  work
=====  ==============================================================
0      pairing pops both lanes' entries
1      pair register: carrier store read request, demapper inputs
2-3    carrier store read, new carrier delayed in the demappers
4      stored values and new carrier in the demappers' input registers
5-8    demapper arithmetic
9      weighted products, new stored values, carrier store write request
10     maximum-ratio sums, (k to n) table candidates of the 12 groups
11     magnitudes of the sums, table group selected and registered
12     soft values, staging write presented
=====  ==============================================================

The pipeline also carries two tokens that take a stage without a carrier:
the end token of a symbol and the sync-loss token. They keep the ports' events
in stream order.

Pairing
-------

The front is in one of four states. A lane X is present when ``X_valid`` is
high, and it holds a marker when its presented entry has ``sym`` high.

Idle
  Entries that are not markers, and markers of a late lane (below), are
  discarded (popped and counted), one a cycle per lane. A symbol starts by
  popping carrier 0:

  * with both lanes when both hold a marker,
  * with lane X alone when X holds a marker and the other lane is not usable
    (in reset, restarting or disabled),
  * with lane X alone when X holds a marker and ``X_level`` is 48 or more
    while the other lane holds no marker.

Run
  All active lanes are popped together, carrier c = 1 to 1,535 in order, in
  each cycle in which every active lane is present and none is dropped. The
  symbol ends after carrier 1,535, or when no active lane is left. An active
  lane X is dropped for the rest of the symbol when:

  * ``X_usable`` falls,
  * X holds a marker (its burst ended early; the marker waits for the next
    symbol),
  * the other lane Y is active, X is not present, and ``Y_level`` is 56 or
    more or at least 16 above its value in the last cycle in which X was
    present. Y is not popped while X is missing, so this means that Y gained
    16 entries while X had none. The condition is registered, and X is
    dropped in the next cycle if it is still not present.
  * X has not been present for 32 cycles in a row (16 carrier times at the
    lane rate). This also covers a lane that runs alone and both lanes
    stopping together, which the rule above cannot see. Without it the
    entries that a lane writes after its clock pauses would be taken as the
    rest of the burst.
  * the other lane Y is not active, holds a marker and has ``Y_level`` of 48
    or more. Y's next symbol has then passed its start window, so the
    running symbol ends and the next one starts with Y alone. This keeps
    Y's FIFO from filling behind a lane that still delivers the old burst
    (for example after a burst that Y ended early).

  A lane that was not active at the start is late. Its entries, markers
  included, are discarded, except that a marker reaching its head once the
  symbol has reached carrier 768 already belongs to the next symbol and
  waits. The carrier count is kept after a symbol that ended early, so this
  also holds in the end, gap and idle states. A lane stops being late when a
  marker reaches its head (discarded or kept), when the symbol's carrier
  1,535 is popped, or at the next start. A dropped lane's entries are
  discarded up to its next marker, which waits.

End
  One cycle that puts the end token into the pipeline.

Gap
  Two cycles, or 14 cycles after a symbol of fewer than 16 carriers. The
  next symbol's first pop is thus at least 4 (or 16) cycles after the last
  pop. This keeps the carrier store from reading a word in the cycle in
  which it writes it, and puts ``sym_end`` ahead of the next ``sym_start``.
  Entries are discarded as in idle.

With both lanes at the core rate, the FIFOs drain only between bursts. A lane
that starts a symbol late by the window keeps that lag into the next symbol
when the bursts come back to back, so bursts at the core rate need a gap of
at least 100 carrier times to recover. Each symbol also spends 4 cycles
without a pop (end of burst, end token, gap), so at the core rate every
burst that follows the previous one at once leaves 4 more entries in each
FIFO. After about 15 such bursts a FIFO fills and the lane loses the rest
of a burst. At the real rate the pairing pops twice as fast as the lanes
write and catches up within the burst, however short the bursts are.

Every discard pulses the lane's drop event. ``ev_lane_a_drop`` is high one
cycle after a discard of lane A by the combiner or after ``a_drop``. The two
never fall in the same cycle, because the lane discards only while it
presents nothing.

Reference and use
~~~~~~~~~~~~~~~~~

A lane is complete in a symbol when it was active from carrier 0 to carrier
1,535. Its reference is valid in a symbol when it was complete in the symbol
processed just before. A lane is used in a symbol when it is active at the
start and, except on the phase reference symbol, its reference is valid.

* Used lanes are summed. A used lane that is dropped adds nothing from the
  carrier at which it was dropped.
* Every active lane writes its bytes of the carrier store, used or not.
* ``dm_X_csi_reset`` is high on the phase reference symbol and when lane X's
  reference is not valid.

A lane that misses part of symbol l is thus left out of l and l+1, refreshes
the carrier store in l+1 and is summed again from l+2.

Frame sync and symbol count
---------------------------

A symbol is the phase reference when the ``pref`` bit of a marker that starts
it is set (either lane). The symbol count n follows these rules at each
start:

==================================  ========================================
start                               outcome
==================================  ========================================
phase reference, no frame sync      frame sync gained, n = 1
phase reference, sync, n = 76       n = 1
phase reference, sync, n < 76       sync lost, then gained again, n = 1
other, sync, n < 76                 n = n + 1
other, sync, n = 76                 sync lost, the symbol starts out of sync
other, no sync                      symbol not counted
==================================  ========================================

Frame sync is also lost, in idle, when:

* neither lane is usable (both in reset, restarting or disabled), or
* no symbol has started for 153,600 core cycles since the last start, or
  for 307,200 cycles after the start of symbol 76. The longer limit covers
  the null symbol (106,240 cycles) that comes before the next phase
  reference. A missing symbol 76 or phase reference still ends the sync.

A loss of sync in mid-symbol first drops both lanes, so the symbol ends and
then the loss takes effect. A loss puts the sync-loss token into the
pipeline. This token takes one idle cycle, so a start that loses the sync
waits one cycle.

A symbol is staged when it is counted with n = 2 to 76. Only staged symbols
produce staging writes and ``sym_start``/``sym_end``. The phase reference
and every symbol out of sync still go through the pipeline and refresh the
carrier store.

Lost symbols
~~~~~~~~~~~~

A symbol in sync is lost when it ends before carrier 1,535 is popped, or
when no used lane is still active at its end. On the phase reference, every
active lane counts as used. A symbol is thus received whole exactly when one
lane was used from carrier 0 to 1,535. Note that a burst that a lane ends
early without a following marker is received whole, because the lane writes
the rest of its 1,536-carrier count. ``SYMBOL_LOST_COUNT`` counts every lost
symbol in sync, the phase reference included, and every other symbol that
starts out of sync. A phase reference that gains sync counts only when it is
lost.

Sum and soft values
-------------------

For each carrier, with u_X = 1 when lane X is used and still active at that
carrier::

    s_re = u_A * wre_A + u_B * wre_B        (21 bits signed)
    s_im = u_A * wim_A + u_B * wim_B
    soft(s) = sign(s) * min(3, |s| >> scale)

The magnitude of s never exceeds 1,044,480, so the 21-bit sums cannot overflow. ``scale`` is
read in stage 11, so a new setting applies from the first carrier whose
stage 11 follows the change. A soft value is -3 to +3 in two's complement,
positive for a transmitted 0, and 0 carries no information. A carrier with no
used lane gets 0 for both values.

Staging writes
~~~~~~~~~~~~~~

Carrier k carries symbol bits n and n + 1,536, where k = F(n) from the
frequency interleaving of "Sistema Eureka 147", section 1.9.6. The table from
c to (n div 5, n mod 5) is computed at elaboration from the standard's
recursion (Pi(i) = 13 Pi(i-1) + 511 mod 2,048, values 256 to 1,792 except
1,024 in order of i). For example c = 255 (k = -513) gives n = 0, and c = 754
(k = -14) gives n = 1.

The table is read in two cycles. Stage 10 registers the entry at c mod 128
of each of the 12 groups of 128 carriers, and stage 11 selects group c div
128. The latency of the staging write is unchanged.

In stage 12 of each carrier of a staged symbol:

* ``stg_word`` = n div 5, ``stg_slot`` = n mod 5,
* ``stg_soft_lo`` = soft(s_re) (bit n), ``stg_soft_hi`` = soft(s_im) (bit n +
  1,536).

Symbol events
~~~~~~~~~~~~~

=====================  ==================================================
output                 when
=====================  ==================================================
``sym_start``,         the cycle in which carrier 0 of a staged symbol is
``sym_number``         in stage 10, two cycles before its staging write.
                       ``sym_number`` holds n until the next start.
``cif_boundary``       with ``sym_start`` of symbols 5, 23, 41 and 59
``sym_end``,           the cycle in which the end token of a staged
``sym_lost``           symbol is in stage 12, at least one cycle after
                       its last staging write
``sync_lost``          the cycle in which the sync-loss token is in stage
                       12. ``frame_sync`` falls in the same cycle.
``frame_sync`` rises   the cycle in which carrier 0 of a phase reference
                       that gains sync is in stage 12
``ev_symbol_lost``     with the end token in stage 12, for a lost symbol in
                       sync (the phase reference included) and for every
                       symbol out of sync
=====================  ==================================================

The settings block activates a pending table in the cycle after
``cif_boundary``, and stage 11 of carrier 0 is that cycle, so the whole of
symbol 5 uses the new scale.

SYMBOL_CYCLES
-------------

``symbol_cycles`` is the number of core cycles from the cycle in which
carrier 0 of a symbol is in stage 4 to the cycle of its last staging write,
both included. Stage 4 to stage 12 is fixed at 8 cycles, so the combiner
counts from 9 at the first staging write. The value is updated after every
staged symbol that reached carrier 1,535, lost or not, and saturates at
65,535. With one pop a cycle it is 1,544. It is 0 after the core reset.

Reset
-----

The core reset clears the pipeline's valid flags and tokens, frame sync, the
symbol count and both reference-valid flags, and leaves the front in idle.
``frame_sync`` is 0 after the reset and no ``sync_lost`` pulse is sent. The
data registers of the pipeline have no reset.

``frame_sync`` and ``symbol_cycles``, which the cfg part reads, clear while
``core_run`` is low, from the third core edge after the assertion, so they
change only at clock edges.

Clock gating
------------

The data registers of each stage are clocked through a clock gate opened by
the valid flag of the stage before. Between bursts only the front, the
valid flags and the timers are clocked.

cdec_time_deinterleaver
=======================

The time deinterleaver owns the four deinterleaver banks. During a burst it
collects the combiner's soft values in a staging area by read-modify-write.
After the burst it runs one pass over the symbol. The pass sends the FIC
codewords straight to the depuncturer, and for an MSC symbol it runs every
selected value through the 16-branch convolutional deinterleaver of "Sistema
Eureka 147", section 1.7, which is a read-modify-write of one 3-bit field in
the subchannel's delay-line region. The value that leaves the delay line is
sent to the depuncturer. The unit also keeps the incomplete-CIF history of
each table entry, cuts a pass that the next burst overtakes, and serves the
diagnostic read.

All memory traffic goes through one in-order pipeline that issues at most one
item a cycle. An item reads one word on port 1 of its bank, writes one word on
port 0, or both. The staging writes and the pass never use the pipeline at
the same time, because a pass ends or is cut when the next burst starts.

Ports
-----

All ports are in the ``clk_core`` domain.

.. list-table::
   :header-rows: 1
   :widths: 30 6 64

   * - port
     - dir
     - meaning
   * - ``clk_core``, ``rst_core_n``
     - in
     - core clock and synchronized core reset (asynchronous assertion)
   * - ``scan_en``
     - in
     - test enable of the clock gates
   * - ``stg_valid``, ``stg_word[8:0]``, ``stg_slot[2:0]``,
       ``stg_soft_lo[2:0]``, ``stg_soft_hi[2:0]``
     - in
     - staging write of one carrier: bit n = 5 ``stg_word`` + ``stg_slot``
       in ``stg_soft_lo`` and bit n+1536 in ``stg_soft_hi``. At most one a
       cycle, no back-pressure.
   * - ``sym_start``, ``sym_number[6:0]``
     - in
     - one-cycle pulse before the first staging write of a burst, with the
       symbol number (1 to 76) valid in the same cycle
   * - ``sym_end``, ``sym_lost``
     - in
     - one-cycle pulse after the last staging write, with ``sym_lost`` valid
       in the same cycle
   * - ``cif_boundary``
     - in
     - one-cycle pulse with the ``sym_start`` of symbols 5, 23, 41 and 59
   * - ``sync_lost``
     - in
     - one-cycle pulse when frame sync is lost
   * - ``fic_enable``, ``entry_enable[3:0]``,
       ``entry_start_cu[3:0][9:0]``, ``entry_size_cu[3:0][5:0]``,
       ``entry_subch[3:0][5:0]``, ``entry_l[3:0][3:0][7:0]``,
       ``entry_pi[3:0][3:0][4:0]``, ``entry_base[3:0][10:0]``
     - in
     - active settings, indexed by entry; ``entry_l[e][k]`` and
       ``entry_pi[e][k]`` are L(k+1) and PI(k+1)
   * - ``entry_changed[3:0]``
     - in
     - one-cycle pulse per entry whose settings changed at activation
   * - ``cfg_run``
     - in
     - ``rst_cfg_n`` released through the register block's synchronizer,
       a ``clk_cfg`` signal
   * - ``diag_req``, ``diag_addr[10:0]``
     - in
     - diagnostic read request (toggle) and word address, held by the
       requester until ``diag_ack`` equals ``diag_req``
   * - ``diag_ack``, ``diag_data[29:0]``
     - out
     - ``diag_ack`` is set equal to ``diag_req`` in the cycle that
       ``diag_data`` takes the word
   * - ``ev_overrun``
     - out
     - one-cycle pulse for each pass cut by the next burst
   * - ``item_valid``, ``item_ready``
     - out, in
     - valid/ready handshake of the item stream to the depuncturer
   * - ``item_soft[2:0]``, ``item_first``, ``item_last``, ``item_abort``
     - out
     - one soft value, first and last coded bit of a block, or an abort item
       (with ``item_first`` for a block that is owed whole)
   * - ``item_fic``, ``item_subch[5:0]``, ``item_err``,
       ``item_l[3:0][7:0]``, ``item_pi[3:0][4:0]``
     - out
     - block descriptor, valid with ``item_first``

Deinterleaver memory
--------------------

The banks form one space of 2,048 logical words of 32 bits. Bits 31:30 are
always written as 0. A logical word *a* lies in bank ``a[10:9]`` at row
``a[8:0]``, so the staging area (words 1,728 to 2,035) sits in bank 3 at rows
192 to 499, together with delay-line words 1,536 to 1,727. Words 2,036 to
2,047 are never written.

========  ===============  ==============================
bank      logical words    contents
========  ===============  ==============================
0         0 to 511         delay lines
1         512 to 1,023     delay lines
2         1,024 to 1,535   delay lines
3         1,536 to 2,047   delay lines, staging, spare
========  ===============  ==============================

Staging area
~~~~~~~~~~~~

Staging word *w* (0 to 307) is logical word 1,728 + *w*. It holds the soft
values of symbol bits n = 5 *w* to 5 *w* + 4 and of their partners n + 1,536.
Slot *j* = n mod 5 takes bits [6j+2:6j] for bit n and bits [6j+5:6j+3] for bit
n + 1,536. Slots 1 to 4 of word 307 belong to no carrier and hold undefined
values.

The area is single-buffered. The burst of a symbol overwrites every slot that
the pass of the previous symbol reads, so a symbol that was not received
whole is never read (the combiner reports it with ``sym_lost``).

Delay-line regions
~~~~~~~~~~~~~~~~~~

Entry *e* of size N CU owns words ``entry_base[e]`` to ``entry_base[e]`` +
48 N - 1, and CU offset c (0 to N-1 within the subchannel) owns the 48 words
from ``entry_base[e]`` + 48 c. One word packs ten 3-bit fields, field *f* in
bits [3f+2:3f].

Bit i of the subchannel's CIF vector belongs to branch p = i mod 16. In "Sistema
Eureka 147", section 1.7 (Table 20), the transmitter delays branch p by d(p)
CIFs. The receiver delays it by D(p) = 15 - d(p) CIFs, so every branch leaves
the deinterleaver 15 CIFs after it entered the transmitter's interleaver:

====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
p     0    1    2    3    4    5    6    7    8    9    10   11   12   13   14   15
====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
d(p)  0    8    4    12   2    10   6    14   1    9    5    13   3    11   7    15
D(p)  15   7    11   3    13   5    9    1    14   6    10   2    12   4    8    0
C(p)  0    15   22   33   36   49   54   63   64   78   84   94   96   108  112  120
====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

C(p) is the sum of D over the branches below p. Each CU has 4 bits in every
branch and D(p) slots for each of them, 480 fields in all, which are exactly
its 48 words. Branch 15 has no storage.

Every branch p with D(p) > 0 keeps a slot pointer s(p), which is the number of
``cif_boundary`` pulses since the core reset, modulo D(p). For bit t of the CU
(t = 0 to 63, i = 64 c + t, p = t mod 16, q = t div 16) the field index in the
CU is::

    o = 4 * (C(p) + s(p)) + q          (0 to 479)
    word  = entry_base[e] + 48 * c + (o div 10)
    field = o mod 10

In the CIF the pass reads that field, which still holds the value written
D(p) CIFs earlier, sends it, and writes the new value in its place. For
branch 15 the new value itself is sent. The value sent for bit i in CIF r is
therefore bit i of logical frame r - 15 of the subchannel.

The regions are not cleared. A field that has not been written since the core
reset holds an undefined value, and the history below flags every frame that
can read one.

Staging writes
--------------

Each staging write is a read-modify-write of its word: the item reads the
word, replaces slot ``stg_slot``, and writes the word back. Carriers up to 7
apart can land in one word. The pipeline therefore compares the address of
every read with the four writes that are still ahead of it and not yet in the
bank, and takes the word from the youngest of them that matches. A matched
read is not sent to the bank at all, so a word is never read and written in
one cycle. The same bypass serves every item kind, so the pass and the
diagnostic read also see the latest value of a word.

The table gives what each register holds for a staging write presented at the
ports in cycle t.

=====  ==========================================================
cycle  register
=====  ==========================================================
t+1    input register
t+2    issue register, address compared with the four items ahead
t+3    read request at the bank pins (port 1), sampled at the end
t+4    macro read
t+5    macro-edge register
t+6    bank-select register, merged with the bypass
t+7    write request at the bank pins (port 0), written at the end
=====  ==========================================================

At one carrier a cycle, writes at distances 1 to 4 behind one another meet a
write still in flight and are merged through the bypass. At one carrier every
two cycles the same holds for distances 1 and 2. Writes further apart read the
bank. The result does not depend on the rate or on the distance: after the
burst every slot holds the last value written to it.

Symbol pass
-----------

A pass starts after ``sym_end`` when ``sym_lost`` is low and the symbol has
work:

* symbols 2 to 4 while ``fic_enable`` is high,
* a symbol from 5 to 76 that holds at least one CU of an enabled entry.

Other symbols (symbol 1, and those without work) are written to staging and
then ignored.

Order of the values
~~~~~~~~~~~~~~~~~~~

A pass walks the 48 CU positions m = 0 to 47 of the symbol. Position m holds
symbol bits b = 64 m to 64 m + 63, which are staging bits n = b for m < 24
and n = b - 1,536 (the high fields) for m >= 24.

* An FIC symbol l (2 to 4) sends all 3,072 values in the order of b. Symbol
  bit b is bit i' = 3,072 (l-2) + b of the multiplexed FIC vector, which is
  bit i' mod 2,304 of codeword i' div 2,304 ("Sistema Eureka 147", section
  1.9.4.1). Each codeword is one block. Codeword 1 starts at b = 2,304 of
  symbol 2 and ends at b = 1,535 of symbol 3, and codeword 2 starts at
  b = 1,536 of symbol 3 and ends at b = 767 of symbol 4.
* An MSC symbol l (5 to 76) is symbol j = (l - 5) mod 18 of its CIF and
  carries CUs u = 48 j + m. A position sends its 64 values in the order of t
  only when an enabled entry owns CU u, and these are bits 64 c + t of that
  entry's logical frame (c = u - ``entry_start_cu[e]``). Positions without an
  owner are skipped. Every value of an owned CU runs through the delay line.

A block is an FIC codeword or the logical frame of an entry in a CIF. An MSC
block holds all 64 N values of the entry, so it can span two symbols, and the
depuncturer skips the values beyond the profile's coded length.
``item_first`` is set on the block's first value and ``item_last`` on its
last.

A block is sent only from its first value on. If its first value was not sent
(its first symbol was lost or its pass was cut before the first value), its
later values are not sent either, in this pass or the next. For an MSC block
the delay-line read-modify-write still runs, so only the output is left out.
Such a block is owed to the stream, and it is sent as one abort item with
``item_first`` = 1 and its descriptor (below), so that the output stream
omits it and counts it.

Descriptor
~~~~~~~~~~

The descriptor is valid with ``item_first`` and undefined on other items.

===============  ===============================  ===========================
field            FIC codeword                     MSC frame of entry e
===============  ===============================  ===========================
``item_fic``     1                                0
``item_subch``   0                                ``entry_subch[e]``
``item_err``     0                                history of e (below)
``item_l``       {21, 3, 0, 0} for L1 to L4       ``entry_l[e]``
``item_pi``      {16, 15, 0, 0} for PI1 to PI4    ``entry_pi[e]``
===============  ===============================  ===========================

The settings are taken when the block's first value is issued, and they
stay with the block even when it leaves the unit after the next CIF boundary.

Pace
~~~~

The pass issues one value a cycle, plus one staging read for each staging
word that a CU touches (13 or 14) and one cycle to load each CU. An owned CU
takes about 79 cycles, or 0.8 values a cycle, so a FIC symbol takes about
3,800 cycles and an MSC symbol with 36 selected CU about 2,900. The decoder
takes at most 0.5 values a cycle (8 ACS units). The output buffer holds 8 items and 2
descriptors, and the pass issues an item only while it has a place reserved
for it, so it stops when ``item_ready`` is held low. At most 8 issued items
wait in the unit.

Incomplete history
------------------

Each entry keeps 16 bits h[15:0], where h[0] stands for the CIF now received
and h[k] for the CIF k boundaries earlier. The rules apply in this order
within one cycle:

#. a pass cut while it held the entry's data, or a lost symbol (``sym_lost``
   at ``sym_end``) that holds a CU of the enabled entry, sets h[0];
#. ``cif_boundary`` shifts h up by one and clears h[0];
#. ``entry_changed[e]`` sets h[15:1];
#. ``sync_lost`` sets h[15:0]. The core reset also leaves h[15:0] set.

A pass holds an entry's data while it has not issued the last value of the
entry's CUs in that symbol. An MSC frame carries ``item_err`` = 1 when any
bit of its entry's h is set at its first value. Frame r - 15 leaves in CIF r
and reads CIFs r - 15 to r, so a marked CIF flags exactly the 16 frames that
read it. An entry changed at a boundary flags the 15 frames that still read
values written before the change.

Overrun, lost symbols and loss of sync
--------------------------------------

A ``sym_start`` while a pass still has values to issue (or has not yet begun
after its ``sym_end``) cuts the pass:

* the pass stops issuing at once, and ``ev_overrun`` pulses once;
* if a block has sent its first value and not its last, one abort item
  follows the values already issued (``item_abort`` = 1, soft value 0, no
  ``item_first`` or ``item_last``);
* each block whose first value lies in the cut symbol and was not yet sent
  is owed. After the abort item of the open block, one abort item with
  ``item_first`` = 1 and the block's descriptor is sent for each owed block
  (FIC codewords first, then entries 0 to 3), and the block's values in the
  next symbol are not sent;
* every enabled entry whose data the pass still held gets h[0] set.

The owed blocks and the entries marked follow the table as it stood at the
cut symbol's ``sym_end``. The ``sym_start`` that cuts a pass can open a CIF
at whose boundary a commit has just replaced the table, and the blocks of
the cut symbol were set up under the old one.

A symbol that ends with ``sym_lost`` is handled as a pass cut before its
first value, without ``ev_overrun``. A block open from the symbol before gets
its abort item, every block that starts in the symbol is owed, and every
enabled entry with a CU in the symbol gets h[0]. A lost FIC symbol thus ends
codeword 1 (symbol 3 lost after symbol 2) or codeword 2 with an abort item,
and owes the codewords that start in it: codewords 0 and 1 in symbol 2,
codeword 2 in symbol 3 and codeword 3 in symbol 4. An entry owes the frame
whose start CU lies in the symbol.

The owed blocks are counted per entry, saturating at 15, and for the FIC,
saturating at 31. A stall of up to 15 CIFs can span the FIC symbols of four
frames and owe 16 codewords, so it loses no count. A count takes the blocks
added and taken in one cycle together before it saturates. While a count is
not zero the next pass waits, and a burst that comes first cuts it before
its first value, which adds that symbol's blocks to the counts. The
descriptor of an owed block is taken when its abort item is issued.

``sync_lost`` cuts a running pass like an overrun but without ``ev_overrun``,
ends an open block with an abort item, owes the blocks of the cut symbol in
the same way, and sets every history bit. At most one block is open at a
time, so at most one abort item without ``item_first`` follows an event.

Branch pointers and histories move only at ``cif_boundary``. The combiner
announces every symbol in frame sync, lost ones with ``sym_lost``, so the
pointers stay in step with the transmitter's CIFs, and after a loss of sync
the set history covers the jump.

Diagnostic read
---------------

When ``diag_req`` differs from ``diag_ack``, the unit issues one read of
logical word ``diag_addr`` in the first cycle in which no staging write is
issued. It has priority over the pass. The read runs through the bypass like
any other item, and ``diag_data`` takes bits 29:0 of the word in the cycle in
which ``diag_ack`` is set equal to ``diag_req``. Without staging writes this
happens 6 cycles after ``diag_req`` changes, and each staging write in the way
adds one cycle, so the read waits at most for the end of a burst. Staging
words hold the layout above, delay-line words the fields of the current
pointers, and never-written words an undefined value.

``diag_ack`` clears while ``cfg_run`` is low, together with the request, and
keeps its value through ``rst_core_n``, so a request that is open at a core
reset is issued again after the release and answered with the word.
``diag_data`` has no reset.

Clock gating
------------

Each bank has its own clock gate. It is open in a cycle in which the bank has a
request and in the cycle after a read, whose data the macro-edge register
takes at that edge. A fifth gate stops the pipeline registers, the write
history and the staging cache when no item is in flight and none is issued.
The input registers, the pass control, histories, pointers, output buffer and
handshakes stay on the free-running clock.

Reset
-----

``rst_core_n`` clears the pipeline, the pass, the output buffer and
``diag_ack``, sets every slot pointer to 0 and sets every history bit. Items
in the output buffer are lost, and the block they belong to is not
completed. The banks keep their contents, which the history already flags.

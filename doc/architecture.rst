Miyajima-CDEC architecture
==========================

Miyajima-CDEC (top module ``cdec``) is the DAB/DAB+ channel decoder of the
dual-antenna tuner chip. It takes transmission-mode-I FFT carriers from two
front-end lanes, one per antenna, demaps each lane against the previous
symbol, sums the lanes by maximum-ratio combining, deinterleaves in frequency
and time, depunctures, Viterbi-decodes, descrambles and checks the fast
information channel (FIC), and sends the decoded FIBs and the logical frames
of up to four MSC subchannels to the audio DSP. The host programs the
subchannel table and reads status over AXI4-Lite.

The block is one flat hardened level in sky130hd with ten
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros and about 34,000 standard cells,
closed at 81.92 MHz. The frame, coding and interleaving formats are those of
"Sistema Eureka 147", sections 1.5 to 1.9. Ports, registers and what is seen
at them are specified in the interface specification, and each unit has a
unit specification of its own.

Data flow
---------

Every carrier passes through the same chain. Each stage runs on ``clk_core``
except the lane capture, which runs on the lane's own forwarded clock.

1. Each lane captures I on the rising and Q on the falling edge of its clock
   and writes one entry per carrier into a 64-entry asynchronous FIFO.
2. The combiner's front pops both FIFOs together, one carrier pair a core
   cycle, and keeps the symbol count and frame sync.
3. The carrier store returns the previous symbol's I/Q and channel-state
   estimate (CSI) of that carrier for both lanes and takes the new ones.
4. Each demapper forms the pi/4-DQPSK differential product, updates the CSI
   and weights the product with the stored estimate.
5. The combiner sums the weighted products of the lanes in use, scales the
   sum to two 3-bit soft values and writes them into the staging area at the
   position given by the inverse frequency-interleaving table.
6. After the burst the time deinterleaver reads the staged symbol. FIC bits
   go straight to the decoder. The CUs of the selected subchannels pass
   through their delay lines and leave in frame order.
7. The depuncturer inserts erasures, the Viterbi decoder decodes, and the
   descrambler and CRC check run on the decoded bits.
8. The output stream packs the bits into 32-bit words and sends each block
   on a valid/ready stream.

.. list-table:: Units
   :header-rows: 1
   :widths: 26 12 62

   * - unit
     - clock
     - function
   * - ``cdec_lane`` (x2)
     - lane, core
     - DDR capture, 64-entry asynchronous FIFO with Gray pointers, restart at
       the next symbol marker after a reset
   * - ``cdec_combiner``
     - core
     - lane pairing, symbol count and frame sync, maximum-ratio sum, scaling,
       inverse frequency-interleaving table, staging writes
   * - ``cdec_carrier_store``
     - core
     - five macros, read-ahead addressing, macro-edge read registers
   * - ``cdec_demapper`` (x2)
     - core
     - differential product, CSI smoothing, CSI weighting
   * - ``cdec_time_deinterleaver``
     - core
     - staging read-modify-write with bypass, FIC read-out, subchannel
       selection, 16-branch delay lines in four macros, incomplete-CIF
       history, overrun detection
   * - ``cdec_depuncturer``
     - core
     - FIC, EEP and UEP puncturing profiles, tail, padding
   * - ``cdec_viterbi``
     - core
     - K = 7 mother code, ``NUM_ACS`` add-compare-select units, survivor
       store, traceback, termination
   * - ``cdec_descrambler``
     - core
     - energy-dispersal PRBS per FIC codeword and per logical frame
   * - ``cdec_crc16``
     - core
     - CRC-16 per FIB
   * - ``cdec_output_stream``
     - core
     - word packing, output FIFO, early block end
   * - ``cdec_regs``
     - cfg, core
     - AXI4-Lite slave and registers (cfg part), commit, pending and active
       settings and counters (core part)
   * - ``cdec_sram``, ``cdec_clock_gate``, ``cdec_clock_mux``,
       ``cdec_sync``, ``cdec_reset_sync``
     - any
     - wrappers around the macro, the kit's clock gate and clock mux, and the
       two-flop synchronizers

``NUM_ACS`` (2, 4 or 8, default 4) sets the number of add-compare-select
units. We placed all three settings on the same RTL and kept 4, which came
nearest the estimate of 34,000 cells: 33,440 cells at synthesis and 41,816
placed logic cells (runs/num-acs.rst). The parameter moves the synthesized
count by only 540 cells across its range, because the 1,024 metric flops do
not depend on it. The placed surplus over the estimate is function, mainly
the two lane FIFOs (about 6,300 cells), the three copies of the settings in
the register block (about 5,000) and placement's repair buffers. Nothing was
added or cut to meet the estimate.

Frame structure
---------------

A transmission frame of mode I lasts 96 ms and holds the null symbol and 76
OFDM symbols. The front ends deliver symbols 1 to 76 and nothing for the null
symbol. Each burst carries 1,536 carriers in frequency order, k = -768 to -1
and then 1 to 768. Arrival index c (0 to 1535) maps to k = c - 768 for
c < 768 and k = c - 767 otherwise.

.. list-table:: Symbols of a frame
   :header-rows: 1
   :widths: 18 82

   * - symbol
     - content
   * - 1
     - phase reference. It only refreshes the carrier store and restarts
       the CSI.
   * - 2 to 4
     - FIC: 3 x 3,072 bits, which hold four convolutional codewords of 2,304
       bits. Each codeword carries three FIBs (768 bits). Codewords cross
       symbol boundaries.
   * - 5 to 76
     - MSC: four CIFs of 18 symbols, starting at symbols 5, 23, 41 and 59.
       A CIF holds 864 CUs of 64 bits, and symbol s (0 to 17) of a CIF
       carries CUs 48 s to 48 s + 47.

Each symbol carries 3,072 bits. Carrier k carries bits n and n + 1536 of its
symbol, where k = F(n) is the frequency-interleaving rule of "Sistema Eureka
147", section 1.9.6. The combiner's inverse table (k to n) is computed at
elaboration from that rule, with no typed-in table.

The times below follow from the elementary period T = 1/2.048 MHz, which is
exactly 40 core cycles.

.. list-table:: Frame timing in core cycles
   :header-rows: 1
   :widths: 50 25 25

   * - interval
     - T
     - core cycles
   * - symbol period T_S
     - 2,552
     - 102,080
   * - null symbol
     - 2,656
     - 106,240
   * - frame (96 ms)
     - 196,608
     - 7,864,320
   * - burst at the lane rate (1,536 carriers at 40.96 MHz)
     - 768
     - 3,072
   * - start of symbol 76 to start of the next symbol 1
     - 5,208
     - 208,320

Lane pairing and frame sync
---------------------------

The combiner starts a symbol by popping carrier 0 from both lanes together
when both present their markers, and then pops both in every cycle in which
both present a carrier. A lane is left out of a symbol in these cases:

- it is not usable, because it is disabled in the active settings, in reset
  on either side of its FIFO, or restarting after a reset. The leader then
  starts alone
- its marker has not reached the head of its FIFO while the leading lane
  already holds 48 carriers of the new symbol (start window). The leader
  starts alone, and the late lane's entries are discarded up to its next
  marker. A late marker that arrives once the symbol has passed carrier 768
  belongs to the next symbol and waits, even when the symbol ended early.

A lane that started the symbol is dropped from it for the rest of the
symbol when:

- it stops being usable
- it presents a marker before carrier 1,535, because its burst ended early
- it runs empty while the other lane gains 16 carriers (stall limit), or the
  other lane's FIFO reaches 56 entries
- it presents nothing for 32 core cycles in a row. This also catches a lane
  that runs alone and both lanes stopping together, which the stall limit
  cannot see.

The running symbol ends early, with every lane dropped, when a lane that is
not in it holds the marker of the next symbol and 48 entries. The next
symbol then starts with that lane alone. This keeps its FIFO from filling
behind a lane that still delivers the old burst, for example the rest of a
burst that the leader ended early.

A lane whose clock pauses in mid-burst writes whatever its pins carry for
the rest of its 1,536-carrier count once the clock runs again. The silence
rule has dropped it by then, so the combiner discards these entries, and
each discarded entry of an enabled lane counts in its drop counter.

Each lane keeps a reference-valid flag. A lane that was not active from
carrier 0 to carrier 1,535 of a symbol has no valid reference in the next
one. Its products would be taken against a stale carrier, so it is not
summed there, but its carriers refresh the carrier store and restart its
CSI. A lane that misses part of symbol l is thus left out of l and l + 1 and
summed again from l + 2.

A symbol is lost when it ends before carrier 1,535 or when no lane that is
summed is still active at its end. It is therefore received whole exactly
when one summed lane was active from carrier 0 to carrier 1,535. A short
burst that no marker follows is received whole, because the lane writes the
rest of its count. The exact rules and the gaps between symbols are in the
combiner's unit specification.

The combiner counts symbols. A marker with the phase-reference flag (from
either lane) sets the count to 1 and gains frame sync, and each later start
adds one. Frame sync is lost:

- after a core reset, and whenever neither lane is usable
- at a phase reference before symbol 76 (sync is regained at once with
  count 1), or at a start after symbol 76 without the flag
- when no symbol has started for 153,600 core cycles (1.5 symbol periods)
  within a frame, or for 307,200 cycles after the start of symbol 76. The
  longer limit covers the null symbol, because the regular gap from symbol
  76 to the next symbol 1 is 208,320 cycles. A single limit of that length
  would miss one symbol lost in mid-frame, whose gap is 204,160 cycles.

While frame sync is lost, symbols refresh the carrier store but are
otherwise discarded and counted in ``SYMBOL_LOST_COUNT``, and nothing is
staged. Sync returns with the next phase reference. Each loss of sync marks
the whole incomplete-CIF history of every entry, because the count of the
symbols before the loss can no longer be trusted.

Only symbols 2 to 76 in frame sync are staged. The phase reference gets no
staging writes and no ``sym_start`` or ``sym_end``. ``SYMBOL_LOST_COUNT``
counts every lost symbol in sync, the phase reference included, and every
symbol that starts out of sync.

Carrier store and demappers
---------------------------

The carrier store keeps, for every carrier and both lanes, the I/Q of the
previous symbol rounded to 8 bits and the 8-bit CSI. Each carrier is read
once and written once a symbol. Counting core cycles from the pop (stage 0),
the read request leaves in stage 1, the word is in the macro-edge register
in stage 3 and in a register beside the demappers in stage 4, which gives
the long wire a cycle of its own. The new values are written back through
port 0 with byte masks in stage 10. Every lane that delivered the carrier
writes its bytes, whether it is summed or not, and the bytes of a lane that
did not deliver it keep their old values.

Each macro port has a clock gate of its own. A write port is clocked only
in the cycles that write its bank, and a read port in the cycles that read
it and once more in the next cycle, when the macro-edge register takes the
word. Between bursts the five macros see no clock edge.

Each demapper computes, for its lane, the product of the new carrier with
the conjugate of the stored one, the new CSI from the carrier's power
(restarted at the phase reference and whenever the lane's reference is not
valid, otherwise moved a quarter of the way towards the new power) and the
product weighted by the old CSI. The exact widths and rounding are in the
demapper's unit specification, which the reference model copies bit for bit.
Its multipliers are pipelined over at least two stages.

Combiner and staging
--------------------

The combiner adds the weighted products of the lanes in use and turns the
real and imaginary sums into 3-bit soft values, sign(s) x min(3, \|s\| >>
scale), where ``scale`` is a committed setting. A positive value means a
transmitted 0, and 0 carries no information. The real part gives bit n and
the imaginary part bit n + 1536.

Both soft values of a carrier go into one staging word. Staging word w (0 to
307) holds bits 5w to 5w + 4 and their partners 1536 bits on, six bits a
slot. Because five carriers share a word and the macros have byte masks
only, every staging write is a read-modify-write (see `Staging hazard`_).

Time deinterleaving and decoding
--------------------------------

After a burst the time deinterleaver runs one pass over the staged symbol.

- In symbols 2 to 4 it sends the 3,072 staged bits to the depuncturer in
  codeword order when FIC decoding is enabled.
- In symbols 5 to 76 it takes the CUs of the active subchannels that the
  symbol carries, in CU order. Each bit i of a CU passes through a delay line
  of 15 - pi(i mod 16) CIFs, where pi is the delay of the time interleaver in
  "Sistema Eureka 147", section 1.7. Each bit is thus delayed 15 CIFs in all,
  and the frame that leaves at CIF t is built from CIFs t - 15 to t.
- Each entry's delay lines occupy 48 words per CU from its base word
  (``ENTRYe_BASE``), so a change of one entry never moves another entry's
  data.

The depuncturer restores the mother code's four values per trellis step,
with erasures (soft 0) where the puncturing vectors of "Sistema Eureka 147",
section 1.6.1 left a bit out, and skips padding. The Viterbi decoder uses
``NUM_ACS`` add-compare-select units and needs 64/``NUM_ACS`` core cycles per
trellis step. The recursion closes in one core cycle (see `ACS loop`_). Every
block ends in state 0 after its six tail steps. The descrambler restarts its
PRBS (x^9 + x^5 + 1, all ones) at every FIC codeword and every logical frame,
and the CRC-16 checks each FIB.

Errors and incomplete data
--------------------------

The decoder never sends a block as good when it knows that the block's data
is incomplete. These are the rules.

- Overrun. A burst that starts while the previous symbol's pass still has
  values to send cuts that pass, and ``OVERRUN_COUNT`` counts it. Holding
  ``os_ready`` low long enough has the same effect, because the pass waits
  for the decoder and the decoder for the output FIFO.
- Cut blocks. A pass that is cut (by an overrun, a lost symbol or a loss of
  frame sync) ends the block that it has begun with an abort. Every block
  whose first value lies in the cut symbol and has not been sent is owed,
  and the deinterleaver sends one abort item with the block's descriptor for
  it, so that the output stream omits the block and counts it in
  ``BLOCK_DROP_COUNT``. On the stream a cut block that has started ends with
  one filler word. The owed blocks are counted per entry up to 15 and for
  the FIC up to 31 codewords. A stall of up to 15 CIFs owes at most 15
  blocks of an entry and, since it can span the FIC symbols of four
  frames, 16 codewords, so it loses no count.
- Incomplete CIFs. The delay lines work in place, so a missing or stale
  value stays in its slot for up to 15 CIFs. Each entry keeps a history of
  16 flags, one for the CIF now received and one for each of the 15 before.
  A CIF is marked incomplete for an entry when a symbol carrying one of its
  CUs is lost (which includes a partly received symbol) or its pass is cut
  while it still held the entry's data. When the entry is activated or
  changed, the 15 CIFs before are marked, and a loss of frame sync or a core
  reset marks all 16 for every entry. An MSC frame ends with ``os_err`` when
  any flag of its entry is set as its first value is sent. A single
  incomplete CIF r thus marks the 16 frames that leave at CIFs r to r + 15,
  and a change marks the next 15.
- FIBs. A FIB ends with ``os_err`` when it fails its CRC or is cut. FIC
  codewords need no history, because they are not time-interleaved.

Memories
--------

All ten macros are ``sky130_sram_2kbyte_1rw1r_32x512_8`` (683.1 x 416.54 um,
512 words of 32 bits, port 0 read-write, port 1 read-only), each behind
``cdec_sram``. The macro gives read data after the falling edge, so each read
port is registered beside the macro, and the data crosses the block in the
next cycle. A read and a write of the same word in the same cycle are never
issued. The macros have a typical view only and are timed with a 10% derate.

In simulation the macros are replaced by a zero-delay model with the kit's
ports (``tb/sram_model.sv``), which the testbench, coverage, mutants and
gate-level runs share. It registers its inputs at the rising edge, writes
with the byte mask and reads at the falling edge, and its read data is
unknown from the rising edge until then, as in the kit's model. The kit's
model orders a write and a read of one word on the same edge arbitrarily,
so the replacement reports an error, which fails the run, when port 0 writes
the word that port 1 reads at a read edge.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - store
     - macros
     - layout
   * - carrier store
     - 5
     - banks 0 to 2: word c mod 512 of bank c / 512 holds {I_A, Q_A, I_B,
       Q_B} of carrier c, 8 bits each, I_A in bits 31:24. Banks 3 and 4: two
       carriers a word, word c / 2 (bank 3 below 512, bank 4 from 512), half
       word c mod 2, {CSI_A, CSI_B} with CSI_A in the upper byte.
   * - deinterleaver
     - 4
     - one space of 2,048 words, 30 bits used. Words 0 to 1727: delay lines,
       48 words per CU from each entry's base. Words 1728 to 2035: staging
       word w at 1728 + w. Words 2036 to 2047: spare. The mapping to the four
       banks is in the deinterleaver's unit specification.
   * - survivor store
     - 1
     - 64 decisions per trellis step in two words, 256 steps of history
       for traceback

Capacity
~~~~~~~~

Carrier store. Each carrier needs 8 + 8 bits of I/Q and 8 bits of CSI per
lane, 48 bits for both lanes. The I/Q of 1,536 carriers fills exactly three
macros (1,536 words). The CSI, two carriers a word, takes 768 words, which is
one macro and half of another. In all 73,728 of the 81,920 bits are used
(90%), and words 256 to 511 of bank 4 are free.

Deinterleaver. The receiving delay lines of one CU hold, for each group of
16 bits, 0 + 1 + ... + 15 = 120 values, so 7.5 values per bit on average and
64 x 7.5 = 480 values per CU. At 3 bits a value and ten values a word, one CU
takes 48 words. The specification asks for 36 CUs (a 48 kbit/s DAB+ service
at EEP 3-A: L1 = 33 blocks at PI = 8 and L2 = 3 blocks at PI = 7 give
33 x 64 + 3 x 60 + 12 = 2,304 bits = 36 CUs). That is 36 x 48 = 1,728 words.
The staging area holds one symbol, 3,072 values, which is 307.2 words, so 308
words. 1,728 + 308 = 2,036 of the 2,048 words, leaving 12 spare. The four
entries together can therefore never exceed 36 CUs, and the entry check
rejects a region that leaves words 0 to 1727.

Survivor store. A trellis step makes 64 decisions, two words. 512 words give
256 steps of history, enough for a traceback of several constraint lengths
behind the decoded bit at any ``NUM_ACS``.

Staging hazard
~~~~~~~~~~~~~~

A staging write reads the word, merges the carrier's slot and writes the
word back. In the time deinterleaver the bank samples the read three cycles
after the carrier reaches its ports and the write four cycles after the read.
Two carriers that share a word and arrive closer together than that would
each merge into the old word, and the later write would undo the earlier
one. A read on the same edge as the write of its word is not allowed at all.
The deinterleaver therefore compares every staging read address with every
write not yet in the bank, the one about to be written included, across a
symbol boundary too, and takes the word from the youngest match instead of
reading the bank. After a burst every slot holds the last value written to
it, whatever the distance and the lane rate.

From the frequency-interleaving rule, the pairs of carriers that share a
staging word and arrive at most 7 carriers apart are these (arrival distance
in carriers, staging word and the pair's k). At one carrier a core cycle the
distance is in cycles, so distances 1 to 4 meet a write in flight. At the
real lane rate the distance in cycles is twice that, so distances 1 and 2 do.
The testbench drives every pair below at both rates and checks each value.

.. list-table:: Carrier pairs in one staging word
   :header-rows: 1
   :widths: 10 10 80

   * - distance
     - pairs
     - word: k pair
   * - 1
     - 5
     - 17: -385/-384, 41: -618/-617, 92: -32/-31, 175: 639/640,
       198: 406/407
   * - 2
     - 4
     - 24: 250/252, 142: -6/-4, 220: 506/508, 258: -262/-260
   * - 3
     - 4
     - 141: -538/-535, 196: -725/-722, 291: -679/-676, 294: 486/489
   * - 4
     - 5
     - 16: -259/-255, 96: 253/257, 155: -387/-383, 193: -131/-127,
       269: 381/385
   * - 5
     - 6
     - 5: -189/-184, 60: -560/-555, 82: 323/328, 138: -48/-43,
       215: 464/469, 247: 722/727
   * - 6
     - 5
     - 46: 439/445, 85: 695/701, 203: -585/-579, 241: -329/-323,
       279: -73/-67
   * - 7
     - 6
     - 11: -42/-35, 35: -459/-452, 91: 470/477, 114: 53/60,
       191: 565/572, 246: -554/-547

No word takes three carriers within 7 of each other. Across a boundary
between back-to-back bursts, carrier k = 767 of one symbol and k = -768 of
the next share word 194 and arrive 2 carriers apart.

Throughput
----------

The datapath accepts one carrier from each lane per core cycle. At the real
lane rate a burst takes 3,072 core cycles. With both lane clocks at the core
rate the capacity run measures ``SYMBOL_CYCLES``, the core cycles from the
cycle in which carrier 0 enters the demappers' input registers to the cycle
of the symbol's last staging write, both included. The pipeline from there
to the staging write is 8 cycles, so a symbol popped at one pair a cycle
gives 1,536 + 8 = 1,544. The goal is 1,600 cycles at most.

Decoding is paced by the Viterbi decoder. Every symbol's staged data must be
decoded before the next burst starts, which leaves 102,080 - 3,072 = 99,008
cycles at the real rate.

- FIC symbol. The four codewords of 768 bits plus 6 tail steps each are 3,096
  trellis steps over three symbols. By codeword boundaries, symbols 2, 3 and
  4 take 1,030, 1,030 and 1,036 steps.
- MSC symbol. At most 36 selected CUs, 2,304 coded bits, fall in one symbol.
  The densest code the table can program is PI = 1 everywhere (36 coded bits
  per 32 steps), which gives at most 2,304 x 32 / 36 = 2,048 steps. A 36-CU
  subchannel at code rate 4/5 needs about 1,850.

.. list-table:: Decode time per symbol against ``NUM_ACS``
   :header-rows: 1
   :widths: 16 20 22 22 20

   * - ``NUM_ACS``
     - cycles per step
     - FIC symbol (1,036 steps)
     - MSC symbol (2,048 steps)
     - share of 99,008
   * - 2
     - 32
     - 33,152
     - 65,536
     - 66%
   * - 4
     - 16
     - 16,576
     - 32,768
     - 33%
   * - 8
     - 8
     - 8,288
     - 16,384
     - 17%

The pass runs ahead of the decoder (about 80 cycles per selected CU) and
waits for it, and the traceback of a block's last windows adds a few hundred
cycles, which overlap the next block. At any ``NUM_ACS`` the real signal
leaves the decoder idle for at least a third of each symbol period.

The testbench leaves symbols with no decode work back to back. After a
symbol with decode work it waits at least that symbol's decode time, except
in the run that overruns on purpose. No wait between two symbol starts may
exceed 153,600 cycles (307,200 after symbol 76), or frame sync is lost.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 30 34

   * - clock
     - rate
     - source
     - drives
   * - ``clk_core``
     - 81.92 MHz (12.207 ns)
     - chip PLL
     - everything except the lane front and the cfg part of the registers
   * - ``clk_cfg``
     - 40.96 MHz
     - chip clock controller, ``clk_core`` divided by two, rising edges
       aligned
     - AXI4-Lite slave and the cfg registers
   * - ``clk_fa``, ``clk_fb``
     - 40.96 MHz, 45 to 55% duty
     - forwarded by each front end, asynchronous to every other clock
     - lane capture and FIFO write side
   * - ``clk_scan``
     - 25 MHz
     - test pin
     - every flop in ``shift`` mode

Paths between ``clk_core`` and ``clk_cfg`` are timed as synchronous paths of
one core period, with no exception, and their trees are balanced against
each other. Commands from the cfg part to the core are levels or four-phase
handshakes, never one-cycle strobes, because a cfg strobe lasts two core
cycles. Events for the counters are counted in the core domain and read over
the synchronous path, because a one-cycle core pulse can fall between two
``clk_cfg`` edges.

Each lane crosses into ``clk_core`` only through its FIFO (Gray pointers,
two-flop synchronizers) and through synchronized status. Each crossing is
bounded by ``set_max_delay -ignore_clock_latency`` of one core period, with
its hold check removed.

Resets
~~~~~~

Each domain has its own active-low reset pin (``rst_core_n``, ``rst_cfg_n``,
``rst_fa_n``, ``rst_fb_n``). The pin asserts its domain asynchronously, and
``cdec_reset_sync`` releases it after two edges of the domain's clock. Every
flop takes its asynchronous reset from its own domain only. A reset of
another domain reaches a domain only through ``cdec_sync`` and acts there
synchronously.

The lane FIFO spans two domains, and a reset of either side restarts both.
Each side has a restart request that its own reset sets. The other side sees
the request through a synchronizer, holds its pointer at 0 and acknowledges,
and both leave the blocked state in turn once the reset side has seen the
acknowledge. A lane reset reaches the core's request synchronizer after two
core edges, while the cleared write pointer needs five, so the read side
stops presenting entries before any pointer disturbed by the reset reaches
its comparison, and the combiner never pops such an entry. After the
restart the write side starts at the next marker and the read side discards
entries up to a marker. The lane's unit specification gives the handshake.

``clk_core`` and ``clk_cfg`` are timed together, but a reset asserted
asynchronously in one of them would still change flops inside the other's
setup window. The flops that the other domain samples therefore take their
own domain's reset through one more synchronizer and clear synchronously,
two or three edges after the assertion:

- in the cfg part, the settings registers, the entry check results, the
  commit request and the diagnostic request and address,
- in the core part, the commit acknowledge, the counters, the
  rejected-entry status, frame sync, ``SYMBOL_CYCLES`` and a registered
  copy of the lanes' usable flags for ``STATUS[2:1]``.

The diagnostic acknowledge clears with the request from the cfg part's
reset and keeps its value through the core reset, so a read that is open
at a core reset is served after it. The core never copies a partly
cleared table.

.. list-table:: What each reset alone does
   :header-rows: 1
   :widths: 14 44 42

   * - reset
     - cleared
     - kept and carried on
   * - ``rst_core_n``
     - the core pipeline, both FIFOs' read sides and pointers, frame sync,
       every pending and active setting, the counters, the output FIFO. A
       block cut on the stream is not completed.
     - the cfg registers, a pending commit request and an open diagnostic
       read, which the core serves after release. Macro contents are kept but not trusted, so
       frame sync waits for a phase reference, which also restarts the CSI,
       and every entry's history starts incomplete. The core has no active
       table and both lanes disabled until a commit.
   * - ``rst_cfg_n``
     - the cfg registers, the commit request, the diagnostic read state
       and its acknowledge in the core, any open AXI transfer
     - the core's pending and active settings, so decoding goes on with the
       last committed table. The host must write every register again
       before its next commit.
   * - ``rst_fa_n``, ``rst_fb_n``
     - that lane's capture flops and FIFO, on both sides
     - the other lane and the core. The lane drops out of the symbol in
       progress and rejoins at the second whole symbol after release. With
       the other lane unusable too, frame sync is lost.

The outcome of each reset at the ports, and of an access in the first cycle
after it, is in the interface specification.

Modes and scan
--------------

The block has two modes, ``func`` and ``shift``. A ``cdec_clock_mux`` at
each of the four functional clock roots selects ``clk_scan`` when
``test_mode`` is high. ``func`` holds ``test_mode`` and ``scan_en`` at 0 by
case analysis. ``shift`` holds both at 1 and all four reset pins at 1.

When ``test_mode`` is high, each reset synchronizer passes its pin straight
through, so that a 0 shifting through a synchronizer flop cannot reset the
chains. ``scan_en`` drives the test enable of every clock gate and the scan
enable of every scan flop, through a buffer tree of its own.

Eight chains (``scan_in[7:0]``, ``scan_out[7:0]``) run through every flop,
the lane capture flops included. In RTL ``scan_out`` is tied to 0 and
``scan_in`` is unused. The flops are swapped for scan flops after the
floorplan, and the chains are stitched by location after placement, walking
the die in vertical strips of 20 um from west to east. As built on the
placement of ``4914728`` (runs/scan-stitch.rst, runs/pin-strips.rst):

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 12 14 20 54

   * - chains
     - flops each
     - clock trees
     - head and lockup latches
   * - 0, 4
     - 1,353
     - lane, then ``clk_core``
     - the 13 falling-edge capture flops of lane A (chain 0) or lane B
       (chain 4) at the head, then 1,332 rising-edge lane flops, one lockup
       latch and 8 core flops at the tail
   * - 1, 5
     - 1,353
     - lane, then ``clk_core``
     - 394 lane flops, one lockup latch, then 959 core flops
   * - 2, 3
     - 1,353
     - ``clk_core``
     -
   * - 6
     - 1,352
     - ``clk_core``
     -
   * - 7
     - 1,352
     - ``clk_cfg``, then ``clk_core``
     - the 497 register flops at the head, one lockup latch, then 855 core
       flops

Every chain thus ends on a ``clk_core`` flop, and the 10,822 scan flops
need five lockup latches (``dlxtn``, clocked by the launching flop's
clock). No chain ends on the first stage of a synchronizer, and none feeds
a lockup latch from one. The scan shift
simulation passes every chain of the stitched netlist in CI and of the
final netlist in sign-off, and its pattern runs through every reset
synchronizer flop, which shows the bypass. The four-state simulation finds
no unknown control output after reset in either netlist.

In ``func`` the scan ports carry nothing, because ``scan_en`` = 0 keeps
``scan_in`` from every flop. They take the output stream's budget on
``clk_core`` (0.0 to 5.5 ns), so that the chain heads and ends stay
constrained endpoints.

Timing budgets
--------------

Setup is checked at ss_100C_1v60 with 5% OCV, hold at ss and ff. The setup
uncertainty is 0.35 ns on ``clk_core`` and 0.49 ns on the lane, cfg and scan
clocks, and the hold uncertainty is 0.05 ns on all. Macros carry a 10%
derate. ``clk_scan`` takes 0.49 ns, the largest of the trees it drives.

Synthesis sees no wires, so it runs with 0.6 ns more setup uncertainty on
``clk_core`` (0.95 ns in all). Without it, late sums are built as ripple
chains that placement then pushes past the period. Placement and every
later stage use the figures above.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 24 16 24 36

   * - ports
     - clock
     - delay (min, max)
     - note
   * - ``fa_d``, ``fa_sym``, ``fb_d``, ``fb_sym``
     - own lane clock, both edges
     - input 1.8, 10.407 ns
     - valid 1.8 ns before to 1.8 ns after each edge, timed against the pin
   * - ``os_*``
     - ``clk_core``
     - input and output 0.0, 5.5 ns
     - the DSP abuts
   * - ``axi_*``
     - ``clk_cfg``
     - input and output 0.0, 12.2 ns
     - the bridge sits across the chip
   * - ``scan_in``, ``scan_out``
     - ``clk_scan``
     - input and output 0.0, 10.0 ns
     - ``shift`` mode
   * - ``scan_in``, ``scan_out``
     - ``clk_core``
     - input and output 0.0, 5.5 ns
     - ``func`` mode, the stream's budget
   * - reset pins
     - none
     - max delay 12.207 ns
     - asynchronous, no hold check

Port delays count from the mean clock arrival at the port registers. The
scan budget leaves 10 ns of the 20 ns half period for the head of a chain,
which is a negative-edge flop.

Lane capture
~~~~~~~~~~~~

The lane SDC uses a 50% waveform, so that an input delay of 10.407 ns puts
the data exactly 1.8 ns before each capturing edge. The window is stated
about each edge, so this is exact at the pins whatever the duty cycle. No
duty-cycle term goes into the SDC, because it would land on every capture
path.

The data path to each capture flop is delayed to match that flop's clock
insertion. For skew s (clock arrival minus data arrival, each from its own
pin) the setup slack of the negative-edge scan capture flop at ss is about
1.8 + s - 0.49 (uncertainty) - 0.69 (setup) - 0.30 (5% OCV on about 3 ns of
clock and 3 ns of data path) = 0.32 + s ns. Setup therefore fails below s =
-0.32 ns, although the window allows -0.6 ns. Hold has about 1.4 ns at zero
skew, so the hold side is wide. Buffer and delay cells scale differently
from ss to ff, and the estimated drift is +0.24 ns, so a flop at +0.36 ns at
ss reaches the +0.6 ns limit at ff. Every capture flop must therefore lie
between -0.32 ns and +0.36 ns at ss. We aim at +0.2 ns, so a flop may end up
to 0.52 ns below the aim (data later than planned) but only 0.16 ns above it
(data earlier). Lane clock insertion stays at or below 3.0 ns, and no
exception touches a capture path. The drift is an estimate, so the capture-
skew report checks every capture flop at both corners.

The one half-cycle path inside a lane domain (the negative-edge Q register
to the FIFO write) is timed by the SDC at a 50% waveform. At 45% or 55% duty
the real half period is shorter by 5% of 24.414 ns, so that path must keep
1.221 ns more setup slack than the SDC reports. The project's timing script
reports that margin.

Carrier-store read
~~~~~~~~~~~~~~~~~~

A carrier-store read has half a cycle from the falling edge to the
macro-edge register, then one full cycle across the block to the demappers
(about 1.3 mm). Long wires get a pipeline register, never a multicycle path.

ACS loop
~~~~~~~~

The add-compare-select recursion reads two state metrics, adds the branch
metrics, compares, selects and writes back within one core cycle, with no
pipeline register and no exception. Butterfly j writes new states j and
j + 32 from old states 2j and 2j + 1. At 4 units new state 2c + 32 is
written in cycle c of a step but read as an old metric only in cycle
c/2 + 8, so the metrics cannot be updated in place. They sit in two banks of
64 registers that swap roles every step. The bank being read shifts by
``NUM_ACS`` places a cycle, so each unit always reads the same places, and
the bank being written shifts in two chains whose order is the trellis
shuffle. No metric passes through an address decoder or a wide read
multiplexer.

The loop has 12.207 - 0.35 (uncertainty) - about 0.9 (clock to output and
setup) = 10.96 ns, or 10.4 ns after the 5% derate. At about 1.2 ns a level
at ss that is 8 levels with some wire. The budget is:

- bank select, 1 level
- the two 8-bit sums and, in parallel, the compare, 5 levels. The compare
  takes the sign of (PM(p1) - PM(p0)) + (BM(p1) - BM(p0)), where the branch
  metric difference is precomputed for the step, through one carry-save
  level and a parallel-prefix sign
- select, 1 level, and the chain input multiplexer, 1 level.

Metrics are kept modulo 256 and compared by the sign of their 8-bit
difference, which is exact because the compared values never differ by more
than 127. No normalization step enters the loop.

Other paths
~~~~~~~~~~~

- The SRAM address and mask pins carry a 0.04 ns slew limit in the macro's
  view that no cell meets at ss (the best buffer gives about 0.05 ns into
  10 fF). The SDC's design-wide max transition applies to them instead, and
  they are listed as macro pins with that reason in the sign-off
  configuration.
- Multipliers in the demappers and the CSI weighting are pipelined over at
  least two stages. The inverse frequency-interleaving table is read one
  cycle ahead and registered.
- A multicycle or false path inside one clock needs a proof or a testbench
  assertion. Crossings get ``set_max_delay -ignore_clock_latency`` with a
  hold false path.

Floorplan and clocking
----------------------

The die is a 2:1 rectangle. Every signal pin sits on the south long edge,
west to east: lane A, lane B, ``clk_core`` and ``rst_core_n``, the output
stream, AXI4-Lite and test. Signals route on met1 to met4. Met4 and met5
carry the power grid, and met5 carries no signal.

The ten macros stand in a grid of four columns and three rows with a 10 um
halo around each. The three channels between columns are 80 um wide, and
each leaves 60 um for cells: macro-edge registers, the carrier-store
interface and the crossing pipelines. The middle row of macros runs from
the west to the east edge of the core, so every wire between the north and
south halves passes it in one of these channels, on met2 and met4 alone.
Every wire between the carrier half and the decoder half, and the core
clock from its pin, runs up the central channel.

A central channel of 60 um left 264 gcell edges of the global route short
of tracks, and soft blockages over the channel crossings made it worse
(runs/placement-central-channel.rst). With the central channel at 80 um and
the outer two at 60 um, the block routed, but its global routes exceeded
their planned capacity by up to 936 tracks, nearly all of it vertical beside
the middle row, and most of that demand came from cells in the channel
strips themselves. All three channels are therefore 80 um, and during global
placement partial blockages hold the rows beside the middle row to 20% and a
150 um strip in front of the lane pins to 35%, where the lane trees and
capture delay cells land later (runs/floorplan-channels.rst). The first
global placement also holds the lane registers, and the gates that only
they and the lane pins feed, in a region along the south edge of the
south-west slot, as high as they fill at the placement density. Left free,
one placement took half of lane B north of the middle row, and the global
route then had more nets than tracks across the row (runs/owed-counts.rst).

::

   north   [CS0] [CS1] [DI0] [DI1]
           [CS2] [CS3] [DI2] [DI3]
           [lanes, FIFOs] [CS4] [SV] [output, registers, Viterbi]
   south   pins: lane A, lane B, clk_core, output stream, AXI4-Lite, test

- The west half holds the carrier path (CS0 to CS4, with the demappers and
  the combiner in the west channels). The east half holds the decoder path
  (DI0 to DI3 and SV, with the deinterleaver and decoder logic in the east
  channels and the south-east slot).
- The two south corner slots hold the pin-bound logic: lane capture and the
  FIFO write sides in the south-west, the output stream and the registers in
  the south-east.
- Each macro is turned so that its read data pins (port 1, on the north
  edge at R0) face a channel with rows, and the read registers sit beside
  them. Those pins may drive only 27.56 fF, which a wire around the macro
  exceeds. The north row is mirrored (MX) and the middle and south rows
  stand at R0, so both channels between the rows hold read pins, and the
  write pins of the outer rows (port 0, all inputs driven by cells) take
  the die edge. In the west column the west edge, with port 0's address
  and controls, faces the channel beside it.
- The top edge of every macro lies 0.8 um above a multiple of 6.9 um, where
  the macro's pins meet the routing grid cleanly. The north row is as close
  to the core top as that grid allows and the south row to the core bottom.
- The combiner's staging writes (about 45 bits) cross the middle with
  pipeline registers.
- No 50 um bin exceeds about 70% density, either at placement or in the
  final layout. The cells that come after placement land beside their
  loads (clock-gate copies and leaf buffers among their registers, repair
  buffers on their nets) and add up to ten points to the densest bins, so
  the clock tree stage takes every bin down to 64% and the routing stage,
  after its repairs, to 65%. Each moves the data cells nearest the edge
  into the emptiest neighbour; registers, clock cells and cells on port
  nets stay.
- The clock cells stay in place through the repairs on routed wires,
  which otherwise push them aside to legalize their own cells.

Outline
~~~~~~~

Utilization is the standard-cell area (taps included, fill excluded) over the
core area outside the macros' keep-out, each macro plus its 10 um halo,
clipped to the core. The target is 45%.

The outline as built follows from the grid:

- The grid needs 4 x 683.1 + 3 x 80.04 = 2,972.52 um of width, the channels
  rounded up to whole 0.46 um sites. A margin of 20.24 um on either side
  carries the wires to the macro pins that face the die edge, so the die is
  3,013.0 um wide and, at 2:1, 1,506.5 um high. Less a margin of 21.76 um
  at top and bottom (8 rows), rounded down to whole rows, the core is
  1,460.64 um high (537 rows) and the die 1,504.16 um. The core is
  4.342 mm2 and the die 4.532 mm2.
- The grid needs only 3 x 416.54 + 2 x 60 = 1,369.6 um of height, so the
  width binds. With the rows on the 6.9 um grid the channels between them
  are 100.96 um each.
- The keep-out is 3.030 mm2 of that core (halos clipped at the core edge),
  which leaves 1.312 mm2 for cells. The macros alone fill 66% of the core,
  the keep-out 70%.

With all three channels at 60 um the grid would allow a core of 2,913.2 x
1,430.7 um (4.168 mm2) in a die of 2,953.7 x 1,474.2 um. That is the
smallest outline that the grid allows, but its central channel does not
route.

The 45% target applies to the final layout. In the layout signed off at
``31ee4b0`` its cells, taps included and fill and decap left out, cover
574,217 um2, so the floorplan check on the final DEF reports 43.8% and a
densest 50 um bin of 67.3%. The stitched placement covers 520,906 um2
(39.7%, densest bin 65.0%), and the clock trees, the capture delay cells,
the clock-gate copies and the repairs after it add about 10%. A core of
exactly 45% for the final cells would be 0.5742 / 0.45 + 3.030 =
4.306 mm2, 0.8% under the grid's outline, whose width the macro grid
fixes, so we keep the grid's outline. At RTL freeze the outline was the grid with 60 um outer channels,
set from the stitched placement at 45.5%, and its final layout stood at
49.6% (runs/floorplan-channels.rst).

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

Met1 rails, met4 vertical straps and met5 horizontal straps form the grid,
and met5 crosses the macros onto their met4 rings. The block is fed where
the chip grid meets its met5 straps at the west and east edges, and the
IR-drop run names those strap ends as its sources.

=========== ============ ============ ==================================
Layer       Width (um)   Pitch (um)   Note
=========== ============ ============ ==================================
met1        0.48         2.72         rails of the rows
met4        1.6          27.14        one strap of each net
met5        3.2          27.2         one strap of each net, supply pins
=========== ============ ============ ==================================

The straps and rails also stay within the kit's average-current limits
(technology LEF, at a junction temperature of 90 C). The via4 where a west
macro ring meets the straps next to the feed points carries the most, 2.3
to 2.6 mA in the workload, against 2.49 mA for each cut. The met5 straps
are therefore 3.2 um wide, so that a via4 holds two cuts. They are built 1.6 um
wide with the grid and widened on the routed database, because the placer
reads the grid and a wider one moved the whole placement. A via4 at the end
of a met4 strap between macro rows keeps one cut, because a second would
leave the strap. After the sign-off run ``make grid-current`` holds every
segment and via of the drop analysis to these limits.

The signal and clock wires are held to the RMS and average limits of the
same LEF by ``make signal-current``. It bounds each net's current from its
capacitance and its fastest edge at the fast corner, with two edges in a
clk_core period on clock nets and one on the others, and charges every
wire of the net with the whole current. Repair buffers that drive long
wires come nearest, at up to 88% of the RMS limit of a minimum-width met2
wire.

Static drop stays within 3% per rail, 54 mV of 1.8 V at the typical corner
at which the drop is computed. The macros' Liberty charges 13.81 pJ on every
rising and every falling clock edge of each port, whether or not the port is
selected. A macro clocked on both ports at 81.92 MHz therefore draws
2 x 2 x 13.81 pJ x 81.92 MHz = 4.52 mW, which covers the 4 mW per active
macro that the specification assumes. Every macro port runs on a gated
clock, so over the workload the ten macros draw 4.9 mW in all, and the drop
from the workload's activity no longer covers the specification. The drop
is therefore also run with 4 mW added to every macro at once (``make
ir-macros``, a configuration of its own), 40 mW or 22.2 mA at 1.8 V on top
of the workload's.

Clock trees
~~~~~~~~~~~

- ``clk_core`` enters at the mouth of the central channel and spans the die.
  Insertion is at most 3.5 ns and skew at most 0.7 ns at registers and macro
  clock pins, at both corners. The clock muxes stay at their pins.
- Synthesis gives each enable one clock gate, which may drive registers
  across the die. The layout copies each gate of ``clk_core`` and
  ``clk_cfg`` once for every group of at most 10 of its registers within
  70 um, and each copy drives its group directly, from the group's centre.
  A gate is then the last cell before its registers, as a leaf buffer is,
  so gated and free registers lie the same number of levels from the root.
  The copies share their gate's enable and test enable.
- The macro's read data goes undefined after the rising edge of its read
  clock pin, and its Liberty has no arc for that, so timing alone would not
  see a read register clocked too late. At both corners the pin's early
  arrival must come no sooner than each read register's late arrival plus
  its library hold time and the 0.05 ns hold uncertainty, less the
  pessimism of the clock path they share. Clock buffers in front of the pin
  on the global routes leave 0.04 ns over that, and the clock report checks
  it on the final layout.
- ``clk_cfg`` is built to the insertion that ``clk_core`` has at the
  crossing registers.
- In shift ``clk_scan`` reaches the four clock muxes over 0.4 to 2.5 mm.
  Clock delay cells at the scan input of the early muxes bring every
  tree's input-port registers within 0.25 ns of the latest.
- Clock nets with more than 0.22 ns of slew at ss after routing get a
  larger driver or the upper layers, never a buffer, so that the clock
  pins stay within 0.15 ns at the typical corner. A clock gate whose own
  net stays over that is copied once more, and the copy takes the farther
  half of its registers.
- The lane trees stay in the south-west slot. Insertion is at most 3.0 ns,
  and every capture flop keeps its skew against its data within +/-0.6 ns.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - quantity
     - need
     - provided
   * - carrier store
     - 73,728 bits
     - 81,920 bits (5 macros)
   * - delay lines
     - 36 CU x 48 = 1,728 words
     - words 0 to 1727
   * - staging
     - 3,072 values, 308 words
     - words 1728 to 2035
   * - lane FIFO
     - 53 entries at the lane rate, 58 at the core rate
     - 64 entries
   * - decode time per symbol, ``NUM_ACS`` = 4
     - at most 32,768 cycles plus the pass
     - 99,008 cycles
   * - ``SYMBOL_CYCLES`` at the core rate
     - 1,544
     - goal 1,600
   * - lane capture skew at ss
     - -0.32 to +0.36 ns (setup at ss, window at ff)
     - aim +0.2 ns
   * - ACS loop
     - 8 levels
     - 10.4 ns after derate
   * - SRAM power per clocked macro
     - 4 mW
     - 4.52 mW in the Liberty
   * - core outline
     - 4.354 mm2 for 45% at the final 0.596 mm2 of cells
     - 4.342 mm2, the grid with 80 um channels (45.4%)
   * - placed cells, ``NUM_ACS`` = 4
     - about 34,000
     - 43,536 in the final layout (34,578 at synthesis)

The lane FIFO holds the lead between the lanes plus the entries in flight
across the crossing. An entry reaches the read side 5 to 7 core cycles after
it is written, and the combiner sees the level one cycle later still, which
is up to 4 entries beyond the seen level at the lane rate and up to 8 at the
core rate. The deepest fill in normal use comes when the leader starts alone
after the 48-carrier start window, or when the other lane stalls 32 carriers
behind and the leader gains 16. Either way the combiner acts at a seen level
of 48, when the FIFO holds at most 53 entries at the lane rate and 58 at the
core rate, counting one more entry written while the combiner reacts. That
leaves 11 and 6 entries spare. The combiner's second stall trigger, a seen
level of 56, is reached only with a lead beyond 40 carriers, outside the
front ends' specification, and at the core rate it could then overflow the
healthy lane.

The combiner spends 4 cycles a symbol without a pop (end of burst, end
token, gap). At the real rate it pops twice as fast as a lane writes and
catches up within every burst. At the core rate a burst that follows the
previous one at once leaves 4 more entries in each FIFO, so about 15 such
bursts in a row fill it. Bursts at the core rate, which only the testbench
uses, therefore need a rest of about 100 carrier times now and then.

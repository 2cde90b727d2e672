Verification
============

The top-level testbench drives both lanes with carriers from a Python
reference model, programs the registers over AXI4-Lite and compares every
block on the output stream with the blocks that the model expects. The
model is written from the specification (doc/interface.rst and the unit
specifications in doc/units) and from "Sistema Eureka 147", sections 1.5 to
1.9, and sees the decoder only through its ports and registers. The
sign-off command takes at most twelve runs of a bench. It runs the twelve
runs that design.json lists on the RTL and the netlists, with coverage and
mutants, and takes ``owed_fic``, ``owed_stall``, ``diag_core_reset`` and
``owed_saturation`` as an extra bench of the same top in coverage and
mutants alone. ``make case-sim`` runs those four on the RTL in the
simulator, in ``make ci`` and ``make signoff``.

Reference model
---------------

The model is plain Python 3.11 with NumPy, in ``model/``.

==================  ===========================================================
file                contents
==================  ===========================================================
``standard.py``     energy-dispersal PRBS, CRC-16, mother code, puncturing
                    vectors and profiles, time and frequency interleaving
``transmitter.py``  FIB assembly, FIC codewords, MSC logical frames, CIFs,
                    symbol bits, QPSK, pi/4-DQPSK and the two lanes
``receiver.py``     the demapper and combiner arithmetic, staging words
``decoder.py``      depuncturing and two Viterbi decoders
``runs.py``         one bench run: schedule, carrier blocks, expected blocks
``gen_cases.py``    the runs, and the command that writes ``tests/cases/``
``loopback.py``     the model's own check of the case files
==================  ===========================================================

Transmit side
~~~~~~~~~~~~~

The model computes every fact for which the standard gives a rule: the
energy-dispersal PRBS (section 1.5.1, restarted for each 768-bit FIC vector
and each logical frame), the mother code (section 1.6.1.1), the
time-interleaver delays (section 1.7) and the frequency interleaving
(section 1.9.6). It types in only the 24 puncturing vectors and the tail
vector of Table 14, the EEP profiles of Tables 17 and 19 as formulas in n,
and three UEP profiles at 32 kbit/s. A profile is rejected unless its
blocks cover I bits and its coded length fits its CU size with less than
64 bits of padding. The one exception is the profile of ``owed_stall``
(L1 = 4 and PI1 = 2 in 4 CU, 84 bits of padding), which is marked as
padded.

A FIB that must fail has its CRC inverted. Logical frames are random,
seeded by run, subchannel and frame, and unused CUs carry the padding PRBS.
Each lane has a static two-path channel (echo 0.45 at 5.5 samples on lane
A, 0.6 at 9.1 on lane B), a level of 900 (lane A) or 720 (lane B) for a
unit carrier, complex Gaussian noise of 45 per component (170 in
``subchannels``, 230 in ``workload``), and rounding and clipping to 12
bits. Every run programs a scale of 11, except ``owed_fic``, ``owed_stall``,
``diag_core_reset`` and ``owed_saturation``, which program 8.

Receiver expectations
~~~~~~~~~~~~~~~~~~~~~

The staging words, the lane rules (a lane absent, late, stopped or in reset
is left out of that symbol and the next), the symbol count and frame sync
follow the demapper and combiner specifications exactly. A lane that pauses
in mid-burst stays in its symbol. The model accepts a pause only when it
ends at least 6 core cycles short of the 32-cycle silence limit and the
other lane has left the symbol at least 6 carriers before, so that no stall
can be seen.

The expected data of a block is the transmitted payload, never a decoder's
output, and the channel is good enough that the decoder must return it.
Most runs have no sign error in their integer soft values, only erasures
where the CSI is low. In ``workload`` the FIC values carry 17 sign errors in
9,216 and 9% erasures, which both Viterbi decoders of the model correct.

A FIB expects ``os_err`` equal to its CRC failure. An MSC frame that leaves
in CIF r expects ``os_err`` low only when CIFs r-15 to r were all received
whole, in frame sync, with the entry active and unchanged and without an
overrun. Otherwise it expects ``os_err`` high, and its data are not
compared.

The lane drop counts include the junk written after a stop (1,536 - N
entries after N carriers). A symbol lost to a short burst counts only when
another marker follows, because a short burst that nothing ends runs on to
its 1,536th carrier and is received whole.

The model refuses a schedule in which the symbol count and the transmitted
symbol number differ in frame sync, or that comes within 2,000 cycles of
either frame-sync time-out (153,600 and 307,200 cycles), because its own
cycle counts are estimates. In ``review_cases`` the combiner's count of the
silence after symbol 76 differed from the model's by 35 and 31 cycles at
the two ``STATUS`` reads, measured once with a probe build of the bench of
``1dea6ce`` that was not kept.

A schedule can end a frame early (``ends_frame``). The next frame then
starts with its phase reference and the CIFs after the cut are skipped. The
combiner loses frame sync and regains it at once, which marks the whole
history of every entry. The model refuses an early end while a pass may
still run at the phase reference, or with an FIC codeword or a frame open,
because it does not model a block cut by this loss. Each refusal was seen
on a probe schedule.

Omitted and cut blocks
~~~~~~~~~~~~~~~~~~~~~~

Cut and omitted blocks follow doc/interface.rst, sections "Output stream"
and "Commit". The model lists no block for an omitted one and reads
BLOCK_DROP_COUNT as a literal. Only a block with words out when its pass is
cut is droppable, so no uncompared block can stand in for a missing one.

FIC passes are cut only while ``os_ready`` is held low. The model refuses
any other FIC cut, whose open FIB would follow from the decoder's timing.
Behind a held stream:

- the decoder stops long before the 774 steps of a codeword, so no
  codeword that a cut pass has begun is finished,
- the first codeword that starts in the cut symbol puts its first FIB on
  the stream, where the FIFO takes 3 words and keeps the fourth place for
  the filler, and that FIB is droppable with its data compared,
- its two other FIBs, and every FIB of a later codeword that starts in a
  cut symbol before the release, are omitted,
- the gap after the first cut symbol must give the 288 trellis steps that
  fill those 3 places (window 2 is traced from step 287),
- no frame can start while a cut FIB and its filler hold the stream, so
  every MSC pass cut behind them is cut before its first word,
- a one-word frame that reaches the decoder before it stops is never cut,
  and whether a second fits depends on the decoder's buffering, so the
  whole-frame stall in ``overrun`` decodes no such entry.

A lost FIC symbol owes the codewords that start in it. A codeword open from
the symbol before is ended by an abort. The model accepts this only after
the whole decode gap with ``os_ready`` high, when the decoder has sent every
window whose start step e(w) = 32w + 223 the earlier values complete, at
three values a step. The FIB of the next window is cut with a filler word,
its words before the filler compared, and later FIBs are omitted.

Case files
----------

``python3 model/gen_cases.py`` writes one folder per run under
``tests/cases/``, named as the run's ``+test=NAME``, and the folder's
README.rst. Its seeds are fixed, so it rebuilds the folder exactly, and
``--num-acs N`` sizes the decode gaps for 2 or 8 units. Each file is
``$readmemh`` text with one hex value a line, ``//`` comments anywhere, and
a first line that names the generator.

=================  =========  ==================================================
file               word       contents
=================  =========  ==================================================
``schedule.hex``   64 bits    commands, in time order
``carriers.hex``   24 bits    carrier blocks, ``{I[11:0], Q[11:0]}`` two's complement
``expected.hex``   32 bits    expected output blocks
=================  =========  ==================================================

Carrier block *b* is words ``b*1536`` to ``b*1536+1535`` in arrival order
(k = -768 to -1, then 1 to 768), one lane's view of one symbol. The
schedule names each lane's block for every symbol. A symbol that carries
nothing the run decodes repeats the lane's last block. The transmitter's
phase does not move across a repeat, so the next new block is still a
correct differential step, and noise enters only with new blocks.

Schedule
~~~~~~~~

A command is a header word and zero or more argument words, with the
opcode in bits [63:56] and unnamed bits 0. Each command starts when the one
before has finished. Every run starts with all four resets asserted for 20
core cycles and released together, and the schedule begins in the first
``clk_cfg`` cycle after, with the register writes and a commit.

=======  ==========  ==========================================================
opcode   name        fields
=======  ==========  ==========================================================
0x01     SYMBOL      [48] phase reference (``fa_sym``/``fb_sym`` also high at
                     the falling edge of the first carrier), [49] lane A
                     sends, [50] lane B sends, [51] do not wait for the burst
                     to end, [52] short symbol, [47:32] signed lane B start
                     minus lane A start in carriers, [15:8] and [7:0] the
                     number of its own clock periods for which lane A and
                     lane B pause in mid-burst (0 for none). Argument 1:
                     [63:32] lane A block, [31:0] lane B block. Argument 2:
                     [31:16] and [15:0] the number of carriers after which
                     lane A and lane B stop (0xFFFF for the whole burst),
                     [63:48] and [47:32] the number after which they pause.
0x02     WAIT        [31:0] core cycles
0x03     AXI_WR      [51] accepted only after ``rst_core_n`` rose, [50]
                     accepted while it is low, [49:48] expected BRESP,
                     [47:44] WSTRB, [43:32] address, [31:0] data
0x04     AXI_RD      [55:52] source of the expected value (0 the literal in
                     argument 1, 1 FIBs seen, 2 MSC frames seen, 3 blocks
                     omitted, each counted by the bench since the last core
                     reset), [49:48] expected RRESP, [43:32] address.
                     Argument 1: [63:32] mask, [31:0] expected value.
0x05     RESET       [35:32] pins asserted together (bit 0 ``rst_core_n``,
                     1 ``rst_cfg_n``, 2 ``rst_fa_n``, 3 ``rst_fb_n``),
                     [31:0] core cycles held low. The next command starts in
                     the first cycle of its own clock after the release, or
                     at once with [36] set, while the pins are held.
0x06     SYNC        wait until both lane drivers have finished their burst
0x07     READY       ``os_ready``: [33:32] 0 always high, 1 low at random
                     with probability [15:8]/256 a cycle, 2 held low until the
                     next READY
0x08     LANERATE    [32] bursts at 24.414 ns (0) or at the core rate (1)
0x09     DIAG        [10:0] deinterleaver word. Argument 1: [63:32] mask,
                     [31:0] expected ``DIAG_DATA``
0x0A     IDLE        wait until the stream has had no ``os_valid`` for [31:0]
                     core cycles. Argument 1: [31:0] time-out in core cycles
0x0B     FIGURE      read ``SYMBOL_CYCLES`` and print
                     ``FIGURE symbol_cycles N``
0x0C     EPOCH       the expected blocks of the previous epoch are abandoned
                     (follows a reset that includes ``rst_core_n``)
0x0D     CUTS        [31:16] FIBs and [15:0] MSC frames accepted with a filler
                     word, and [47:32] the data words of those FIBs before
                     their filler, each counted by the bench since the last
                     core reset
0xFF     END         every block that may not be dropped must have been seen
=======  ==========  ==========================================================

A lane that stops holds its clock low for the rest of the burst, and its
data pins carry junk. A lane that pauses holds its clock low for the given
periods once it has written the given carriers, then finishes its burst. In
a short symbol (bit 52) each sending lane gives only its first N carriers
with its clock running, and the next command starts at once, so the next
marker ends the burst. A lane given 0xFFFF there sends its whole burst, and
its next burst follows at once. With bit 51 a SYMBOL returns once both bursts have
started, so a WAIT or RESET can land in mid-burst, and a SYNC then waits for
the bursts. A DIAG follows a WAIT of 100 core cycles after the burst, so
that the last staging writes have left the combiner.

Expected blocks
~~~~~~~~~~~~~~~

Each block is a header word and its data words (the first transmitted bit
in bit 31). The word ``0xE0000000`` ends the file.

=========  ===========================================================
bits       header field
=========  ===========================================================
[31:28]    0xA
[27:26]    ``os_err`` on the last word: 0 must be low, 1 must be high,
           2 either, 3 either with the data compared only when it is low
[25]       compare the data words
[24]       droppable: the block may be omitted (and counted) or cut short
           by a filler word
[23:20]    epoch (the number of core resets before it in the schedule)
[19]       FIB (``os_fic``)
[17:12]    subchannel ID (0 for a FIB)
[11:0]     number of words (8 for a FIB, I/32 for an MSC frame)
=========  ===========================================================

Blocks are matched per stream (the FIC and each subchannel ID) in file
order, and the order between streams is free. A block shorter than its
header ends with one filler word (data 0, ``os_last`` and ``os_err`` high)
and is accepted only where it is droppable. A droppable block that has not
appeared when a later block of its stream arrives, or at END, counts as
omitted.

Schedule timing
---------------

Every symbol of a frame is sent, because the combiner counts markers and
loses frame sync at an early phase reference, but symbols without decode
work are kept cheap. The exceptions are in
``review_cases``, where frame 4 ends after symbol 41, symbol 43 of frame 5
is missing, and a burst follows symbol 76 of frame 11.

- A symbol with decode work (symbols 2 to 4 with FIC decoding on, or an MSC
  symbol with a CU of an active entry) is a new whole burst after a whole
  repeat, so that both lanes have a valid reference.
- Every other symbol is short, 16 carriers at the real lane rate, and is
  lost without touching any history. The expected SYMBOL_LOST_COUNT
  includes it. At the core rate each such burst would leave 4 more entries
  in each lane FIFO until one overflows.
- The symbol before a late lane's burst is whole, so that the late burst is
  discarded alone and counts exactly 1,536 drops.
- After a symbol with decode work the bench waits 1.02 x 16 x S + 400 core
  cycles, where S is the trellis steps that the symbol completes (a share
  of I + 6 for each entry with CUs in it, 1,030 for an FIC symbol). The
  pass keeps pace with the decoder at 64 / NUM_ACS cycles a step and must
  end before the next marker. On the bench of ``cae3556`` it ended at least
  540 cycles early in every run, and this has not been measured since.
- After a stop in mid-burst the bench waits (1,536 - N) carrier times and
  100 cycles for the junk, after a whole symbol without decode work 40
  cycles, and after a short one not at all.
- The silences in ``review_cases`` follow a whole burst at the real rate,
  so the lane clocks keep running.

The expected blocks do not depend on the gap, except in an overrun on
purpose and where a lost FIC symbol ends an open codeword. A lost FIC
symbol leaves nothing to decode, so ``fic_crc`` goes on 40 cycles after its
junk.

Testbench
---------

``tb/cdec_tb.sv`` runs one case.

==========================  =====================================================
plusarg                     effect
==========================  =====================================================
``+test=NAME``              the run and its case folder (default ``workload``)
``+case_dir=DIR``           the folder of the cases (default ``tests/cases``)
``+carriers=NAME``          ``carriers.hex`` from another run's folder
``+period_ns=P``            core period (default 12.207 ns), ``clk_cfg`` at half rate
``+watchdog_cycles=N``      replaces the watchdog budget
``+verbose``                prints every register read of the schedule
==========================  =====================================================

Inputs of ``clk_cfg`` change 1.5 ns after its rising edge. Outputs are
sampled at the falling edge of ``clk_core``, where ``os_ready`` also
changes. Lane data changes a quarter lane period after each lane edge.

The lane drivers (``tb/cdec_tb_lane.sv``) differ in phase, duty cycle (47%
and 53%) and frequency (35 ppm slow, 45 ppm fast), so the lane clocks walk
across ``clk_core``. A lane starts its next burst one idle lane cycle after
its last. At the real rate the lane clocks never stop. At the core rate a
lane whose last burst was whole holds its clock low until its next burst
or a RESET and resumes after a random part of a period. This is safe
because a lane needs its clock after its last carrier only for the restart
handshake of a reset. A pause holds the clock low from the falling edge
after the last written carrier to the rising edge of the next, because the
lane interface has no data-valid signal.

Besides the case files the bench checks:

- ``os_*`` held while ``os_valid`` is high and ``os_ready`` low, ``os_err``
  low on words without ``os_last``, ``os_subch`` 0 on FIB words, and
  ``os_fic`` and ``os_subch`` constant within a block,
- ``os_valid`` low while ``rst_core_n`` is low and at the first two core
  edges after it rises, and every AXI ready and valid low while
  ``rst_cfg_n`` is low and at the first two ``clk_cfg`` edges after it,
- BRESP and RRESP only OKAY or SLVERR, responses held until their ready,
  ``bvalid`` and ``rvalid`` only after an accepted write or read, and OKAY
  on every access of a DIAG and a FIGURE,
- no unknown control output after the first reset, and at most one FIGURE
  a run.

The AXI master skews the address and data channels by 0 to 2 cycles and
raises ``bready`` and ``rready`` 0 to 3 cycles late. A handshake times out
after 1,000 ``clk_cfg`` cycles and a DIAG after 100 polls. The watchdog
budget is 50,000 cycles plus every wait and time-out, 6,544 a whole burst,
400 a short one or a bus access, two a period of pause, a RESET's hold and
100, and 2,000 a DIAG. Each run prints ``FIGURE cycles N`` before its
verdict, and a failure names the schedule command. After a mismatch the
bench looks up to 4 blocks ahead and reports the skipped ones as missing.

The macros simulate with ``tb/sram_model.sv``, a zero-delay model of
``sky130_sram_2kbyte_1rw1r_32x512_8`` with the kit's ports, in the bench,
coverage, mutants and gate simulation. Inputs are registered at the rising
edge, masked writes and reads act at the falling edge, and the read data
is unknown in between, as in the kit's model. A port-0 write and a port-1
read of one word in one cycle fail an assertion. At ``cae3556`` it matched
the kit's model over 221,159 random reads with masked writes, where a copy
that ignored the byte mask differed in 207,045, and a forced conflict
stopped the run.

The twelve runs take 2,248,685 core cycles by the model's estimate. Most of
the time goes to the design's 200 derived clocks (126 of them the row clock
gates of the lane FIFOs), and every lane edge is a time step. A core cycle
cost about 14 us idle and twice that with the Viterbi decoder running
(bench of ``cae3556``). The sign-off check sums the runs' times, which move
with the load of the machine. The sum was 28.8 s in the whole sign-off run
of ``4914728`` with nothing else running, against the specification's
figure of about 40 s. Earlier sums and the cost of each case are in
``runs/bench-history.rst``.

Test plan
---------

"Compared" counts the whole blocks whose data are compared, or the staging
words read over DIAG. Core cycles are the model's estimate. The last column
names the first review's items (R1 to R16) and the second review's cases
(1 to 6) in doc/design_review.rst that the run covers.

===================  =========  ===========  ================
run                  compared   core cycles  review
===================  =========  ===========  ================
``workload``         12         159,541      R2, R14
``capacity``         0          4,926
``fic_crc``          25         183,456
``subchannels``      3          354,865      R3
``staging_pairs``    706 words  46,584       R1
``lane_faults``      150 words  44,884       R5, 3
``overrun``          7          347,173      R2, R3, 6
``table_change``     0          43,758       R3, 4, 5
``resets``           24         173,484      R4, R16, 1, 3, 4
``counters``         0          85,762       R9
``review_cases``     3          801,104      1, 2, 4, 5, 6
``registers``        0          3,148
``owed_fic``         12         123,656
``owed_stall``       12         180,063
``diag_core_reset``  9 words    4,866
``owed_saturation``  12         178,816
total                           2,736,086
===================  =========  ===========  ================

workload
~~~~~~~~

One frame at the real lane rate with FIC decoding and two subchannels (UEP
32 kbit/s level 3 and EEP-1A 8 kbit/s, 36 CU in all). The 12 FIBs are
compared, and every MSC frame lies in its entry's first 15 CIFs and must
carry ``os_err``. An overrun would cut a block and fail the run. The run
gives the activity for power and IR drop.

capacity
~~~~~~~~

Both lanes at the core rate. The only ``FIGURE symbol_cycles N`` is printed
after the third burst, against a goal of 1,600 or less (1,544 by the
combiner's specification). SYMBOL_CYCLES must lie between 1,024 and 2,047.

fic_crc
~~~~~~~

- Frame 0: four FIBs with a failing CRC, which carry ``os_err`` and are
  compared. Four chosen sign errors at the start of the first codeword,
  listed in ``sign_errors.txt`` beside the case, catch the start-metric
  mutant.
- Frames 1 and 2: lane A ends the phase reference at carrier 800 and lane
  B symbol 2, so symbol 2 is lost with no codeword open. FIBs 0 to 5 are
  owed, and FIBs 6 to 11 are decoded from lane A alone.
- Frame 2 loses symbol 4 to both lanes stopping at carrier 1,200 with
  codeword 2 open. Its 1,536 values in symbol 3 complete steps 0 to 511, so
  windows 0 to 9 have left (e(9) = 511). FIB 6 is whole, FIB 7 is cut after
  2 words, and FIB 8 and codeword 3 are omitted.
- Frame 3: lane A stops at carrier 800 in symbol 2, which is decoded from
  lane B alone, and lane B there in symbol 3, which is lost with codeword 1
  open. Its 768 values in symbol 2 complete steps 0 to 255 (e(1) = 255).
  FIBs 0 to 2 are compared, FIB 3 is cut after 2 words, FIBs 4 to 8 are
  omitted, and codeword 3 is decoded from lane A alone.
- CUTS expects one FIB after 2 words before frame 3, and two after 4 words
  in all at the end, where CRC_FAIL_COUNT reads 9, FIB_COUNT 27,
  BLOCK_DROP_COUNT 21, SYMBOL_LOST_COUNT 220 and OVERRUN_COUNT 0.

Nine of the 25 compared FIBs fail their CRC, so the case README counts 16
blocks with ``os_err`` low.

subchannels
~~~~~~~~~~~

UEP and EEP subchannels of 36 CU together, clean after the 15-CIF delay
(CIF 15), with ``os_ready`` low at random. In CIF 14 ``rst_cfg_n`` alone is
asserted in mid-decode, and entry 1 is replaced at the CIF 16 boundary
while entry 0 stays clean.

staging_pairs
~~~~~~~~~~~~~

Every staging word after a symbol at each lane rate, and the 18 words that
hold carriers 1 to 4 apart, after offsets of 32 carriers, one lane alone
and the lane left out after it.

lane_faults
~~~~~~~~~~~

- Bursts 32 carriers apart in both orders, lane B absent, lane A stopping
  at carrier 700, each lane late by 64 carriers and discarded, lane B
  stopping at carrier 800 while lane A runs on, and a symbol lost to an
  absent and a stopping lane.
- Lane B stops at carrier 800 with lane A 32 carriers ahead at the core
  rate, so only the 16-entry stall rule keeps lane A's FIFO from
  overflowing.
- Lane A ends a burst after 300 carriers, leaves the symbol at its next
  marker and stops 40 carriers into that burst, short of the 48 that end a
  symbol. Lane B pauses 24 periods after carrier 312 while lane A's FIFO
  gains 16 entries behind the waiting marker. Only the 32-cycle silence
  rule applies to lane B, so the symbol is received whole, and lane B alone
  is summed in the next. The pause must lie between 18 and 32 periods.
  With 17 or fewer the stall-flag mutant passes, and with 34 the RTL fails,
  because the silence rule drops lane B.
- Staging words after each case (after the next symbol for the pause), the
  drop counts with the junk after each stop, and SYMBOL_LOST_COUNT.

overrun
~~~~~~~

- Frame 0: ``os_ready`` is held low from the phase reference to the end of
  the burst of symbol 4. The burst of symbol 3 cuts FIB 0 after the 3 words
  in the FIFO, which are compared. FIBs 1 to 5 start in the cut symbol and
  are omitted, and so are FIBs 6 to 8, whose pass the burst of symbol 4
  cuts while the filler holds the stream. FIBs 9 to 11 are clean.
- CIFs 0 and 1: an EEP 24 kbit/s entry (18 words) behind a one-CU entry 0,
  which the pass issues whole before each cut. A gap of 1,500 cycles after
  the CIF 0 symbol cuts the pass before the first word, so that frame is
  omitted. ``os_ready`` held low across the CIF 1 symbol stops the pass,
  because 582 trellis steps do not fit into the stalled decoder, and the
  next burst cuts it with words out, so that frame ends with a filler. The
  EEP frames of CIFs 15 and 16 carry ``os_err``, and its CIF 17 frame and
  entry 0's frames of CIFs 15 to 17 are clean.
- Frame 1 repeats the FIC stall from the CIF 3 boundary, with ``os_ready``
  also low across the burst of symbol 5. That burst cuts the pass of symbol
  4 and starts CIF 4, where a commit turns FIC decoding off, so the 3 FIBs
  of codeword 3 are owed. After symbol 6 OVERRUN_COUNT reads 7,
  BLOCK_DROP_COUNT 20 and FIB_COUNT 5.
- Entry 2 holds CU 863 in CIF 5 only. The burst of symbol 41 follows symbol
  40 without a gap, cuts that pass before entry 2's frame starts, and
  starts the CIF at which a commit clears entry 2, so that frame is owed.
  Then OVERRUN_COUNT reads 8, BLOCK_DROP_COUNT 21, FIB_COUNT 5 and
  CRC_FAIL_COUNT 0, and CUTS expects exactly two FIBs and one frame.
- Frame 5: ``os_ready`` is low from its phase reference to that of frame 6.
  The table holds FIC decoding alone from CIF 18, and from CIF 20 also the
  EEP entry and a one-CU entry in CU 47, which the stopped pass never
  reaches. The CIF 20 pass gets 5,100 cycles, so that by the decoder's
  specification it stops in the EEP entry's CUs, and the later passes are
  cut 40 cycles after their bursts. FIB 0 takes the 3 free places and ends
  with the filler. The other 11 FIBs and the 8 frames of CIFs 20 to 23 are
  omitted, and all 7 passes are cut. This leaves a block of every kind
  that a stall can leave, and owes at most 4 FIC codewords and 4 frames of
  each entry, far below the owed counts' saturation (15 for an entry, 31
  for the FIC).
- After the release, read after symbol 4 of frame 6 (a whole burst, so no
  junk to wait for), OVERRUN_COUNT is 15, BLOCK_DROP_COUNT 40 and FIB_COUNT
  6, and CUTS expects three FIBs (9 words) and one frame. FIC decoding is
  off in frame 6, the CIF 24 frames of both entries are whole with
  ``os_err``, and FRAME_COUNT reads 37 at the end.

table_change
~~~~~~~~~~~~

A commit in CIF 0 renumbers entry 0 from CIF 1 on. Right after the
acknowledge, before the CIF 1 boundary, entry 0 is written again and entry
1 is given a decodable profile without a commit. Only the committed table
may act at that boundary, and the later writes never take effect.
``rst_cfg_n`` alone makes no commit (COMMIT reads 0 in the first cycle
after). Entry 1 as committed has a PI of 25, so each of its frames is
refused and counted in BLOCK_DROP_COUNT.

resets
~~~~~~

- One decoded MSC frame of 582 trellis steps, then ``rst_core_n`` in
  mid-burst, with FIB_COUNT read in the first cycle after. A new commit
  enables the FIC, whose first block must be whole.
- ``rst_fa_n`` in mid-burst, ``rst_fb_n`` right before a burst, and
  ``rst_cfg_n`` during FIC decoding, with the FIBs exact and ID read in the
  first cycle after.
- Frame 1 runs to symbol 76 and decodes the entry in CIFs 5 to 7, whose
  frames carry ``os_err`` because the history after the core reset is
  incomplete.
- Frame 2: ``rst_fb_n`` is asserted 600 core cycles after both bursts of
  symbol 2 start, held for 40 and released just after a rising edge of
  ``clk_fb``, so the rest of the burst, which carries no marker, meets the
  first lane cycle after the release and is never written. Lane B leaves
  the sum at about carrier 600 and stays out of symbol 3, so lane A alone
  carries codewords 0 and 1. Lane B rejoins in symbol 4, and the 12 FIBs
  are compared.
- Both lane drop counts read 0 at the end, because carriers that reach a
  lane in reset or restarting are neither written nor counted.

counters
~~~~~~~~

6,144 lane drops in runs of consecutive core cycles, symbols before frame
sync and short symbols (one of 8 carriers) in SYMBOL_LOST_COUNT, and frames
in FRAME_COUNT. Zero counts are read exactly, and frame sync still holds
40,000 cycles after the last marker.

review_cases
~~~~~~~~~~~~

The entry takes CUs 45 to 47, the last of its symbol, and its profile
leaves 36 padding bits, which the decoder must skip.

- Both lanes stop at carrier 800 in the CIF 1 symbol, which is lost. The
  CIF 1 frame is omitted (BLOCK_DROP_COUNT 1), frames up to CIF 16 carry
  ``os_err``, and CIFs 17 and 18 are clean.
- A second commit, then ``rst_cfg_n`` and entries written without a
  commit, which change nothing.
- Frame 4 ends after symbol 41, after the whole decode gap with no
  codeword or frame open, so the phase reference of frame 5 comes early in
  frame sync. ``STATUS`` shows frame sync 100 cycles into it.
  SYMBOL_LOST_COUNT reads 326 before it and 347 after symbol 22 of frame 5,
  where BLOCK_DROP_COUNT reads 1 and FRAME_COUNT 19. CIF 19 is never sent,
  and only the loss marks the frames of CIFs 20 to 22 with ``os_err``.
  Elsewhere the loss would mark a clean frame that another check needs, or
  show only 16 CIFs later (about 110,000 core cycles).
- In CIF 22, symbol 43 of frame 5 reaches neither lane, with both enabled
  and clocks running. ``STATUS`` shows frame sync 150,000 cycles after the
  last start and none at 155,700, with both lanes usable. The 33 symbols
  from symbol 44 to the next phase reference are discarded and counted,
  one of them a whole burst with the CUs of CIF 23 that must leave no
  frame. The frames of CIFs 24 to 38 carry ``os_err``.
- CIF 39, decoded from lane A alone after a commit that disables lane B, is
  clean. ``rst_fa_n`` in mid-burst then loses frame sync, and the CIF 40
  frame, the first after the next phase reference, carries ``os_err``.
- After symbol 76 of frame 10 nothing arrives for 309,200 cycles, so the
  phase reference of frame 11 is late by about 101,000 cycles. ``STATUS``
  shows frame sync at 305,200 cycles and none at 309,200, SYMBOL_LOST_COUNT
  reads 757 in the silence, and ``STATUS`` shows frame sync after symbol 5
  of frame 11. The CIF 44 frame carries ``os_err``.
- After a whole symbol 76 of frame 11, lane A repeats its last block as a
  whole burst at the core rate without the phase-reference flag. It ends
  frame sync and counts in SYMBOL_LOST_COUNT (830 after it), where a
  combiner that kept sync would receive it whole. ``STATUS`` and the count
  are read 100 cycles after it, and ``STATUS`` 100 cycles into the short
  phase reference of frame 12, which regains sync.
- The frames of CIFs 45 to 48 carry ``os_err``, and FRAME_COUNT reads 46 at
  the end.

registers
~~~~~~~~~

- Every setting of all four entries read back after writes with each byte
  strobe (DIAG_ADDR after its read is done), a commit bit without its
  strobe, writes to read-only registers, and SLVERR and data 0 at unmapped
  addresses.
- STATUS[7:4] for four tables that test every rule of the entry check at
  its limits.
- ``rst_core_n`` held for 400 cycles, so the core cannot acknowledge.
  COMMIT and ID written during it are accepted at once, COMMIT reads
  pending, and a second COMMIT is held back until the core acknowledges
  the first after the release. COMMIT then reads 0 and ID is unchanged.

owed_fic
~~~~~~~~

FIC decoding alone. Frame 0 leaves with the stream moving, and
``os_ready`` is then held low from the phase reference of frame 1 to the
end of the burst of symbol 5 of frame 4. FIB 0 of frame 1 takes the three
free FIFO places, and the whole decode gap after symbol 2 lets the decoder
stop behind it, so the abort items of the cut passes wait as well. Every
later FIC pass then waits behind the owed codewords and is cut before its
first value. Codewords 1 to 3 of frame 1 and all 12 of frames 2 to 4 fill
the FIC count to exactly 15. After the release BLOCK_DROP_COUNT reads 47
(FIBs 1 and 2 of frame 1 and 15 codewords of 3 FIBs), OVERRUN_COUNT 12 and
FIB_COUNT 13.

FIB 0 of frame 1 ends with its filler after 7 data words, because the
decoder had traced most of it when it stopped. The bench cannot tell such a
block from a whole FIB, so its ``os_err`` is left open, its data are not
compared and CUTS is not read.

owed_stall
~~~~~~~~~~

FIC decoding and two entries of 4 CU (L1 = 4, PI1 = 2, 4 words a frame) in
the last symbol of every CIF, at CUs 821 and 836. The run starts at frame 1
(CIF 4), and its FIBs and the frames of CIFs 4 and 5 leave with the stream
moving. ``os_ready`` falls before
symbol 50 of frame 1 and rises after the burst of symbol 22 of frame 5. The
stall crosses 14 CIF boundaries and lasts about 350 ms of transmission, less
than 15 CIFs, yet it spans the FIC symbols of frames 2 to 5.

- The pass of symbol 58 of frame 1 is not cut. Entry 0's frame fills the
  four FIFO places whole, and entry 1's frame is decoded and waits in the
  decoder, which then stops.
- The 13 later MSC passes and the 12 FIC passes of frames 2 to 5 are cut
  before their first value, which owes 26 frames and 16 FIC codewords.
- After the release both frames of symbol 58 and those of symbol 22 of
  frame 5 leave whole with ``os_err``. BLOCK_DROP_COUNT reads 74 (48 FIBs
  and 26 frames), OVERRUN_COUNT 25, FIB_COUNT 12 and FRAME_COUNT 8, and no
  block is cut.

diag_core_reset
~~~~~~~~~~~~~~~

Both lanes at the core rate deliver symbols 1 and 2, and staging word 131
(word 1,859) is read over DIAG, which leaves the request toggle and the
acknowledge at 1. The host then writes DIAG_ADDR with the same word, which
toggles the request to 0, and ``rst_core_n`` alone is asserted right after
that write's handshake, before the core serves it, for 6 to 26 core cycles.
``STATUS`` must then show the data valid and no read busy, and DIAG_DATA
must hold the word. A DIAG command restores the odd count before the next
of eight repetitions.

The reset can only follow the write's response, so it lands 3 to 4 core
cycles after the handshake when the bench raises ``bready`` at once, and
about 2, 4 or 6 cycles later otherwise, which may be after the read is
served. Such a repetition passes whatever the design does, so the run
relies on the others.

owed_saturation
~~~~~~~~~~~~~~~

The stall of ``owed_fic``, held for five frames more. ``os_ready`` is held
low from the phase reference of frame 1 to the end of the burst of symbol 5
of frame 9, which spans 33 CIF boundaries. Codewords 1 to 3 of frame 1 and
all 32 of frames 2 to 9 are owed, 35 in all. The FIC count reaches 31 at
symbol 4 of frame 8 and holds there while the four codewords of frame 9 are
added, and those four are omitted without a count. After the release
BLOCK_DROP_COUNT reads 95 (FIBs 1 and 2 of frame 1 and 31 codewords of 3
FIBs), OVERRUN_COUNT 27 and FIB_COUNT 13. The model counts every omitted
block, so the run sets the expected BLOCK_DROP_COUNT itself.

The figure holds only while no abort item leaves the pass before the
release. Each one taken during the stall would make room for one more
codeword in the count and add 3 to the figure. As in ``owed_fic``, the
decoder stops behind FIB 0 with the output buffer of the time deinterleaver
full, so the owed items wait. A probe in a copy of the RTL showed the count
rise to 31 with no item taken until the release.

FIB 0 of frame 1 is handled as in ``owed_fic``. A count that wraps past 31
holds 3 codewords at the release, and BLOCK_DROP_COUNT then reads 11. We
saw this with bit 5 of the saturation compare stuck at 0 in a copy of the
RTL.

Wrong expectations
~~~~~~~~~~~~~~~~~~

Each case below was generated into a separate folder, differing from the
committed case only as stated, and the sign-off build of the bench failed
on it as listed. The ``eeddfbf`` counts are those of ``fic_crc`` before
frame 3 was added.

================  ===========  ============================================  ==============================================
run               commit       wrong expectation                             failed on
================  ===========  ============================================  ==============================================
``review_cases``  ``ed2c661``  the 15 frames after the in-frame time-out     every one of them
                               without ``os_err``
``review_cases``  ``ed2c661``  frame sync kept at 155,700 cycles             that ``STATUS`` read
``review_cases``  ``1dea6ce``  the in-frame limit after symbol 76 as well    the read at 305,200 (3, expected 2)
``review_cases``  ``1dea6ce``  no time-out after symbol 76                   the read at 309,200 (2, expected 3)
``fic_crc``       ``eeddfbf``  FIB 0 of frame 1 clean                        FIB 6, which came in its place
``fic_crc``       ``eeddfbf``  BLOCK_DROP_COUNT 15                           that read (16 seen)
``fic_crc``       ``eeddfbf``  the cut FIB after 3 words                     CUTS (2 seen)
``fic_crc``       ``d6b437e``  FIB 3 of frame 3 whole                        that FIB, cut after 3 of 8 words with the
                                                                             filler
``fic_crc``       ``d6b437e``  that FIB cut after 3 words                    the last CUTS (2 FIBs after 4 words seen,
                                                                             after 5 expected)
``fic_crc``       ``d6b437e``  the cut FIBs after 1 word (frame 2) and 3     the CUTS before frame 3 (1 FIB after 2
                               (frame 3), the same 4 at the end              words seen, after 1 expected)
``resets``        ``5461e4a``  LANE_B_DROP_COUNT as the 936 carriers after   that read (0, expected 0x3a8)
                               carrier 600
``resets``        ``5461e4a``  symbol 2 of frame 2 lost (its FIBs 0 to 5     FIB 0 in place of FIB 6 and every FIB
                               taken out)                                    after it, 12 errors
``overrun``       ``c9c9113``  one block fewer omitted                       both BLOCK_DROP_COUNT reads after the stall
                                                                             (0x28, expected 0x27), also in the sign-off
                                                                             check of design and bench
``overrun``       ``c9c9113``  FIB 0 of frame 5 whole                        that FIB, cut after 4 of 8 words with the
                                                                             filler, and the CUTS after the release (2
                                                                             FIBs after 6 words seen, 3 after 9 expected)
================  ===========  ============================================  ==============================================

Coverage and mutants
--------------------

In the sign-off runs of ``a1cdc65`` and ``31ee4b0`` the twelve runs and the extra bench
reach 99.1% of the RTL's lines and 98.5% of its branches, with no
exclusion, against bars of 90%. The twelve runs alone reach 99.1% and
98.4%, the figures that bind at a release. The coverage report lists the
10 branches that the runs do not reach:

- the saturation of an entry's owed count in the deinterleaver pass, since
  no run owes 15 blocks of an entry,
- five branches of the depuncturer: a block of a single value, whether its
  profile is refused or not (lines 190, 191 and 198), a cut while a coded
  step is being gathered, which aborts the block in mid-step (lines 212
  and 243), and an abort that arrives with no block open or in the padding
  after a tail (line 289),
- the ``test_mode`` path of the reset synchronizers, which only scan uses,
- the read register of port 0 in ``cdec_sram``, which no unit reads,
- the branch metric of a soft value of -4, which the 3-bit soft values
  never take.

The mutants check draws 30 mutants over all modules and 20 more in control
logic, with bars of 85% and 70%, and simulates the RTL as Yosys reads it.
The RTL places each depuncturer soft value by a compare per slot, because
that reading lost a computed part-select write. The sign-off runs of
``a1cdc65`` and ``31ee4b0`` caught 29 of 30 (96.7%) and 18 of 20 (90%)
with the extra bench. The twelve runs alone catch 28 of 30, because only
``owed_saturation`` catches bit 5 of the FIC count's saturation compare
stuck at 0. The three survivors change nothing at the ports:

- The open-block update stuck on (``open_block`` takes the block of the
  item in stage 2 in every cycle). ``open_block`` is read only when a job
  is taken, and decides only for a job that is not the first of its block. A block stays open only from its
  first symbol into the next, where it owns CU 47 of the first, and every
  cut or lost symbol closes it. Entries own contiguous CUs, so such a job
  belongs to the open block, and so does the item of the job before it in
  stage 2.
- The compare with CU 47 stuck at 0 in the detection of an entry's last
  CU. It marks an entry done only at the pass's last value, and the pass is
  idle from the next cycle, so no cut can read the flag before ``sym_end``
  clears it.
- The depuncturer's word count held on the branches after the padding
  branch. Those branches send only abort items, and the Viterbi reads the
  count only for the windows of a block that it traces, never for an
  aborted one.

Earlier survivors now fail the directed checks below. The first three
rows failed in the check's own mutant build (``runs/rtl-freeze.rst``). The
whole run in ``runs/final-signoff.rst`` then left nine survivors, of which
the next six rows now fail and three are those above. These six and the
two ``resync`` mutants were made by hand in a copy of the RTL, and each
failed the named run while the RTL passed all twelve. The ``resync``
mutants ran in the sign-off check of design and bench on a scratch copy of
the worktree. The draw holds no mutant of that term, so they are the only
ones seen to fail their cases.

=================  ================================================  =================================================
run                mutant                                            failed on
=================  ================================================  =================================================
``registers``      a case match of the PROF1 write inverted for      the read-back of all four entries
                   one entry
``counters``       bit 17 of the silence timer inverted              frame sync 40,000 cycles after the last marker
``capacity``       the SYMBOL_CYCLES update stuck off                the SYMBOL_CYCLES range
``registers``      a constant bit of the COMMIT compare, so COMMIT   the ID write, which waited for the release, and
                   is not held off while a commit is in flight and   COMMIT, which read 0 where the request is still
                   ID is                                             pending
``overrun``        bit 0 of entry 0's size stuck at 0 in the         the frames of CIFs 15 and 16 of the one-CU entry,
                   last-CU detection                                 which both cuts marked, with ``os_err``
``resets``         the Viterbi's ``next_step`` without reset         no block after the core reset
``lane_faults``    the lane B stall drop inverted                    the staging words of the symbol with lane A 32
                   (``stall_b & b_valid``)                           carriers ahead
``fic_crc``        ``init_step`` cleared after the first cycle of a  FIB 0 with ``os_err``, CRC_FAIL_COUNT 5 instead of
                   block's first step                                4 (case of ``e215bd1``)
``lane_faults``    ``run & act_a`` stuck at 1 in lane B's stall      all ten staging words 0, LANE_B_DROP_COUNT 4,868
                   flag                                              instead of 3,644 (the 1,224 carriers after the
                                                                     pause), SYMBOL_LOST_COUNT 4 instead of 2
``review_cases``   the ``resync`` term of ``cdec_combiner`` tied to  ``STATUS`` after the burst (3, expected 2) and
                   0 for a start without the flag                    SYMBOL_LOST_COUNT after it (791, expected 792) and
                                                                     at the end (795, expected 796), at ``1df7236``
``review_cases``   the arm of that term for a phase reference tied   only the frames of CIFs 20 to 22 ("os_err 0 on
                   to 0, so such a start only sets the count to 1    the last word, rule 1"), because a phase reference
                                                                     sets frame sync and the count either way
=================  ================================================  =================================================

With ``next_step`` kept at 513 to 800 through the core reset, the cleared
count of written steps looks more than 223 steps ahead of the first window,
so the traceback starts it before its steps exist. With ``init_step``
cleared early, states 4 to 63 start at metric 0 instead of 48. The
generator finds the path from those states that differs in the first
decoded bit and rejoins the true path with the fewest kept coded bits
against it (start state 20, eight bits within seven steps), and inverts the
first four. At 48 the true path wins by 48. At 0 the paths tie and the
decoder takes the even predecessor, the wrong path, because the codeword's
first bit after scrambling is 1.

Model self-check
----------------

``python3 model/loopback.py`` reads the case files as the bench does and
decodes them without the generator. It holds ``standard.py`` against
figures that the standard prints (the first 16 PRBS bits of Table 13, 15
rows of Table 21, Table 20), the depuncturer's rule for Table 14, the octal
generators 133, 171, 145, 133 and the CRC check value 0xD64E of
"123456789". It then receives every run twice:

- an ideal receiver (floating-point DQPSK products, the sum of the lanes
  with a valid reference, a maximum-likelihood Viterbi over the whole
  block), which checks the sign of every non-zero DIAG field,
- an integer receiver (the demapper and combiner arithmetic and the
  decoder's rule of start metrics 0 and 48, the even predecessor on a tie
  and 32-bit windows traced from min(32w + 223, I + 5)), which checks each
  DIAG word exactly.

A run passes when every clean block of ``expected.hex`` is found in order
among the decoded blocks of its stream, and each decoded block agrees with
its re-encoding on all but 0.2% of its confident soft values, the chosen
sign errors left out.

At ``225d19f`` the generator rebuilt ``tests/cases/`` byte for byte, and
all twelve runs passed with both receivers (``capacity``,
``table_change``, ``counters`` and ``registers`` have no clean block). The
worst disagreement was 0.10%, in ``workload`` with the integer receiver.
With the last kept bit of V16 moved one place (``gen_cases.py
--wrong-puncturing 16``), ``workload`` failed on all 12 FIBs, ``resets`` on
24, ``fic_crc`` on 25 and ``overrun`` on its 3 clean FIBs, because the
re-encoding disagrees although the code corrects most misplaced bits. V16
serves only the FIC, so the MSC runs passed. With V8 moved,
``subchannels`` failed on its two UEP frames.

What was run
------------

- The whole sign-off run of ``4914728`` (``runs/clean-signoff.rst``) passed
  the bench (all twelve runs), coverage, mutants and gate simulation with
  the figures above.
- The model self-check and both wrong-puncturing checks ran at
  ``225d19f``.
- The wrong expectations and the hand-made mutants ran at the commits that
  their tables name, and not again on later benches.
- The bench was never run with cases sized for NUM_ACS = 2 or 8.
- ``owed_saturation`` ran in ``make case-sim`` on the RTL of ``ecc6e1b``
  (3.4 s), on the copy with the stuck compare and on release 1.1, and the
  model self-check passed on it. The sign-off runs of ``a1cdc65`` and
  ``31ee4b0`` ran it in coverage and mutants.

Limits
------

- The expected blocks assume that the decoder returns the payload, which a
  correct decoder does at these few sign errors. A decoder fault that only
  shows on noisy input can pass.
- Data are compared in 64 FIBs, the words before the filler of five cut
  FIBs (3, 3, 3, 2 and 2) and 10 MSC frames. Frames with an incomplete
  history are checked for ``os_err``, subchannel ID and length only.
- Cut blocks are only droppable in the expected file, whose format has no
  rule for a block that must be cut. CUTS and the literal reads of
  BLOCK_DROP_COUNT, FIB_COUNT and OVERRUN_COUNT catch a block omitted or
  sent whole instead. CUTS sums the words of all cut FIBs, so ``fic_crc``
  reads it after each cut. The words of a cut frame are not counted.
- Short symbols are lost symbols, so the lost-symbol path runs in almost
  every frame, and MSC symbols without selected CUs are never received
  whole.
- The SYMBOL_LOST_COUNT after ``rst_core_n`` depends on the bench's timing
  and is not checked.
- The decode gaps leave a few hundred cycles of slack at NUM_ACS = 4. A
  decoder slower than its specified pace shows as an overrun, and another
  size needs the cases rebuilt with ``--num-acs``.
- At the core rate the lane clocks stop between whole bursts, so the design
  never sees a running lane clock without a burst at that rate. At the
  real rate (``workload``, part of ``staging_pairs``) they run throughout.
- Only ``owed_saturation`` holds ``os_ready`` low for longer than 15 CIFs
  (360 ms), beyond which owed blocks can go uncounted, and only it fills
  the FIC count to 31. It decodes the FIC alone, so no entry count reaches
  15, and the longest stall with an entry is in ``owed_stall`` (about 350
  ms). No run adds to a full count in a cycle that also takes a block.
- FIC passes are cut only behind a held ``os_ready``, never while the
  stream moves.
- FIC symbols are lost only in ``fic_crc``, one at a time, after the whole
  decode gap with the stream moving. No run loses symbol 4 after a symbol
  3 that also decodes codeword 1, two FIC symbols in a row, or an FIC
  symbol while ``os_ready`` is low or random or before the decoder has
  caught up, which the model refuses.
- The two cuts at a CIF boundary in ``overrun`` failed on the RTL of
  ``88b23cb`` (BLOCK_DROP_COUNT 17 instead of 20 and 21) and pass since the
  pass keeps the cut symbol's table (``runs/rtl-freeze.rst``). The entry
  case shows the fault only because the pass had not reached CU 863 when
  it was cut, so a faster scan would hide it.
- The CIF that such a cut marks incomplete is not seen at the ports,
  because an entry that a commit changes has its 15 CIFs before the
  boundary marked anyway, and a disabled entry sends no frame.
- The phase reference has random multiples of pi/2 as its phases, not the
  table of section 1.9.3.2, which the receiver does not need.
- Each time-out is checked only by two ``STATUS`` reads, 2,000 cycles
  either side of the one after symbol 76, and 3,600 cycles below and 2,100
  above the in-frame one.
- The CIF 44 frame in ``review_cases`` would carry ``os_err`` without the
  time-out after symbol 76, because the lane reset in frame 9 flags the
  frames up to CIF 54. That time-out alone would first show in the CIF 55
  frame, which we left out for its run time.
- The frames of CIFs 45 to 48 would carry ``os_err`` without the burst
  after symbol 76 of frame 11, because the silence after frame 10 flags the
  frames up to CIF 58. A combiner that kept frame sync over the burst and
  lost it at the next phase reference would mark the same frames, and only
  ``STATUS`` and SYMBOL_LOST_COUNT tell the two apart.
- The only early phase reference comes with the pass ended and no FIC
  codeword or frame open, because the model refuses any other, so no run
  shows a block cut by this loss. ``STATUS`` cannot show the loss, and only
  the frames of CIFs 20 to 22 do.
- The model takes back the lost count of a short burst that no marker
  follows, because the combiner receives that symbol whole. The combiner
  counts such a burst out of frame sync all the same, so for one the model
  would read SYMBOL_LOST_COUNT one low. No run sends one.

Miyajima-CDEC interface
=======================

The block has 202 signal pins, all on the south edge. Two front-end lanes
deliver carriers on their own forwarded clocks, the output stream carries
decoded blocks to the audio DSP on ``clk_core``, and the host reaches the
registers over AXI4-Lite on ``clk_cfg``.

Ports
-----

Every input is driven by ``sky130_fd_sc_hd__buf_4`` and every output drives
a load of 10 fF. The constraints and the sign-off configuration use these
drivers and loads, for the reasons below.

- Lane pins come from the front ends, which stand next to the block. Their
  output buffers launch clock and data alike, and a like driver on clock and
  data keeps the edges at our pins comparable for the capture-skew budget.
- The output stream drives the abutting DSP, which is one input pin and a
  short stub.
- AXI4-Lite comes from a bridge across the chip. The chip repeats those
  wires, so our pins see the last repeater (a ``buf_4``) and load only the
  first repeater beyond them and a short stub.
- Clocks come from the chip's clock tree and resets from its reset
  controller, both ending in a ``buf_4`` next to the block, and the scan pins
  from the chip's test logic in the same way.

.. list-table:: Lane A and lane B (``fb_`` like ``fa_``, on ``clk_fb``)
   :header-rows: 1
   :widths: 16 6 8 18 52

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_fa``
     - in
     - 1
     -
     - forwarded lane clock, 40.96 MHz, 45 to 55% duty
   * - ``rst_fa_n``
     - in
     - 1
     - asynchronous
     - lane reset, active low
   * - ``fa_d``
     - in
     - 12
     - ``clk_fa``, both edges
     - I at the rising edge, Q at the falling edge, two's complement
   * - ``fa_sym``
     - in
     - 1
     - ``clk_fa``, both edges
     - high at the rising edge: first carrier of a symbol. High at the
       falling edge of that carrier: the symbol is the phase reference.

.. list-table:: Core and output stream
   :header-rows: 1
   :widths: 16 6 8 18 52

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - 81.92 MHz
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``os_valid``
     - out
     - 1
     - ``clk_core``
     - a word is presented
   * - ``os_ready``
     - in
     - 1
     - ``clk_core``
     - the DSP takes the word
   * - ``os_data``
     - out
     - 32
     - ``clk_core``
     - 32 bits of a block, first transmitted bit in bit 31
   * - ``os_subch``
     - out
     - 6
     - ``clk_core``
     - subchannel ID of an MSC frame, 0 for a FIB
   * - ``os_fic``
     - out
     - 1
     - ``clk_core``
     - high on every word of a FIB
   * - ``os_last``
     - out
     - 1
     - ``clk_core``
     - last word of a block
   * - ``os_err``
     - out
     - 1
     - ``clk_core``
     - with ``os_last``: the block is not good (below). Low on other words.

.. list-table:: AXI4-Lite (all on ``clk_cfg``)
   :header-rows: 1
   :widths: 16 6 8 18 52

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_cfg``
     - in
     - 1
     -
     - 40.96 MHz, ``clk_core`` divided by two, rising edges aligned
   * - ``rst_cfg_n``
     - in
     - 1
     - asynchronous
     - register reset, active low
   * - ``axi_awaddr``, ``axi_awvalid``, ``axi_awready``
     - in, in, out
     - 12, 1, 1
     - ``clk_cfg``
     - write address channel
   * - ``axi_wdata``, ``axi_wstrb``, ``axi_wvalid``, ``axi_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - ``clk_cfg``
     - write data channel
   * - ``axi_bresp``, ``axi_bvalid``, ``axi_bready``
     - out, out, in
     - 2, 1, 1
     - ``clk_cfg``
     - write response channel
   * - ``axi_araddr``, ``axi_arvalid``, ``axi_arready``
     - in, in, out
     - 12, 1, 1
     - ``clk_cfg``
     - read address channel
   * - ``axi_rdata``, ``axi_rresp``, ``axi_rvalid``, ``axi_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - ``clk_cfg``
     - read data channel

.. list-table:: Test
   :header-rows: 1
   :widths: 16 6 8 18 52

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_scan``
     - in
     - 1
     -
     - 25 MHz scan shift clock
   * - ``test_mode``
     - in
     - 1
     - static
     - selects ``clk_scan`` at every clock root and passes the reset pins
       through their synchronizers. Low in functional use.
   * - ``scan_en``
     - in
     - 1
     - static
     - shift enable of the scan flops and test enable of the clock gates.
       Low in functional use.
   * - ``scan_in``
     - in
     - 8
     - ``clk_scan``
     - chain inputs. Not connected in the RTL.
   * - ``scan_out``
     - out
     - 8
     - ``clk_scan``
     - chain outputs. Tied low in the RTL.

Pin order
~~~~~~~~~

The pins sit on the south edge in the order below, from west to east. Buses
run from their highest bit in the west to bit 0 in the east.

.. list-table::
   :header-rows: 1
   :widths: 16 8 76

   * - group
     - pins
     - order, west to east
   * - lane A
     - 15
     - ``clk_fa``, ``rst_fa_n``, ``fa_d[11:0]``, ``fa_sym``
   * - lane B
     - 15
     - ``clk_fb``, ``rst_fb_n``, ``fb_d[11:0]``, ``fb_sym``
   * - core
     - 2
     - ``clk_core``, ``rst_core_n``
   * - output stream
     - 43
     - ``os_valid``, ``os_ready``, ``os_data[31:0]``, ``os_subch[5:0]``,
       ``os_fic``, ``os_last``, ``os_err``
   * - AXI4-Lite
     - 108
     - ``clk_cfg``, ``rst_cfg_n``, ``axi_awaddr[11:0]``, ``axi_awvalid``,
       ``axi_awready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``,
       ``axi_wvalid``, ``axi_wready``, ``axi_bresp[1:0]``, ``axi_bvalid``,
       ``axi_bready``, ``axi_araddr[11:0]``, ``axi_arvalid``,
       ``axi_arready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``,
       ``axi_rvalid``, ``axi_rready``
   * - test
     - 19
     - ``clk_scan``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``

Lane input
----------

A lane delivers one carrier per clock period. ``fa_d`` carries I, valid about
the rising edge, and Q, valid about the following falling edge, both 12-bit
two's complement. Data is valid from 1.8 ns before to 1.8 ns after each edge
at the pins.

A burst is 1,536 carriers in the order k = -768 to -1 and then 1 to 768.
``fa_sym`` is high at the rising edge of the burst's first carrier and low at
every other rising edge. At the falling edge of that first carrier it is high
for the phase reference symbol (symbol 1) and low otherwise. Its value at the
other falling edges is ignored. The lane clock must run for at least one
rising edge after the last carrier of a burst, because the entry is written
on that edge. The bursts of the two lanes start within 32 carriers of each
other.

The lane writes the marker carrier and the 1,535 carriers after it, and
ignores carriers outside a burst. A marker inside a burst ends that burst
early and starts a new one. Nothing on a lane is ever back-pressured.

The rules for a lane's use in each symbol (start window of 48 carriers,
stall limit of 16 carriers, silence limit of 32 core cycles, reference-valid
flag) are in the architecture specification, section "Lane pairing and
frame sync". ``STATUS`` shows whether each lane is usable, and every entry
that the core discards is counted in ``LANE_A_DROP_COUNT`` or
``LANE_B_DROP_COUNT`` while the lane is enabled. A lane whose clock pauses
in mid-burst after N carriers writes its pins for the remaining 1,536 - N
carriers once the clock runs again, unless a marker comes first. These
entries are discarded and counted, so the count after such a pause depends
on when the next marker arrives.

Output stream
-------------

The stream follows the usual valid/ready rule, so a word is taken at a
``clk_core`` edge at which ``os_valid`` and ``os_ready`` are both high. Once
``os_valid`` is high, it and every other stream output hold until the word
is taken. The only exception is a core reset, which drops ``os_valid`` at
once.

.. list-table:: Blocks on the stream
   :header-rows: 1
   :widths: 20 14 14 52

   * - block
     - words
     - ``os_fic``, ``os_subch``
     - content
   * - FIB
     - 8
     - 1, 0
     - 256 bits: 240 data bits and the CRC as received, descrambled
   * - MSC logical frame
     - I / 32
     - 0, entry's ID
     - the I decoded and descrambled bits of the frame, where I = 32 (L1 +
       L2 + L3 + L4) from the entry's profile
   * - cut block
     - 2 to N
     - as the block
     - 1 to N - 1 words of the block, then one filler word (data 0,
       ``os_last``, ``os_err``)

``os_last`` marks the last word of every block, and ``os_err`` is valid on
that word only. It is high when:

- a FIB failed its CRC
- an MSC frame reads a CIF marked incomplete for its entry, that is any of
  the 16 CIFs from the one in which it is received back to 15 before it
  (the marking rules are in the architecture specification, section
  "Errors and incomplete data")
- the block is cut (the filler word).

Blocks leave in decoding order. The three FIBs of an FIC codeword follow
each other, codeword 0 to 3 of a frame. MSC frames of one CIF leave in the
order of their entries' start CUs. The order between the FIC and the
subchannels is otherwise free, and the testbench matches each of those
streams on its own.

A block is started once its first word has entered the output FIFO. When the
decoder cuts a block (overrun, lost symbol, loss of frame sync), a started
block ends with the filler word, for which one FIFO place is always kept
free. A block that has not started is omitted, and ``BLOCK_DROP_COUNT``
counts it. Every block whose first value falls in a staged symbol (symbols 2
to 76 received in frame sync, lost ones included) therefore either appears
on the stream, whole or cut, or is counted. These blocks are the three FIBs
of each FIC codeword while FIC decoding is enabled and one frame per CIF for
each enabled entry. A long stall of ``os_ready`` stops the decoder, and the
next burst then cuts the pass as an overrun. Only the one started block
needs a FIFO place for its filler, so every later block that cannot be sent
is omitted. The decoder keeps count of the blocks it owes, up to 15 for each
entry and 31 FIC codewords, so every omitted block is counted for a stall
of up to 15 CIFs (360 ms). Blocks owed beyond that are omitted without a
count. ``FIB_COUNT`` and
``FRAME_COUNT`` count every block whose last word is taken, cut blocks
included, and ``CRC_FAIL_COUNT`` counts whole FIBs that failed their CRC.

Registers
---------

Registers are 32 bits wide at word addresses in a 12-bit space, and the low
two address bits are ignored. Fields not listed read as 0 and ignore writes.
Reset values are those after ``rst_cfg_n`` for the cfg registers and after
``rst_core_n`` for the core values (counters, ``SYMBOL_CYCLES`` and
``STATUS`` bits 7:0).

.. list-table::
   :header-rows: 1
   :widths: 9 20 7 12 52

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x43444543
     - ASCII "CDEC"
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] lane A enable, [1] lane B enable, [2] FIC decode enable, [12:8]
       scale, the right shift of the lane sum before it is limited to a
       3-bit soft value
   * - 0x008
     - COMMIT
     - RW
     - 0
     - write [0] = 1 (with ``axi_wstrb[0]``) to request a commit. [0] reads 1
       while the request is not yet acknowledged by the core.
   * - 0x00C
     - STATUS
     - RO
     - 0
     - [0] frame sync, [1] lane A usable, [2] lane B usable, [4 + e] entry e
       rejected in the active table, [8] commit request not yet
       acknowledged, [10] diagnostic data valid, [11] diagnostic read busy
   * - 0x010
     - DIAG_ADDR
     - RW
     - 0
     - [10:0] deinterleaver word address. A write starts one diagnostic read.
   * - 0x014
     - DIAG_DATA
     - RO
     - 0
     - [29:0] the word of the last completed diagnostic read
   * - 0x020
     - OVERRUN_COUNT
     - RO
     - 0
     - [15:0] symbol passes cut by the next burst
   * - 0x024
     - CRC_FAIL_COUNT
     - RO
     - 0
     - [15:0] whole FIBs sent with a failed CRC
   * - 0x028
     - LANE_A_DROP_COUNT
     - RO
     - 0
     - [15:0] lane A entries discarded by the core while lane A is enabled
   * - 0x02C
     - LANE_B_DROP_COUNT
     - RO
     - 0
     - [15:0] the same for lane B
   * - 0x030
     - BLOCK_DROP_COUNT
     - RO
     - 0
     - [15:0] blocks omitted from the stream: blocks not started when the
       decoder cut them, and blocks whose first value the decoder never
       sent (see "Output stream")
   * - 0x034
     - SYMBOL_LOST_COUNT
     - RO
     - 0
     - [15:0] symbols in frame sync that end before carrier 1,535 or with
       no summed lane left (the phase reference included, though one that
       gains sync counts only when it is lost), and symbols that start out
       of frame sync, a start after symbol 76 without the phase-reference
       flag included
   * - 0x038
     - FIB_COUNT
     - RO
     - 0
     - [15:0] FIBs sent, cut ones included
   * - 0x03C
     - FRAME_COUNT
     - RO
     - 0
     - [15:0] MSC frames sent, cut ones included
   * - 0x040
     - SYMBOL_CYCLES
     - RO
     - 0
     - [15:0] core cycles from carrier 0 entering the demappers to the last
       staging write, both included, of the last staged symbol that reached
       carrier 1,535. Saturates at 65,535.
   * - 0x100 + 0x10 e
     - ENTRYe_CU
     - RW
     - 0
     - [9:0] start CU (0 to 863), [21:16] size in CUs, [29:24] subchannel
       ID, [31] enable
   * - 0x104 + 0x10 e
     - ENTRYe_PROF0
     - RW
     - 0
     - [7:0] L1, [12:8] PI1, [23:16] L2, [28:24] PI2
   * - 0x108 + 0x10 e
     - ENTRYe_PROF1
     - RW
     - 0
     - [7:0] L3, [12:8] PI3, [23:16] L4, [28:24] PI4. EEP profiles use
       L3 = L4 = 0.
   * - 0x10C + 0x10 e
     - ENTRYe_BASE
     - RW
     - 0
     - [10:0] first word of the entry's delay-line region, 48 words per CU

The entry index e runs from 0 to 3. Counters are 16 bits wide, wrap from
0xFFFF to 0, live in the core domain and are cleared only by ``rst_core_n``.
``STATUS`` bits 7:0, the counters and ``SYMBOL_CYCLES`` are read from the
core. Every other field reads back the cfg registers, so a table entry reads
what the host last wrote, not what the core is using.

Entry check
~~~~~~~~~~~

An enabled entry e with start S, size N and base B is rejected when N = 0,
when S + N > 864, when B + 48 N > 1728, or when it overlaps a
lower-numbered entry that is enabled and passes the first three rules, in
its CU range [S, S+N) or its region [B, B+48N). A rejected entry is
activated as disabled, and ``STATUS`` shows it while that table is active.
Of two overlapping entries the lower-numbered one therefore keeps decoding.
A profile that the depuncturer cannot use (L1 + L2 + L3 + L4 = 0, a PI
outside 1 to 24 in a part with Lk > 0, or a coded length beyond the entry's
CUs) is not checked here. The decoder cuts each of its blocks, which is then
omitted and counted, or ended with the filler word where part of it has
already left.

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

The slave handles one write and one read at a time, independently of each
other.

- A write starts when ``axi_awvalid`` and ``axi_wvalid`` are both high and
  no write response is waiting. ``axi_awready`` and ``axi_wready`` then rise
  together for one cycle, both transfers complete in that cycle, and the
  register changes at the same edge. ``axi_bvalid`` rises with it and holds
  until ``axi_bready``.
- A read starts when ``axi_arvalid`` is high and no read data is waiting.
  ``axi_arready`` rises for one cycle, and ``axi_rvalid`` rises at the edge
  that completes the transfer, with the data sampled at that edge.
- Every ready is a register output, so a transfer takes at least two
  ``clk_cfg`` cycles from valid to response. ``axi_wstrb`` selects the bytes
  written, and a byte whose strobe is low keeps its bits.
- The response is OKAY for every mapped address and SLVERR with read data 0
  for an unmapped one. A write to a read-only register is answered OKAY and
  changes nothing.

Commit
~~~~~~

The host writes ``CTRL`` and the entries and then writes ``COMMIT``. The
request is a level in the cfg part. At the first core edge that sees it,
the core copies ``CTRL``, all four entries and their check results into its
pending set and acknowledges. The request and the acknowledge then fall in
turn, and ``COMMIT[0]`` reads 0 again within a few ``clk_cfg`` cycles.

The pending set becomes active in the core cycle after the next CIF
boundary (the start of symbols 5, 23, 41 and 59), or in the cycle after the
copy while frame sync is lost, or in the cycle after frame sync falls for a
set copied before. The entries take effect from the CIF that
starts at that boundary, so a logical frame never mixes two tables. A pass
that the burst of the boundary symbol cuts belongs to the symbol before, so
the blocks it owes and the CIF it marks incomplete follow the table that was
active for that symbol. An FIC codeword that starts in symbol 4 is thus
owed and counted when FIC decoding is turned off at symbol 5, and so is the
frame of an entry that starts in the last symbol of a CIF when the entry is
changed or disabled at the next boundary. The new
``scale`` applies to the whole of the boundary symbol. A lane enable changes
while the boundary symbol is already running. A lane disabled there is
dropped from that symbol after its first carriers (about a dozen at the core
rate, half that at the lane rate), and the symbol is decoded from the other
lane. A lane enabled there is late for that symbol, refreshes the carrier
store in the next one and joins the sum in the one after. An entry that
changes, or is enabled, marks the 15 CIFs before the change incomplete, so
its first 15 frames under the new settings end with ``os_err``.

Diagnostic read
~~~~~~~~~~~~~~~

A write to ``DIAG_ADDR`` starts one read of that word of the deinterleaver
space (delay lines at words 0 to 1727, staging word w at 1728 + w) and sets
``STATUS[11]``. The read is served when the deinterleaver's read port is
free, at the latest after the burst in progress. Then ``DIAG_DATA`` holds
bits 29:0 of the word, ``STATUS[10]`` is set and ``STATUS[11]`` cleared. A
write to ``DIAG_ADDR`` while ``STATUS[11]`` is 1 is answered OKAY and
ignored.

A read that is open when ``rst_core_n`` alone is asserted is served after
the release, with the word as it stands then. ``rst_cfg_n`` ends an open
read unanswered.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - AXI write to a table entry or ``CTRL`` that the core is using
     - only the cfg register changes, at the write's edge. Decoding goes on
       with the active set until the next commit is activated.
   * - AXI write to ``CTRL``, ``COMMIT`` or an entry while a commit is in
       flight (``COMMIT[0]`` or the acknowledge high)
     - the write stalls with ``axi_awready`` and ``axi_wready`` low until the
       handshake has ended, then completes. Every later write waits behind
       it. Reads go on. Writes to ``DIAG_ADDR``, to read-only and to
       unmapped addresses do not stall on their own.
   * - AXI read and write of one register completing at the same edge
     - the read returns the value before the write.
   * - entry written but not committed when a CIF boundary comes
     - the boundary activates only what was copied at the last commit. The
       written entry stays in the cfg register until the next commit.
   * - two commits before one CIF boundary
     - the second copy replaces the first pending set, and only the second
       is activated.
   * - a copy in the same cycle as an activation
     - the older pending set is activated, and the new copy waits for the
       next boundary (at once without frame sync).
   * - staging writes of two carriers to one word, at any distance and
       either lane rate
     - after the burst every slot holds the last value written to it. A
       diagnostic read of a staging word after the burst returns that.
   * - counter read against increments
     - the read returns the counter as it stands at the ``clk_cfg`` edge that
       raises ``axi_rvalid``. An event in the core cycle that ends at that
       edge is not in the value and shows in the next read. Every core cycle
       with an event counts one, so events in consecutive cycles and on both
       core phases all count.
   * - ``SYMBOL_CYCLES`` read during a burst
     - returns the figure of the last completed burst.
   * - diagnostic read during a burst
     - served in the first cycle without a staging write (between two writes
       at the lane rate, after the burst at the core rate). It returns the
       word as it stands then, in-flight writes included.

Resets
------

Each reset pin asserts its domain at once and is released through a
two-flop synchronizer. A port whose logic is in reset accepts nothing:
``axi_*ready`` and ``axi_*valid`` are low during ``rst_cfg_n``, ``os_valid``
is low during ``rst_core_n``, and a lane ignores its pins while it or the
core is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset alone
     - seen while asserted
     - after the release
   * - ``rst_core_n``
     - ``os_valid`` low. A block on the stream is cut without ``os_last``.
       From the third core edge after the assertion the counters,
       ``SYMBOL_CYCLES`` and ``STATUS[7:0]`` read 0. A read completed before
       then returns the old counters, ``SYMBOL_CYCLES``, ``STATUS[0]`` and
       ``STATUS[7:4]``, and each of ``STATUS[2:1]`` as it was or 0. AXI
       works. Writes to
       ``CTRL``, ``COMMIT`` and the entries stall while a commit request is
       pending, because the core cannot acknowledge it.
     - the core has no active table and both lanes disabled. A pending
       request, or the next commit, is copied and activated at once, since
       frame sync is lost. A commit that the core acknowledged before the
       reset is lost with its pending set and must be repeated. Decoding resumes at the next phase reference,
       every entry's first 15 frames end with ``os_err``, and the first block
       on the stream is whole. A diagnostic read left open is served.
   * - ``rst_cfg_n``
     - every AXI ready and valid low. An open transfer ends without a
       response. Decoding goes on with the active set. The registers and
       the commit request clear synchronously two or three ``clk_cfg``
       cycles after the assertion. A request that the core sees before then
       is copied whole from the table as it was and activated as usual, and
       the core never copies a partly cleared table.
     - every cfg register reads its reset value. A transfer presented in the
       first cycle after the release is held with its ready low while the
       release passes the synchronizer, and its ready rises at the fifth
       ``clk_cfg`` edge after the pin rises. It then completes normally. The
       host must write every register again before its next commit, because
       a commit copies the cleared values.
   * - ``rst_fa_n`` (or ``rst_fb_n``)
     - the lane is out of every sum from 2 or 3 core cycles after the
       assertion. Its carriers are ignored and not counted. The other lane
       decodes alone. With the other lane unusable too, frame sync is lost.
     - a burst whose marker comes in the first lane cycle after the release
       is ignored. The lane's first whole burst after the restart only
       refreshes the carrier store, and the lane joins the sum from the
       burst after that.

A reset of two or more domains together acts as each alone. The testbench
checks each reset alone in mid-traffic and an access in the first cycle of
its clock after the release: a lane burst, an AXI read or write, and the
first word on the stream.

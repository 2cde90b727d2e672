cdec_regs
=========

The register block holds the host's settings, moves them into the core at a
CIF boundary and counts the core's events. It has two clocks. The cfg part runs
on ``clk_cfg`` and contains the AXI4-Lite slave and the registers. The core part
runs on ``clk_core`` and contains the commit acknowledge, the pending and active
settings, the entry checks' results as activated, and the counters. Signals
between the parts are ordinary synchronous paths (``clk_cfg`` is ``clk_core``
divided by two, edge aligned), so no synchronizer sits between them.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - port
     - dir
     - clock
     - meaning
   * - ``clk_cfg``, ``rst_cfg_n``
     - in
     -
     - cfg clock and its synchronized reset
   * - ``clk_core``, ``rst_core_n``
     - in
     -
     - core clock and its synchronized reset
   * - ``scan_en``
     - in
     -
     - test enable of the clock gates
   * - ``axi_*``
     - 
     - cfg
     - AXI4-Lite slave, 12-bit address, 32-bit data
   * - ``cif_boundary``
     - in
     - core
     - one-cycle pulse at the start of symbols 5, 23, 41 and 59
   * - ``frame_sync``, ``lane_a_usable``, ``lane_b_usable``
     - in
     - core
     - status levels
   * - ``ev_overrun``, ``ev_crc_fail``, ``ev_lane_a_drop``, ``ev_lane_b_drop``,
       ``ev_block_drop``, ``ev_symbol_lost``, ``ev_fib_sent``, ``ev_frame_sent``
     - in
     - core
     - one-cycle event pulses, one count each cycle they are high
   * - ``symbol_cycles[15:0]``
     - in
     - core
     - length of the last completed burst
   * - ``lane_enable_a``, ``lane_enable_b``, ``fic_enable``, ``scale[4:0]``
     - out
     - core
     - active control settings
   * - ``entry_enable[3:0]``, ``entry_start_cu[3:0][9:0]``,
       ``entry_size_cu[3:0][5:0]``, ``entry_subch[3:0][5:0]``,
       ``entry_l[3:0][3:0][7:0]``, ``entry_pi[3:0][3:0][4:0]``,
       ``entry_base[3:0][10:0]``
     - out
     - core
     - active subchannel table, first index the entry, second index the
       protection part (0 for L1 and PI1 up to 3 for L4 and PI4)
   * - ``entry_changed[3:0]``
     - out
     - core
     - one-cycle pulse in the first cycle of new active settings, for each
       entry whose active settings differ from the previous ones
   * - ``diag_req``, ``diag_addr[10:0]``
     - out
     - cfg
     - diagnostic read request (toggle) and its word address
   * - ``diag_ack``, ``diag_data[29:0]``
     - in
     - core
     - diagnostic read acknowledge (toggle) and the word read
   * - ``cfg_run``, ``core_run``
     - out
     - cfg, core
     - ``rst_cfg_n`` and ``rst_core_n`` released through one more two-flop
       synchronizer, for the flops that clear synchronously

Register map
------------

Registers are 32 bits wide at word addresses. Bits not listed read as 0 and
ignore writes. A write or read to an address outside this map gets SLVERR and
read data 0. Writes to read-only registers get OKAY and change nothing.

.. list-table::
   :header-rows: 1
   :widths: 10 22 6 62

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - 0x43444543
   * - 0x004
     - CTRL
     - RW
     - [0] lane A enable, [1] lane B enable, [2] FIC decode enable,
       [12:8] scale
   * - 0x008
     - COMMIT
     - RW
     - a write with [0] = 1 requests a commit. [0] reads 1 while the request
       is not yet acknowledged.
   * - 0x00C
     - STATUS
     - RO
     - [0] frame sync, [1] lane A usable, [2] lane B usable, [7:4] entry 3 to 0
       rejected in the active table, [8] commit request not yet acknowledged,
       [10] diagnostic data valid, [11] diagnostic read busy
   * - 0x010
     - DIAG_ADDR
     - RW
     - [10:0] deinterleaver word address. A write starts one diagnostic read.
   * - 0x014
     - DIAG_DATA
     - RO
     - [29:0] the word returned by the last diagnostic read
   * - 0x020
     - OVERRUN_COUNT
     - RO
     - [15:0] counts ``ev_overrun``
   * - 0x024
     - CRC_FAIL_COUNT
     - RO
     - [15:0] counts ``ev_crc_fail``
   * - 0x028
     - LANE_A_DROP_COUNT
     - RO
     - [15:0] counts ``ev_lane_a_drop``
   * - 0x02C
     - LANE_B_DROP_COUNT
     - RO
     - [15:0] counts ``ev_lane_b_drop``
   * - 0x030
     - BLOCK_DROP_COUNT
     - RO
     - [15:0] counts ``ev_block_drop``
   * - 0x034
     - SYMBOL_LOST_COUNT
     - RO
     - [15:0] counts ``ev_symbol_lost``
   * - 0x038
     - FIB_COUNT
     - RO
     - [15:0] counts ``ev_fib_sent``
   * - 0x03C
     - FRAME_COUNT
     - RO
     - [15:0] counts ``ev_frame_sent``
   * - 0x040
     - SYMBOL_CYCLES
     - RO
     - [15:0] ``symbol_cycles``
   * - 0x100 + 0x10 e
     - ENTRYe_CU
     - RW
     - [9:0] start CU, [21:16] size in CU, [29:24] subchannel ID, [31] enable
   * - 0x104 + 0x10 e
     - ENTRYe_PROF0
     - RW
     - [7:0] L1, [12:8] PI1, [23:16] L2, [28:24] PI2
   * - 0x108 + 0x10 e
     - ENTRYe_PROF1
     - RW
     - [7:0] L3, [12:8] PI3, [23:16] L4, [28:24] PI4
   * - 0x10C + 0x10 e
     - ENTRYe_BASE
     - RW
     - [10:0] first word of the entry's delay-line region

The entry index e runs from 0 to 3. The low two address bits are ignored.
STATUS bits [2:0] and [7:4], the counters and SYMBOL_CYCLES are read straight
from the core domain. Everything else reads back the cfg registers.

AXI4-Lite slave
---------------

The slave handles one write and one read at a time, and reads and writes run
independently of each other.

- A write starts only when ``axi_awvalid`` and ``axi_wvalid`` are both high
  and no write response is waiting. The slave then raises ``axi_awready`` and
  ``axi_wready`` together for exactly one cycle, and both transfers complete
  in that cycle. The register changes at the same edge, and ``axi_bvalid``
  rises with it and stays high until ``axi_bready``.
- A read starts when ``axi_arvalid`` is high and no read data is waiting. The
  slave raises ``axi_arready`` for one cycle, and ``axi_rvalid`` rises at the
  edge that completes the transfer, with data sampled at that edge.
- Every ready is a register output, so a transfer takes at least two
  ``clk_cfg`` cycles from valid to response.
- ``axi_wstrb`` selects the bytes written. A byte lane whose strobe is low keeps
  its old bits.
- All ready and valid outputs are low while the cfg logic is in reset, and
  the readies stay low until the registers have been cleared. A ready can
  rise at the third ``clk_cfg`` edge after the synchronized reset ends at the
  earliest, and a transfer offered in the first cycle after the reset waits
  for it.

Commit
------

The host writes CTRL and the table entries and then writes COMMIT with
[0] = 1. The commit handshake is a four-phase level exchange:

1. The write sets the request level in the cfg part.
2. At the first core edge that sees the request with the acknowledge low, the
   core part copies CTRL, all four entries and their check results into its
   pending set, and raises the acknowledge.
3. The cfg part clears the request when it sees the acknowledge.
4. The core part clears the acknowledge when it sees the request low.

While the request or the acknowledge is high, writes to CTRL, COMMIT and the
entry registers stall with ``axi_awready`` and ``axi_wready`` low. A stalled
write also holds back every later write, because only one write is open at a
time. Reads go on. A write to DIAG_ADDR, to a read-only or to an unmapped
address does not stall.

The pending set becomes the active set in the cycle after a ``cif_boundary``
pulse, or in the cycle after it is copied while ``frame_sync`` is low, or in
the cycle after ``frame_sync`` falls for a set copied before. A logical
frame therefore never mixes two tables. A second commit that is copied before
the first pending set was activated replaces it. When a copy and an activation
fall in the same cycle, the older pending set is activated and the new one
waits for the next boundary (at once without frame sync).

Writes to the cfg registers never affect the active set directly. A write to a
table entry that the core is using has no effect on decoding until the next
commit is activated. While the core has no active table after a core reset,
every entry is off and both lanes and FIC decoding are disabled.

``entry_changed[e]`` pulses for one core cycle, in the first cycle of the new
active set, when any field of entry e differs from the active set before,
including its effective enable. A commit that repeats the active settings
changes nothing and pulses nothing.

Entry checks
------------

The cfg part checks the four entries continuously from the register values and
registers the result at every ``clk_cfg`` edge, so the result always follows the
last write by one cycle, before any commit can be requested. An enabled entry e
with start S, size N and base B is rejected when any of these holds:

- N = 0,
- S + N > 864 (the CU range leaves the CIF),
- B + 48 N > 1728 (the delay-line region leaves words 0 to 1727),
- a lower-numbered entry f that is enabled and passes the first three rules
  overlaps e in CU range or in delay-line region. Ranges [S, S+N) and
  [B, B+48N) are compared as half-open intervals.

Of two overlapping entries the lower-numbered one therefore keeps decoding. A
rejected entry is activated with its enable low, and STATUS[7:4] shows the
rejected entries of the active set.

Diagnostic read
---------------

A write to DIAG_ADDR stores the address and toggles ``diag_req``. The
deinterleaver reads the word when its read port is free, presents
``diag_data`` and sets ``diag_ack`` equal to ``diag_req`` in the same core
cycle, and holds ``diag_data`` until the next request. The cfg part captures
``diag_data`` at the first ``clk_cfg`` edge at which ``diag_ack`` equals
``diag_req``, and sets the valid bit STATUS[10]. A new request clears the valid
bit.

The busy bit STATUS[11] is high while a read is open or while ``diag_req`` and
``diag_ack`` differ. A write to DIAG_ADDR while busy is answered OKAY and
ignored, so the host should poll STATUS[11] low before it writes.

Counters
--------

Each counter is 16 bits wide, wraps from 0xFFFF to 0 and counts one for each
core cycle in which its event input is high, so events in consecutive cycles
all count. The counters are cleared only by ``rst_core_n``. They clear at the
third core edge after the reset is asserted and read 0 from then until the
reset ends.

A read returns the counter as it stands at the ``clk_cfg`` edge that registers
the read data. An event in the core cycle that ends at that edge is not yet in
the value read, and shows in the next read.

Resets
------

``rst_cfg_n`` alone
   Clears the registers, the commit request, DIAG_ADDR, DIAG_DATA and the
   diagnostic state, with the deinterleaver's ``diag_ack``, and ends any
   open AXI transfer without a response. An open diagnostic read ends
   unanswered.
   The registers read 0 once the readies rise again. The
   core part keeps its pending and active sets, so decoding goes on with the
   last committed table. A commit that the core had already copied is still
   activated. The host must write every register again before its next commit,
   because a commit copies the cleared values.

``rst_core_n`` alone
   Clears the pending and active sets, the acknowledge and the counters. The
   core then has no active table until a new commit is activated. The cfg
   registers and the request level are kept, so a request that was not yet
   acknowledged is served as soon as the core reset ends. A request that the
   core had acknowledged before the reset is lost and must be repeated. The
   deinterleaver's ``diag_ack`` keeps its value through the core reset, so a
   diagnostic read that is open then is served after the release, with the
   word as it stands then.

Both together
   Everything is cleared. The first access after the resets end sees the reset
   values.

Crossing flops
--------------

Reset assertion is asynchronous in each domain. The flops that the other
domain samples therefore take their domain's reset through one more two-flop
synchronizer and clear synchronously, so that they change only at clock edges
that the other domain is timed against:

- cfg part: the settings registers, the entry check results, the commit
  request, ``diag_req`` and ``diag_addr``,
- core part: the commit acknowledge, STATUS[2:1] (a registered copy of the
  lanes' ``usable`` flags, which fall with the lanes' own flops), STATUS[7:4]
  and the counters, and in other units ``frame_sync`` (STATUS[0]) and
  ``symbol_cycles``,
- the deinterleaver's ``diag_ack``, which clears with ``diag_req`` from the
  cfg part's reset and is not touched by the core reset. ``diag_data`` has
  no reset.

A copy never takes a half-cleared table, and the commit request and
acknowledge never change inside the other side's setup window.

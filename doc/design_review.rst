Design review
=============

Before design work the plan was checked against the requirements by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Each finding was fixed in the specification unless
the table gives a reason for none. The last column names the testbench run
or flow run that covers it and says whether it has passed on the design as
it stands. Every bench run named here passes. The sign-off runs named here
are those of the whole run from a clean checkout
(runs/clean-signoff.rst).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Carriers k = -262 and -260 share staging word 258 and arrive two
       carriers apart. At one carrier a cycle the second read reaches the
       bank before the first write, and at the lane rate even a pair one
       carrier apart is missed by a bypass that looks back one write only.
       The later write undoes the earlier slot.
     - serious
     - Every staging read is compared with every write not yet in the
       bank, across symbol boundaries too, and takes the word from the
       youngest match. The pairs to distance 7 are listed in the
       architecture.
     - staging_pairs (every pair to distance 4 at both lane rates, value
       by value), passed. The SRAM simulation model stops any run that
       reads a word on the edge that writes it.
   * - R2
     - The bench put its wide gaps before the FIC symbols, but decoding
       follows a symbol. Symbol 4 leaves about 16,600 cycles of decoding and
       symbol 5 arrives 1,550 to 3,100 cycles later, so FIBs 7 to 12 of every
       frame and every selected MSC symbol overran.
     - serious
     - After each symbol with decode work the testbench waits that
       symbol's decode time from the throughput table. Only the run that
       overruns on purpose shortens the gap.
     - workload (no overrun, and ``os_err`` only on each entry's first 15
       frames) and overrun, both passed
   * - R3
     - With ``os_ready`` low for 1 ms during a 36-CU symbol, the next burst
       cut the pass, and the next 15 frames took a sixteenth of their bits
       from stale slots with ``os_err`` low. Rewriting entry 0 from 12 to 6
       CUs moved entry 1's region from word 576 to 288, and a table write
       between two symbols of one CIF split a frame across two profiles.
     - serious
     - A 16-CIF incomplete history per entry, with ``os_err`` on every frame
       that reads a marked CIF. A commit copies every setting into a pending
       set that becomes active at a CIF boundary. Each entry has its own
       base word, and overlapping entries are rejected.
     - overrun (``os_ready`` low across a selected symbol, ``os_err`` on
       the cut frame and the 15 after it), subchannels (one entry replaced
       while the other stays clean, ``rst_cfg_n`` alone in mid-decode) and
       table_change, all passed
   * - R4
     - Lane B empty, both pointers at 100. ``rst_fb_n`` alone set the write
       pointer to 0, four Gray bits at once, so the core could compute 3 to
       127 entries and pop stale data. ``rst_core_n`` alone left the write
       pointer at 100 against a read pointer of 0, and the core popped 100
       entries.
     - serious
     - Either reset restarts both sides of the FIFO through a request and
       acknowledge handshake, each flop is reset only by its own domain, and
       the read side discards entries up to the next marker.
     - resets (each lane reset and ``rst_core_n`` alone in mid-burst, and a
       burst in the first cycle after the release), passed. The
       equivalence check starts from all resets at once and does not cover
       a reset alone.
   * - R5
     - Lane B absent for symbol 21 and back at 22 gave z22 x conj(z20), two
       DQPSK steps, summed at full weight with no ``os_err``. A lane that
       stopped at carrier 1000 stalled the core until the healthy lane's
       FIFO overflowed.
     - serious
     - A reference-valid flag per lane (a lane that missed part of a symbol
       stays out of the next one), a 48-carrier start window, a 16-carrier
       stall limit and a 32-cycle silence limit. A lane 48 entries into
       the next symbol ends the running one.
     - lane_faults (bursts 32 carriers apart in both orders, a lane absent
       for one symbol, a lane stopping mid-burst, late lanes discarded, the
       drop counts), passed
   * - R6
     - The chains ran through the reset synchronizers, so each 0 shifted
       through the last ``rst_core_n`` flop reset every core flop and
       cleared the chains, and the reset pins were free in ``shift``.
     - serious
     - Each synchronizer passes its pin through when ``test_mode`` is high,
       and ``shift`` holds all four reset pins at 1 by case analysis.
     - the scan shift simulation through every chain, passed on the
       stitched placement (runs/scan-stitch.rst) and on the final netlist,
       and sign-off timing in ``shift`` mode at every corner, both passed.
   * - R7
     - A duty-cycle term of 1.22 ns (5% of 24.414 ns) as edge-to-edge
       uncertainty landed on every capture flop, since each capture is
       launched by the opposite edge, leaving about -0.64 ns of setup at
       zero skew.
     - serious
     - No duty term in the SDC, because the 50% waveform is exact at the
       pins. The one half-cycle path inside a lane domain keeps 1.221 ns
       more slack than the SDC reports.
     - the lane half-cycle margin in the clock report, passed on the first
       clock tree and on the final block (5.73 and 5.79 ns beyond the
       1.221 ns at ss, clean run of ``3ef34a3``), passed. Sign-off setup passes in both modes at
       every corner.
   * - R8
     - A 40 um channel with 20 um halos left no room for the macro-edge
       registers, ten sky130 SRAMs with 40 um channels had failed global
       routing, and the corner slots would have held 0.42 mm2 of cells in
       0.68 mm2.
     - serious
     - Channels of 80 um, 10 um halos, macros on the core edge, logic
       spread into the channels beside its macros, a 70% ceiling on local
       density, and the outline set from the measured area. The grid's core
       of 4.342 mm2 gives 43.8% for the cells of the final layout. The tree
       and routing stages move cells out of any 50 um bin over 64% and 65%.
     - the global routes of the 80 um floorplan (free tracks on every gcell
       edge, runs/floorplan-channels.rst), the floorplan check on the
       stitched placement in CI (39.7%, densest bin 65.0%) and on the final
       DEF after the sign-off of 31ee4b0 (43.8%, densest bin 67.3%), all
       passed, and detailed routing with no router violation in sign-off.
       The read data pins
       of the outer macro rows face the middle channels, where their
       registers sit, and their loads pass sign-off
       (runs/misses-closed.rst).
   * - R9
     - ``clk_cfg`` samples every other core edge, so a one-cycle core event
       on the other edge is never seen. Half of all overrun and CRC events
       went uncounted while timing passed, and a one-cycle cfg strobe acted
       twice in the core.
     - serious
     - Counters live in the core domain and are read over the synchronous
       path. Commands to the core are levels or four-phase handshakes.
     - counters (events on both core phases and in consecutive cycles, read
       back exactly), passed
   * - R10
     - The locked cell ceiling of 68,000 was read as relaxing the 34,000
       estimate.
     - raised as serious
     - Not changed. The ceiling guards against gross growth and is twice the
       estimate because synthesis settings alone move the count by half.
       ``NUM_ACS`` stays 4, the setting nearest 34,000, and the surplus of
       the placed count is function, not padding.
     - the cell counts at each ``NUM_ACS`` (runs/num-acs.rst): 33,440 at
       the first synthesis and 41,816 placed at 4, and 34,524 at synthesis
       and 47,022 placed in the final layout
   * - R11
     - ``clk_scan`` drives the lane and cfg trees, whose setup uncertainty
       is 0.49 ns, but carried less.
     - minor
     - 0.49 ns on ``clk_scan``.
     - sign-off timing, ``shift`` mode, passed at every corner
   * - R12
     - The kit's Liberty already charges 13.81 pJ a clock edge on each port,
       4.52 mW per macro at 81.92 MHz, and a locked macro power of 4 mW
       would have been added on top.
     - minor
     - No macro power in the limits. In release 1.0 the power report
       charged each of the five carrier-store macros, which were clocked
       on every core edge, 4.54 mW, and the deinterleaver banks and the
       survivor store, whose clocks are gated, 0.19 to 1.49 mW at the
       workload's activity. Since release 1.1 every macro is gated and
       the drop is also run with 4 mW on every macro (G10).
     - sign-off power and IR drop from the workload's activity, passed:
       26.1 mW for the ten SRAMs, 0.12% of drop (clean run of ``3ef34a3``),
       and the drop at 4 mW a macro (G10)
   * - R13
     - The negative-edge scan capture flop needs about 0.69 ns of setup at
       ss, which leaves about 0.32 ns at zero skew, so setup fails from
       -0.32 ns although the window is +/-0.6 ns. Buffers and delay cells
       drift about +0.24 ns from ss to ff.
     - minor
     - Aim at +0.2 ns at ss and check every capture flop at both corners.
     - the capture-skew report, both corners. On the first clock tree,
       without data delays, it failed as expected (+2.0 ns at ss). On the
       final block every capture flop lies within +/-0.6 ns at ss and ff,
       passed.
   * - R14
     - At 4 units a new metric is written before the old metric of the same
       state has been read, so the metrics cannot be updated in place, and a
       serial add, compare and select does not fit one cycle.
     - minor
     - Two metric banks that swap every step, the written bank shifting in
       two chains that form the trellis shuffle, 8-bit modular metrics, and
       the compare taken from metric and branch-metric differences in
       parallel with the adds.
     - workload, passed, and sign-off setup at ss with no exception on the
       loop, passed.
   * - R15
     - The SRAM address and mask pins have a 0.04 ns slew limit, and the
       best buffer gives 0.05 ns into 10 fF at ss.
     - minor
     - The SDC's design-wide max transition applies to those pins, and they
       are listed as macro pins with that reason in the sign-off
       configuration. The SRAM's timing tables stop at 0.04 ns of input
       slew, and its address pins see up to 0.29 ns at ss, so its setup and
       hold there are extrapolated from the tables. Like every path through
       its typical-only view, they are estimates.
     - sign-off electrical check: the listed pins are held to the SDC's
       0.75 ns and none of them fails, passed.
   * - R16
     - ``os_valid`` falls during a core reset without ``os_last``, so the
       DSP could join a cut block to the next one.
     - minor
     - The chip resets the DSP's stream input with ``rst_core_n``, and the
       first block after the reset is whole.
     - resets (``rst_core_n`` alone mid-block, first block whole), passed

Second review
-------------

A later reading of the plan found six more cases. Each held for the plan as
written. The design now handles each of them, and the table gives the rule
and the run that shows it. Cases 2 and 6 needed design changes, which the
bench runs called for. Cases 1, 3, 4 and 5 were already handled by the
design when their tests were first run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 38 24

   * - case
     - failing case
     - how the design handles it
     - shown by
   * - 1
     - Lane B disabled and ``rst_fa_n`` asserted during symbol 20. The core
       saw the markers of 19 and 21 only and counted 21 as 20, so every
       later symbol landed 48 CUs early and its frames left without
       ``os_err``. A core reset in mid-frame left the same gap.
     - Frame sync is lost after a core reset, whenever no lane is usable,
       and when no symbol starts for 153,600 core cycles (307,200 after
       symbol 76). Symbols are then discarded until the next phase
       reference, and every entry's whole history is marked incomplete.
     - review_cases (lane B disabled and ``rst_fa_n`` in mid-burst lose
       frame sync, and the first frame after the next phase reference
       carries ``os_err``) and resets (``rst_core_n`` in mid-burst), both
       passed. review_cases also drives the time-out: symbol 43 of frame
       5 reaches neither lane while both stay enabled with their clocks
       running, ``STATUS`` shows frame sync 150,000 cycles after the last
       start and none at 155,700, the 33 symbols up to the next phase
       reference are discarded and counted, the frames of CIFs 24 to 38
       carry ``os_err`` and CIF 39 is clean, all passed. In frame 10 it
       leaves 309,200 cycles of silence after the start of symbol 76, and
       ``STATUS`` shows frame sync at 305,200 cycles and none at 309,200,
       passed. After symbol 76 of frame 11 a burst without the
       phase-reference flag ends frame sync, which ``STATUS`` and
       SYMBOL_LOST_COUNT show, until the next phase reference, passed.
       Frame 4 ends after symbol 41, and the early phase reference of
       frame 5 keeps frame sync in ``STATUS`` while its loss marks the
       frames of CIFs 20 to 22 with ``os_err``, passed.
   * - 2
     - Both lanes stalled in the symbol that held all 36 selected CUs of CIF
       r. Frame r ended with ``os_err``, but frames r+1 to r+15, each with a
       sixteenth of its bits from CIF r, did not.
     - A symbol that ends before carrier 1,535, or with no summed lane left,
       is lost. A lane that presents nothing for 32 cycles is dropped, so a
       symbol that both lanes pause in is lost too, and the entries they
       write after the pause are discarded. A lost symbol that carries CUs
       of an enabled entry marks its CIF incomplete for that entry, so the
       frames of CIFs r to r+15 all end with ``os_err``. The frame that
       starts in the lost symbol is omitted and counted.
     - review_cases (both lanes stop at carrier 800 in the CIF 1 symbol,
       frames up to CIF 16 carry ``os_err``, CIF 17 is clean and
       ``BLOCK_DROP_COUNT`` reads 1), passed
   * - 3
     - ``rst_fa_n`` fell just before a ``clk_core`` edge in mid-burst. The
       read pointer and its synchronizers, which are core flops, changed in
       the setup window of pairing logic that was not in reset, so lane B
       could pop a carrier without the carrier address advancing.
     - Every flop is reset asynchronously by its own domain only. A lane
       reset reaches the core through a synchronizer, blocks the read side
       before a disturbed pointer can reach its comparison, and the read
       pointer is then cleared synchronously. Flops that the other of
       ``clk_core`` and ``clk_cfg`` samples clear synchronously as well,
       ``frame_sync``, ``SYMBOL_CYCLES`` and the copy of the lanes' usable
       flags for ``STATUS[2:1]`` among them (architecture, "Resets"). The
       diagnostic acknowledge is not cleared by the core reset at all.
     - resets (``rst_fa_n`` and ``rst_fb_n`` each alone in mid-burst while
       the other lane runs on, and ``rst_fb_n`` just before a burst) and
       lane_faults, both passed. A zero-delay run cannot show
       the setup-window race itself; the sign-off crossing check on the
       final netlist passed.
   * - 4
     - After one commit, ``rst_cfg_n`` alone returned the commit toggle to
       0, which the core took as a new commit of the cleared table. After
       ``rst_core_n`` alone, whether the table was reloaded depended on the
       parity of the number of commits.
     - The commit is a request level held until the core acknowledges and
       cleared by ``rst_cfg_n``, so no parity is kept. ``rst_cfg_n`` alone
       keeps the core's table. After ``rst_core_n`` the core has no table
       until the next commit, and a request pending at the release is
       served.
     - resets (``rst_cfg_n`` alone after one commit, FIBs stay exact, and
       ``rst_core_n`` alone followed by a new commit), table_change and
       review_cases (``rst_cfg_n`` alone after two commits changes nothing,
       and ``COMMIT`` reads 0 in the first cycle after), all passed
   * - 5
     - The core copied the live registers at the CIF boundary, so an entry
       written but deliberately not committed went live with the wrong CUs
       or profile, and after 15 CIFs its frames left without ``os_err``.
     - A commit copies every setting into a pending set at the first core
       edge that sees the request, while further settings writes stall, and
       the pending set becomes active at the next CIF boundary.
     - table_change (entries written after the commit is acknowledged and
       before the boundary that activates it never take effect, at that
       boundary or the three after it) and review_cases (entries written
       without a commit change nothing), both passed
   * - 6
     - The DSP held ``os_ready`` low after three words of a FIB and an
       overrun followed. Whether the FIB ended with a fourth word or was
       padded to eight was open, and a stall of a whole frame left up to 28
       blocks that each needed a word in a full FIFO.
     - A started block ends early with one filler word (data 0, ``os_last``,
       ``os_err``), for which one FIFO place is always free. A block that
       has not started, including one whose first value the decoder never
       sent, reaches the stream as an abort and is omitted and counted in
       ``BLOCK_DROP_COUNT``. The owed blocks are counted up to 15 for each
       entry and 31 for the FIC, which covers a stall of 15 CIFs.
     - overrun (``os_ready`` low across the CIF 1 symbol, so its started
       frame ends with a filler word, and a frame cut before its first word
       omitted, both in the counts read after symbol 6, ``OVERRUN_COUNT`` 7
       and ``BLOCK_DROP_COUNT`` 20) and
       review_cases (the frame of a lost symbol omitted and counted), both
       passed. overrun also cuts FIB 0 after the three words that the FIFO
       takes, with its filler word and the CUTS count, and cuts two passes
       at a CIF boundary where a commit turns FIC decoding off or clears an
       entry. Those two failed on the counts until the pass kept the cut
       symbol's table, and now pass. overrun then holds ``os_ready`` low for
       the whole of frame 5 with the FIC and two entries decoded: FIB 0 ends
       with its filler word, the other 11 FIBs and the 8 frames of CIFs 20
       to 23 are omitted, and the counts read back exactly, passed.

Clock gates of the carrier store
--------------------------------

Release 1.1 gives each carrier-store macro port a clock gate of its own
(``runs/power-recovery.rst``). The plan of that change was reviewed once
more, against the specification and the kit's views of the macro and the
gate, by working the cases below, before any layout of it was judged. The
review ran a scratch simulation of the plan's read path, gated and ungated
side by side, with the kit's macro model. It did not read the RTL. Each
finding has the run that covers it on the design as it stands, and every
run named here passed unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - case and result
     - severity
     - fix or reason
     - covered by
   * - G1
     - A read at edge N opens the read gate, and the trailing edge N+1
       captures the macro's data in the wrapper and clears ``read1_q``.
       With banks changing every cycle, and with a CSI pair whose odd
       carrier opens no CSI bank, every access gets exactly one trailing
       edge and each word is held until stage 3 has used it. Holds.
     - none
     - none needed
     - the bench's runs at both lane rates, and ``make unit-sim``
       (full-rate and half-rate bursts, random order with bank changes
       every cycle, CSI pairs across carriers 1,022 to 1,025, every
       stage-4 value checked)
   * - G2
     - A write and a read of one word in one cycle, with the two ports on
       different gates, would return either word depending on 50 ps of
       skew between them. The store never issues the pair, because carrier
       c is written several cycles after its read and CSI words are read
       for even carriers only. Holds.
     - none
     - none needed. The architecture states the rule for every store.
     - the SRAM model's assertion on each read edge, in every bench run
       and in ``make unit-sim``
   * - G3
     - After a burst the gate stays shut with the port deselected, and the
       first read after any idle captures nothing at its access edge and
       the new word at its trailing edge. Holds.
     - none
     - none needed
     - ``make unit-sim`` (a read after 3,000 idle cycles), the bench's
       workload (every symbol's burst after a decoding gap)
   * - G4
     - ``read1_q`` has no reset. A core reset between an access edge and
       its trailing edge leaves it set, and after power-up it is unknown
       until the bank's first read. The word captured at that first edge
       is replaced at the trailing edge before stage 3 reads it, so no
       output changes. Risk.
     - low
     - No change, since every output is right and the wrapper is that of
       release 1.0. Resetting ``read1_q`` would hide nothing that a run
       shows.
     - the bench's ``resets`` (``rst_core_n`` in mid-burst), ``make
       xprop-sim`` (control outputs known from an unknown state) and
       ``make unit-sim`` (reset between the two edges of a read)
   * - G5
     - In shift every gate is open, so the macros and wrapper registers
       see every ``clk_scan`` edge. In capture the gates follow their
       enables. No mode times the change of ``scan_en``, which reaches the
       gates' latches. Holds, with a rule for the chip.
     - low
     - The integration notes require ``scan_en`` to change only while
       ``clk_scan`` is stopped low.
     - ``make scan-sim`` (every chain shifted through, the wrapper
       registers behind the gates included)
   * - G6
     - ``read_here`` drives ``csb1`` and the enable of every copy of its
       read gate. The gate's enable is checked at the gate's own clock
       pin, earlier than the macro's, so it has the tighter budget, still
       several nanoseconds. Holds.
     - low
     - The gating checks of every gate copy are timed in both modes, and
       timing is repaired after the tree.
     - sign-off slack and corners, both modes at every corner
   * - G7
     - The macro lets its read data go undefined after the rising edge
       that ends the access, and its Liberty has no arc for that, so
       timing cannot show a wrapper register clocked after the macro. The
       first layout of the change clocked the registers 0.00 to 0.24 ns
       after the read clock pin at ss, at all ten macros, the deinterleaver
       banks and survivor store of release 1.0 included. Fault.
     - medium
     - Each read clock pin's early arrival must come no sooner than every
       read register's late arrival plus its hold time and the 0.05 ns hold
       uncertainty, less the shared clock path's pessimism. On the global
       routes, clock buffers in front of the pin leave 0.04 ns over that at
       both corners, and the clock report checks it on the final layout.
     - clock report, section "macro read capture", at both corners
   * - G8
     - The Liberty charges the same energy for a deselected clock edge as
       for an access, so the saving that the power check reports follows
       its flat table. The kit's netlist suggests that a deselected edge
       costs far less in silicon, so the real saving is smaller. The gated
       store equals the ungated one, because every edge with the port
       selected is kept and a removed edge changes no word. Holds, saving
       overstated.
     - low
     - The power figures are called estimates. No sequential comparison
       of release 1.1 with 1.0 was run. The bench's outputs, compared with
       the reference model, are the same in both.
     - sign-off power from the workload's activity, which the gated
       clock nets carry, and the bench on both releases
   * - G9
     - The write gate gives no trailing edge, so after the last write of a
       burst port 0 stays selected with its clock low, and the macro's
       control logic keeps one word line and the write drivers on until
       the next write. The cell agrees with the drivers, so the state is
       static, but none of the macro's views cover it. The deinterleaver
       banks and the survivor store of release 1.0 may idle the same way.
       Risk.
     - low
     - Open. A trailing write edge, as the read port has, would close it
       for about 0.07 mW by the Liberty. It was left out of this release,
       whose RTL changes only for the clock gates of the power report.
     - none
   * - G10
     - The specification takes 4 mW for each active macro in the static
       drop. The gated carrier store averages far less over the workload,
       so a drop run from the workload's activity no longer covers the
       specification. Risk.
     - low
     - The drop is also run with 4 mW added to every macro at once, in a
       configuration of its own (``make ir-macros``), and the architecture
       says that the workload's figure is below the specification's.
     - sign-off ir with ``signoff/cdec-ir.toml``

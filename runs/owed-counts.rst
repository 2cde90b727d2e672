Owed counts, diagnostic read and macro read capture
===================================================

Four faults were found in release 1.1 (``374168c``). Three are in the RTL
and one in the flow's check of the macros' read capture. Each RTL fault
got a bench case that fails on release 1.1 and passes after the mend, and
the block was laid out again from RTL to GDS, with the flow changes that
its final layout needed for the plan's local density.

RTL faults
----------

- The FIC owed count took no add once it was above 13, so a stall that
  owed one codeword a symbol stopped it at 14. An entry count at 15 lost an
  add that came in the cycle of a take. Both counts now take the add and the
  take together and then saturate.
- A stall of under 15 CIFs can span the FIC symbols of four frames and owe
  16 codewords, one more than the 4-bit count held. The FIC count is now 5
  bits and saturates at 31.
- ``diag_ack`` and ``diag_data`` cleared with ``rst_core_n``. After an even
  number of diagnostic reads that made the acknowledge equal to a request
  still open, and the cfg part took the cleared data as its answer
  (STATUS 0x400, DIAG_DATA 0). The acknowledge now keeps its value through
  the core reset and clears with the cfg part's reset, and ``diag_data`` has
  no reset, so the open request is served after the release.
- ``frame_sync``, ``symbol_cycles`` and the lanes' usable flags, which the
  cfg part samples through STATUS and SYMBOL_CYCLES reads, cleared at the
  reset's assertion. ``frame_sync`` and ``symbol_cycles`` now clear from the
  synchronized core reset, and STATUS[2:1] reads a registered copy of the
  usable flags that clears the same way, because the flags also fall with
  each lane's own core-side flops. A zero-delay simulation cannot show this
  part.

Bench cases
-----------

The sign-off runs at most twelve bench cases, and release 1.1 fills them.
The four new cases therefore run as the sign-off's extra bench, which
counts in coverage and mutants, and in ``make case-sim``, which runs them on
the RTL in the simulator and is part of ``make ci`` and ``make signoff``.
``make case-sim CASE_RTL=...`` ran them on the RTL of release 1.1, and
``owed_saturation`` also on a copy of this change's RTL with bit 5 of the
FIC count's saturation compare stuck at 0, the one mutant of the new logic
that the sign-off's draw left alive without it:

===================== ================================== ======================= ===============
case                  release 1.1                        stuck compare           this change
===================== ================================== ======================= ===============
``owed_fic``          BLOCK_DROP_COUNT 44, expected 47   passes                  passes, 47
``owed_stall``        BLOCK_DROP_COUNT 71, expected 74   passes                  passes, 74
``diag_core_reset``   DIAG_DATA 0 in 6 of 8 repetitions  passes                  passes
``owed_saturation``   BLOCK_DROP_COUNT 44, expected 95   BLOCK_DROP_COUNT 11     passes, 95
===================== ================================== ======================= ===============

``owed_stall`` expects 74 (48 FIBs and 26 frames), not 73. With the decode
gap after symbol 58 of frame 1 that pass is not cut, so 13 later work
symbols owe 26 frames. In ``diag_core_reset`` a repetition whose reset lands
after the read is served passes whatever the design does. Under the
simulator two of the eight landed late on release 1.1.

Macro read capture
------------------

The clock report had failed a macro only when a read register's mean clock
latency came after the macro's read clock pin, with no derate, hold time or
uncertainty. It now takes the pin's early arrival against each read
register's late arrival, its library hold time and the 0.05 ns hold
uncertainty, with the pessimism of the shared clock path removed
(``scripts/read_capture.tcl``). The routing step uses the same check on
global routes and keeps 0.04 ns above it, because the margin fell by up to
0.03 ns from the global routes to the final layout at ff on release 1.1.

On release 1.1 rebuilt here the check failed at ff on six macros of the
layout after the clock tree (worst -0.075 ns), before the routing step
delays the pins, and passed on the final layout with +0.018 ns at ff and
+0.311 ns at ss (``checks-bad-input.rst``). On the final layout of
``31ee4b0`` ten clock buffers stand in front of the ten read clock pins,
and the least margin is +0.039 ns at ff and +0.315 ns at ss, both at
``u_carrier_store.g_iq_bank[0]``.

Layout
------

The first layout of the mended RTL stopped at global route. The placement
had taken 1,300 of lane B's registers north of the middle SRAM row, and
731 nets had to pass the row where the router counts 708 tracks (91 gcell
edges short). A placement region over the whole south-west slot kept the
lanes in place, but the placer keeps other cells out of a region, so the
lane clock muxes moved 1.1 mm east and that layout missed setup by 0.135 ns
with 3.886 ns of clk_core insertion. The region now holds the lane
registers and the 2,979 gates that only they and the lane pins feed, in
the 323 um that they fill at the placement density, and it serves the first
global placement only.

The clock tree stage's setup repair then met a worst slack of +0.045 ns
and, once started, sized up 6,850 cells, which left 574,606 um2 of cell
area against the goal of 574,182. Sizing down afterwards recovered
3,900 um2 but left +0.08 to +0.20 ns after detailed routing. The tree
stage now repairs setup only where an end fails, and the routing stage
repairs to 0.4 ns on global routes, which resized 29 cells.

``make signoff`` at ``a1cdc65`` ended SIGNOFF PASS with 30 checks, and
every project check after it passed but the floorplan check on the final
DEF, whose densest 50 um bin held 74.7% at (1270, 972) um, with three
more bins at 70.5 to 72.2%, against the plan's 70%. Three placements that
tried to lower it were judged at placement and not taken:

- the two channels between the macro rows capped at 50% during global
  placement (HPWL 2.04 m against 1.71 m, setup -2.36 ns),
- the same at 60% (HPWL 2.03 m, setup -0.88 ns),
- a placement density of 0.45 in place of 0.5 (HPWL 2.00 m, setup
  -3.40 ns).

Global placement that ends at 7% overflow in place of 10% (HPWL 1.75 m,
densest bin 62% at placement) was run to the end in a work tree. Its
final layout had a bin at 75.9%, clk_core insertion of 3.510 ns and skew
of 0.740 ns, and it was not taken.

A lane region as high as the lanes fill at a density of 0.4, in place of
0.5, kept the placement's bins under 61%, but in its final layout a read
register of ``u_deinterleaver.g_bank[1]`` was pushed 290 um from its macro
by the shift-mode hold repair, which left setup at -2.117 ns, and
clk_core insertion reached 3.641 ns. It was not taken either.

Local density
-------------

The bins of that layout were read cell by cell at each stage. The bin at
(1270, 972) held 64.8% after placement and 73.5% after the clock tree:
ten clock-gate copies (7.6 points) and three leaf inverters (1.8) had
come to the demapper registers they clock. The bins of lane B's slot at
(670, 172) and (420, 322) went from 51 to 70% with the lane clock's tree
buffers. The bin at (720, 1022) gained 4.8 points of repair buffers in the
routing stage, and the one at (2520, 272) 2.4 points of shift-mode hold
buffers. Placement itself was not the cause, so the cells are moved after
the stages that add them.

``flow/density.tcl`` measures the bins on the floorplan check's grid and
moves cells out of each bin over its limit into the emptiest neighbour
that stays three points under it, taking the cells nearest the shared edge
first, and legalizes only the moved cells, with every other cell held.
Registers, clock cells, tie cells, held cells and cells on clock or port
nets are not moved. The clock tree stage runs it at 64% and the routing
stage, after its repairs on global routes, at 65%. On the tree stage's
database it moved 223 cells in the first round, 24 um at most, and left
the densest bin at 64.7%.

The first whole run with it (``ccd88b7``) ended SIGNOFF PASS with 30
checks and a densest final bin of 66.8%, but clk_core skew at ss was
0.698 ns against the limit of 0.70 ns. The shift-mode hold repair had
legalized its new cells by pushing the cells around them, and took
``clock_gate_copy_707`` 52 um and its three read clock buffers up to
15 um, so the read clock of ``u_deinterleaver.g_bank[3]`` came 0.116 ns
later (3.378 ns) than in the layout of ``a1cdc65``. In ``31ee4b0`` the
clock cells, found by walking from the clock ports to the register and
macro clock pins, are held FIRM through the routing stage's repairs after
its first legalization, the shift-mode hold passes and the functional
limits repair. The slew repairs that size clock drivers run with them
free.

``make signoff`` on the layout of ``31ee4b0`` ended SIGNOFF PASS with 30
checks, and every project check after it passed, the floorplan check on
the final DEF among them. Against the release run of 1.1 and the sign-off
of ``a1cdc65``:

================================== ================ ================ ================
figure                             release 1.1      ``a1cdc65``      ``31ee4b0``
================================== ================ ================ ================
setup, worst (sign-off)            +0.616 ns        +0.438 ns        +0.434 ns
hold, worst (sign-off)             +0.038 ns        +0.048 ns        +0.038 ns
power, workload                    36.35 mW         35.83 mW         35.86 mW
placed cells                       43,536           43,205           43,348
cell area                          552,773 um2      550,998 um2      552,251 um2
clk_core insertion / skew at ss    3.412 / 0.561 ns 3.262 / 0.576 ns 3.158 / 0.486 ns
lane insertion at ss               2.953 / 2.893 ns 2.773 / 2.678 ns 2.772 / 2.673 ns
lane capture skew, worst           +0.506 ns        +0.468 ns        +0.471 ns
macro read capture, ss / ff        +0.311 / +0.018  +0.295 / +0.028  +0.315 / +0.039
utilization, final                 43.8%            43.7%            43.8%
densest 50 um bin, final           68.6%            74.7%            67.3%
================================== ================ ================ ================

The release 1.1 read capture figures come from release 1.1 rebuilt on this
machine. The worst setup path is a lane B capture at the falling edge, and
the worst hold path a shift-mode path between two configuration
registers at ff. The densest final bin is at (720, 472) um.

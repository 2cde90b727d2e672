Choice of NUM_ACS
=================

The size target is about 34,000 placed cells, and ``NUM_ACS`` (2, 4 or 8
add-compare-select units) is the parameter that should move it most. We ran
synthesis, floorplan, placement and global route at each value on the same
RTL (commit 6f949c1, Makefile stamps fixed later), 4 threads, and counted the
placed cells in the DEF without taps, fill and macros.

======== ================ =================== ===================== ============
NUM_ACS  Synthesis cells  Placed logic cells  clk_core WNS (ns)     Cycles/bit
======== ================ =================== ===================== ============
2        33,014           42,058              -9.776                32
4        33,440           41,816              -0.075                16
8        33,554           42,515              -1.274                8
======== ================ =================== ===================== ============

The metric banks (1,024 flops) do not depend on the unit count, so the
parameter moves the synthesized count by only 540 cells across its range.
Placement repair then adds more cells to the runs that miss timing, which
is why the two-unit run places more cells than the four-unit run. At 2 units
the placed run misses clk_core by 9.8 ns, which we did not trace further.

We keep ``NUM_ACS`` = 4, the value nearest the target. The block still
places about 7,800 cells (23%) over the 34,000 estimate. The surplus is
function, not padding: the two lane FIFOs of 64 x 26 flip-flops (about 6,300
cells), the register block's three copies of the settings (about 5,000) and
placement's repair buffers. Nothing was cut to meet the estimate.

The signed-off layout (clean run of ``a47821c``, ``clean-signoff.rst``)
places 46,625 cells without taps, fill, decap and macros, 37% over the
estimate, from 34,524 cells at synthesis. We counted the final DEF by cell
type against the synthesized netlist:

============================== ========== ========= ==========
Cells                          Synthesis  Final     Added
============================== ========== ========= ==========
Buffers and inverters          2,372      10,674    8,302
Clock buffers and inverters    8          2,515     2,507
Clock gates                    170        1,083     913
Hold delay cells               0          253       253
Logic, flip-flops and the rest 31,974     32,100    126
============================== ========== ========= ==========

The added cells are the repair buffers of placement and routing (long
wires across the macro grid, the scan enable tree), the clock trees, and
the copies of the clock gates that bring clk_core insertion under 3.5 ns
(``clock-insertion.rst``).

The layout with 80 um channels (clean run of ``3ef34a3``,
``floorplan-channels.rst``) places 47,022 cells, 38% over the estimate,
from the same 34,524 at synthesis. Counted the same way, with the
antenna diodes in a row of their own:

============================== ========== ========= ==========
Cells                          Synthesis  Final     Added
============================== ========== ========= ==========
Buffers and inverters          2,372      10,816    8,444
Clock buffers and inverters    8          2,645     2,637
Clock gates                    170        1,143     973
Hold delay cells               0          360       360
Antenna diodes                 0          33        33
Logic, flip-flops and the rest 31,974     32,025    51
============================== ========== ========= ==========

Against the layout of ``98e3f12`` it has 130 more clock buffers and
inverters, 60 more clock gates and 107 more hold delay cells, which we did
not trace further.

First synthesis at full size
============================

The first synthesis of the complete RTL with ``NUM_ACS`` = 4 gave 33,112
cells, of which 10 are the SRAM macros and 10,620 are registers. The
specification estimates about 34,000 cells, so synthesis lands 3% under it.

================================ ==========
Figure                           Value
================================ ==========
Cells (macros included)          33,112
Registers                        10,620
Clock gates (``sdlclkp_4``)      170
Clock muxes (``mux2_4``)         4
Standard-cell area               393,550 um2
Macro area (10 SRAMs)            2,845,385 um2
Estimated slack at 12.207 ns     -0.15 ns
================================ ==========

The estimate's latest path runs from ``fa_sym`` to the falling-edge capture
register ``u_lane_a.pref_fall``. That is the lane window itself (data valid
1.8 ns before each edge) and is settled by the capture-skew alignment after
the clock tree, not by logic.

The count grows after layout. Placement repair and the scan swap bring the
placed block to about 41,400 logic cells, and the taps add 15,088 more
(about 3.5% of the cell area). A later synthesis of the same RTL, after small
edits, gave 33,343 cells and 10,626 registers.

Not checked here: the count at ``NUM_ACS`` = 2 or 8.

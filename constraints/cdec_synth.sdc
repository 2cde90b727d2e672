# CORE CLOCK MARGIN
# Synthesis sees no wires, so the core clock gets 0.6 ns more setup
# uncertainty here than in the functional constraints; otherwise late sums
# are built as ripple chains that placement then pushes past the period.
set_clock_uncertainty -setup 0.95 [get_clocks clk_core]

# RTL UNIT SIMULATION
# The kit's cell models without delays, so that a gated clock rises in the
# same time step as clk_core and never races the data it clocks.
run_unit_sim = poppy sim --timescale 1ns/1ps -nospecify -DFUNCTIONAL -DUNIT_DELAY=

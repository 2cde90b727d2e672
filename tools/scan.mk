# GATE-LEVEL SIMULATION
# The kit's functional cell models give flops and latches a unit delay and
# clock gates and muxes none, so that a gated or muxed clock never races the
# data it clocks. Timing checks are off.
run_gate_sim = poppy sim --timescale 1ns/1ps -nospecify -DFUNCTIONAL -DUNIT_DELAY=\#1
gate_sim_errors := ERROR|FATAL|error

# WORKLOAD ACTIVITY
# The workload on a netlist with zero-delay cell models, as the sign-off's
# activity run does, writing the toggles and state times of every net.
run_activity_sim = poppy sim --timescale 1ns/1ps -nospecify -DFUNCTIONAL -DUNIT_DELAY=

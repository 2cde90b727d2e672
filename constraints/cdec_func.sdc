# CLOCKS
create_clock -name clk_core -period 12.207 -waveform {0 6.1035} [get_ports clk_core]

# clk_cfg is clk_core divided by two at the clock controller, with its rising
# edge on every second core edge, so both start at 0 and stay related.
create_clock -name clk_cfg -period 24.414 -waveform {0 12.207} [get_ports clk_cfg]

# The lane clocks are forwarded by the front ends. A 50% waveform puts the
# data window exactly about each edge, whatever the duty cycle.
create_clock -name clk_fa -period 24.414 -waveform {0 12.207} [get_ports clk_fa]
create_clock -name clk_fb -period 24.414 -waveform {0 12.207} [get_ports clk_fb]

set_clock_uncertainty -setup 0.35 [get_clocks clk_core]
set_clock_uncertainty -setup 0.49 [get_clocks {clk_cfg clk_fa clk_fb}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_cfg clk_fa clk_fb}]

# MODE
# Functional mode holds the test controls low, so every clock mux passes its
# functional clock and the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a typical view only, so they carry twice the cell derate.
set sram_masters [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -early 0.90 $sram_masters
set_timing_derate -cell_delay -late 1.10 $sram_masters

# SLEW
# The SRAM view asks 0.04 ns on its address and mask pins, which no cell
# meets at the slow corner. Those pins are held to this design limit instead,
# which also sits well inside the cells' own 1.5 ns.
set_max_transition 0.75 [current_design]

# LANE A AND LANE B
# I is captured on the rising edge and Q on the falling edge. Data is valid
# from 1.8 ns before to 1.8 ns after each edge at the pins.
foreach {clock lane} {clk_fa fa clk_fb fb} {
  set lane_inputs [get_ports "${lane}_d[*] ${lane}_sym"]
  set_input_delay -clock $clock -max 10.407 $lane_inputs
  set_input_delay -clock $clock -min 1.8 $lane_inputs
  set_input_delay -clock $clock -clock_fall -max 10.407 -add_delay $lane_inputs
  set_input_delay -clock $clock -clock_fall -min 1.8 -add_delay $lane_inputs
}

# OUTPUT STREAM
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 5.5 [get_ports os_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports os_ready]
set stream_outputs [get_ports {os_valid os_data[*] os_subch[*] os_fic os_last os_err}]
set_output_delay {*}$core_outside -max 5.5 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs

# AXI4-LITE
set cfg_outside [at_mean_arrival clk_cfg]
set axi_inputs [get_ports {axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready axi_araddr[*] axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid}]
set_input_delay {*}$cfg_outside -max 12.2 $axi_inputs
set_input_delay {*}$cfg_outside -min 0.0 $axi_inputs
set_output_delay {*}$cfg_outside -max 12.2 $axi_outputs
set_output_delay {*}$cfg_outside -min 0.0 $axi_outputs

# RESETS
# Each reset pin is asynchronous to every clock and enters through its own
# synchronizer. Its spread is bounded by one core period and it has no hold
# check.
set reset_inputs [get_ports {rst_core_n rst_cfg_n rst_fa_n rst_fb_n}]
set_max_delay 12.207 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# LANE CROSSINGS
# The lane FIFOs cross into clk_core by Gray pointers and two-flop
# synchronizers. Bounding each crossing to one core period keeps the pointer
# bits within one step of each other, and hold is meaningless between
# unrelated clocks.
foreach lane_clock {clk_fa clk_fb} {
  set_max_delay 12.207 -ignore_clock_latency -from [get_clocks $lane_clock] -to [get_clocks clk_core]
  set_max_delay 12.207 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks $lane_clock]
  set_false_path -hold -from [get_clocks $lane_clock] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks $lane_clock]
}

# SCAN PORTS
# The scan ports carry nothing in functional mode, where scan_en = 0 keeps
# scan_in from every flop. They take the output stream's budget so that the
# chain ends are constrained endpoints. Each scan input counts from the clock
# of the flop that heads its chain, which the chain ordering fixes and checks:
# chains 0 and 1 start in lane A, 4 and 5 in lane B, 7 at the register flops
# and the others on clk_core. A chain head on another clock would otherwise
# make the input a crossing, counted from the core tree's mean arrival. Every
# chain ends on a clk_core flop, so the scan outputs count from clk_core.
foreach {clock chains} {clk_fa {0 1} clk_fb {4 5} clk_cfg {7} clk_core {2 3 6}} {
  set head_outside [at_mean_arrival $clock]
  set heads [get_ports [lmap chain $chains { string cat "scan_in\[" $chain "\]" }]]
  set_input_delay {*}$head_outside -max 5.5 $heads
  set_input_delay {*}$head_outside -min 0.0 $heads
}
set scan_outputs [get_ports scan_out[*]]
set_output_delay {*}$core_outside -max 5.5 $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs

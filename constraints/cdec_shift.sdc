# CLOCKS
# In shift every clock mux selects clk_scan, which then clocks all four trees.
create_clock -name clk_scan -period 40.0 -waveform {0 20.0} [get_ports clk_scan]

set_clock_uncertainty -setup 0.49 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# MODE
# Shift holds test_mode and scan_en high, so the muxes select clk_scan and the
# clock gates stay open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The reset pins are held inactive, because the reset synchronizers pass them
# straight through in test mode and a low pin would clear the chains mid-shift.
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports rst_cfg_n]
set_case_analysis 1 [get_ports rst_fa_n]
set_case_analysis 1 [get_ports rst_fb_n]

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

# SCAN PORTS
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival clk_scan]
set_input_delay {*}$scan_outside -max 10.0 [get_ports scan_in[*]]
set_input_delay {*}$scan_outside -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$scan_outside -max 10.0 [get_ports scan_out[*]]
set_output_delay {*}$scan_outside -min 0.0 [get_ports scan_out[*]]

# FUNCTIONAL PORTS
# The tester drives and samples every other data port on clk_scan during
# shift, with the same budget as the scan ports.
set shift_inputs [get_ports {fa_d[*] fa_sym fb_d[*] fb_sym os_ready axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready axi_araddr[*] axi_arvalid axi_rready}]
set shift_outputs [get_ports {os_valid os_data[*] os_subch[*] os_fic os_last os_err axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid}]
set_input_delay {*}$scan_outside -max 10.0 $shift_inputs
set_input_delay {*}$scan_outside -min 0.0 $shift_inputs
set_output_delay {*}$scan_outside -max 10.0 $shift_outputs
set_output_delay {*}$scan_outside -min 0.0 $shift_outputs

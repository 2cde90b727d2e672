# LIBRARIES
set_thread_count $env(THREADS)
read_liberty $env(LIB_SLOW)
read_liberty $env(SRAM_LIB)
set_dont_use $env(DONT_USE)
read_lef -tech $env(TECH_LEF)
read_lef -library $env(SC_LEF)
read_lef -library $env(SRAM_LEF)

# DESIGN
foreach assignment $env(SYNTH_PARAMS) {
  read_rtl -parameter $assignment
}
read_rtl -top $env(SYNTH_TOP) {*}$env(SYNTH_FILES)

# Registers keep their names and are neither merged nor dropped when they
# are constant from reset, because the sign-off RTL comparison pairs them by
# name. Stored values keep their polarity for the same reason.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

read_sdc $env(SYNTH_EXTRA_SDC)

# BUILD
synthesize -stages $env(SYNTH_OUT)/stages
report_results > $env(SYNTH_OUT)/results.txt
report_cell_usage -flat > $env(SYNTH_OUT)/cells.txt
report_design_area > $env(SYNTH_OUT)/area.txt
write_netlist $env(SYNTH_OUT)/cdec.v

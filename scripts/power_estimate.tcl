# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef build/flow/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# PLACED LAYOUT
read_def $::env(ESTIMATE_DEF)
set ::clock_tree_built 1
read_sdc constraints/cdec_func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# WORKLOAD ACTIVITY
# The simulator's activity file holds the block's nets under cdec_tb/dut,
# and every pin takes the activity of its net. read_saif is not used,
# because it matches names only to pins of the scope, which in a flat
# netlist are the ports.
set channel [open $::env(ESTIMATE_SAIF)]
set saif [read $channel]
close $channel
if {![regexp {\(TIMESCALE 1 ps\)} $saif] || ![regexp {\(DURATION (\d+)\)} $saif -> duration]} {
  error "$::env(ESTIMATE_SAIF): no duration in ps"
}
set start [string first "(INSTANCE dut\n(NET\n" $saif]
set end [string first "(INSTANCE " $saif [expr {$start + 10}]]
if {$start < 0 || $end < 0} {
  error "$::env(ESTIMATE_SAIF): no net section for cdec_tb/dut"
}
set nets_by_name [dict create]
foreach net [get_nets *] {
  dict set nets_by_name [string map {\\ {}} [get_full_name $net]] $net
}
set seconds [expr {$duration * 1e-12}]
set annotated 0
set missing 0
foreach {line name low high toggles} [regexp -all -inline -line {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)$} [string range $saif $start $end]] {
  set name [string map {\\ {}} $name]
  if {![dict exists $nets_by_name $name]} {
    incr missing
    continue
  }
  set duty [expr {$low + $high > 0 ? double($high) / ($low + $high) : 0.5}]
  foreach pin [get_pins -quiet -of_objects [dict get $nets_by_name $name]] {
    sta::set_power_pin_activity $pin [expr {$toggles / $seconds}] $duty
  }
  incr annotated
}
puts "activity: $annotated nets annotated, $missing names not found, [dict size $nets_by_name] nets in the layout"

# INSTANCE TABLE
set table [open $::env(ESTIMATE_OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
report_power

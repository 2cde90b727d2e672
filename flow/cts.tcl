source flow/corners.tcl

read_layout $::env(CTS_INPUT)
set reports build/flow/cts/reports
file mkdir $reports

# PORT BUFFERS
# Each port that switches gets a buffer of its own at the pin, so that the
# neighbour sees one known load and the lane capture delays below start
# from it.
buffer_ports

# CLOCK TREES
# The tree builder trades skew for slack unless it is bounded. 0.45 ns leaves
# room inside the 0.7 ns limit for routing and the fast corner. Strong clock
# cells and leaf clusters of 40 sinks keep the insertion down: the smaller
# buffers that the builder picks by itself added 0.6 ns over the die, and
# clusters of 24 another 0.2 ns. Clusters of 64 gave 0.3 ns of slew at the
# registers. The builder also copied the clock muxes, which put a buffer
# tree between the clock pin and the copies, so it makes no copies.
estimate_parasitics -placement
set clock_cells {
  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
  sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
}
build_clock_trees_without_gate_copies 0.45 -sink_clustering_size 40 -sink_clustering_max_diameter 90 \
  -buf_list $clock_cells -root_buf sky130_fd_sc_hd__clkbuf_16

# CLK_CORE ROOT
# The builder also gives the clk_core pin a root buffer of its own, a few
# microns from the clock mux that is its only load. It added 0.2 ns to every
# sink, so the pin drives the mux directly. The mux is then sized up, which
# takes another 0.1 ns off. Both stay as the tree was balanced, because
# every sink of the tree lies behind them.
set core_root [get_cells -of_objects [get_pins -of_objects [get_nets clk_core] -filter "direction == input"]]
if {[llength $core_root] != 1 || [get_property $core_root ref_name] ne "sky130_fd_sc_hd__clkbuf_16"} {
  error "clk_core pin drives [get_full_name $core_root], not one root buffer"
}
remove_buffers $core_root
replace_cell [get_cells u_mux_core.u_mux] sky130_fd_sc_hd__mux2_8
detailed_placement

# Port budgets count from the mean arrival of the tree, so the constraints
# are read again now that the tree stands.
set ::clock_tree_built 1
read_sdc constraints/cdec_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -scenes ss_100C_1v60 -digits 3 > $reports/tree_ss.txt
report_clock_latency -scenes ff_n40C_1v95 -digits 3 > $reports/tree_ff.txt

# PROCS
set slow ss_100C_1v60

proc clock_latency {path} {
  set clock_path [$path target_clk_path]
  expr {[sta::time_sta_ui [$clock_path arrival]] - [sta::time_sta_ui [[$clock_path start_path] arrival]]}
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

# Mean capture latency of the registers of one clock that the other clock
# launches into.
proc crossing_latency {from to {corner ss_100C_1v60}} {
  set paths [find_timing_paths -path_delay max -scenes $corner -from [get_clocks $from] -to [get_clocks $to] -group_path_count 10000 -endpoint_path_count 1]
  mean [lmap path $paths { clock_latency $path }]
}

# Clock arrival minus data arrival at a lane capture flop, each from its own
# pin, at the slow corner. Both are midpoints of the early and late
# arrivals, which the setup and hold paths carry.
proc capture_skew {pin} {
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $::slow -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
    set points [get_property $path points]
    lappend data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    lappend clock [clock_latency $path]
  }
  expr {[mean $clock] - [mean $data]}
}

proc pin_location {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# CONFIG CLOCK BALANCE
# clk_cfg and clk_core are timed as synchronous, and clk_cfg's small tree
# arrives about 2 ns earlier at the slow corner. Clock buffers at its root
# make up the difference. They are the tree's own kind of cell, so that the
# gap scales with the tree and stays small at the fast corner.
set cfg_root [get_pins u_mux_cfg.u_mux/X]
for {set round 0} {$round < 20} {incr round} {
  set gap [expr {[crossing_latency clk_cfg clk_core] - [crossing_latency clk_core clk_cfg]}]
  puts [format "clk_cfg round %d: %.3f ns behind clk_core" $round $gap]
  if {$gap < 0.15} break
  set cell [expr {$gap > 0.3 ? "sky130_fd_sc_hd__clkbuf_2" : "sky130_fd_sc_hd__clkbuf_1"}]
  insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $cfg_root]] -location [pin_location $cfg_root] \
    -buffer_name cfg_balance -net_name cfg_balance
  estimate_parasitics -placement
}
set fast_gap [expr {[crossing_latency clk_cfg clk_core ff_n40C_1v95] - [crossing_latency clk_core clk_cfg ff_n40C_1v95]}]
puts [format "clk_cfg at the fast corner: %.3f ns behind clk_core" $fast_gap]

# LANE CAPTURE DELAYS
# The capture flops sit at the pins, so their data arrives about 1.8 ns
# ahead of the lane clock. Delay cells in front of each D pin bring clock
# minus data to +0.2 ns at the slow corner, where the falling-edge scan flop
# needs the setup. The cells stay untouched by later repair.
set capture_aim 0.2
set delay_cells {
  0.9 sky130_fd_sc_hd__dlygate4sd3_1
  0.45 sky130_fd_sc_hd__clkdlybuf4s50_1
  0.2 sky130_fd_sc_hd__clkbuf_1
}
set capture_pins [get_pins -of_objects [get_cells {u_lane_?.i_rise* u_lane_?.q_fall* u_lane_?.sym_rise* u_lane_?.pref_fall*}] -filter "name == D"]
for {set round 0} {$round < 8} {incr round} {
  set added 0
  set worst 0.0
  foreach pin $capture_pins {
    set excess [expr {[capture_skew $pin] - $capture_aim}]
    set worst [expr {max($worst, abs($excess))}]
    foreach {delay cell} $delay_cells {
      if {$excess > $delay + 0.05} {
        set inst [insert_buffer -buffer_cell $cell -load_pins $pin -location [pin_location $pin] \
          -buffer_name capture_delay -net_name capture_delay]
        set_dont_touch $inst
        incr added
        break
      }
    }
  }
  puts [format "capture round %d: worst %.3f ns from the aim, %d delay cells added" $round $worst $added]
  if {!$added} break
  estimate_parasitics -placement
}

# TIMING REPAIR
# Setup repair touches only the failing paths. Left to itself it resized and
# buffered paths that met as well, 1,308 buffers for one failing endpoint,
# and those crowded the channel crossings. Hold is repaired at both corners,
# with a margin for routing, on the ends that miss it.
repair_setup_on_failing_paths
repair_missed_hold 0.1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
write_timing_summary $reports/timing.txt "after the tree, placement parasitics"
set channel [open $reports/capture_ss.txt w]
foreach pin $capture_pins {
  puts $channel [format "%-40s %+.3f" [get_full_name $pin] [capture_skew $pin]]
}
close $channel
report_clock_latency -scenes ss_100C_1v60 -digits 3 >> $reports/tree_ss.txt
report_clock_latency -scenes ff_n40C_1v95 -digits 3 >> $reports/tree_ff.txt
report_checks -path_delay max -scenes ss_100C_1v60 -group_path_count 3 -digits 3 >> $reports/timing.txt
report_checks -path_delay min -scenes ff_n40C_1v95 -group_path_count 3 -digits 3 >> $reports/timing.txt
report_design_area >> $reports/timing.txt

# RESULTS
write_db build/flow/cts/cdec.odb
write_def build/flow/cts/cdec.def

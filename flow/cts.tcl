source flow/corners.tcl
source flow/density.tcl

# STAGE INPUT
read_layout $::env(CTS_INPUT)
set reports build/flow/cts/reports
file mkdir $reports

# PORT BUFFERS
buffer_ports

# CLOCK ROOTS
# The clock muxes are held at the pins while the trees are built. The
# builder otherwise moves a mux towards the middle of its tree, and it took
# clk_core's 500 um up the central channel, where the pin's 4x driver then
# drove the wire to it. The mux output came 0.7 ns after the pin, against
# 0.32 ns with the mux at the pin.
set block [ord::get_db_block]
set clock_muxes {u_mux_core.u_mux u_mux_cfg.u_mux u_mux_fa.u_mux u_mux_fb.u_mux}
foreach mux $clock_muxes {
  [$block findInst $mux] setPlacementStatus FIRM
}

# CLOCK GATE COPIES
# Each gate of clk_core and clk_cfg is copied once for every group of at
# most 10 of its registers within 70 um, and each copy drives its group
# directly from the group's centre, as a leaf buffer would. Synthesis gives
# each enable one gate, some of which drive hundreds of registers across the
# die (the Viterbi metric gate 1,056 over 1,076 by 267 um), and the builder
# grew three to five levels behind such a gate and balanced every other
# branch to that depth. The group size keeps the gate's load near 40 fF and
# its edge at the registers under the 150 ps that sign-off allows at the
# typical corner (groups of 16 within 100 um gave 211 ps).
proc pin_centre {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc register_groups {items size span} {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $size && max($width, $height) <= $span} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [register_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [register_groups [lrange $sorted $half end] $size $span]
}

proc group_centre {items} {
  set count [llength $items]
  set x [expr {round([tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / double($count))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap item $items { lindex $item 2 }]] / double($count))}]
  list $x $y
}

set group_size 10
set group_span [expr {70 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set gated_nets {}
set gate_count 0
set copy_count 0
foreach mux {u_mux_core.u_mux u_mux_cfg.u_mux} {
  foreach iterm [[[[$block findInst $mux] findITerm X] getNet] getITerms] {
    set gate [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match *sdlclkp* [[$gate getMaster] getName]]} continue
    incr gate_count
    $gate swapMaster $gate_master
    set gated_net [[$gate findITerm GCLK] getNet]
    set registers {}
    foreach load [$gated_net getITerms] {
      if {![$load isOutputSignal]} {
        lappend registers [pin_centre $load]
      }
    }
    set groups [register_groups $registers $group_size $group_span]
    lassign [group_centre [lindex $groups 0]] x y
    $gate setLocation $x $y
    lappend gated_nets [$gated_net getName]
    foreach group [lrange $groups 1 end] {
      incr copy_count
      set copy [odb::dbInst_create $block $gate_master clock_gate_copy_$copy_count]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block clock_gate_copy_net_$copy_count]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach item $group {
        set load [lindex $item 0]
        $load disconnect
        $load connect $copy_net
      }
      lassign [group_centre $group] x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      lappend gated_nets [$copy_net getName]
    }
  }
}
puts "clock gates: $gate_count on clk_core and clk_cfg, $copy_count copies added"

# GATE ENABLE REPAIR
estimate_parasitics -placement
with_test_controls_free {
  repair_design_with_held_ports -slew_margin 10 -cap_margin 10
}
detailed_placement

# CLOCK TREES
# Skew is bounded at 0.45 ns, because the builder otherwise trades skew for
# slack, and that leaves room inside the 0.7 ns limit for routing and the
# fast corner. Strong clock cells and leaf clusters of 40 sinks keep the
# insertion down (the builder's own smaller buffers added 0.6 ns over the
# die, and clusters of 24 another 0.2 ns), while clusters of 64 gave 0.3 ns
# of slew at the registers. Copies of the clock muxes are turned off,
# because the builder put a buffer tree between the clock pin and its
# copies. Nothing is built behind the clock gates of clk_core and clk_cfg.
estimate_parasitics -placement
set clock_cells {
  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
  sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
}
leave_clock_nets_unbuilt $gated_nets
build_clock_trees_without_gate_copies 0.45 -sink_clustering_size 40 -sink_clustering_max_diameter 90 \
  -buf_list $clock_cells -root_buf sky130_fd_sc_hd__clkbuf_16

# CLK_CORE ROOT
# The root buffer that the builder gives the clk_core pin, a few microns
# from the mux that is its only load, is removed, because it added 0.2 ns to
# every sink. Sizing the mux up takes another 0.1 ns off. The tree stays balanced,
# because every sink lies behind both changes.
set core_root [get_cells -of_objects [get_pins -of_objects [get_nets clk_core] -filter "direction == input"]]
if {[llength $core_root] != 1 || [get_property $core_root ref_name] ne "sky130_fd_sc_hd__clkbuf_16"} {
  error "clk_core pin drives [get_full_name $core_root], not one root buffer"
}
remove_buffers $core_root
replace_cell [get_cells u_mux_core.u_mux] sky130_fd_sc_hd__mux2_8

# The muxes are let go for legalization, because the larger mux may overlap
# a tap. They move only a few microns.
foreach mux $clock_muxes {
  [$block findInst $mux] setPlacementStatus PLACED
}
detailed_placement

# PROPAGATED CLOCKS
# The constraints are read again, because the port budgets count from the
# mean arrival of the tree.
set ::clock_tree_built 1
read_sdc constraints/cdec_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -scenes ss_100C_1v60 -digits 3 > $reports/tree_ss.txt
report_clock_latency -scenes ff_n40C_1v95 -digits 3 > $reports/tree_ff.txt

# SKEW PROCS
set slow ss_100C_1v60

proc clock_latency {path} {
  set clock_path [$path target_clk_path]
  expr {[sta::time_sta_ui [$clock_path arrival]] - [sta::time_sta_ui [[$clock_path start_path] arrival]]}
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

proc crossing_latency {from to {corner ss_100C_1v60}} {
  set paths [find_timing_paths -path_delay max -scenes $corner -from [get_clocks $from] -to [get_clocks $to] -group_path_count 10000 -endpoint_path_count 1]
  mean [lmap path $paths { clock_latency $path }]
}

# Clock arrival minus data arrival at a lane capture flop, each from its own
# pin, at the slow corner. Each is the midpoint of the early and late
# arrivals, which the hold and setup paths carry.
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
# Clock buffers at clk_cfg's root delay its small tree, which arrives about
# 2 ns ahead of clk_core at the slow corner, because the two are timed as
# synchronous. They are the tree's own kind of cell, so that the delay
# scales with the tree and the gap stays small at the fast corner.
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

# SCAN CLOCK BALANCE
# In shift clk_scan reaches the four clock muxes from the test pins over
# 0.4 to 2.5 mm, so the port registers of each tree see it at a different
# time, and sign-off holds their spread to 1.2 ns. Clock delay cells in
# front of the scan input of each early mux bring the mean arrival at every
# tree's input port registers within 0.25 ns of the latest. The arrivals are
# taken with a probe clock on clk_scan and test_mode held high, so that
# every tree runs on it as in shift.
set scan_muxes {clk_core u_mux_core.u_mux clk_cfg u_mux_cfg.u_mux clk_fa u_mux_fa.u_mux clk_fb u_mux_fb.u_mux}
create_clock -name scan_probe -period 24.414 [get_ports clk_scan]
set_propagated_clock [get_clocks scan_probe]
set_case_analysis 1 [get_ports test_mode]
for {set round 0} {$round < 12} {incr round} {
  set latencies {}
  foreach path [find_timing_paths -path_delay max -scenes $slow -from [all_inputs] -to [get_clocks scan_probe] -group_path_count 10000 -endpoint_path_count 1] {
    set launch [get_property $path startpoint_clock]
    if {$launch ne "" && [dict exists $scan_muxes [get_name $launch]]} {
      set interface [get_name $launch]
      dict lappend latencies $interface [clock_latency $path]
    }
  }
  set arrivals [dict map {interface values} $latencies { mean $values }]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  puts "scan clock round $round: [join [lmap {interface arrival} $arrivals { format {%s %.3f} $interface $arrival }] {, }]"
  set added 0
  dict for {interface arrival} $arrivals {
    set deficit [expr {$latest - $arrival}]
    if {$deficit < 0.25} continue
    set cell [expr {$deficit > 0.6 ? "sky130_fd_sc_hd__clkdlybuf4s50_1" : "sky130_fd_sc_hd__clkbuf_1"}]
    set pin [get_pins [dict get $scan_muxes $interface]/A1]
    insert_buffer -buffer_cell $cell -load_pins $pin -location [pin_location $pin] \
      -buffer_name scan_balance -net_name scan_balance
    incr added
  }
  if {!$added} break
  estimate_parasitics -placement
}
set_case_analysis 0 [get_ports test_mode]
delete_clock [get_clocks scan_probe]

# LANE CAPTURE DELAYS
# Delay cells in front of each capture flop's D pin bring clock minus data
# to +0.2 ns at the slow corner, where the falling-edge scan flop needs the
# setup. The flops sit at the pins, so their data arrives about 1.8 ns ahead
# of the lane clock.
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

# CONSTANT INPUTS
# Every constant input more than 20 um from its tie cell gets a tie cell of
# its own beside it, and the buffers left without loads are removed.
# Synthesis gives one tie cell to inputs that may lie hundreds of microns
# apart, and repair buffered some of those nets. The router's timer leaves a
# constant net's slew ideal, but sign-off times it (one tie net of 180 fF
# behind a buf_4 read 0.815 ns against the limit of 0.75 ns).
proc constant_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *__buf_* $master] || [string match *__clkbuf_* $master]} {
      lappend ::constant_buffers $inst
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} {
        lappend loads {*}[constant_loads [$output getNet]]
      }
      continue
    }
    if {[string match *__inv* $master] || [string match *__clkinv* $master]} {
      error "the constant net [$net getName] reaches the inverter [$inst getName]"
    }
    lappend loads $iterm
  }
  return $loads
}

proc loaded {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 1
    }
  }
  return 0
}

proc remove_unloaded {cells} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    set kept {}
    foreach inst $cells {
      if {[loaded $inst]} {
        lappend kept $inst
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          odb::dbNet_destroy [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      incr removed
      set found 1
    }
    set cells $kept
  }
  return $removed
}

# LOCAL TIE CELLS
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
set tie_reach [expr {20 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set ties {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tie_master} { lappend ties $inst }
}
set tie_count 0
set ::constant_buffers {}
foreach tie $ties {
  lassign [$tie getLocation] tx ty
  foreach pin {HI LO} {
    set net [[$tie findITerm $pin] getNet]
    if {$net eq "NULL"} continue
    foreach load [constant_loads $net] {
      set box [$load getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {abs($x - $tx) + abs($y - $ty) <= $tie_reach} continue
      incr tie_count
      set local [odb::dbInst_create $block $tie_master constant_tie_$tie_count]
      set local_net [odb::dbNet_create $block constant_tie_net_$tie_count]
      [$local findITerm $pin] connect $local_net
      $load disconnect
      $load connect $local_net
      $local setLocation $x $y
      $local setPlacementStatus PLACED
    }
  }
}
set removed [remove_unloaded [concat [lsort -unique $::constant_buffers] $ties]]
puts "constant inputs: $tie_count tie cells added, $removed buffers and tie cells removed"

# TIMING REPAIR
# Setup repair touches only the failing paths, because left to itself it
# resized and buffered paths that met as well (1,308 buffers for one failing
# endpoint), and those crowded the channel crossings. It runs only where an
# end fails, because once started it also sizes up every path near the worst:
# on one layout whose worst slack was +0.045 ns it sized up 6,850 cells, 0.8%
# of cell area. Hold is repaired at both corners, with a margin for routing.
puts "worst setup slack after the tree: [worst_slack -max]"
if {[worst_slack -max] < 0} {
  repair_setup_on_failing_paths
}
repair_missed_hold 0.1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# LOCAL DENSITY
# The gate copies, the tree and the repairs took the densest bin from 65%
# to 74% on one layout. The bins are brought to 64% here, which leaves room
# for the cells that routing and the shift-mode repairs add.
relieve_dense_bins 64 6 $reports/density.txt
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
write_verilog build/flow/cts/cdec.v

source [file dirname [info script]]/clock_session.tcl

set core_insertion_limit 3.5
set core_skew_limit 0.7
set lane_insertion_limit 3.0
set half_cycle_reserve 1.22

set lines {}
proc line {text args} {
  lappend ::lines [expr {[llength $args] ? [format $text {*}$args] : $text}]
}

line "CLOCK REPORT"
line ""
line "%-12s %s" design $design
line "%-12s %s (%s, %s)" corner $corner $corner_name $rc_name
line "%-12s %s" parasitics $parasitics
line "%-12s %s" clocks $clocks_state
foreach clock_name $tree_clocks {
  line "%-12s %s drives at most %d clock pins from one net" "" $clock_name $tree_fanout($clock_name)
}
if {!$clock_tree_built} {
  fail "no clock tree: a clock net drives more than $cluster_limit clock pins, so every latency below is ideal"
}

# CLK_CORE TREE
set core_sinks [clock_sinks clk_core]
set macro_count 0
dict for {name latency} $core_sinks {
  if {[get_property [get_cells -of_objects [get_pins $name]] ref_name] eq $sram_name} {
    incr macro_count
  }
}
lassign [statistics [dict values $core_sinks]] count earliest mean latest
set ranked [lsort -real -stride 2 -index 1 $core_sinks]
set skew [expr {$latest - $earliest}]

line ""
line "CLK_CORE TREE"
line ""
line "%-12s %d (%d register, %d macro clock pins)" sinks $count [expr {$count - $macro_count}] $macro_count
line "%-12s min %.3f  mean %.3f  max %.3f ns  (limit %.2f)" insertion $earliest $mean $latest $core_insertion_limit
line "%-12s %.3f ns  (limit %.2f)" skew $skew $core_skew_limit
line "%-12s %.3f %s" earliest [lindex $ranked 1] [lindex $ranked 0]
line "%-12s %.3f %s" latest [lindex $ranked end] [lindex $ranked end-1]
if {$latest > $core_insertion_limit} {
  fail [format "clk_core insertion %.3f ns over %.2f" $latest $core_insertion_limit]
}
if {$skew > $core_skew_limit} {
  fail [format "clk_core skew %.3f ns over %.2f" $skew $core_skew_limit]
}

# MACRO READ CAPTURE
# The margin of each macro's read clock pin over its latest read register,
# as scripts/read_capture.tcl takes it.
source [file dirname [info script]]/read_capture.tcl
line ""
line "MACRO READ CAPTURE (clk1 early minus register late, hold and %.2f ns uncertainty, plus common path pessimism)" $read_capture_uncertainty
line ""
line "%-40s %5s %8s %9s %7s %6s %8s  %s" wrapper flops clk1 register hold crpr margin "worst register"
set capture_worst {}
set capture_margins [read_capture_margins ""]
dict for {wrapper result} $capture_margins {
  lassign $result margin macro_early register_late hold crpr register count
  line "%-40s %5d %8.3f %9.3f %+7.3f %6.3f %+8.3f  %s" $wrapper $count $macro_early $register_late $hold $crpr $margin [lindex [split $register .] end]
  if {![llength $capture_worst] || $margin < [lindex $capture_worst 0]} {
    set capture_worst [list $margin $wrapper]
  }
  if {$margin < 0} {
    fail [format "%s read clock pin %.3f ns short of its read registers' hold window" $wrapper [expr {-$margin}]]
  }
}
line ""
line "%-12s %+.3f ns %s" worst {*}$capture_worst
if {[dict size $capture_margins] != $macro_count / 2} {
  fail "[dict size $capture_margins] macro read ports checked, not [expr {$macro_count / 2}]"
}

# CLK_CFG AT THE CROSSINGS
# clk_cfg is timed as synchronous with clk_core, so every crossing path is
# held to the skew limit of clk_core. The launching registers are those of
# the worst path to each endpoint. Clock gate enables are left out, because
# a gate sits higher in the tree than the registers.
set cfg_sinks [clock_sinks clk_cfg]
set instance_latency {}
foreach {clock_name sinks} [list clk_core $core_sinks clk_cfg $cfg_sinks] {
  dict for {name latency} $sinks {
    set instance [get_full_name [get_cells -of_objects [get_pins $name]]]
    if {[dict exists $instance_latency $clock_name $instance]} {
      set latency [expr {max($latency, [dict get $instance_latency $clock_name $instance])}]
    }
    dict set instance_latency $clock_name $instance $latency
  }
}

set crossing_sinks {clk_core {} clk_cfg {}}
set crossing_count 0
set gate_count 0
set lockup_count 0
set worst_crossing {0.0 "" ""}
foreach {from to} {clk_cfg clk_core clk_core clk_cfg} {
  set ends [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    set launch [get_full_name [get_cells -of_objects [get_property $end startpoint]]]
    if {![dict exists $instance_latency $from $launch]} continue

    # Lockup latches carry only scan data, which shift mode times, and a
    # latch's open phase would read as half a period of skew.
    if {[string match scan_lockup_* $launch]} {
      incr lockup_count
      continue
    }
    set capture_path [$end target_clk_path]
    if {$capture_path eq "NULL"} {
      incr gate_count
      continue
    }
    set capture [get_full_name [get_cells -of_objects [$capture_path pin]]]
    if {![dict exists $instance_latency $to $capture]} {
      incr gate_count
      continue
    }
    set launch_latency [dict get $instance_latency $from $launch]
    set capture_latency [dict get $instance_latency $to $capture]
    dict set crossing_sinks $from $launch $launch_latency
    dict set crossing_sinks $to $capture $capture_latency
    incr crossing_count
    set path_skew [expr {$capture_latency - $launch_latency}]
    if {abs($path_skew) >= abs([lindex $worst_crossing 0])} {
      set worst_crossing [list $path_skew $launch $capture]
    }
  }
}

line ""
line "CLK_CFG AT THE CROSSINGS"
line ""
if {!$crossing_count} {
  fail "no timed path between clk_cfg and clk_core"
  line "no crossing path found"
} else {
  lassign [statistics [dict values [dict get $crossing_sinks clk_core]]] core_count core_min core_mean core_max
  lassign [statistics [dict values [dict get $crossing_sinks clk_cfg]]] cfg_count cfg_min cfg_mean cfg_max
  lassign $worst_crossing crossing_skew launch capture
  line "%-12s %d (and %d to clock gates and %d from lockup latches, left out)" paths $crossing_count $gate_count $lockup_count
  line "%-12s %4d registers  min %.3f  mean %.3f  max %.3f ns" clk_core $core_count $core_min $core_mean $core_max
  line "%-12s %4d registers  min %.3f  mean %.3f  max %.3f ns" clk_cfg $cfg_count $cfg_min $cfg_mean $cfg_max
  line "%-12s %+.3f ns (clk_cfg mean minus clk_core mean)" offset [expr {$cfg_mean - $core_mean}]
  line "%-12s %+.3f ns  (limit %.2f)" "path skew" $crossing_skew $core_skew_limit
  line "%-12s %s" from $launch
  line "%-12s %s" to $capture
  if {abs($crossing_skew) > $core_skew_limit} {
    fail [format "clk_cfg to clk_core crossing skew %+.3f ns over %.2f" $crossing_skew $core_skew_limit]
  }
}

# LANE CLOCKS
line ""
line "LANE INSERTION"
line ""
line "%-8s %6s %8s %8s %8s %8s" clock sinks min mean max limit
foreach clock_name {clk_fa clk_fb} {
  lassign [statistics [dict values [clock_sinks $clock_name]]] count earliest mean latest
  line "%-8s %6d %8.3f %8.3f %8.3f %8.2f" $clock_name $count $earliest $mean $latest $lane_insertion_limit
  if {$latest > $lane_insertion_limit} {
    fail [format "%s insertion %.3f ns over %.2f" $clock_name $latest $lane_insertion_limit]
  }
}

# HALF-CYCLE PATH
# The SDC gives the lane clocks a 50% waveform, and the front end may send
# 45%. The path from a falling-edge register to a rising-edge register must
# therefore keep 5% of the period in hand beyond its setup slack.
line ""
line "LANE HALF-CYCLE PATH (falling-edge register to rising-edge register)"
line ""
line "%-8s %6s %10s %10s %10s" clock paths slack reserve margin
set half_cycle_worst {}
foreach clock_name {clk_fa clk_fb} {
  set falling [all_registers -fall_clock $clock_name -cells]
  set rising [all_registers -rise_clock $clock_name -cells]
  if {![llength $falling]} {
    fail "$clock_name has no falling-edge register"
    continue
  }
  set ends [find_timing_paths -path_delay max -from $falling -to $rising \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {![llength $ends]} {
    fail "$clock_name has no half-cycle path"
    continue
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  set slack [get_property $worst slack]
  set margin [expr {$slack - $half_cycle_reserve}]
  line "%-8s %6d %10.3f %10.2f %+10.3f" $clock_name [llength $ends] $slack $half_cycle_reserve $margin
  lappend half_cycle_worst $clock_name [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]
  if {$margin < 0} {
    fail [format "%s half-cycle path keeps %.3f ns of slack, %.3f ns short of %.2f" $clock_name $slack [expr {-$margin}] $half_cycle_reserve]
  }
}
foreach {clock_name from to} $half_cycle_worst {
  line "%-8s from %s" $clock_name $from
  line "%-8s to   %s" "" $to
}

# RESULT
line ""
if {[llength $failures]} {
  foreach text $failures {
    line "FAIL %s" $text
  }
} else {
  line "PASS every clock target at the %s corner" $corner
}

set report $::env(CLOCK_REPORT)
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {[llength $failures] ? 1 : 0}]

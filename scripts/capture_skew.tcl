source [file dirname [info script]]/clock_session.tcl

set window 0.6
set aim 0.2

set lines {}
proc line {text args} {
  lappend ::lines [expr {[llength $args] ? [format $text {*}$args] : $text}]
}

# A simple reStructuredText table, each column as wide as its widest cell.
proc table {header rows} {
  set widths [lmap cell $header { string length $cell }]
  foreach row $rows {
    set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
  }
  set rule [join [lmap width $widths { string repeat = $width }] " "]
  set format [join [lmap width $widths { string cat %- $width s }] " "]
  line $rule
  line [string trimright [format $format {*}$header]]
  line $rule
  foreach row $rows {
    line [string trimright [format $format {*}$row]]
  }
  line $rule
}

proc time_ui {seconds} {
  sta::time_sta_ui $seconds
}

line "Lane capture skew"
line "================="
line ""
line ":Design: %s" $design
line ":Corner: %s (%s, %s)" $corner $corner_name $rc_name
line ":Parasitics: %s" $parasitics
line ":Clocks: %s" $clocks_state
line ":Window: %+.2f to %+.2f ns, aim %+.2f ns at the slow corner" -$window $window $aim
if {!$clock_tree_built} {
  fail "no clock tree: the clock arrivals below are ideal"
}

foreach {lane clock_name prefix} {A clk_fa fa B clk_fb fb} {
  set ports [get_ports ${prefix}_*]
  set falling {}
  foreach cell [all_registers -fall_clock $clock_name -cells] {
    dict set falling [get_full_name $cell] 1
  }

  # CAPTURE FLOPS
  set ends [find_timing_paths -path_delay max -from $ports -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set flops {}
  foreach end $ends {
    set pin [get_property $end endpoint]
    dict set flops [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set edges_seen {}
  foreach port $ports {
    foreach end [find_timing_paths -path_delay max -from $port -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set cell [get_full_name [get_cells -of_objects [get_property $end endpoint]]]
      dict set edges_seen [get_full_name $port] [expr {[dict exists $falling $cell] ? "fall" : "rise"}] 1
    }
  }
  foreach port $ports {
    foreach edge {rise fall} {
      if {![dict exists $edges_seen [get_full_name $port] $edge]} {
        fail "[get_full_name $port] reaches no $edge-edge capture flop"
      }
    }
  }

  # SKEW OF EACH FLOP
  # The max paths carry the early clock and the late data, the min paths the
  # late clock and the early data. Each arrival is counted from its own port,
  # and the table gives the midpoint of early and late.
  set rows {}
  set values {}
  set worst {0.0 ""}
  foreach flop [lsort -dictionary [dict keys $flops]] {
    set pin [dict get $flops $flop]
    set clock_times {}
    set data_times {}
    foreach side {max min} {
      foreach end [find_timing_paths -path_delay $side -from $ports -to $pin -group_path_count 8 -endpoint_path_count 8] {
        set points [get_property $end points]
        set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        set clock_path [$end target_clk_path]
        set clock [expr {[time_ui [$clock_path arrival]] - [time_ui [[$clock_path start_path] arrival]]}]
        dict lappend clock_times $side $clock
        dict lappend data_times [$end end_transition] $side $data
      }
    }
    if {[dict size $clock_times] != 2 || [dict size $data_times] != 2} {
      fail "$flop: missing a setup or hold path, or a data edge"
      continue
    }
    set clock_mid [expr {([tcl::mathfunc::min {*}[dict get $clock_times max]] + [tcl::mathfunc::max {*}[dict get $clock_times min]]) / 2}]
    set data_mids {}
    dict for {transition sides} $data_times {
      set late {}
      set early {}
      foreach {side data} $sides {
        if {$side eq "max"} { lappend late $data } else { lappend early $data }
      }
      if {![llength $late] || ![llength $early]} {
        fail "$flop: data $transition lacks a setup or a hold path"
        continue
      }
      lappend data_mids [expr {([tcl::mathfunc::max {*}$late] + [tcl::mathfunc::min {*}$early]) / 2}]
    }
    set data_late [tcl::mathfunc::max {*}$data_mids]
    set data_early [tcl::mathfunc::min {*}$data_mids]
    set skew [expr {$clock_mid - $data_late}]
    set skew_early [expr {$clock_mid - $data_early}]
    set edge [expr {[dict exists $falling $flop] ? "fall" : "rise"}]
    lappend rows [list $flop $edge [format %.3f $clock_mid] [format %.3f $data_late] [format %+.3f $skew] [format %+.3f $skew_early]]
    lappend values $skew
    set farthest [expr {abs($skew) > abs($skew_early) ? $skew : $skew_early}]
    if {abs($farthest) > abs([lindex $worst 0])} {
      set worst [list $farthest $flop]
    }
    if {abs($farthest) > $window} {
      fail [format "%s: capture skew %+.3f ns outside %+.2f" $flop $farthest $window]
    }
  }

  line ""
  line "Lane %s (%s)" $lane $clock_name
  line [string repeat - [string length "Lane $lane ($clock_name)"]]
  line ""
  if {![llength $rows]} {
    fail "lane $lane: no capture flop found"
    line "No capture flop was found."
    continue
  }
  table {Flop Edge "Clock (ns)" "Data (ns)" "Skew (ns)" "Early data (ns)"} $rows
  lassign [statistics $values] count minimum mean maximum
  line ""
  line ":Flops: %d" $count
  line ":Worst: %+.3f ns (%s)" {*}$worst
  line ":Mean: %+.3f ns, %+.3f ns from the aim" $mean [expr {$mean - $aim}]
}

line ""
line "Result"
line "------"
line ""
if {[llength $failures]} {
  foreach text $failures {
    line "- FAIL %s" $text
  }
} else {
  line "PASS: every capture flop of both lanes is within %+.2f ns at the %s corner." $window $corner
}

set report $::env(CLOCK_REPORT)
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {[llength $failures] ? 1 : 0}]

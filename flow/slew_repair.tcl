# CUT RESISTANCES
# SkyWater's published resistance of one cut is set, in ohms, because the
# technology LEF has none and the extraction would leave the vias out.
proc set_cut_resistances {} {
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

# NETS OVER THE AIM
# Macro pins are left out, because the SRAM pins are held to their own
# limit. The report lists the worst pins whether or not they meet the limit,
# so that the aim can lie below it.
proc nets_over_slew {corner slew report} {
  report_check_types -max_slew -max_count 5000 -digits 3 -corner $corner > $report
  set nets {}
  set rows 0
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[llength $line] < 4 || ![string is double -strict [lindex $line 2]]} {
      continue
    }
    incr rows
    if {[lindex $line 2] <= $slew} {
      continue
    }
    set pin [sta::find_pin [lindex $line 0]]
    if {$pin eq "NULL" || $pin eq ""} {
      error "the slew report names a pin that is not found: $line"
    }
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set net [$pin net]
    if {[lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  close $channel
  if {$rows == 0} {
    error "the slew report $report has no rows"
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# STRONGER DRIVE
proc stronger_size {master_name} {
  if {![regexp {^(.*)_([0-9]+)$} $master_name -> family size]} {
    return ""
  }
  set sizes {}
  foreach lib_cell [get_lib_cells -quiet ${family}_*] {
    set name [get_name $lib_cell]
    if {[regexp "^[string map {. \\.} $family]_(\[0-9\]+)\$" $name -> other]
        && $other > $size && [[ord::get_db] findMaster $name] ne "NULL"
        && ![is_dont_use_name $name]} {
      lappend sizes $other
    }
  }
  if {$sizes eq {}} {
    return ""
  }
  set sizes [lsort -integer $sizes]
  set chosen [lindex $sizes 0]
  foreach other $sizes {
    if {$other <= 2 * $size} {
      set chosen $other
    }
  }
  return ${family}_$chosen
}

proc is_dont_use_name {name} {
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set ::dbu_per_um [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

proc wire_length_um {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  return [expr {[$wire getLength] / $::dbu_per_um}]
}

# NET EDITS
# A long net moves to met3 and met4, whose resistance per micron is about a
# sixth of met1's and met2's at their widths. It gets a buffer half-way to
# its loads only once it lies there and its driver is the strongest size. A
# clock net never gets a buffer, because that would shift its leaves'
# latency.
set ::slew_upper_nets {}

proc mend_slew_net {sta_net long_wire_um buffer_cell} {
  set net [sta::sta_to_db_net $sta_net]
  set name [get_full_name $sta_net]
  set length [wire_length_um $net]
  set long [expr {$length > $long_wire_um}]
  set upper [expr {[lsearch -exact $::slew_upper_nets $name] >= 0}]
  set driver [net_driver $net]
  set done {}
  if {$long && !$upper} {
    keep_net_on_layers $sta_net met3-met4
    odb::dbWire_destroy [$net getWire]
    lappend ::slew_upper_nets $name
    lappend done "upper layers"
  }
  set loads {}
  set x 0.0
  set y 0.0
  foreach pin [get_pins -of_objects $sta_net] {
    if {[get_property $pin direction] eq "input"} {
      lappend loads $pin
      set location [[sta::sta_to_db_inst [$pin instance]] getLocation]
      set x [expr {$x + [lindex $location 0] / $::dbu_per_um}]
      set y [expr {$y + [lindex $location 1] / $::dbu_per_um}]
    }
  }
  if {$driver eq "NULL"} {
    lappend done "driven by a port"
    return "$name ([format %.0f $length] um): [join $done {, }]"
  }
  set master [[$driver getMaster] getName]
  set stronger [stronger_size $master]
  set location [$driver getLocation]
  set driver_x [expr {[lindex $location 0] / $::dbu_per_um}]
  set driver_y [expr {[lindex $location 1] / $::dbu_per_um}]
  if {$stronger ne ""} {
    replace_cell [$driver getName] $stronger
    lappend done "[$driver getName] $master to $stronger"
  } elseif {[$net getSigType] eq "CLOCK" || $loads eq {}} {
  } elseif {!$long} {
    insert_buffer -buffer_cell $buffer_cell -load_pins $loads -location [list $driver_x $driver_y] \
      -buffer_name slew_buffer -net_name slew_net
    lappend done "$buffer_cell beside [$driver getName] ($master)"
  } elseif {$upper} {
    set count [llength $loads]
    set middle [list [expr {($driver_x + $x / $count) / 2}] [expr {($driver_y + $y / $count) / 2}]]
    insert_buffer -buffer_cell $buffer_cell -load_pins $loads -location $middle \
      -buffer_name slew_buffer -net_name slew_net
    lappend done "$buffer_cell half-way from [$driver getName] ($master)"
  }
  if {$done eq {}} {
    lappend done "nothing that this repair can do"
  }
  return "$name ([format %.0f $length] um): [join $done {, }]"
}

# REPAIR ROUNDS
# The nets are found on the maximum RC extraction at the slow corner, and
# the aim lies below the limit to cover the difference between this
# extraction and sign-off's.
proc repair_slew_by_net {corner aim rounds rc_rules route_args log} {
  set channel [open $log w]
  set left 0
  for {set round 1} {$round <= $rounds + 1} {incr round} {
    extract_for_timing $rc_rules
    set nets [nets_over_slew $corner $aim [file rootname $log]_$round.txt]
    set left [llength $nets]
    puts $channel "round $round: [llength $nets] net(s) over $aim ns at $corner"
    if {$left == 0 || $round > $rounds} {
      break
    }
    open_routed_edits
    foreach net $nets {
      puts $channel "  [mend_slew_net $net 300 sky130_fd_sc_hd__buf_4]"
    }
    route_routed_edits $rc_rules $route_args
  }
  close $channel
  return $left
}

# CLOCK PIN SLEW
# Sign-off holds the edge at every clock pin of a cell to 150 ps at the
# typical corner, about 0.24 ns at the slow corner here, while the data
# repair above aims only at the 0.75 ns limit. A clock net with a register
# or latch over the aim gets its driver one size stronger, never a buffer.
# Where the driver is a clock gate of the largest size, the net in front of
# the gate is mended instead, because the gate passes part of its input
# edge on. The tree's own buffers are left alone.
proc clock_nets_over_slew {aim report} {
  set channel [open $report w]
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
      if {[[$iterm getMTerm] getName] ni {CLK CLK_N GATE_N}} continue
      if {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} continue
      set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
      if {![string is double -strict $slew]} {
        error "no slew at clock pin [$iterm getName]"
      }
      set worst [expr {max($worst, $slew)}]
    }
    if {$worst > $aim} {
      puts $channel [format "%-40s %.3f" [$net getName] $worst]
      lappend nets [sta::db_net_to_sta $net]
    }
  }
  close $channel
  return $nets
}

proc split_clock_gate {sta_net} {
  set block [ord::get_db_block]
  set net [sta::sta_to_db_net $sta_net]
  set gate [net_driver $net]
  lassign [$gate getLocation] gate_x gate_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $iterm [expr {hypot($x - $gate_x, $y - $gate_y)}] $x $y]
  }
  set far [lrange [lsort -real -decreasing -index 1 $loads] 0 [expr {[llength $loads] / 2 - 1}]]
  if {![llength $far]} {
    return "[$net getName]: nothing that this repair can do"
  }

  set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_split]
  foreach pin {CLK GATE SCE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set copy_net [odb::dbNet_create $block [$net getName]_split]
  $copy_net setSigType CLOCK
  [$copy findITerm GCLK] connect $copy_net
  set x 0.0
  set y 0.0
  foreach load $far {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $copy_net
    set x [expr {$x + [lindex $load 2]}]
    set y [expr {$y + [lindex $load 3]}]
  }
  $copy setLocation [expr {round($x / [llength $far])}] [expr {round($y / [llength $far])}]
  $copy setPlacementStatus PLACED
  global_connect
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  return "[$net getName]: [$gate getName] copied, [llength $far] of [llength $loads] registers to [$copy getName]"
}

proc repair_clock_slew {aim rounds rc_rules route_args log} {
  set channel [open $log w]
  set left 0
  for {set round 1} {$round <= $rounds + 1} {incr round} {
    extract_for_timing $rc_rules
    set nets [clock_nets_over_slew $aim [file rootname $log]_$round.txt]
    set left [llength $nets]
    puts $channel "round $round: [llength $nets] clock net(s) over $aim ns"
    if {$left == 0 || $round > $rounds} {
      break
    }
    set mended {}
    set gated {}
    foreach net $nets {
      set driver [net_driver [sta::sta_to_db_net $net]]
      if {$driver ne "NULL" && [string match *dlclkp* [[$driver getMaster] getName]]
          && [stronger_size [[$driver getMaster] getName]] eq ""} {
        lappend gated $net
        set net [sta::db_net_to_sta [[$driver findITerm CLK] getNet]]
      }
      if {[lsearch -exact $mended $net] < 0} {
        lappend mended $net
      }
    }
    open_routed_edits
    foreach net $mended {
      puts $channel "  [mend_slew_net $net 300 sky130_fd_sc_hd__buf_4]"
    }

    # From the second round on, a gate whose own net is still over the aim
    # is copied, and the copy takes the half of its registers farther from
    # it. Its clock input was then no longer the cause: one such gate read
    # 0.18 ns at its clock pin and 0.30 ns at its registers, and moving its
    # net to the upper layers made that worse.
    if {$round > 1} {
      foreach net $gated {
        puts $channel "  [split_clock_gate $net]"
      }
    }
    route_routed_edits $rc_rules $route_args
  }
  close $channel
  return $left
}

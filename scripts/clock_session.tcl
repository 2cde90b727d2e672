# CORNER
# One corner a session, because a divided or generated clock's latency mixes
# the corners when several are loaded.
set corner $::env(CLOCK_CORNER)
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
switch $corner {
  slow {
    set corner_name ss_100C_1v60
    set rc_rules $rc_rules_dir/rules.openrcx.sky130A.max.calibre
    set rc_name "max RC"
  }
  fast {
    set corner_name ff_n40C_1v95
    set rc_rules $rc_rules_dir/rules.openrcx.sky130A.min.calibre
    set rc_name "min RC"
  }
  default {
    error "CLOCK_CORNER is '$corner', not slow or fast"
  }
}

# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set sram_name sky130_sram_2kbyte_1rw1r_32x512_8

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef build/flow/sram/$sram_name.lef
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner_name.lib
read_liberty build/flow/sram/$sram_name.lib

# DESIGN
set design $::env(CLOCK_DESIGN)
if {![file exists $design]} {
  error "no database at $design"
}
if {[file extension $design] eq ".def"} {
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]

# A stage is taken as routed once a signal net carries detailed wires.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# CONSTRAINTS
read_sdc constraints/cdec_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal met1-met4 -clock met1-met4

# Estimates follow the corner's extraction rules, through a procedure from
# the file that LAYOUT_HOOKS names.
source $::env(LAYOUT_HOOKS)
estimate_with_extraction_rules $rc_rules

# PARASITICS
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
if {$spef ne ""} {
  if {![file exists $spef]} {
    error "no SPEF at $spef"
  }
  read_spef $spef
  set parasitics "SPEF [file tail $spef]"
} elseif {$routed} {
  set extracted [file rootname $::env(CLOCK_REPORT)].spef
  define_process_corner -ext_model_index 0 $corner_name
  extract_parasitics -ext_model_file $rc_rules
  write_spef $extracted
  read_spef $extracted
  set parasitics "extracted, [file tail $rc_rules]"
} else {
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set parasitics "global-route estimates"
}

# CLOCK TREE PRESENCE
# The tree's leaf clusters hold 64 sinks at most, so a net that drives more
# register or gate clock pins than that has no tree above it. Such a clock
# stays ideal, and every figure that rests on it is marked as not measured.
set cluster_limit 64
set tree_clocks {clk_core clk_cfg clk_fa clk_fb}
set clock_tree_built 1
array set tree_fanout {}
foreach clock_name $tree_clocks {
  set sinks [all_registers -clock $clock_name -clock_pins]
  set loads {}
  foreach pin $sinks {
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {![dict exists $loads $name]} {
      dict set loads $name [llength [get_pins -of_objects $net -filter "direction == input"]]
    }
  }
  set tree_fanout($clock_name) [tcl::mathfunc::max 0 {*}[dict values $loads]]
  if {![llength $sinks] || $tree_fanout($clock_name) > $cluster_limit} {
    set clock_tree_built 0
  }
}
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
  set clocks_state "propagated"
} else {
  set clocks_state "ideal (no tree)"
}

# PROCS
set failures {}

proc fail {text} {
  lappend ::failures $text
}

# Adds to the caller's port_times the arrival of the clock port's edge on
# each path, within one period and less the edge's own time, by edge.
proc port_times_of {ends falling period waveform} {
  upvar port_times port_times
  foreach end $ends {
    set clock_path [$end target_clk_path]
    if {$clock_path eq "NULL" || [$clock_path start_path] eq "NULL"} continue
    set fall [dict exists $falling [get_full_name [$clock_path pin]]]
    set start [sta::time_sta_ui [[$clock_path start_path] arrival]]
    dict lappend port_times $fall [expr {fmod($start, $period) - [lindex $waveform $fall]}]
  }
}

# {clock pin latency} for every register and macro clock pin of a clock:
# the latency of the active edge from the clock's own edge, midway between
# the early and the late arrival. The SRAM latches its inputs on the rising
# edge and drives its outputs after the falling one. Its pins count by the
# rising edge, as the flops do.
proc clock_sinks {clock_name} {
  set clock [get_clocks $clock_name]
  set waveform [lmap time [$clock waveform] { sta::time_sta_ui $time }]
  set period [sta::time_sta_ui [$clock period]]
  set falling {}
  foreach pin [all_registers -fall_clock $clock_name -clock_pins] {
    dict set falling [get_full_name $pin] 1
  }

  # The clock port's own arrival holds the outside driver's delay, which is
  # taken off so that every latency counts from the port.
  # The worst 200 paths to the clock may all end on rising-edge registers:
  # on one layout every one of them did, and clk_cfg's only falling-edge
  # register is a scan lockup latch. The falling edge then takes the paths
  # that the clock launches into the inputs of its falling-edge registers.
  set port_times {}
  foreach side {max min} {
    port_times_of [find_timing_paths -path_delay $side -to $clock -group_path_count 200 -endpoint_path_count 1] \
      $falling $period $waveform
  }
  if {[dict size $falling] && ![dict exists $port_times 1]} {
    set falling_inputs [get_pins -of_objects [get_cells -of_objects [get_pins [dict keys $falling]]] -filter "direction == input"]
    foreach side {max min} {
      port_times_of [find_timing_paths -path_delay $side -from $clock -to $falling_inputs -group_path_count 200 -endpoint_path_count 1] \
        $falling $period $waveform
    }
  }
  set port_offset {}
  dict for {fall times} $port_times {
    dict set port_offset $fall [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
  }

  set latencies {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set name [get_full_name $pin]
    set instance [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$instance eq "NULL"} {
      error "no instance in the database for $name"
    }
    set fall [expr {[dict exists $falling $name] && ![[$instance getMaster] isBlock]}]
    set mark [expr {$fall ? "v" : "^"}]
    if {![dict exists $port_offset $fall]} {
      error "no timed path ends on the $mark edge of $clock_name, so its port arrival is unknown"
    }
    set edge_time [expr {[lindex $waveform $fall] + [dict get $port_offset $fall]}]

    with_output_to_variable text { report_arrival -digits 5 $pin }
    set found {}
    foreach line [split [string trim $text] \n] {
      set line [string trim $line]
      if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock_seen edge rise_early rise_late fall_early fall_late]} {
        error "unparsed arrival line at $name: $line"
      }
      if {$clock_seen ne $clock_name || $edge ne $mark} continue
      foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
        if {$early eq "---"} continue
        lappend found [expr {($early + $late) / 2.0 - $edge_time}]
      }
    }
    if {[llength $found] != 1} {
      error "$name has [llength $found] arrivals of $clock_name $mark, not one"
    }
    dict set latencies $name [lindex $found 0]
  }
  return $latencies
}

proc statistics {values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ 0.0 {*}$values] / $count}]
  list $count [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

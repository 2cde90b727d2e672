# MACRO READ CAPTURE
# The macro lets its read data go undefined after the rising clk1 edge that
# ends an access, and its Liberty has no arc for that, so timing never checks
# the wrapper's read registers against it. We check it as a hold check of our
# own: clk1's early arrival must come no sooner than the register's late
# arrival plus its library hold time and the hold uncertainty, less the
# pessimism of the clock path that the two share. The derates of the SDC are
# in both arrivals.
set read_capture_uncertainty 0.05

# {early late} arrival of the rising clk_core edge at a clock network pin. An
# empty scene is the session's only one.
proc clock_edge_arrival {pin scene} {
  set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
  with_output_to_variable text { report_arrival {*}$options -digits 5 $pin }
  set found {}
  foreach line [split [string trim $text] \n] {
    set line [string trim $line]
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock_seen edge rise_early rise_late fall_early fall_late]} {
      error "unparsed arrival line at [get_full_name $pin]: $line"
    }
    if {$clock_seen ne "clk_core" || $edge ne "^"} continue
    foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
      if {$early eq "---"} continue
      lappend found [list $early $late]
    }
  }
  if {[llength $found] != 1} {
    error "[get_full_name $pin] has [llength $found] arrivals of the rising clk_core edge, not one"
  }
  lindex $found 0
}

# From the clock port to the sink.
proc clock_path_pins {path_end} {
  lreverse [lmap pin [[$path_end target_clk_path] pins] { get_full_name $pin }]
}

# Last pin that two clock paths share.
proc common_clock_pin {first second} {
  set common ""
  foreach a $first b $second {
    if {$a ne $b} break
    set common $a
  }
  if {$common eq ""} {
    error "clock paths share no pin: [lindex $first 0] and [lindex $second 0]"
  }
  return $common
}

# Read registers of each wrapper, by the names that synthesis keeps.
proc read_capture_registers {} {
  set registers {}
  foreach cell [all_registers -cells] {
    if {[regexp {^(.*)\.(dout1\[\d+\])[^.]*$} [get_full_name $cell] -> wrapper]} {
      dict lappend registers $wrapper $cell
    }
  }
  return $registers
}

# For each macro: {margin clk1_early register_late hold crpr register count},
# with the register of the least margin.
proc read_capture_margins {scene} {
  set options [expr {$scene eq "" ? {} : [list -scenes $scene]}]
  set results {}
  set registers [read_capture_registers]
  foreach macro [get_cells -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" *] {
    set wrapper [regsub {\.u_macro$} [get_full_name $macro] ""]
    if {![dict exists $registers $wrapper]} {
      error "$wrapper has no read capture register"
    }
    set clock_pin [get_pins -of_objects $macro -filter "name == clk1"]
    set macro_end [lindex [find_timing_paths -path_delay max {*}$options \
      -to [get_pins -of_objects $macro -filter "name == csb1"] -group_path_count 1 -endpoint_path_count 1] 0]
    set macro_path [clock_path_pins $macro_end]
    if {[lindex $macro_path end] ne [get_full_name $clock_pin]} {
      error "the clock path of $wrapper ends at [lindex $macro_path end], not clk1"
    }
    set macro_early [lindex [clock_edge_arrival $clock_pin $scene] 0]
    set worst {}
    foreach cell [dict get $registers $wrapper] {
      set data_pin [get_pins -of_objects $cell -filter "name == D"]
      set clock_sink [get_pins -of_objects $cell -filter "name == CLK"]
      set hold_end [lindex [find_timing_paths -path_delay min {*}$options -to $data_pin \
        -group_path_count 1 -endpoint_path_count 1] 0]
      if {$hold_end eq ""} {
        error "no hold check at [get_full_name $data_pin]"
      }
      set hold [sta::time_sta_ui [$hold_end margin]]
      set register_late [lindex [clock_edge_arrival $clock_sink $scene] 1]
      set common [common_clock_pin $macro_path [clock_path_pins $hold_end]]
      lassign [clock_edge_arrival [get_pins $common] $scene] common_early common_late
      set crpr [expr {$common_late - $common_early}]
      set margin [expr {$macro_early - $register_late - $hold - $::read_capture_uncertainty + $crpr}]
      if {![llength $worst] || $margin < [lindex $worst 0]} {
        set worst [list $margin $macro_early $register_late $hold $crpr [get_full_name $cell]]
      }
    }
    dict set results $wrapper [linsert $worst end [llength [dict get $registers $wrapper]]]
  }
  return $results
}

set_thread_count $::env(THREADS)

# LIBRARIES
# The fast corner's cells give the largest swing and the sharpest edges.
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_name sky130_sram_2kbyte_1rw1r_32x512_8
set corner_name ff_n40C_1v95

# DESIGN
foreach name {SIGNAL_DESIGN SIGNAL_SPEF} {
  if {![file exists $::env($name)]} {
    error "$name: no file at $::env($name)"
  }
}

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef build/flow/sram/$sram_name.lef
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner_name.lib
read_liberty build/flow/sram/$sram_name.lib
read_db $::env(SIGNAL_DESIGN)
set block [ord::get_db_block]

# TIMING
set ::clock_tree_built 1
read_sdc constraints/cdec_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SIGNAL_SPEF)

# The functional constraints hold scan_en and test_mode by case analysis,
# which leaves their trees without transitions. Both ports switch in test,
# so they are freed here and their nets are timed like the others.
unset_case_analysis [get_ports {scan_en test_mode}]

# EDGES PER PERIOD
set periods [lmap clock [all_clocks] { get_property $clock period }]
set fastest_period [tcl::mathfunc::min {*}$periods]

set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [get_full_name $net] 1
}

# NET TABLE
set scene [sta::cmd_scene]
set channel [open $::env(SIGNAL_TABLE) w]
puts $channel "# signal nets of $::env(SIGNAL_DESIGN) with $::env(SIGNAL_SPEF), Liberty $corner_name"
puts $channel "period_ns $fastest_period"
puts $channel "clock_nets [dict size $clock_nets]"
puts $channel "# net kind capacitance_F slew_ns driver layer:width_um ... cut:cuts ..."

set decoder [odb::dbWireDecoder]
foreach db_net [$block getNets] {
  set type [$db_net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} continue
  set name [$db_net getName]
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "net $name of the database is unknown to the timer"
  }

  # Fastest edge at any pin
  set slews {}
  foreach pin [get_pins -quiet -of_objects $net] {
    foreach side {slew_min_rise slew_min_fall} {
      set slew [get_property $pin $side]
      if {$slew > 0.0} {
        lappend slews $slew
      }
    }
  }
  set slew [expr {[llength $slews] ? [tcl::mathfunc::min {*}$slews] : 0.0}]

  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 1} {
    set driver [get_property [get_cells -of_objects $drivers] ref_name]
  } elseif {[llength [get_ports -quiet -of_objects $net]]} {
    set driver port
  } else {
    set driver none
  }

  if {[dict exists $clock_nets $name]} {
    set kind clock
  } elseif {$slew == 0.0} {
    set kind untimed
  } else {
    set kind data
  }
  set capacitance [sta::Net_capacitance $net $scene max]

  # Narrowest wire and fewest cuts on each layer
  set widths {}
  set cuts {}
  set wire [$db_net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    set layer NULL
    set rule NULL
    while {1} {
      set op [$decoder next]
      if {$op == $::odb::dbWireDecoder_END_DECODE} break
      if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION || $op == $::odb::dbWireDecoder_SHORT} {
        # A new path starts on its own layer, and a RULE after it gives the
        # width of its non-default rule on that layer.
        set layer [$decoder getLayer]
        set rule NULL
      } elseif {$op == $::odb::dbWireDecoder_RULE} {
        set rule [$decoder getRule]
      } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
        set width [expr {$rule ne "NULL" ? [$rule getWidth] : [$layer getWidth]}]
        set layer_name [$layer getName]
        if {![dict exists $widths $layer_name] || $width < [dict get $widths $layer_name]} {
          dict set widths $layer_name $width
        }
      } elseif {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
        # The path goes on from the via on its other layer.
        set via [expr {$op == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        set layer [$decoder getLayer]
        set counts {}
        foreach box [$via getBoxes] {
          set box_layer [$box getTechLayer]
          if {$box_layer ne "NULL" && [$box_layer getType] eq "CUT"} {
            dict incr counts [$box_layer getName]
          }
        }
        dict for {cut_name count} $counts {
          if {![dict exists $cuts $cut_name] || $count < [dict get $cuts $cut_name]} {
            dict set cuts $cut_name $count
          }
        }
      }
    }
  }

  set fields [list $name $kind $capacitance $slew $driver]
  dict for {layer_name width} $widths {
    lappend fields $layer_name:[format %.3f [expr {$width / 1000.0}]]
  }
  dict for {cut_name count} $cuts {
    lappend fields $cut_name:$count
  }
  puts $channel [join $fields " "]
}
close $channel
puts "wrote $::env(SIGNAL_TABLE)"

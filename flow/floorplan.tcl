source flow/setup.tcl

# NETLIST
read_verilog build/flow/synth/cdec.v
link_design cdec
read_sdc constraints/cdec_func.sdc

# SITE AND MACRO SIZES
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set sram_master [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite unithd]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set macro_width [expr {[$sram_master getWidth] / double($dbu)}]
set macro_height [expr {[$sram_master getHeight] / double($dbu)}]

# DIE
# The channels are 80 um wide, because about 600 wires pass the middle row
# of SRAMs in them, and the die then gives the final layout 45%
# utilization. The 20 um margin outside the core carries the wires to the
# macro pins that face the die edge.
set channels [lmap width {80 80 80} { expr {ceil($width / $site_width) * $site_width} }]
set margin_x [expr {44 * $site_width}]
set margin_y [expr {8 * $row_height}]
set core_width [expr {4 * $macro_width + [tcl::mathop::+ {*}$channels]}]
set die_width [expr {$core_width + 2 * $margin_x}]
set core_rows [expr {int(floor(($die_width / 2.0 - 2 * $margin_y) / $row_height))}]
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/make_tracks.tcl

# MACRO GRID
# The south corner slots stay free for the logic that the pins pull to the
# south edge. At R0, port 0 (write only here) has its pins on the south and
# west edges and port 1 (read) its data outputs on the north edge. The read
# data pins may drive only 27.56 fF, too little for a wire around the macro,
# so the north and south rows turn their north edge to the middle row and
# the write pins, which cells drive, face the die edge. The west column
# turns its west edge, with the write address and controls, to the channel
# beside it.
#   slot row column orientation instance
set macro_slots {
  CS0 0 0 R180 u_carrier_store.g_iq_bank?0?.*
  CS1 0 1 MX   u_carrier_store.g_iq_bank?1?.*
  DI0 0 2 MX   u_deinterleaver.g_bank?0?.*
  DI1 0 3 MX   u_deinterleaver.g_bank?1?.*
  CS2 1 0 MY   u_carrier_store.g_iq_bank?2?.*
  CS3 1 1 R0   u_carrier_store.g_csi_bank?0?.*
  DI2 1 2 R0   u_deinterleaver.g_bank?2?.*
  DI3 1 3 R0   u_deinterleaver.g_bank?3?.*
  CS4 2 1 R0   u_carrier_store.g_csi_bank?1?.*
  SV  2 2 R0   u_viterbi.u_survivor.*
}

# The top edge of each macro sits 0.8 um above a multiple of 6.9 um, where
# the SRAM pins meet the routing grid cleanly.
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]
set north_top [expr {floor(($core_top - 0.8) / 6.9) * 6.9 + 0.8}]
set south_top [expr {ceil(($core_bottom + $macro_height - 0.8) / 6.9) * 6.9 + 0.8}]
set middle_top [expr {round((($north_top + $south_top) / 2.0 - 0.8) / 6.9) * 6.9 + 0.8}]
set row_tops [list $north_top $middle_top $south_top]

set srams [lmap inst [$block getInsts] {
  if {[$inst getMaster] ne $sram_master} continue
  set inst
}]
set placed {}
foreach {slot row column orientation pattern} $macro_slots {
  set matches [lmap inst $srams {
    if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
    set inst
  }]
  if {[llength $matches] != 1} {
    error "slot $slot: [llength $matches] SRAM instances match $pattern"
  }
  set inst [lindex $matches 0]
  set x [expr {$margin_x + $column * $macro_width + [tcl::mathop::+ 0 {*}[lrange $channels 0 $column-1]]}]
  set y [expr {[lindex $row_tops $row] - $macro_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend placed $inst
  puts "macro $slot [$inst getName] at [format {%.3f %.3f} $x $y] $orientation"
}
if {[llength $placed] != [llength $srams]} {
  error "[llength $srams] SRAM instances but [llength $placed] slots"
}

# PINS
proc expand_ports {names} {
  set ports {}
  foreach name $names {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> base high low]} {
      for {set bit $high} {$bit >= $low} {incr bit -1} {
        lappend ports "$base\[$bit\]"
      }
    } else {
      lappend ports $name
    }
  }
  return $ports
}

proc place_pin_row {ports center pitch} {
  set start [expr {$center - ([llength $ports] - 1) * $pitch / 2.0}]
  foreach port $ports {
    set x [expr {0.23 + round(($start - 0.23) / 0.46) * 0.46}]
    place_pin -pin_name $port -layer met2 -location [list $x 0] -pin_size {0.28 1.0} -force_to_die_boundary
    set start [expr {$start + $pitch}]
  }
}

set lane_ports [expand_ports {clk_fa rst_fa_n fa_d[11:0] fa_sym clk_fb rst_fb_n fb_d[11:0] fb_sym}]
set core_ports [expand_ports {clk_core rst_core_n}]
set east_ports [expand_ports {
  os_valid os_ready os_data[31:0] os_subch[5:0] os_fic os_last os_err
  clk_cfg rst_cfg_n
  axi_awaddr[11:0] axi_awvalid axi_awready
  axi_wdata[31:0] axi_wstrb[3:0] axi_wvalid axi_wready
  axi_bresp[1:0] axi_bvalid axi_bready
  axi_araddr[11:0] axi_arvalid axi_arready
  axi_rdata[31:0] axi_rresp[1:0] axi_rvalid axi_rready
  clk_scan test_mode scan_en scan_in[7:0] scan_out[7:0]
}]

set west_slot_center [expr {$margin_x + $macro_width / 2.0}]
set central_channel_center [expr {$margin_x + 2 * $macro_width + [lindex $channels 0] + [lindex $channels 1] / 2.0}]
set east_slot_center [expr {$margin_x + 3.5 * $macro_width + [tcl::mathop::+ {*}$channels]}]
place_pin_row $lane_ports $west_slot_center 9.2
place_pin_row $core_ports $central_channel_center 9.2
place_pin_row $east_ports $east_slot_center 3.68

set all_ports [concat $lane_ports $core_ports $east_ports]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $all_ports} {
    error "port [$bterm getName] is missing from the pin order"
  }
}

# ROWS AND TAPS
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 10 -halo_width_y 10

# SCAN FLOPS
source flow/scan.tcl

# POWER GRID
source flow/pdn.tcl

# RESULTS
check_design_rules floorplan
write_db build/flow/floorplan/cdec.odb
write_def build/flow/floorplan/cdec.def

# SCAN FLOP SWAP
# Each scan data pin reads its own flop's output until the chains are
# stitched after placement.
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df\w+)_(\d+)$} $master_name -> kind drive]} continue

  set scan_master NULL
  for {set size $drive} {$size >= 1} {incr size -1} {
    set scan_master [$db findMaster "sky130_fd_sc_hd__s${kind}_$size"]
    if {$scan_master ne "NULL"} break
  }
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name ([$inst getName])"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set output_net [dict get $connections Q]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  [$scan_inst findITerm SCD] connect $output_net
  incr swapped
}
puts "scan: $swapped flip-flops swapped"

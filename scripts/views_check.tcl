set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set sram_lib $::env(SRAM_KIT_LIB)

# FILES
set files [list $cell_lib $sram_lib $views/cdec.v $views/cdec_$corner.spef $views/cdec_$mode.sdc]
foreach file $files {
  if {![file readable $file]} {
    puts "missing file: $file"
    exit 1
  }
}

# TIMING
# Any command error ends the run with a failure, never with figures.
if {[catch {
  read_liberty $cell_lib
  read_liberty $sram_lib
  read_verilog $views/cdec.v
  link_design cdec
  read_spef $views/cdec_$corner.spef
  read_sdc -echo $views/cdec_$mode.sdc
  report_checks -path_delay max -format end -group_path_count 1
  report_checks -path_delay min -format end -group_path_count 1
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
} message]} {
  puts "error: $message"
  exit 1
}
puts [format "VIEWS %-5s %-12s setup %+.3f ns  hold %+.3f ns" $mode $corner $setup $hold]

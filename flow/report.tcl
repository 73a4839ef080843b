read_db $::env(BUILD_DIR)/7_dplace.odb
source flow/load.tcl
source $::env(SET_RC_TCL)
read_sdc $::env(FUNC_SDC)
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

set corner $::env(FLOW_CORNER)
set report $::env(BUILD_DIR)/reports/timing_$corner.txt
puts "placed timing at $corner, ideal clocks, placement parasitics"

# setup is judged at SS, hold at SS and FF
if {$corner eq "SS"} {
  report_worst_slack -max -digits 1 > $report
  report_tns -max -digits 1 >> $report
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
} else {
  report_worst_slack -min -digits 1 > $report
}
report_tns -min -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

if {$corner eq "SS"} {
  report_design_area
  sta::redirect_file_begin $::env(BUILD_DIR)/reports/cell_usage.txt
  report_cell_usage -verbose
  sta::redirect_file_end

  # boxes for the placement picture
  set block [ord::get_db_block]
  set handle [open $::env(BUILD_DIR)/reports/placement_boxes.txt w]
  puts $handle "die [[$block getDieArea] xMax] [[$block getDieArea] yMax]"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[string match TAPCELL* [$master getName]]} {
      set kind tap
    } else {
      set kind cell
    }
    set box [$inst getBBox]
    puts $handle "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  close $handle
}

read_db $::env(BUILD_DIR)/3_pdn.odb
source flow/load.tcl
source $::env(SET_RC_TCL)

# constraints
# scan_en stays free in the flow so that its tree and the shift paths
# are repaired, while sign-off holds it by case analysis
set ::flow_scan_free 1
read_sdc $::env(FUNC_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7

# constraint checks
# an unconstrained endpoint or a loop stops the flow here, ahead of
# any placement work
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set problems [string trim [sta::redirect_string_end]]
if {$problems ne ""} {
  puts $problems
  error "check_setup found problems in $::env(FUNC_SDC)"
}

# netlist clean-up
remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

write_db $::env(BUILD_DIR)/4_gplace.odb

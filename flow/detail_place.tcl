read_db $::env(BUILD_DIR)/6_scan.odb
source flow/load.tcl
source $::env(SET_RC_TCL)

# constraints
# scan_en stays free in the flow so that its tree and the shift paths
# are repaired, while sign-off holds it by case analysis
set ::flow_scan_free 1
read_sdc $::env(FUNC_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7

# repair
# the clones, scan flops and port buffers went in at their ideal spots,
# so the design is legalized before its wires are estimated
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 4
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

write_db $::env(BUILD_DIR)/7_dplace.odb

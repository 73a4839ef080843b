# Run A3: what the threshold-voltage ECO (flow/eco_vt.tcl) can win back on
# a global-route database, on the global route's own parasitic estimate.
# It is not part of the flow. Run from a checkout with a build folder:
#   A3_DB=build/varde_dpc/9_grt.odb BUILD_DIR=/path/to/scratch \
#     ECO_VT_...=... (as flow/backend.mk exports them) \
#     openroad -no_init -threads 8 -exit runs/A3_probe.tcl
# It loads the database with the SS, TT and FF libraries, routes it again
# globally as the stage's last round does, estimates the wires from that
# route, reads the functional SDC, and then runs the ECO stage's own
# procedures and passes, taken from flow/eco_vt.tcl as they stand there
# (from its margins to its last report), so that it writes BUILD_DIR/11_vt.odb
# and BUILD_DIR/reports/eco_vt_swaps.txt.
read_db $::env(A3_DB)
define_corners SS TT FF
foreach corner {SS TT FF} {
  foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
}
source $::env(SET_RC_TCL)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUSTMENT_M2)
global_route -congestion_iterations 50
estimate_parasitics -global_routing
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

set channel [open flow/eco_vt.tcl]
set text [read $channel]
close $channel
set first [string first {set setup_margin $::env(} $text]
set last [string first {write_db $::env(BUILD_DIR)/11_vt.odb} $text]
if {$first < 0 || $last < 0} {
  error "A3: flow/eco_vt.tcl no longer has the lines that this probe cuts at"
}
uplevel #0 [string range $text $first [expr {$last - 1}]]
write_db $::env(BUILD_DIR)/11_vt.odb

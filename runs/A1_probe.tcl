# Run A1: global route of a scan-order database (8_scan_order.odb) with M2
# held back by A1_M2 and M3 to M7 by 0.25, as flow/global_route.tcl sets
# them; FastRoute only, without the stage's padding, repair or timing.
# Run from a checkout with a build folder:
#   A1_DB=build/varde_dpc/8_scan_order.odb A1_M2=0.5 \
#     openroad -no_init -threads 1 -exit runs/A1_probe.tcl
# It prints the router's congestion report (GRT-0096), vias and wire length.
read_db $::env(A1_DB)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 $::env(A1_M2)
global_route -congestion_iterations 50 -verbose

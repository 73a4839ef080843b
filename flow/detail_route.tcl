read_db $::env(BUILD_DIR)/9_grt.odb

# filler
# the filler and decap cells go in ahead of the router, because decaps
# carry M1 shapes of their own that a finished route may crowd
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

# route
set reports $::env(BUILD_DIR)/reports
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $reports/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

write_db $::env(BUILD_DIR)/10_route.odb

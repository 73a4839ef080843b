read_db $::env(BUILD_DIR)/9_grt.odb

# filler
# the filler and decap cells go in ahead of the router, because decaps
# carry M1 shapes of their own that a finished route may crowd. The
# placer wants fill of every threshold voltage that the rows hold.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# route
set_routing_layers -signal M2-M7 -clock M4-M7
set reports $::env(BUILD_DIR)/reports
# the router writes its markers after every iteration, so that a run
# can be read while it goes on
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

write_db $::env(BUILD_DIR)/10_route.odb

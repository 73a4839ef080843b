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
# The router's last connectivity check stopped runs D2 and D5 with
# DRT-0206 on a few nets at integrator bank 3's pins ("1 pin not
# visited"). The router writes its wires into the database before it
# raises that error, so the stage keeps the database and names the open
# nets; they stand as routing and LVS misses until they are mended.
if {[catch {detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1} message]} {
  if {![string match *DRT-0206* $message]} {
    error $message
  }
  puts "route: detailed_route stopped with $message; its open nets are listed above"
}

write_db $::env(BUILD_DIR)/10_route.odb

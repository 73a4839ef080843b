# Run E10: the detailed router's own checker on a routed database, with no
# routing. It is not part of the flow. Run from a checkout:
#   E10_DB=build/varde_dpc/10_route.odb E10_REPORT=/path/to/markers.rpt \
#     openroad -no_init -threads 14 -exit runs/E10_check.tcl
# The report has the router's marker format (as reports/route_drc.rpt),
# which runs/D12_markers.py and runs/D13_marker_bins.py read.
read_db $::env(E10_DB)
set_routing_layers -signal M2-M7 -clock M4-M7
set start [clock seconds]
drt::check_drc -output_file $::env(E10_REPORT)
puts "check_drc took [expr {[clock seconds] - $start}] s"

read_db $::env(BUILD_DIR)/10_route.odb

# the sign-off times TT too, so its hold misses are repaired here as well
define_corners SS TT FF
foreach corner {SS TT FF} {
  foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
}
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
# the clock tree buffers keep the padding that cts.tcl gave them
set_placement_padding -masters {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -left 8 -right 8
set_routing_layers -signal M2-M7 -clock M4-M7

# the fill goes before the parasitics are read, because removing cells
# afterwards leaves the estimator out of step (EST-0104), and it is
# placed again after legalization
remove_fillers

# parasitics
# ASAP7 has one set of extraction rules, so every corner reads the same
# wires and differ in their cells. The placement estimate is loaded
# first only so that the nets that the repair changes are estimated
# again; every other net keeps its extracted figures.
set reports $::env(BUILD_DIR)/reports
estimate_parasitics -placement
foreach corner {SS TT FF} {
  read_spef -corner $corner $::env(BUILD_DIR)/10_route.spef
}

# constraints
# The SDC is read after the SPEF, as the sign-off reads it, because its
# port budgets take their reference register at read time. Read before
# the parasitics, it took one 20 ps later than the mean of route D9's
# extracted clock arrivals, which cost the mom_ready paths 20 ps (run T1).
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# cells before the repair
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# repair
# slew first: route D6 left 681 pins over the 320 ps limit at SS, all
# of them on nets whose routed wires were longer than the estimate
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -max_passes 4
# hold buffers
# DONT_USE_CELLS keeps the HB delay cells out through its *xp* pattern.
# They are freed for hold repair alone, in RVT, because one of them does the work
# of three or four BUFx2 on a short path.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 5 -setup_margin 5
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]

# legalization
# only new and resized cells may move: every cell that kept its master
# and place is locked around detailed_placement, so that the router
# keeps as many wires as it can
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [$inst getPlacementStatus] eq "PLACED"
      && [[$inst getMaster] getName] eq [lindex $before($name) 0]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# touched nets
# every net on a new, resized or moved cell loses its wires, so that the
# router lays it again from the new guides
array set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      set touched([$net getName]) $net
    }
  }
}
set destroyed 0
foreach name [array names touched] {
  set wire [$touched($name) getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [array size touched] nets touched, $destroyed wires removed"

# guides
# The incremental global router (global_route -start_incremental and
# -end_incremental) on D6's database ran its maze router for over
# 40 minutes on one thread without ending. A plain global_route on the
# routed database routes only the nets without wires, with the wires of
# the others as blockages: on D6 it routed the 1,585 new and stripped
# nets in 22 s.
set_global_routing_layer_adjustment M2-M7 $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUSTMENT_M2)
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion_eco.rpt -verbose

# route
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
# the router runs in a session of its own (eco_route.tcl), so that a
# pin without an access point can be met by stripping its net and
# starting the router again
write_db $::env(BUILD_DIR)/11_eco_placed.odb
puts "eco: after the repair, on the extracted and estimated wires"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

read_db $::env(BUILD_DIR)/8_scan_order.odb

define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
}
source $::env(SET_RC_TCL)
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_dont_use $::env(DONT_USE_CELLS)
# the clock tree buffers keep the padding that cts.tcl gave them
set_placement_padding -masters {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -left 8 -right 8

# read multiplexer padding
# each bit of the butterfly's two line store read ports is a 64-input
# AND-OR tree of about 43 cells, and the two trees of one bit share their
# inputs, so they gather on one spot. The repair buffers of this stage
# packed bit 2's pair under an M5 strap pair in run R8, and route D9
# left all of its 97 markers there. The trees' cells keep
# READ_MUX_PADDING free sites on each side from here on, which every
# legalization of the stage honours.
if {$::env(READ_MUX_PADDING) > 0} {
  set block [ord::get_db_block]
  set read_mux {}
  foreach net [$block getNets] {
    if {![regexp {^u_integrator\.g_unit\\\[\d+\\\]\.u_butterfly\.(upper|lower)_data\\\[\d+\\\]$} [$net getName]]} {
      continue
    }
    set frontier [list $net]
    while {[llength $frontier]} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isOutputSignal] || [$master isSequential] || [regexp {^(BUF|INV|HB)} [$master getName]]} {
          continue
        }
        lappend read_mux [$inst getName]
        # a tree's own nets have one load; the select and data nets that
        # feed it have more
        foreach input [$inst getITerms] {
          set above [$input getNet]
          if {[$input isInputSignal] && $above ne "NULL" && [llength [$above getITerms]] == 2} {
            lappend frontier $above
          }
        }
      }
    }
  }
  if {![llength $read_mux]} {
    error "no cells found in the line store read multiplexers"
  }
  set padding $::env(READ_MUX_PADDING)
  set_placement_padding -instances [get_cells $read_mux] -left $padding -right $padding
  puts "read multiplexers: [llength $read_mux] cells padded by $padding sites"
  detailed_placement
}

# layers
# M1 carries the rails and the cell pins and is reached by vias only,
# and M8 and M9 carry the supply straps
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUSTMENT_M2)

# route
set reports $::env(BUILD_DIR)/reports
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

# timing
# worst slack and failing endpoints of each corner
proc report_corners {label} {
  set reports $::env(BUILD_DIR)/reports
  foreach scene {SS FF} {
    foreach delay {max min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $delay]]
      set listing $reports/grt_${label}_${scene}_$delay.txt
      report_checks -path_delay $delay -scenes $scene -slack_max 0 -group_path_count 100000 \
        -endpoint_path_count 1 -format end > $listing
      set stream [open $listing]
      set count [regexp -all -line {VIOLATED} [read $stream]]
      close $stream
      puts [format "corner %s %s %s: worst %.1f ps, %d endpoints" $label $scene $delay $worst $count]
    }
  }
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_corners routed

# repair
# each round is routed again before the next one reads its wires,
# because a repaired net's estimate can miss its route by 100 ps or
# more. The whole design is rerouted (about 30 s) because the
# incremental router gave up with congestion (GRT-0116) after setup
# repair where a full route had no overflow.
proc reroute_touched {report} {
  detailed_placement
  global_route -congestion_iterations 50 -congestion_report_file $report
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# slew
# the routed wires give the pins that miss the 320 ps limit 16% more
# slew than this estimate at the median and 40% more at the 99th
# percentile (run V0), so the repair aims 25% below the limit, here
# and again after the last timing round
repair_design -slew_margin 25 -cap_margin 20
reroute_touched $reports/congestion_design.rpt

repair_timing -setup -repair_tns 100 -max_passes 6
reroute_touched $reports/congestion_setup.rpt

# hold buffers
# DONT_USE_CELLS keeps the HB delay cells out through its *xp* pattern.
# They are freed for hold repair alone, in RVT, because one of them does the work
# of three or four BUFx2 on a short path.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
# hold buffers may not take setup slack below the setup margin
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN_PS) -setup_margin $::env(ROUTE_SETUP_MARGIN_PS)
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
reroute_touched $reports/congestion_hold.rpt

repair_timing -setup -repair_tns 100 -max_passes 4
reroute_touched $reports/congestion_final.rpt

repair_design -slew_margin 25 -cap_margin 20
reroute_touched $reports/congestion_slew.rpt

# reports
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/grt_setup.txt
report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 > $reports/grt_hold.txt
report_corners repaired
report_clock_skew -digits 1
report_design_area

# supplies of the tree, repair and hold cells
global_connect

write_db $::env(BUILD_DIR)/9_grt_ungated.odb

# gate
# detailed routing takes most of the run, so it is not started on a
# design that misses setup at SS by more than the floor
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst < $::env(ROUTE_SETUP_FLOOR_PS)} {
  error "setup slack [format %.1f $worst] ps after global route is below $::env(ROUTE_SETUP_FLOOR_PS) ps"
}

write_db $::env(BUILD_DIR)/9_grt.odb

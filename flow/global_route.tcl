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

# layers
# M1 carries the rails and the cell pins and is reached by vias only,
# and M8 and M9 carry the supply straps
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUSTMENT_M2)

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

# strap pair windows
# the placer sees free rows under an M5 strap pair, but the pair's V2 to
# V4 stacks to every rail take most of M3 and M4 there, and route D9 left
# all of its markers where bit 2's read multiplexers sat on the pair at
# x 132 um. Windows along each pair (ROUTE_STRAP_MARGIN um each side,
# 2.16 um tall) whose signal pins pass ROUTE_STRAP_PIN_DENSITY per um2
# are found again before every legalization of the stage, and their
# combinational cells keep ROUTE_STRAP_PADDING free sites on each side.
proc strap_pairs {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set edges {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5" && [$wire getDY] > 10 * $dbu} {
          lappend edges [list [$wire xMin] [$wire xMax]]
        }
      }
    }
  }
  set pairs {}
  foreach edge [lsort -unique -integer -index 0 $edges] {
    lassign $edge low high
    if {[llength $pairs] && $low - [lindex $pairs end 1] < $dbu / 2} {
      lset pairs end 1 $high
    } else {
      lappend pairs [list $low $high]
    }
  }
  return $pairs
}

proc pad_strap_windows {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($::env(ROUTE_STRAP_MARGIN) * $dbu)}]
  set step [expr {round(0.54 * $dbu)}]
  set ylow [[$block getCoreArea] yMin]
  set lefts [lmap pair $::strap_pairs {expr {[lindex $pair 0] - $margin}}]

  # signal pins and movable cells by pair and step of 0.54 um
  array set pins {}
  array set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set index [lsearch -sorted -integer -bisect $lefts $x]
    if {$index < 0 || $x >= [lindex $::strap_pairs $index 1] + $margin} {
      continue
    }
    set key $index,[expr {(([$box yMin] + [$box yMax]) / 2 - $ylow) / $step}]
    set movable [expr {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isSequential]}]
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      incr count
      if {[$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
        set movable 0
      }
    }
    incr pins($key) $count
    if {$movable} {
      lappend cells($key) [$inst getName]
    }
  }

  set height [expr {4.0 * $step / $dbu}]
  set padded {}
  foreach key [array names pins] {
    lassign [split $key ,] index bucket
    lassign [lindex $::strap_pairs $index] low high
    set sum 0
    for {set k 0} {$k < 4} {incr k} {
      incr sum [expr {[info exists pins($index,[expr {$bucket + $k}])] ? $pins($index,[expr {$bucket + $k}]) : 0}]
    }
    set density [expr {$sum / ($height * ($high - $low + 2 * $margin) / $dbu)}]
    if {$density <= $::env(ROUTE_STRAP_PIN_DENSITY)} {
      continue
    }
    for {set k 0} {$k < 4} {incr k} {
      if {[info exists cells($index,[expr {$bucket + $k}])]} {
        lappend padded {*}$cells($index,[expr {$bucket + $k}])
      }
      if {![info exists ::strap_adjusted($index,[expr {$bucket + $k}])]} {
        set ::strap_adjusted($index,[expr {$bucket + $k}]) 1
        lappend fresh($index) [expr {$bucket + $k}]
      }
    }
    if {![info exists ::strap_windows($key)]} {
      set ::strap_windows($key) 1
      puts [format "strap window: x %.2f, y %.2f, %.1f pins per um2" \
        [expr {double($low) / $dbu}] [expr {double($ylow + $bucket * $step) / $dbu}] $density]
    }
  }
  set padded [lsort -unique $padded]
  if {[llength $padded] && $::env(ROUTE_STRAP_PADDING) > 0} {
    set padding $::env(ROUTE_STRAP_PADDING)
    set_placement_padding -instances [get_cells $padded] -left $padding -right $padding
    puts "strap windows: [llength $padded] cells padded"
  }

  # capacity of the new windows, one region for each run of steps
  if {$::env(ROUTE_STRAP_ADJUSTMENT) == 0} {
    return
  }
  foreach index [array names fresh] {
    lassign [lindex $::strap_pairs $index] low high
    set runs {}
    foreach bucket [lsort -integer -unique $fresh($index)] {
      if {[llength $runs] && [lindex $runs end 1] == $bucket} {
        lset runs end 1 [expr {$bucket + 1}]
      } else {
        lappend runs [list $bucket [expr {$bucket + 1}]]
      }
    }
    foreach run $runs {
      set region [list [expr {double($low - $margin) / $dbu}] [expr {double($ylow + [lindex $run 0] * $step) / $dbu}] \
        [expr {double($high + $margin) / $dbu}] [expr {double($ylow + [lindex $run 1] * $step) / $dbu}]]
      foreach layer $::env(ROUTE_STRAP_LAYERS) {
        set_global_routing_region_adjustment $region -layer $layer -adjustment $::env(ROUTE_STRAP_ADJUSTMENT)
      }
      puts [format "strap region: %.2f %.2f %.2f %.2f" {*}$region]
    }
  }
}

set strap_windows_on [expr {$::env(ROUTE_STRAP_PADDING) > 0 || $::env(ROUTE_STRAP_ADJUSTMENT) > 0}]
if {$strap_windows_on} {
  set ::strap_pairs [strap_pairs]
  if {![llength $::strap_pairs]} {
    error "no M5 strap pairs found"
  }
  pad_strap_windows
}
if {$::env(ROUTE_STRAP_PADDING) > 0} {
  detailed_placement
  if {$::env(ROUTE_MIRRORING)} {
    optimize_mirroring
  }
}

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
  if {$::env(ROUTE_STRAP_PADDING) > 0 || $::env(ROUTE_STRAP_ADJUSTMENT) > 0} {
    pad_strap_windows
  }
  detailed_placement
  if {$::env(ROUTE_MIRRORING)} {
    optimize_mirroring
  }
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

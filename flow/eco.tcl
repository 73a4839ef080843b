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
# of them on nets whose routed wires were longer than the estimate. The
# margins are percentages of the limits.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)

# clock leaves
# a register clock pin whose slew passes ECO_CLOCK_SLEW_PS at its worst
# corner sits on a leaf net whose wire reaches far: in run Q10 two
# weight registers of mask fetch lane 8 hung on a leaf of the pixel gate
# 44 um from its other 13 registers (89.5 ps at TT), and four line store
# registers 20 um below their leaf buffer (64.3 ps). The loads of such a
# net are parted in two groups by place (two-means), and the group with
# the worst pin gets a buffer of its own at its centre, driven from the
# leaf net, so that the long wire ends at one buffer input.
proc place_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}
proc two_means {points seed_a seed_b} {
  set centre_a $seed_a
  set centre_b $seed_b
  set group_a {}
  for {set round 0} {$round < 20} {incr round} {
    set group_a {}
    set group_b {}
    foreach {index point} $points {
      lassign $point x y
      set distance_a [expr {abs($x - [lindex $centre_a 0]) + abs($y - [lindex $centre_a 1])}]
      set distance_b [expr {abs($x - [lindex $centre_b 0]) + abs($y - [lindex $centre_b 1])}]
      if {$distance_a <= $distance_b} {
        lappend group_a $index
      } else {
        lappend group_b $index
      }
    }
    foreach group {group_a group_b} centre {centre_a centre_b} {
      set members [set $group]
      if {![llength $members]} {
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach index $members {
        lassign [dict get $points $index] x y
        incr sum_x $x
        incr sum_y $y
      }
      set $centre [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    }
  }
  return [list $group_a $centre_a]
}
set clock_slew_limit $::env(ECO_CLOCK_SLEW_PS)
set clock_buffer_master [[ord::get_db] findMaster $::env(ECO_CLOCK_BUFFER)]
set leaf_nets {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin is_register_clock] && [get_property $pin slew_max] > $clock_slew_limit} {
    lappend leaf_nets [get_full_name [get_nets -of_objects $pin]]
  }
}
set split_count 0
foreach name [lsort -unique $leaf_nets] {
  set net [sta::sta_to_db_net [get_nets $name]]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] < 2} {
    puts "eco: clock net $name has no driver or one load, and is left as it is"
    continue
  }
  set points {}
  set worst ""
  set nearest ""
  lassign [place_of $driver] driver_x driver_y
  foreach iterm $loads {
    set place [place_of $iterm]
    dict set points $iterm $place
    set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    if {$worst eq "" || $slew > [lindex $worst 1]} {
      set worst [list $iterm $slew]
    }
    set distance [expr {abs([lindex $place 0] - $driver_x) + abs([lindex $place 1] - $driver_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list $iterm $distance]
    }
  }
  set worst_iterm [lindex $worst 0]
  set nearest_iterm [lindex $nearest 0]
  if {$worst_iterm eq $nearest_iterm} {
    puts "eco: clock net $name has its worst pin nearest its driver, and is left as it is"
    continue
  }
  lassign [two_means $points [dict get $points $worst_iterm] [dict get $points $nearest_iterm]] far centre
  if {[llength $far] == [llength $loads]} {
    puts "eco: clock net $name parts into one group, and is left as it is"
    continue
  }
  incr split_count
  set buffer [odb::dbInst_create $block $clock_buffer_master eco_clkbuf_$split_count]
  set branch [odb::dbNet_create $block eco_clknet_$split_count]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  foreach iterm $far {
    $iterm connect $branch
  }
  $buffer setLocation [expr {[lindex $centre 0] - [$clock_buffer_master getWidth] / 2}] \
    [expr {[lindex $centre 1] - [$clock_buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "eco: clock net %s, worst pin %.1f ps: %d of its %d registers hang on eco_clkbuf_%d at (%.2f, %.2f) um" \
    $name [lindex $worst 1] [llength $far] [llength $loads] $split_count \
    [expr {[lindex $centre 0] / 1000.0}] [expr {[lindex $centre 1] / 1000.0}]]
}
puts "eco: $split_count clock leaves parted"

# setup and hold by buffers and sizing, off by default (ECO_REPAIR_TIMING):
# the threshold-voltage ECO after this stage mends them without new cells
if {$::env(ECO_REPAIR_TIMING)} {
  repair_timing -setup -repair_tns 100 -max_passes 4
  # hold buffers
  # DONT_USE_CELLS keeps the HB delay cells out through its *xp* pattern.
  # They are freed for hold repair alone, in RVT, because one of them does the work
  # of three or four BUFx2 on a short path.
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
  repair_timing -hold -hold_margin 5 -setup_margin 5
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
}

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

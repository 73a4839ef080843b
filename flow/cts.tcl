read_db $::env(BUILD_DIR)/7_dplace.odb

# corners
# setup is repaired at SS and hold at SS and FF in this one session,
# which is safe here because the design has no generated clock
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
}
source $::env(SET_RC_TCL)
# the platform's clock wire estimate (51 ohm/um) is an M1 figure, and
# the tree is routed on M4 and above
set_wire_rc -clock -layer M5

set ::flow_scan_free 1
read_sdc $::env(FUNC_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# sram clock pins
# the tree builder would give the nine macros a tree of their own, so
# their clock pins are taken off before the tree and hung on the
# register tree afterwards
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks $iterm
    $iterm disconnect
  }
}

# tree
# the tree builder takes the 178 clock gates of core_clk for macros and
# by default clusters them within twice the tallest macro (168 um). That
# spread the gated branches over 170 ps, and clusters of 25 um halve it.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L} \
  -sink_clustering_enable -macro_clustering_size 4 -macro_clustering_max_diameter 25 \
  -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1

# leaf spread
set ::split_slew_ps 50
set ::split_span_um 30
set ::split_dry_run 0
source [file join [file dirname [info script]] clock_split.tcl]
estimate_parasitics -placement
report_clock_skew -digits 1

proc rise_arrival {pin corner} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise min]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq $corner} {
      set time [$path arrival]
      if {$found eq "" || $time < $found} {
        set found $time
      }
    }
  }
  $paths finish
  if {$found eq ""} {
    error "no clock arrival at $pin in corner $corner"
  }
  return [sta::time_sta_ui $found]
}

# ungated tree nets
# the macros take an ungated branch only, found by walking buffers from
# the clock pin and stopping at every clock gate
set branches {}
set frontier [list [$block findNet core_clk]]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  lappend branches $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend frontier [$output getNet]
      }
    }
  }
}

# branch balance
# the tree builder still leaves the branches of core_clk up to 85 ps
# apart at SS. Each clock gate and each ungated leaf buffer is a group,
# and a group whose registers arrive more than 10 ps before the 75th
# percentile of the group means gets one more buffer ahead of it in each
# round. The target is fixed before the first round, so it cannot creep.
proc sample_registers {net} {
  set samples {}
  set frontier [list $net]
  while {[llength $frontier] && [llength $samples] < 16} {
    set below [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach sink [$below getITerms] {
      set master [[$sink getInst] getMaster]
      if {[[$sink getMTerm] getSigType] eq "CLOCK" && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend samples "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
      } elseif {[$sink isInputSignal] && [string match BUF* [$master getName]]} {
        lappend frontier [[[$sink getInst] findITerm Y] getNet]
      }
    }
  }
  return [lrange $samples 0 15]
}

proc group_mean {samples} {
  set total 0.0
  foreach pin $samples {
    set total [expr {$total + [rise_arrival $pin SS]}]
  }
  return [expr {$total / [llength $samples]}]
}

set groups {}
foreach net $branches {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match ICG* $master]} {
      set samples [sample_registers [[$inst findITerm GCLK] getNet]]
    } elseif {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      set direct 0
      foreach sink [$output getITerms] {
        if {[[$sink getMTerm] getSigType] eq "CLOCK" && ![string match ICG* [[[$sink getInst] getMaster] getName]]} {
          incr direct
        }
      }
      if {!$direct} {
        continue
      }
      set samples [sample_registers $output]
    } else {
      continue
    }
    if {[llength $samples]} {
      lappend groups [list $iterm $samples]
    }
  }
}
set means [lsort -real [lmap group $groups {group_mean [lindex $group 1]}]]
set target [lindex $means [expr {int(0.75 * [llength $means])}]]
puts "[llength $groups] groups, means [format %.1f [lindex $means 0]] to [format %.1f [lindex $means end]] ps at SS, target [format %.1f $target] ps"

set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delay_count 0
for {set round 0} {$round < 5} {incr round} {
  set moved 0
  foreach group $groups {
    lassign $group clock_pin samples
    if {[group_mean $samples] >= $target - 10} {
      continue
    }
    set label balance_$delay_count
    set buffer [odb::dbInst_create $block $delay_master $label]
    set stage [odb::dbNet_create $block ${label}_clk]
    $stage setSigType CLOCK
    [$buffer findITerm A] connect [$clock_pin getNet]
    [$buffer findITerm Y] connect $stage
    $clock_pin connect $stage
    lassign [$clock_pin getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr delay_count
    incr moved
  }
  puts "balance round $round: $moved buffers"
  if {!$moved} {
    break
  }
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
}
set means [lsort -real [lmap group $groups {group_mean [lindex $group 1]}]]
puts "after balance, group means [format %.1f [lindex $means 0]] to [format %.1f [lindex $means end]] ps at SS"

# hang points
# each macro gets its own buffer on the nearest branch that arrives at
# least 80 ps before the registers' mean at FF. The advance left at the
# macro covers the 50 ps hold of its inputs without delay cells.
report_worst_slack -min -digits 1
set mean_ff [mean_clock_arrival core_clk FF]
set latest [expr {$mean_ff - 80}]
set early_branches {}
foreach net $branches {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[rise_arrival $driver FF] <= $latest} {
        lappend early_branches $net
      }
    }
  }
}
puts "register mean at FF [format %.1f $mean_ff] ps, [llength $early_branches] of [llength $branches] branches before [format %.1f $latest] ps"
if {![llength $early_branches]} {
  error "no ungated branch of core_clk arrives early enough for the macros"
}

set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set sram_buffers {}
foreach iterm $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  foreach net $early_branches {
    foreach other [$net getITerms] {
      lassign [$other getAvgXY] found other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $net]
      }
    }
  }
  set label [string map {. _ [ _ ] _ \\ {}} [[$iterm getInst] getName]]
  set buffer [odb::dbInst_create $block $buffer_master ${label}_clkbuf]
  set branch [odb::dbNet_create $block ${label}_clk]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect [lindex $nearest 1]
  [$buffer findITerm Y] connect $branch
  $iterm connect $branch
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend sram_buffers [list $iterm $buffer]
}

estimate_parasitics -placement
report_worst_slack -min -digits 1

# advance
# a macro that still arrives less than 55 ps before the registers' mean
# at FF is moved up its branch by one buffer level in each round
for {set round 0} {$round < 4} {incr round} {
  set moved 0
  set mean_ff [mean_clock_arrival core_clk FF]
  foreach pair $sram_buffers {
    lassign $pair iterm buffer
    if {$mean_ff - [rise_arrival [[$iterm getInst] getName]/clk FF] >= 55} {
      continue
    }
    set branch [[$buffer findITerm A] getNet]
    foreach driver [$branch getITerms] {
      if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        [$buffer findITerm A] connect [[[$driver getInst] findITerm A] getNet]
        incr moved
      }
    }
  }
  if {!$moved} {
    break
  }
  estimate_parasitics -placement
  report_worst_slack -min -digits 1
}

# tree buffer spacing
# the line store's 64 clock gates stand together, and the tree builder
# gives each its own two levels of BUFx8 and BUFx12f: in run D2 about
# 90 of them shared a 14 um square with the gates' registers, and that
# square held most of the detailed router's markers outside the tile
# channels. Eight sites (0.43 um) of padding on each side of the tree's
# buffers leave the router room at their pins; global_route.tcl sets it
# again before its own legalization.
set_placement_padding -masters {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -left 8 -right 8

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

puts "sram clock advance against the register mean"
foreach corner {SS FF} {
  set mean [mean_clock_arrival core_clk $corner]
  foreach iterm $sram_clocks {
    set name [[$iterm getInst] getName]
    puts [format "  %s %s %.1f ps" $corner $name [expr {$mean - [rise_arrival $name/clk $corner]}]]
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair
# a small hold margin covers part of the step from placement parasitics
# to routed ones
repair_timing -setup -repair_tns 100 -max_passes 4
# hold buffers
# DONT_USE_CELLS keeps the HB delay cells out through its *xp* pattern.
# They are freed for hold repair alone, in RVT, because one of them does the work
# of three or four BUFx2 on a short path.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 5
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -scenes FF -group_path_count 3 -digits 1
report_design_area

# supplies of the tree, repair and hold cells
global_connect

write_db $::env(BUILD_DIR)/8_cts.odb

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

# clock gate split
if {$::env(CTS_GATE_SPLIT_UM) > 0} {
  source [file join [file dirname [info script]] gate_split.tcl]
  gate_split $block $::env(CTS_GATE_SPLIT_UM) $::env(CTS_GATE_SPLIT_SINKS) $::env(CTS_GATE_SPLIT_LEAST)
  detailed_placement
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

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

# delay buffers
# the tree builder pads every shallow branch of core_clk with up to six
# delay buffers to the latency of the deepest gate subtrees (the line
# store's transfer gate and the butterfly's sum gate, 129 to 143 ps below
# their gates at SS in C13), 80 to 120 ps on most branches. They are taken
# out, and the balance step below pads the early groups by what it
# measures on all of their registers.
set delay_buffers [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] delaybuf_*_core_clk]
foreach name $delay_buffers {
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach sink [clock_loads $output] {
    $sink connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
puts "delay buffers: [llength $delay_buffers] removed from core_clk"

# one tree for gated and ungated registers
# the tree builder gives the ungated registers a tree of their own from the
# clock pin, so a path between a gated and an ungated register shares only
# the pin (270 ps of uncommon clock at FF in C13, on the line store's
# swap selects among others). The ungated leaf buffers are moved to the
# nearest net of the gate tree that feeds clock gates, and the rest of the
# register tree is removed.
set gate_nets {}
set register_leaves {}
set register_upper {}
foreach top [clock_loads [$block findNet core_clk]] {
  set nets {}
  set leaves {}
  set upper {}
  set gated 0
  set frontier [list [$top getInst]]
  while {[llength $frontier]} {
    set inst [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set net [[$inst findITerm Y] getNet]
    set feeds_gates 0
    set direct 0
    foreach sink [clock_loads $net] {
      set master [[$sink getInst] getMaster]
      if {[string match ICG* [$master getName]]} {
        set feeds_gates 1
      } elseif {[string match BUF* [$master getName]]} {
        lappend frontier [$sink getInst]
      } elseif {[is_register_clock $sink]} {
        set direct 1
      }
    }
    if {$feeds_gates} {
      lappend nets $net
      set gated 1
    }
    if {$direct} {
      lappend leaves $inst
    } else {
      lappend upper $inst
    }
  }
  if {$gated} {
    set gate_nets [concat $gate_nets $nets]
  } else {
    set register_leaves [concat $register_leaves $leaves]
    set register_upper [concat $register_upper $upper]
  }
}
if {![llength $gate_nets]} {
  error "core_clk has no tree net that feeds clock gates"
}
# With CTS_LEAF_HANG_UM above zero, each ungated leaf buffer is hung on
# the gate tree net, within that distance beyond the nearest one, whose
# arrival plus the leaf's own delay comes closest to the 90th percentile
# of the gated registers' arrivals at SS, instead of on the nearest net:
# the nearest net's depth decided the ungated registers' arrival and
# spread them over 47.5 ps at SS in run K4, the widest of any group.
proc hang_arrival {pin} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise min]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq "SS"} {
      set time [$path arrival]
      if {$found eq "" || $time < $found} {
        set found $time
      }
    }
  }
  $paths finish
  if {$found eq ""} {
    error "no clock arrival at $pin at SS"
  }
  return [sta::time_sta_ui $found]
}
proc hang_registers {net} {
  set registers {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set below [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach sink [$below getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set master [[$sink getInst] getMaster]
      if {[is_register_clock $sink]} {
        lappend registers "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
      } elseif {[string match BUF* [$master getName]]} {
        lappend frontier [[[$sink getInst] findITerm Y] getNet]
      }
    }
  }
  return $registers
}
set hang [expr {$::env(CTS_LEAF_HANG_UM) > 0}]
if {$hang} {
  estimate_parasitics -placement
  # the report runs the arrival search that the path iterators read
  report_worst_slack -min -digits 1
  set net_arrival {}
  foreach net $gate_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set net_arrival [$net getName] [hang_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  set gated {}
  foreach net $gate_nets {
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal] && [string match ICG* [[[$sink getInst] getMaster] getName]]} {
        set registers [hang_registers [[[$sink getInst] findITerm GCLK] getNet]]
        for {set i 0} {$i < [llength $registers]} {incr i 16} {
          lappend gated [hang_arrival [lindex $registers $i]]
        }
      }
    }
  }
  set gated [lsort -real $gated]
  set leaf_delay {}
  foreach leaf $register_leaves {
    set registers [hang_registers [[$leaf findITerm Y] getNet]]
    set total 0.0
    foreach pin $registers {
      set total [expr {$total + [hang_arrival $pin]}]
    }
    set input [hang_arrival "[$leaf getName]/A"]
    dict set leaf_delay [$leaf getName] [expr {[llength $registers] ? $total / [llength $registers] - $input : 0.0}]
  }
  # the target is the median of the arrivals that the nearest nets give
  # the leaves, so that the ungated registers keep their typical arrival
  # and lose their spread
  set nearest_arrivals {}
  foreach leaf $register_leaves {
    lassign [[$leaf findITerm A] getAvgXY] found x y
    set nearest ""
    foreach net $gate_nets {
      foreach other [$net getITerms] {
        lassign [$other getAvgXY] found other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $net]
        }
      }
    }
    lappend nearest_arrivals [expr {[dict get $net_arrival [[lindex $nearest 1] getName]] + [dict get $leaf_delay [$leaf getName]]}]
  }
  set nearest_arrivals [lsort -real $nearest_arrivals]
  set hang_target [lindex $nearest_arrivals [expr {[llength $nearest_arrivals] / 2}]]
  puts [format "leaf hang: gated registers %.1f to %.1f ps at SS (%d sampled), leaves on their nearest nets %.1f to %.1f ps, target %.1f ps" \
    [lindex $gated 0] [lindex $gated end] [llength $gated] [lindex $nearest_arrivals 0] [lindex $nearest_arrivals end] $hang_target]
}
set dbu [$block getDbUnitsPerMicron]
set hang_misses {}
foreach leaf $register_leaves {
  lassign [[$leaf findITerm A] getAvgXY] found x y
  set distances {}
  set nearest ""
  foreach net $gate_nets {
    set closest ""
    foreach other [$net getITerms] {
      lassign [$other getAvgXY] found other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$closest eq "" || $distance < $closest} {
        set closest $distance
      }
    }
    lappend distances [list $closest $net]
    if {$nearest eq "" || $closest < [lindex $nearest 0]} {
      set nearest [list $closest $net]
    }
  }
  set chosen [lindex $nearest 1]
  if {$hang} {
    set own [dict get $leaf_delay [$leaf getName]]
    set best ""
    foreach pair $distances {
      lassign $pair distance net
      if {$distance > [lindex $nearest 0] + $::env(CTS_LEAF_HANG_UM) * $dbu} {
        continue
      }
      set miss [expr {abs([dict get $net_arrival [$net getName]] + $own - $hang_target)}]
      if {$best eq "" || $miss < $best} {
        set best $miss
        set chosen $net
      }
    }
    lappend hang_misses $best
  }
  [$leaf findITerm A] connect $chosen
}
if {$hang} {
  set hang_misses [lsort -real $hang_misses]
  puts [format "leaf hang: %d leaves, expected miss of the target median %.1f ps, worst %.1f ps" \
    [llength $hang_misses] [lindex $hang_misses [expr {[llength $hang_misses] / 2}]] [lindex $hang_misses end]]
}
foreach inst $register_upper {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {![llength [$output getITerms]]} {
    odb::dbNet_destroy $output
  }
}
puts "register tree: [llength $register_leaves] leaf buffers moved to [llength $gate_nets] gate tree nets, [llength $register_upper] buffers removed"

# pin buffer
# the tree builder puts the root buffer at the middle of the sinks, about
# 75 um from the clock pin, and the port's BUFx2 drive took 83 ps at SS to
# reach it in C13. A BUFx16f at the pin drives that wire instead.
set port_net [$block findNet core_clk]
set box [[$block findBTerm core_clk] getBBox]
set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] core_clk_pin_buffer]
set trunk [odb::dbNet_create $block core_clk_trunk]
$trunk setSigType CLOCK
foreach sink [clock_loads $port_net] {
  $sink connect $trunk
}
[$pin_buffer findITerm A] connect $port_net
[$pin_buffer findITerm Y] connect $trunk
$pin_buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
$pin_buffer setPlacementStatus PLACED
estimate_parasitics -placement
report_clock_skew -digits 1

# leaf spread
set ::split_slew_ps 50
set ::split_span_um 30
set ::split_chain_min 8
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
proc ungated_branches {block} {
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
  return $branches
}
set branches [ungated_branches $block]

# branch balance
# each clock gate and each ungated leaf buffer is a group, timed over all
# of its registers. A group whose registers arrive more than 10 ps before
# the 90th percentile of the group means gets a BUFx2 ahead of it in each
# round, and one more than 30 ps after it is moved up the tree by one
# buffer level, once. Moving late groups up by more (runs K1) loaded the
# upper tree nets until their delay grew faster than the moves saved. The
# pads sit below the branches, so each one adds uncommon clock: padding to
# the 98th percentile (run K3) took 1,779 BUFx2 and left setup and hold
# after repair worse than the 90th percentile did (run K2). The target is
# fixed before the first round, so it cannot creep.
proc sample_registers {net} {
  set samples {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set below [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach sink [$below getITerms] {
      set master [[$sink getInst] getMaster]
      if {[is_register_clock $sink]} {
        lappend samples "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
      } elseif {[$sink isInputSignal] && [string match BUF* [$master getName]]} {
        lappend frontier [[[$sink getInst] findITerm Y] getNet]
      }
    }
  }
  return $samples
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
set target [lindex $means [expr {int(0.9 * [llength $means])}]]
puts "[llength $groups] groups, means [format %.1f [lindex $means 0]] to [format %.1f [lindex $means end]] ps at SS, target [format %.1f $target] ps"

set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delay_count 0
set advance_count 0
for {set round 0} {$round < 6} {incr round} {
  set moved 0
  foreach group $groups {
    lassign $group clock_pin samples
    set mean [group_mean $samples]
    if {$mean > $target + 30} {
      if {[incr moves($clock_pin)] > 1} {
        continue
      }
      set driver ""
      foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
      }
      set above [[$driver findITerm A] getNet]
      if {[$above getName] in {core_clk core_clk_trunk}} {
        continue
      }
      $clock_pin connect $above
      incr advance_count
      incr moved
      continue
    }
    if {$mean >= $target - 10} {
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
  puts "balance round $round: $moved groups moved"
  if {!$moved} {
    break
  }
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
}

# leaf balance
# the wide gate subtrees (the mask fetch gates, the butterfly's sum and
# operand gates, the line store's transfer gate) spread their own
# registers over 25 to 45 ps at SS, which the groups' means hide. Every
# core_clk leaf buffer whose registers arrive more than 10 ps before the
# same target gets a BUFx2 ahead of it, in up to three rounds.
proc clock_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
  }
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set samples {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[is_register_clock $iterm]} {
      lappend samples "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$driver eq "" || ![llength $samples] || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  if {[clock_root $net] eq "core_clk"} {
    lappend leaves [list [$driver findITerm A] $samples]
  }
}
set leaf_pads 0
for {set round 0} {$round < 3} {incr round} {
  set moved 0
  foreach leaf $leaves {
    lassign $leaf clock_pin samples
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
    incr leaf_pads
    incr moved
  }
  puts "leaf balance round $round: $moved leaf buffers delayed"
  if {!$moved} {
    break
  }
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
}

# tree buffers left without loads by the moves
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [llength [clock_loads $output]]} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    set found 1
  }
}
estimate_parasitics -placement
report_worst_slack -max -digits 1
set means [lsort -real [lmap group $groups {group_mean [lindex $group 1]}]]
puts "after balance, $advance_count moves up and $delay_count buffers ahead of groups ($leaf_pads of them ahead of leaves), $removed tree buffers removed, group means [format %.1f [lindex $means 0]] to [format %.1f [lindex $means end]] ps at SS"

# hang points
# each macro gets its own buffer on the nearest branch that arrives at
# least 80 ps before the registers' mean at FF. The advance left at the
# macro covers the 50 ps hold of its inputs without delay cells.
report_worst_slack -min -digits 1
set branches [ungated_branches $block]
set mean_ff [mean_clock_arrival core_clk FF]
set latest [expr {$mean_ff - 80}]
set early_branches {}
foreach net $branches {
  if {[$net getName] eq "core_clk_trunk"} {
    continue
  }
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

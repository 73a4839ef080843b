# Threshold-voltage ECO on the routed database: swaps cells between the
# RVT, LVT and SLVT variants of the same cell to mend the setup, hold and
# slew misses that the route leaves, and changes no metal.
#
# The three ASAP7 libraries draw each cell alike but for its implant
# obstruction (RVTN/RVTP, LVTN/LVTP or SLVTN/SLVTP): the size, the pins
# and every shape on the routing and cut layers agree, which this script
# checks for each pair it uses. A swap therefore leaves every wire,
# via and access point of the route as it was, and the router is not
# run again.
#
# Each swap is kept only if the slack that it aims at improves and no pin
# of the swapped cell ends worse than ECO_VT_SETUP_MARGIN_PS in setup or
# ECO_VT_HOLD_MARGIN_PS in hold, unless it was already worse before, and
# no load of its output passes the slew limit less ECO_VT_SLEW_MARGIN_PS
# that it met before. Cells that drive a clock are left alone, but for
# the last buffer before a register that still misses hold (see
# mend_hold_clock).
#
# Inputs: ECO_VT_INPUT.odb and its extraction ECO_VT_INPUT.spef: the
# route stage's 10_route.odb and 10_route.spef (extract.tcl), or with
# ECO=1 the ECO stage's 11_eco.odb and 11_eco.spef (eco_route.tcl).
# Output: 11_vt.odb, and reports/eco_vt_swaps.txt with each swap.
read_db $::env(ECO_VT_INPUT).odb

define_corners SS TT FF
foreach corner {SS TT FF} {
  foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
}
source $::env(SET_RC_TCL)
foreach corner {SS TT FF} {
  read_spef -corner $corner $::env(ECO_VT_INPUT).spef
}
# the SDC after the SPEF, as in eco.tcl and as the sign-off reads it
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

set setup_margin $::env(ECO_VT_SETUP_MARGIN_PS)
set hold_margin $::env(ECO_VT_HOLD_MARGIN_PS)
set slew_limit $::env(ECO_VT_SLEW_LIMIT_PS)
set slew_margin $::env(ECO_VT_SLEW_MARGIN_PS)
set passes $::env(ECO_VT_PASSES)
set clock_slew $::env(ECO_VT_CLOCK_SLEW_PS)
set port_skew $::env(ECO_VT_PORT_SKEW_PS)
set port_skew_margin $::env(ECO_VT_PORT_SKEW_MARGIN_PS)
set clock_subtree $::env(ECO_VT_CLOCK_SUBTREE)
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set db [ord::get_db]
set block [ord::get_db_block]

# worst slack of one corner in ps (a path end's slack is in seconds)
proc worst_slack {corner side} {
  set worst 1.0
  foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$path_end slack])}]
  }
  return [expr {$worst * 1e12}]
}
proc failing_endpoints {corner side} {
  return [llength [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]]
}
proc summary {label} {
  puts "eco_vt: $label"
  foreach corner {SS TT FF} {
    puts [format "eco_vt:   %s setup %.1f ps (%d endpoints under 0), hold %.1f ps (%d)" $corner \
      [worst_slack $corner max] [failing_endpoints $corner max] [worst_slack $corner min] [failing_endpoints $corner min]]
  }
  puts [format "eco_vt:   slew over %.0f ps on %d pins" $::slew_limit [llength [slew_violators $::slew_limit]]]
}

# threshold-voltage variants: slower is RVT, faster SLVT
set vt_order {SL L R}
proc vt_of {name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
    return $vt
  }
  return ""
}
proc variant {name vt} {
  regsub {_(SL|L|R)$} $name "_$vt" other
  return $other
}

# two masters are interchangeable when their outline, pins and shapes on
# routing and cut layers agree; the implant layers may differ
proc shapes_of {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list pin [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} {
      continue
    }
    lappend shapes [list obs [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}
array set same_footprint {}
proc interchangeable {from to} {
  set key "$from $to"
  if {[info exists ::same_footprint($key)]} {
    return $::same_footprint($key)
  }
  set a [$::db findMaster $from]
  set b [$::db findMaster $to]
  set ok 0
  if {$a ne "NULL" && $b ne "NULL" && [llength [get_lib_cells -quiet */$to]]
      && [$a getWidth] == [$b getWidth] && [$a getHeight] == [$b getHeight]
      && [shapes_of $a] eq [shapes_of $b]} {
    set ok 1
  }
  set ::same_footprint($key) $ok
  return $ok
}

# the comparison must tell two differently drawn cells apart, and find
# two threshold-voltage variants alike, before it is trusted
if {[interchangeable BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L]
    || [interchangeable NAND2xp5_ASAP7_75t_L NOR2xp33_ASAP7_75t_L]
    || ![interchangeable BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R]} {
  error "eco_vt: the footprint comparison does not tell cells apart"
}
puts "eco_vt: the footprint comparison refuses BUFx2 for BUFx4 and NAND2xp5 for NOR2xp33, and takes BUFx2 in RVT for BUFx2 in LVT"

# cells on the clock network are never swapped: a cell whose output
# carries a clock, and the clock gates, but for the last resorts below
# (clock_leaf 1 takes a clock buffer, 2 a clock buffer or gate)
proc swappable {inst {clock_leaf 0}} {
  set master [$inst getMaster]
  if {[$master isBlock] || [vt_of [$master getName]] eq ""} {
    return 0
  }
  if {[string match ICG* [$master getName]] && $clock_leaf != 2} {
    return 0
  }
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "output" && [get_property $pin clocks] ne "" && !$clock_leaf} {
      return 0
    }
  }
  return 1
}

proc pin_state {inst} {
  set state {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] in {power ground}} {
      continue
    }
    lappend state [list [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  return $state
}

proc load_slews {inst} {
  set slews {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lappend slews [list [get_full_name $load] [get_property $load slew_max]]
    }
  }
  return $slews
}

# pins over a slew limit at any corner, read from the timer's own report
proc slew_violators {limit} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -no_line_splits -digits 3
  set text [sta::redirect_string_end]
  set over {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> name limit slew slack]
        && $slew > $limit} {
      lappend over [get_pins $name]
    }
  }
  return $over
}

# tries one swap and keeps it when it is allowed; the aim is a script
# that returns the slack (or the negated slew) to be raised
set swaps {}
proc try_swap {inst to_vt aim reason {watched {}} {slew_cap ""} {hold_floor ""}} {
  if {$slew_cap eq ""} {
    set slew_cap [expr {$::slew_limit - $::slew_margin}]
  }
  set from [[$inst getMaster] getName]
  set to [variant $from $to_vt]
  if {$to eq $from || ![interchangeable $from $to]} {
    return 0
  }
  set checked [concat [list $inst] $watched]
  set before_aim [uplevel #0 $aim]
  set before {}
  foreach other $checked {
    lappend before {*}[pin_state $other]
  }
  set before_slews [load_slews $inst]
  replace_cell [$inst getName] [lindex [get_lib_cells */$to] 0]
  set after_aim [uplevel #0 $aim]
  set ok [expr {$after_aim > $before_aim + 0.05}]
  # a pin may end under the hold margin only if it was there before, or,
  # with the hold floor "aim", if it stays above both zero and the aim's
  # own new slack
  set floor $::hold_margin
  if {$hold_floor eq "aim"} {
    set floor [expr {max(0.0, min($::hold_margin, $after_aim))}]
  }
  if {$ok} {
    set after {}
    foreach other $checked {
      lappend after {*}[pin_state $other]
    }
    foreach old $before new $after {
      lassign $old name setup0 hold0
      lassign $new name setup1 hold1
      if {$setup1 < $setup0 && $setup1 < $::setup_margin} {
        set ok 0
        break
      }
      if {$hold1 < $hold0 && $hold1 < $floor} {
        set ok 0
        break
      }
    }
  }
  if {$ok} {
    foreach old $before_slews new [load_slews $inst] {
      set slew0 [lindex $old 1]
      set slew1 [lindex $new 1]
      if {$slew1 > $slew0 && $slew1 > $slew_cap} {
        set ok 0
        break
      }
    }
  }
  if {!$ok} {
    replace_cell [$inst getName] [lindex [get_lib_cells */$from] 0]
    return 0
  }
  lappend ::swaps [list [$inst getName] $from $to $reason [format %.1f $before_aim] [format %.1f $after_aim]]
  return 1
}

# the rule above holds each swap to its own cell (and a clock buffer's
# registers), not to the whole block: a swap also moves the input
# capacitance on the nets that drive the cell, and a register's clock pin
# capacitance moves the arrival of every register on its clock net. Each
# round is therefore kept only if the corners' worst setup and hold
# slacks, each taken no higher than its margin, do not sum lower than
# before it, and is otherwise undone, swap by swap, in reverse. On the
# global route estimate of R9 the first round took that sum from 7.7 to
# -28.2 ps and was undone (run A3).
proc score {} {
  set total 0.0
  foreach corner {SS TT FF} {
    set total [expr {$total + min([worst_slack $corner max], $::setup_margin)
                     + min([worst_slack $corner min], $::hold_margin)}]
  }
  return $total
}
proc undo_since {count} {
  for {set index [expr {[llength $::swaps] - 1}]} {$index >= $count} {incr index -1} {
    lassign [lindex $::swaps $index] name from to
    replace_cell $name [lindex [get_lib_cells */$from] 0]
  }
  set ::swaps [lrange $::swaps 0 [expr {$count - 1}]]
}
proc guarded {label body} {
  set count [llength $::swaps]
  set before [score]
  uplevel 1 $body
  set after [score]
  if {$after < $before - 0.05} {
    set undone [expr {[llength $::swaps] - $count}]
    undo_since $count
    puts [format "eco_vt: %s undone (%d swaps): it took the worst slacks from %.1f to %.1f ps in sum" \
      $label $undone $before $after]
    return 0
  }
  return 1
}

proc path_insts {path_end} {
  set insts {}
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output" || [get_property $pin clocks] ne ""} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst ne "NULL" && $inst ni $insts} {
      lappend insts $inst
    }
  }
  return $insts
}

proc endpoint_slack {pin side} {
  return [get_property [get_pins $pin] slack_$side]
}

# a path end lives only until the next change of the netlist, so the
# endpoints are listed first by name, and each one's worst path is found
# again and read into cell names before anything is swapped
proc endpoints_under {side corner margin} {
  set names {}
  foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $margin] {
    lappend names [get_full_name [$path_end pin]]
  }
  return $names
}
proc worst_path_insts {end side corner} {
  set path_end [lindex [find_timing_paths -to [get_pins $end] -path_delay $side -corner $corner \
                          -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path_end eq ""} {
    return {}
  }
  return [path_insts $path_end]
}

# setup: each endpoint under the margin at SS, its path's cells one Vt
# faster, from the endpoint back
proc mend_setup {} {
  set mended 0
  foreach end [endpoints_under max SS $::setup_margin] {
    foreach inst [worst_path_insts $end max SS] {
      if {[endpoint_slack $end max] >= $::setup_margin} {
        break
      }
      if {![swappable $inst]} {
        continue
      }
      set vt [vt_of [[$inst getMaster] getName]]
      foreach faster [lrange $::vt_order 0 [expr {[lsearch $::vt_order $vt] - 1}]] {
        if {[try_swap $inst $faster [list endpoint_slack $end max] "setup $end"]} {
          incr mended
          break
        }
      }
    }
  }
  return $mended
}

# hold: each endpoint under the margin at any corner, its path's cells
# one Vt slower, the cells nearest the endpoint first and the launch
# register last, then the capture register either way
proc mend_hold {} {
  set mended 0
  foreach corner {FF TT SS} {
    foreach end [endpoints_under min $corner $::hold_margin] {
      foreach inst [worst_path_insts $end min $corner] {
        if {[endpoint_slack $end min] >= $::hold_margin} {
          break
        }
        if {![swappable $inst]} {
          continue
        }
        set vt [vt_of [[$inst getMaster] getName]]
        foreach slower [lrange $::vt_order [expr {[lsearch $::vt_order $vt] + 1}] end] {
          if {[try_swap $inst $slower [list endpoint_slack $end min] "hold $corner $end"]} {
            incr mended
          }
        }
      }
      set capture [sta::sta_to_db_inst [get_cells -of_objects [get_pins $end]]]
      if {[endpoint_slack $end min] < $::hold_margin && $capture ne "NULL" && [swappable $capture]} {
        foreach vt $::vt_order {
          if {[try_swap $capture $vt [list endpoint_slack $end min] "hold $corner $end (capture)"]} {
            incr mended
            break
          }
        }
      }
    }
  }
  return $mended
}

# slew: the driver of each pin over the limit, one Vt faster
proc pin_slew {pin} {
  return [expr {-[get_property [get_pins $pin] slew_max]}]
}
proc mend_slew {} {
  set mended 0
  foreach pin [slew_violators $::slew_limit] {
    set name [get_full_name $pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {$inst eq "NULL" || ![swappable $inst]} {
        continue
      }
      set vt [vt_of [[$inst getMaster] getName]]
      foreach faster [lrange $::vt_order 0 [expr {[lsearch $::vt_order $vt] - 1}]] {
        if {[try_swap $inst $faster [list pin_slew $name] "slew $name"]} {
          incr mended
          break
        }
      }
    }
  }
  return $mended
}

# hold, last resort: the clock buffer that drives the capture register,
# one Vt faster, or the one that drives the launch register, one Vt
# slower. Only a buffer whose every load is a register's clock pin is
# taken, and every one of those registers is held to the same rule as
# the swapped cell; the clock pins' slew may not rise above
# ECO_VT_CLOCK_SLEW_PS.
proc leaf_driver {register} {
  foreach pin [get_pins -of_objects [get_cells [$register getName]]] {
    if {[get_property $pin is_register_clock]} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        return {}
      }
      set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
      if {$driver eq ""} {
        return {}
      }
      set buffer [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {![string match BUF* [[$buffer getMaster] getName]]} {
        return {}
      }
      set registers {}
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        if {![get_property $load is_register_clock]} {
          return {}
        }
        set cell [sta::sta_to_db_inst [get_cells -of_objects $load]]
        if {[string match ICG* [[$cell getMaster] getName]]} {
          return {}
        }
        lappend registers $cell
      }
      return [list $buffer $registers]
    }
  }
  return {}
}
proc mend_hold_clock {} {
  set mended 0
  foreach corner {FF TT SS} {
    foreach end [endpoints_under min $corner 0] {
      set capture [sta::sta_to_db_inst [get_cells -of_objects [get_pins $end]]]
      set insts [worst_path_insts $end min $corner]
      set launch [lindex $insts end]
      set leaf [leaf_driver $capture]
      if {[llength $leaf]} {
        lassign $leaf buffer registers
        set vt [vt_of [[$buffer getMaster] getName]]
        foreach faster [lreverse [lrange $::vt_order 0 [expr {[lsearch $::vt_order $vt] - 1}]]] {
          if {[endpoint_slack $end min] >= $::hold_margin} {
            break
          }
          if {[swappable $buffer 1] && [try_swap $buffer $faster [list endpoint_slack $end min] \
                "hold $corner $end (capture clock)" $registers $::clock_slew]} {
            incr mended
          }
        }
      }
      if {$launch ne "" && [endpoint_slack $end min] < $::hold_margin} {
        set leaf [leaf_driver $launch]
        if {[llength $leaf]} {
          lassign $leaf buffer registers
          set vt [vt_of [[$buffer getMaster] getName]]
          foreach slower [lrange $::vt_order [expr {[lsearch $::vt_order $vt] + 1}] end] {
            if {[endpoint_slack $end min] >= $::hold_margin} {
              break
            }
            if {[swappable $buffer 1] && [try_swap $buffer $slower [list endpoint_slack $end min] \
                  "hold $corner $end (launch clock)" $registers $::clock_slew]} {
              incr mended
            }
          }
        }
      }
    }
  }
  return $mended
}

# hold, last resort after the leaf buffers: the clock cells (buffers and
# clock gates) on the capture register's clock path that are not on the
# launch register's, from the register up, one Vt faster, and those on
# the launch register's path that are not on the capture register's,
# one Vt slower. A cell is taken only while the registers below it
# number at most ECO_VT_CLOCK_SUBTREE, and every one of them is held to
# the same rule as the swapped cell, their clock pins' slew to
# ECO_VT_CLOCK_SLEW_PS, but for the hold margin: a pin of theirs may
# fall under it, though not under zero nor under the endpoint's new
# slack, so that no swap leaves a pin worse than the one it mends (on
# Q10's database the launch side's swap for lane 15 took the endpoint
# from -0.1 to +1.7 ps and lane 14's pixel[4] from 5.1 to 2.6 ps). In run Q10 the operand registers of moment lane
# 15 took their clock through the lane's operand gate (ICGx1 in LVT),
# 68.6 ps at FF with its input wire, and missed hold by 4.7 ps after the
# leaf buffer swaps; the gate and the buffer below it in SLVT gave 4.6 ps
# back on the same database.
proc clock_path_cells {register} {
  set cells {}
  set pin [lindex [get_pins -of_objects [get_cells [$register getName]] -filter "is_register_clock == 1"] 0]
  for {set depth 0} {$pin ne "" && $depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      set pin [get_pins -quiet [get_full_name $cell]/CLK]
    } elseif {[string match BUF* $master]} {
      set pin [get_pins -quiet [get_full_name $cell]/A]
    } else {
      break
    }
    lappend cells [sta::sta_to_db_inst $cell]
  }
  return $cells
}
proc clock_subtree_registers {inst limit} {
  set registers {}
  set front [list $inst]
  while {[llength $front]} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isOutputSignal]} {
            continue
          }
          set other [$load getInst]
          set master [[$other getMaster] getName]
          if {[string match ICG* $master] || [string match BUF* $master]} {
            lappend next $other
          } else {
            lappend registers $other
          }
          if {[llength $registers] > $limit} {
            return {}
          }
        }
      }
    }
    set front $next
  }
  return $registers
}
proc mend_hold_clock_path {} {
  set mended 0
  foreach corner {FF TT SS} {
    foreach end [endpoints_under min $corner 0] {
      set capture [sta::sta_to_db_inst [get_cells -of_objects [get_pins $end]]]
      set insts [worst_path_insts $end min $corner]
      set launch [lindex $insts end]
      set capture_cells [clock_path_cells $capture]
      set launch_cells {}
      if {$launch ne ""} {
        set launch_cells [clock_path_cells $launch]
      }
      foreach cells [list $capture_cells $launch_cells] others [list $launch_cells $capture_cells] side {capture launch} {
        foreach cell $cells {
          if {[endpoint_slack $end min] >= $::hold_margin || $cell in $others} {
            break
          }
          set registers [clock_subtree_registers $cell $::clock_subtree]
          if {![llength $registers] || ![swappable $cell 2]} {
            break
          }
          set vt [vt_of [[$cell getMaster] getName]]
          set at [lsearch $::vt_order $vt]
          if {$side eq "capture"} {
            set choices [lreverse [lrange $::vt_order 0 [expr {$at - 1}]]]
          } else {
            set choices [lrange $::vt_order [expr {$at + 1}] end]
          }
          foreach choice $choices {
            if {[endpoint_slack $end min] >= $::hold_margin} {
              break
            }
            if {[try_swap $cell $choice [list endpoint_slack $end min] \
                  "hold $corner $end ($side clock path)" $registers $::clock_slew aim]} {
              incr mended
            }
          }
        }
      }
    }
  }
  return $mended
}

# port registers: the registers on a path from an input or to an output.
# The specification holds them within ECO_VT_PORT_SKEW_PS of their
# clock's mean arrival at every corner (5% of the period); their arrival
# is taken midway between the early and late latency, and the mean over
# all registers, as the SDC's port budgets take them (mean_clock_arrival
# and ::clock_arrival, which the SDC sources). The sign-off counted 417
# such registers of core_clk in run Q6.
proc port_registers {clock} {
  set registers {}
  # scan_en is held low in the functional mode (constraints/func.sdc), so
  # its paths are no port paths there, although this session times them
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} {
      lappend inputs $port
    }
  }
  foreach path_end [find_timing_paths -from $inputs -path_delay max \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [$path_end pin]
    if {![get_property $pin is_port]} {
      lappend registers [get_full_name [get_cells -of_objects $pin]]
    }
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 100000 -unique_paths_to_endpoint] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin is_register_clock]} {
        lappend registers [get_full_name [get_cells -of_objects $pin]]
        break
      }
    }
  }
  set kept {}
  foreach name [lsort -unique $registers] {
    set clock_pin [get_pins -of_objects [get_cells $name] -filter "is_register_clock == 1"]
    if {[llength $clock_pin] == 1 && [lsearch -exact [get_property $clock_pin clocks] [get_clocks $clock]] >= 0} {
      lappend kept $clock_pin
    }
  }
  return $kept
}
proc port_offsets {clock clock_pins} {
  set offsets {}
  foreach corner {SS TT FF} {
    set mean [mean_clock_arrival $clock $corner]
    foreach pin $clock_pins {
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {[dict exists $times $clock $corner]} {
        set offset [expr {[sta::time_sta_ui [dict get $times $clock $corner]] - $mean}]
        lappend offsets [list [get_full_name $pin] $corner $offset]
      }
    }
  }
  return $offsets
}
proc worst_port_offset {clock_pin} {
  set worst 0.0
  foreach entry [port_offsets core_clk [list [get_pins $clock_pin]]] {
    set worst [expr {max($worst, abs([lindex $entry 2]))}]
  }
  return [expr {-$worst}]
}
proc port_skew_summary {clock_pins} {
  set worst {}
  foreach entry [port_offsets core_clk $clock_pins] {
    lassign $entry name corner offset
    if {![dict exists $worst $corner] || abs($offset) > abs([lindex [dict get $worst $corner] 1])} {
      dict set worst $corner [list $name $offset]
    }
  }
  dict for {corner entry} $worst {
    puts [format "eco_vt:   port skew of core_clk at %s %.1f ps (%s)" $corner [expr {abs([lindex $entry 1])}] [lindex $entry 0]]
  }
}
# the leaf buffer of each port register too far from the mean, one Vt
# faster if it is late or slower if it is early
proc mend_port_skew {clock_pins} {
  set mended 0
  set bound [expr {$::port_skew - $::port_skew_margin}]
  foreach entry [port_offsets core_clk $clock_pins] {
    lassign $entry name corner offset
    if {abs($offset) <= $bound || [worst_port_offset $name] >= -$bound} {
      continue
    }
    set register [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
    set leaf [leaf_driver $register]
    if {![llength $leaf]} {
      puts "eco_vt: $name is $offset ps from the mean at $corner, and its clock buffer drives more than registers"
      continue
    }
    lassign $leaf buffer registers
    set vt [vt_of [[$buffer getMaster] getName]]
    set at [lsearch $::vt_order $vt]
    if {$offset > 0} {
      set choices [lreverse [lrange $::vt_order 0 [expr {$at - 1}]]]
    } else {
      set choices [lrange $::vt_order [expr {$at + 1}] end]
    }
    foreach choice $choices {
      if {[worst_port_offset $name] >= -$bound} {
        break
      }
      if {[swappable $buffer 1] && [try_swap $buffer $choice [list worst_port_offset $name] \
            "port skew $corner $name" $registers $::clock_slew]} {
        incr mended
      }
    }
  }
  return $mended
}

summary "before the swaps"
set port_clock_pins [port_registers core_clk]
puts "eco_vt:   [llength $port_clock_pins] port registers of core_clk"
port_skew_summary $port_clock_pins
for {set pass 1} {$pass <= $passes} {incr pass} {
  set kept [guarded "pass $pass" {
    set setup [mend_setup]
    set hold [mend_hold]
    set slew [mend_slew]
    puts "eco_vt: pass $pass, $setup setup, $hold hold and $slew slew swaps"
  }]
  if {!$kept || $setup + $hold + $slew == 0} {
    break
  }
}
set clock 0
guarded "the clock buffer swaps" {
  set clock [mend_hold_clock]
  puts "eco_vt: $clock clock buffer swaps for hold"
  set path [mend_hold_clock_path]
  puts "eco_vt: $path clock path swaps for hold"
  incr clock $path
  set port [mend_port_skew $port_clock_pins]
  puts "eco_vt: $port clock buffer swaps for port skew"
  incr clock $port
}
if {$clock > 0} {
  guarded "the round after the clock buffer swaps" {
    set setup [mend_setup]
    set hold [mend_hold]
    set slew [mend_slew]
    puts "eco_vt: after them, $setup setup, $hold hold and $slew slew swaps"
  }
}
summary "after [llength $swaps] swaps"
port_skew_summary $port_clock_pins

set handle [open $reports/eco_vt_swaps.txt w]
puts $handle "# instance from to reason aim_before aim_after (written by flow/eco_vt.tcl)"
foreach swap $swaps {
  puts $handle [join $swap "\t"]
}
close $handle
report_checks -path_delay max -corner SS -group_path_count 3 -digits 1 > $reports/eco_vt_setup_SS.txt
report_checks -path_delay min -corner FF -group_path_count 3 -digits 1 > $reports/eco_vt_hold_FF.txt
write_db $::env(BUILD_DIR)/11_vt.odb

# Clock gate split, sourced by cts.tcl before the tree.
# The wide clock gates reach their registers through subtrees of their
# own that the tree builder grows below each gate: the line store's
# transfer gate holds 2,048 registers over 174 um (half perimeter), the
# mask fetch's fetch gate 194 over 188 um and the butterfly's sum gate
# 178 over 213 um, and those subtrees end 40 to 90 ps after the other
# groups at SS and spread their own registers over 30 to 45 ps (runs K2
# and K4). A gate whose registers span more than gate_split_span_um or
# number more than gate_split_sinks is copied: its registers are cut at
# the median of the longer side until every part is within both limits,
# no part is cut below gate_split_least registers, the part nearest the
# gate keeps it, and each other part gets a copy of
# the gate (same cell, the same enable, test enable and clock nets) at
# the part's centre, so that the tree reaches the parts through its
# shared branches. A copy is named after its gate with _split_N.

proc gate_split_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc gate_split_span {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc gate_split_parts {points span_limit count_limit least} {
  if {[llength $points] < 2 * $least || ([gate_split_span $points] <= $span_limit && [llength $points] <= $count_limit)} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [gate_split_parts [lrange $sorted 0 [expr {$half - 1}]] $span_limit $count_limit $least] \
            [gate_split_parts [lrange $sorted $half end] $span_limit $count_limit $least]]
}

proc gate_split_centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc gate_split {block span_um sinks least} {
  set dbu [$block getDbUnitsPerMicron]
  set span_limit [expr {$span_um * $dbu}]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set split 0
  set copies 0
  foreach gate $gates {
    set gclk [[$gate findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
      continue
    }
    set points {}
    foreach sink [gate_split_loads $gclk] {
      lassign [$sink getAvgXY] found x y
      if {!$found} {
        lassign [[[$sink getInst] getBBox] getBox] x y
      }
      lappend points [list $sink $x $y]
    }
    set parts [gate_split_parts $points $span_limit $sinks $least]
    if {[llength $parts] < 2} {
      continue
    }
    incr split
    # the part nearest the gate keeps it
    lassign [[$gate findITerm GCLK] getAvgXY] found gate_x gate_y
    set keep 0
    set best ""
    set index 0
    foreach part $parts {
      lassign [gate_split_centre $part] x y
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set keep $index
      }
      incr index
    }
    set name [$gate getName]
    set number 0
    set index 0
    foreach part $parts {
      if {$index == $keep} {
        incr index
        continue
      }
      incr index
      incr number
      set copy [odb::dbInst_create $block [$gate getMaster] ${name}_split_$number]
      foreach iterm [$gate getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isOutputSignal]} {
          continue
        }
        [$copy findITerm [[$iterm getMTerm] getName]] connect $net
      }
      set output [odb::dbNet_create $block ${name}_split_${number}_gclk]
      $output setSigType CLOCK
      [$copy findITerm GCLK] connect $output
      foreach point $part {
        [lindex $point 0] connect $output
      }
      lassign [gate_split_centre $part] x y
      $copy setLocation [expr {int($x)}] [expr {int($y)}]
      $copy setPlacementStatus PLACED
      incr copies
    }
    puts [format "gate split: %s, %d registers over %.1f um in %d parts" $name [llength $points] \
      [expr {[gate_split_span $points] / double($dbu)}] [llength $parts]]
  }
  puts "gate split: $split clock gates split, $copies copies added"
}

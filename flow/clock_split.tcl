# Leaf spread of the clock tree, sourced by cts.tcl after the tree.
# The tree builder can leave a leaf net spread wide: in route D6 the
# leaf of fetch_clk that held fetch_bank[0] and [1] reached them 100 um
# from its buffer, a line store leaf spread ten registers over 47 um,
# and 34 clock pins read 61 to 99 ps of slew at TT against the 60 ps
# limit. Where a leaf buffer's registers read more than split_slew_ps
# of clock slew at the first corner (placement estimate), they and the
# buffer are cut at the widest gap along the longer side until each part
# spans at most split_span_um (half perimeter). The part that holds the buffer stays;
# each other part moves to a new buffer of the same size at its centre,
# driven from the same net as the old one, so its sinks keep their tree
# level. With split_dry_run set, the parts are counted and nothing
# changes.

proc split_span {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc split_parts {points limit} {
  if {[llength $points] < 2 || [split_span $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set widest -1
  set cut 1
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  return [concat [split_parts [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
                 [split_parts [lrange $sorted $cut end] $limit]]
}

set split_limit [expr {$::split_span_um * [$block getDbUnitsPerMicron]}]
set tree_nets {}
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
      lappend tree_nets [list $net [$iterm getInst]]
    }
  }
}
set split_count 0
set split_sinks 0
set split_nets 0
foreach pair $tree_nets {
  lassign $pair net driver
  # leaf nets only: registers' clock pins and no buffer or clock gate
  set points {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $iterm $x $y]
    } else {
      set leaf 0
    }
  }
  if {!$leaf || ![llength $points]} {
    continue
  }
  set worst 0.0
  foreach point $points {
    set iterm [lindex $point 0]
    set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  if {$worst <= $::split_slew_ps} {
    continue
  }
  lassign [[$driver findITerm Y] getAvgXY] found x y
  lappend points [list DRIVER $x $y]
  set parts [split_parts $points $split_limit]
  if {[llength $parts] < 2} {
    continue
  }
  incr split_nets
  set parent [[$driver findITerm A] getNet]
  foreach part $parts {
    if {[lsearch -index 0 $part DRIVER] >= 0} {
      continue
    }
    incr split_sinks [llength $part]
    if {!$::split_dry_run} {
      set sum_x 0
      set sum_y 0
      foreach point $part {
        set sum_x [expr {$sum_x + [lindex $point 1]}]
        set sum_y [expr {$sum_y + [lindex $point 2]}]
      }
      set label split_clk_$split_count
      set buffer [odb::dbInst_create $block [$driver getMaster] $label]
      set branch [odb::dbNet_create $block ${label}_net]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $branch
      foreach point $part {
        [lindex $point 0] connect $branch
      }
      $buffer setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
      $buffer setPlacementStatus PLACED
    }
    incr split_count
  }
}
puts "leaf spread: $split_nets of [llength $tree_nets] tree nets over $::split_slew_ps ps cut at $::split_span_um um, $split_sinks sinks moved to $split_count new buffers"

# ECO route: lays the new and stripped nets of 11_eco_placed.odb and
# keeps every other wire.
#
# The router can stop with DRT-1231 on a register pin that has no access
# point, on a net that the repair did not touch (run E4: two D pins of
# the line store and the filter, 20% into the first iteration). The
# remedy is to strip that net's wires as well and start again: each pin
# that the router names is appended to ECO_ACCESS_NETS, and the session
# ends with code 3, so that make starts a new one, which strips every
# net in that file before it routes.
read_db $::env(BUILD_DIR)/11_eco_placed.odb
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
set_routing_layers -signal M2-M7 -clock M4-M7

# nets named by an earlier attempt
set listed {}
if {[file exists $::env(ECO_ACCESS_NETS)]} {
  set channel [open $::env(ECO_ACCESS_NETS)]
  foreach name [split [read $channel] \n] {
    if {$name ne ""} {
      lappend listed $name
    }
  }
  close $channel
}
set stripped 0
foreach name [lsort -unique $listed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: net $name from $::env(ECO_ACCESS_NETS) is not in the database"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr stripped
  }
}
puts "eco_route: attempt $::env(ECO_ATTEMPT), [llength [lsort -unique $listed]] nets named by DRT-1231, $stripped wires removed"
if {$stripped > 0} {
  # guides for the stripped nets; the router's nets without wires keep
  # theirs, and a plain global_route lays only nets without wires
  set_global_routing_layer_adjustment M2-M7 $::env(ROUTE_ADJUSTMENT)
  set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUSTMENT_M2)
  global_route -congestion_iterations 50 -congestion_report_file $reports/congestion_eco_$::env(ECO_ATTEMPT).rpt -verbose
}

# route
# the router's iterations cover the whole die, as in the route stage
# (run E7): on route D14 with 28 nets touched (run E10), its first
# iteration left 2,747 markers, 1,820 of the 1,993 after the second on
# clock nets that the ECO had not touched, most against the supply rails
# on M1 and M2. The router's checker alone finds 895 markers on D14's
# finished route, which its last iteration did not report and the
# sign-off deck does not find, so the router begins with them
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $::env(ECO_ITERATIONS) -verbose 1} message]
set output [utl::teeStringEnd]
if {$failed} {
  if {[string match *DRT-1231* $message]} {
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    set names {}
    foreach {line pin} $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        error "eco_route: DRT-1231 names $pin, whose instance is not in the database"
      }
      set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco_route: DRT-1231 names $pin, which has no net"
      }
      lappend names [[$iterm getNet] getName]
    }
    if {$names eq {}} {
      error "eco_route: DRT-1231 without a pin that this script can read"
    }
    set channel [open $::env(ECO_ACCESS_NETS) a]
    foreach name $names {
      puts $channel $name
    }
    close $channel
    puts "eco_route: DRT-1231 on [llength $names] pins; nets [join $names {, }] are stripped in the next attempt"
    exit 3
  }
  if {![string match *DRT-0206* $message]} {
    error $message
  }
  puts "eco_route: detailed_route stopped with $message; its open nets are listed above"
}
write_db $::env(BUILD_DIR)/11_eco.odb

# timing on the new wires
# the database is written first, because the router must never see
# wires that the extractor has read (run E3)
define_corners SS TT FF
foreach corner {SS TT FF} {
  foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
}
source $::env(SET_RC_TCL)
source flow/via_rc.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_DIR)/11_eco.spef
foreach corner {SS TT FF} {
  read_spef -corner $corner $::env(BUILD_DIR)/11_eco.spef
}
# the SDC follows the SPEF, as in eco.tcl
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
puts "eco: after the route"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical.rpt
report_checks -path_delay max -group_path_count 3 -digits 1 > $reports/eco_setup.txt
report_checks -path_delay min -group_path_count 3 -digits 1 > $reports/eco_hold.txt

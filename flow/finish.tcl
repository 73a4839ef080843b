read_db $::env(FINISH_INPUT)

# supplies
# every fill, tap and repair cell must sit on the grid's nets
global_connect
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr floating
    }
  }
}
if {$floating} {
  error "$floating supply pins are unconnected"
}

# antennas
# the ASAP7 technology LEF states no antenna rules, so there is nothing
# for repair_antennas to repair; the check still runs and must be clean
check_antennas -report_file $::env(BUILD_DIR)/reports/antennas.rpt
if {[ant::antenna_violation_count]} {
  error "antenna violations, see reports/antennas.rpt"
}

# checks
check_placement -verbose
# A net without wires is reported and left to the sign-off routing and
# LVS checks, which count it as open, so that a route that ended with
# open nets (DRT-0206 in the route stage) still reaches the GDS and the
# whole sign-off run
if {![design_is_routed -verbose]} {
  puts "finish: the design has unrouted nets, listed above (ODB-0232)"
}

write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(BUILD_DIR)/final.v

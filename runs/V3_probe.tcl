# Run V3: reads the causes of Q10's hold, slew and clock pin slew misses on
# a routed database, one corner loaded, and tries the swaps that V3 reports.
# It is not part of the flow and changes no file. Run from a checkout with
# a build folder, with the libraries that flow/backend.mk exports:
#   V3_DB=build/varde_dpc/11_vt.odb V3_SPEF=build/varde_dpc/10_route.spef \
#     V3_CORNER=FF (or SS, TT) SS_LIBS=... TT_LIBS=... FF_LIBS=... \
#     MACRO_LIBS=... SET_RC_TCL=... FUNC_SDC=constraints/func.sdc \
#     openroad -no_init -threads 1 -exit runs/V3_probe.tcl
# The names below are those of Q10's database (commit f05f186's build).
read_db $::env(V3_DB)
set corner $::env(V3_CORNER)
define_corners $corner
foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner $corner $lib
}
source $::env(SET_RC_TCL)
read_spef -corner $corner $::env(V3_SPEF)
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set block [ord::get_db_block]

# the driver, loads, places and slews of the net on a pin
proc net_read {pin_name} {
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  puts "net [get_full_name $net]: driver [get_full_name $driver]\
    ([get_property [get_cells -of_objects $driver] ref_name]),\
    slew at the driver's input pins:"
  foreach input [get_pins -of_objects [get_cells -of_objects $driver]] {
    if {[get_property $input direction] eq "input"} {
      puts [format "  %s %.1f ps" [get_full_name $input] [get_property $input slew_max]]
    }
  }
  report_net -digits 1 [get_full_name $net]
  foreach iterm [[sta::sta_to_db_net $net] getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set load [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    puts [format "  %s (%s) at (%.2f, %.2f) um, slew %.1f ps" [get_full_name $load] \
      [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [get_property $load slew_max]]
  }
}
proc swap {inst vt} {
  set from [get_property [get_cells $inst] ref_name]
  regsub {_(SL|L|R)$} $from "_$vt" to
  replace_cell $inst [lindex [get_lib_cells */$to] 0]
  puts "swap $inst $from to $to"
}
proc show {pins ends} {
  foreach pin $pins {
    puts [format "  slew %s %.1f ps" $pin [get_property [get_pins $pin] slew_max]]
  }
  foreach end $ends {
    puts [format "  hold %s %.1f ps" $end [get_property [get_pins $end] slack_min]]
  }
}

set slew_pins {u_integrator.u_line_store.u_gate_transfer.u_icg_split_13/SE _105204_/A1 wire10665/A}
set hold_ends {u_moment_path.g_lane[15].u_lane.operand_pixel[6]$_DFF_P_/D u_integrator.u_line_store.compute[236]$_DFF_P_/D}

# every register clock pin over 50 ps
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin is_register_clock] && [get_property $pin slew_max] > 50} {
    puts [format "clock pin %s %.1f ps on %s" [get_full_name $pin] [get_property $pin slew_max] \
      [get_full_name [get_nets -of_objects $pin]]]
  }
}
report_check_types -max_slew -violators -digits 1
net_read u_integrator.u_line_store.u_gate_transfer.u_icg_split_13/SE
net_read _105204_/A1
net_read {u_moment_path.u_mask_fetch.g_lane[8].weight_bank[0]$_DFF_P_/CLK}
net_read {u_integrator.u_line_store.compute[1325]$_DFF_P_/CLK}
foreach end $hold_ends {
  report_checks -path_delay min -through [get_pins $end] -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1
}

# the swaps: the scan enable tree's upstream buffer, then lane 15's
# capture clock path (the operand gate and the buffer below it) and its
# launch side (the buffer below the pixel gate copy)
puts "before the swaps"
show $slew_pins $hold_ends
swap wire10666 SL
show $slew_pins $hold_ends
swap {u_moment_path.g_lane[15].u_lane.u_operand_gate.u_icg} SL
show $slew_pins $hold_ends
swap {clkbuf_0_u_moment_path.g_lane[15].u_lane.operand_clk} SL
show $slew_pins $hold_ends
swap clkbuf_0_u_moment_path.u_mask_fetch.u_pixel_gate.u_icg_split_6_gclk R
show $slew_pins $hold_ends
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

read_db $::env(BUILD_DIR)/2_floorplan.odb

# taps
# rows are cut 1.08 um (four rows, twenty sites) around each macro for
# its pin escape, and the minimum row width is dropped to zero so that
# the short rows in the macro channels still get taps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x 1.08 -halo_width_y 1.08 -row_min_width 0

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M1 and M2 rails, M5 and M6 straps over cells and macros alike, and M8
# and M9 straps whose M9 shapes are the block's supply pins.
# Each M5 strap reaches every rail of its net by a V2-V3-V4 stack whose
# M3 and M4 pads block the signal tracks through it, so the M5 pairs
# stand 10.8 um apart: at 5.4 um the detailed router of run D1 spent
# most of its violations on M2 to M4. The rails' own drop between
# straps 10.8 um apart is about 1 mV at the block's current density.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# the M8 pair sits in the 4.7 um gap between M6 pairs, because the stacked
# vias from M5 to M8 must not land on an M6 strap of the other net. The
# stack's M6 pad is as tall as the M8 strap, and M6 shapes may be at most
# 640 nm tall, so the M8 straps are 0.544 um wide at half the M9 pitch.
add_pdn_stripe -grid core -layer M8 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 and M8 both run east to west, so M8 is reached from the M5 straps
# by stacked vias; pdngen's default V6 and V8 arrays break the cut
# spacing rules, so their cut pitch is widened
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid
# the core straps run on over the macros, and the M5 straps drop to the
# macros' M4 supply pins
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram_256x64 fakeram7_256x32} \
  -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# checks
foreach net {VDD VSS} {
  check_power_grid -net $net
}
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

write_db $::env(BUILD_DIR)/3_pdn.odb

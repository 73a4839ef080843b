# liberty for one corner
# every timing session loads exactly one corner, because with several
# loaded OpenROAD mixes their latencies
if {![info exists ::env(FLOW_CORNER)]} {
  set ::env(FLOW_CORNER) SS
}
foreach lib [concat $::env($::env(FLOW_CORNER)_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

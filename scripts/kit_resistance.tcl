# Sign-off judges the drop with the kit's resistances: the platform's setRC values per um taken at
# each layer's minimum width, in ohms a square, and ohms a cut. setRC has nothing above M7 and V8,
# so M8 and M9 take M7's sheet value and V9 takes V8's. The database carries the flow's own lower
# M8 and M9 figures, and the grid analysis prefers set_layer_rc over the database, so both are set.
set tech [ord::get_db_tech]
set kit_ohms [dict create]
set stream [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(M\d)\s+-resistance\s+(\S+)} $line -> name per_um]} {
    set width [expr {[[$tech findLayer $name] getWidth] / double([$tech getDbUnitsPerMicron])}]
    dict set kit_ohms $name [expr {1e3 * $per_um * $width}]
  } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
    dict set kit_ohms $name [expr {1e3 * $kilohms}]
  }
}
close $stream
foreach {name below} {M8 M7 M9 M7 V9 V8} {
  if {![dict exists $kit_ohms $name]} {
    dict set kit_ohms $name [dict get $kit_ohms $below]
  }
}
foreach name {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
  if {![dict exists $kit_ohms $name]} {
    error "setRC.tcl gives no resistance for $name"
  }
}

# set_layer_rc reads the session's units, which are SI until Liberty sets its own, and keeps only the
# capacitance that it is given, so the present one (pF per um2 in the database) goes back in
set ohm [sta::resistance_ui_sta 1.0]
set meter [sta::distance_ui_sta 1.0]
set farad [sta::capacitance_ui_sta 1.0]
dict for {name ohms} $kit_ohms {
  set layer [$tech findLayer $name]
  if {[$layer getType] eq "ROUTING"} {
    set width [expr {1e-6 * [$layer getWidth] / [$tech getDbUnitsPerMicron]}]
    set resistance [expr {$ohms / $width * $meter / $ohm}]
    set capacitance [expr {1e-6 * [$layer getCapacitance] * 1e6 * $width * $meter / $farad}]
    if {$capacitance > 0} {
      set_layer_rc -layer $name -resistance $resistance -capacitance $capacitance
    } else {
      set_layer_rc -layer $name -resistance $resistance
    }
  } else {
    set_layer_rc -via $name -resistance [expr {$ohms / $ohm}]
  }
  $layer setResistance $ohms
}

source flow/views_setup.tcl
read_db [require_file $::env(VIEWS_DB)]
set block [ord::get_db_block]
set output $::env(VIEWS_OUTPUT)

# A placed database stands in while the routed one does not exist yet: its wires are estimated,
# and the result is not a hand-off view.
set parasitics $::env(VIEWS_PARASITICS)
if {$parasitics ni {extract estimate}} {
  error "VIEWS_PARASITICS is $parasitics, not extract or estimate"
}
if {$parasitics eq "estimate"} {
  read_view_libraries ss
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement -spef_file $output.part
  file rename -force $output.part $output
  puts "parasitics estimated from placement, for development only"
  exit
}

# routed signal nets
set unrouted {}
set signals 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr signals
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "$::env(VIEWS_DB) is not routed: [llength $unrouted] of $signals signal nets have no wire ([lrange $unrouted 0 4])"
}

# via resistance
# The technology LEF gives the cut layers none, so they take the platform's figures (kohm in setRC.tcl).
set stream [open [require_file $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]]
set cuts {}
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {1000.0 * $kohm}]
    lappend cuts $layer
  }
}
close $stream
if {[llength $cuts] == 0} {
  error "no via resistance found in setRC.tcl"
}

# The platform's rules hold one extraction corner, which serves SS, TT and FF alike.
set rules [require_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules]
set stream [open $rules]
set models [regexp -all -line {^DensityModel\s+\d+} [read $stream]]
close $stream
if {$models != 1} {
  error "$rules holds $models extraction corners, and the views write one SPEF"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $output.part
file rename -force $output.part $output
puts "extracted $signals signal nets with the resistance of [join $cuts {, }]"

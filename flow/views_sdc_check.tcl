source flow/views_setup.tcl
read_view_libraries {ss tt ff}

# Only the netlist, its parasitics and the flattened constraints are read. Every message from here
# to the end mark fails the view.
set constraints [require_file $::env(VIEWS_OUTPUT)]
puts "views: reading the netlist"
read_verilog [require_file $::env(VIEWS_NETLIST)]
link_design skien_srr
read_spef [require_file $::env(VIEWS_SPEF)]
read_sdc $constraints
check_setup -verbose > $::env(VIEWS_REFERENCE).setup_standalone
set slack [slack_summary]
puts "views: constraints read"

# same checks and slacks as in the session that wrote them
set faults {}
set stream [open $::env(VIEWS_REFERENCE).slack]
set reference [string trim [read $stream]]
close $stream
foreach {name value} $slack {name expected} $reference {
  if {abs($value - $expected) > 0.01} {
    lappend faults "$name $value ps standalone, $expected ps when written"
  }
}
foreach suffix {setup setup_standalone} {
  set stream [open $::env(VIEWS_REFERENCE).$suffix]
  set lines($suffix) [lsort [split [string trim [read $stream]] \n]]
  close $stream
}
if {$lines(setup) ne $lines(setup_standalone)} {
  lappend faults "check_setup differs from the session that wrote them"
}
if {[llength $faults]} {
  error "[file tail $constraints]: [join $faults {; }]"
}
puts "[file tail $constraints] reads standalone: $slack, check_setup [llength $lines(setup)] lines as written"

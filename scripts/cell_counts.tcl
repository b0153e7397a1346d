set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/pd/6_final.odb"}]
if {![file exists $database]} {
  puts "FAIL  cell counts: $database does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# kinds
# The clock tree, hold and repair cells are told apart by the prefixes that CTS, repair_timing,
# repair_design and buffer_ports give their instances, since their masters are the same buffers.
set kinds {
  logic "logic cells"
  flops "flops"
  clock_gates "clock gates"
  lockups "lockup latches"
  clock_buffers "clock tree buffers and inverters"
  clock_loads "clock tree dummy loads"
  hold_buffers "hold buffers"
  repair_buffers "other buffers (ports, repair, scan input)"
  ties "tie cells"
  taps "taps"
  fillers "fillers"
  decaps "decaps"
  macros "macros"
}
set counts [dict create]
set areas [dict create]
foreach {kind label} $kinds {
  dict set counts $kind 0
  dict set areas $kind 0.0
}
set plain_flops 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set cell [$master getName]
  set name [$inst getName]
  if {[$master isBlock]} {
    set kind macros
  } elseif {$type eq "CORE_WELLTAP"} {
    set kind taps
  } elseif {$type eq "CORE_SPACER"} {
    set kind [expr {[string match DECAP* $cell] ? "decaps" : "fillers"}]
  } elseif {$type in {CORE_TIEHIGH CORE_TIELOW}} {
    set kind ties
  } elseif {[regexp {^(SDF|DFF)} $cell]} {
    set kind flops
    if {[string match DFF* $cell]} {
      incr plain_flops
    }
  } elseif {[regexp {^ICG} $cell]} {
    set kind clock_gates
  } elseif {[regexp {^D[LH]L} $cell] && [string match scan_lockup* $name]} {
    set kind lockups
  } elseif {[regexp {^(clkbuf|delaybuf)} $name]} {
    set kind clock_buffers
  } elseif {[string match clkload* $name]} {
    set kind clock_loads
  } elseif {[string match hold* $name]} {
    set kind hold_buffers
  } elseif {[regexp {^BUF} $cell]} {
    set kind repair_buffers
  } else {
    set kind logic
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# table
puts "cells of [file tail $database]"
puts [format "%-42s %8s %12s" kind cells "area um2"]
foreach {kind label} $kinds {
  puts [format "%-42s %8d %12.2f" $label [dict get $counts $kind] [dict get $areas $kind]]
}
puts "flops off the scan chains (DFF): $plain_flops"

proc total {kinds} {
  global counts
  set sum 0
  foreach kind $kinds {
    incr sum [dict get $counts $kind]
  }
  return $sum
}
set placed [total {logic flops clock_gates lockups clock_buffers clock_loads hold_buffers repair_buffers ties}]
puts [format "%-42s %8d" "standard cells without taps, fill or decap" $placed]
puts [format "%-42s %8d" "the same with taps" [expr {$placed + [dict get $counts taps]}]]
puts [format "%-42s %8d" "every instance" [total [dict keys $counts]]]

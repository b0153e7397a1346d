source flow/setup.tcl
load_stage $pd/2_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "port $name has no net"
  }
  return [$bterm getNet]
}

# The net that drives a pin, followed back through buffers to its source.
proc source_net {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

set scan_enable [port_net scan_en]

# clock gates
# Every gate's test enable must come from scan_en, so that shift reaches the gated registers.
set gates 0
set stray {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  set pin [$inst findITerm SE]
  if {[$pin getNet] eq "NULL" || [source_net [$pin getNet]] ne $scan_enable} {
    lappend stray [$inst getName]
  }
}
if {[llength $stray]} {
  error "[llength $stray] clock gates without scan_en on SE: [lrange $stray 0 9]"
}

# flop swap
# scan_replace does not run on asap7, so each flop is rebuilt as its scan twin with the same
# drive, flavour and clock edge. Both have QN only, so the function is unchanged. The scan input
# takes the data net until the chains are stitched after placement, which leaves shift transparent.
# The TAP and the reset synchronizers keep control of test access and stay off the chains.
set excluded {^u_tap[./]|^u_reset_(core|apb)[./]}
set swapped [dict create]
set kept 0
set unscannable {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF(H|L)QNx(\d)_ASAP7_75t_(L|R|SL)$} $master -> edge drive flavour]} {
    if {[string match DFF* $master]} {
      lappend unscannable $name
    }
    continue
  }
  if {[regexp $excluded $name]} {
    incr kept
    continue
  }
  set scan_master [find_master SDF${edge}x${drive}_ASAP7_75t_${flavour}]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets D]
  dict incr swapped $master
}
set asynchronous {}
foreach name $unscannable {
  if {![regexp $excluded $name]} {
    lappend asynchronous $name
  }
}

global_connect

set report [open $pd/reports/2_scan.txt w]
puts $report "clock gates with scan_en on SE: $gates"
dict for {master count} $swapped {
  puts $report [format "swapped %-24s %6d" $master $count]
}
puts $report "kept off the chains (tap, reset synchronizers): [expr {$kept + [llength $unscannable] - [llength $asynchronous]}]"
puts $report "flops with no scan twin outside them: [llength $asynchronous]"
foreach name $asynchronous {
  puts $report "  $name"
}
close $report
puts [exec cat $pd/reports/2_scan.txt]
if {[llength $asynchronous]} {
  error "[llength $asynchronous] flops outside the TAP and reset synchronizers have no scan twin"
}

write_db $pd/2_scan.odb
stage_reports 2_scan 0

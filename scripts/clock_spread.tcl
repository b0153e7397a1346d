source flow/setup.tcl
set database $::env(SPREAD_DB)
set spef [expr {[info exists ::env(SPREAD_SPEF)] ? $::env(SPREAD_SPEF) : ""}]
set output $::env(SPREAD_OUT)
foreach file [concat $database $spef] {
  if {![file exists $file]} {
    error "no $file"
  }
}
load_stage $database
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_wire_rc -clock -layer M5
if {$spef eq ""} {
  estimate_parasitics -placement
} else {
  read_spef $spef
}
set block [ord::get_db_block]

# The late arrival is the slow corner's and the early arrival the fast corner's, each derated.
proc branch_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] ""]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set root [branch_of $driver]
      return [list [lindex $root 0] [$driver getName]]
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

proc stats {values} {
  set values [lsort -real $values]
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  set square 0.0
  foreach value $values {
    set square [expr {$square + ($value - $mean) ** 2}]
  }
  list $count $mean [expr {sqrt($square / $count)}] [lindex $values 0] \
    [lindex $values [expr {$count / 20}]] [lindex $values [expr {$count * 19 / 20}]] [lindex $values end]
}

set late [dict create]
set early [dict create]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {![string match -nocase *clk [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      lappend macros [list [$inst getName] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  if {[string match ICG* [$master getName]]} continue
  lassign [branch_of $inst] root gate
  if {$root ne "clk"} continue
  set pin [get_pins [$inst getName]/CLK]
  set key [expr {$gate eq "" ? "ungated" : $gate}]
  dict lappend late $key [get_property $pin arrival_max_rise]
  dict lappend early $key [get_property $pin arrival_min_rise]
  dict lappend late all [get_property $pin arrival_max_rise]
  dict lappend early all [get_property $pin arrival_min_rise]
}
if {![dict exists $late all]} {
  error "no registers of clk found"
}

set report [open $output w]
puts $report "clock arrival of the clk registers, ps ([file tail $database][expr {$spef eq "" ? ", placement estimate" : ", [file tail $spef]"}])"
puts $report [format "%-52s %6s %7s %6s %7s %7s %7s %7s   %7s %6s %7s %7s" group count "SS mean" sd min 5% 95% max "FF mean" sd 5% 95%]
set keys [concat all ungated [lsort [lsearch -all -inline -not -regexp [dict keys $late] {^(all|ungated)$}]]]
foreach key $keys {
  lassign [stats [dict get $late $key]] count mean sd low p5 p95 high
  lassign [stats [dict get $early $key]] - fmean fsd flow fp5 fp95
  puts $report [format "%-52s %6d %7.1f %6.1f %7.1f %7.1f %7.1f %7.1f   %7.1f %6.1f %7.1f %7.1f" \
    [string map {\\ ""} $key] $count $mean $sd $low $p5 $p95 $high $fmean $fsd $fp5 $fp95]
}
puts $report "\nmacro clock pins, ps (SS late, FF early)"
foreach macro [lsort -index 0 $macros] {
  puts $report [format "%-24s %7.1f %7.1f" {*}$macro]
}
close $report
puts [exec cat $output]

set platform $::env(FLOW_HOME)/platforms/asap7
set pd $::env(PD)
set design skien_srr

# libraries
source [file join [file dirname [info script]] libraries.tcl]
read_libraries {ss ff}

proc read_physical {} {
  global platform macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
}

proc read_constraints {} {
  # The tree is not built before clock tree synthesis, so clocks stay ideal.
  unset -nocomplain ::clock_tree_built
  read_sdc $::env(FLOW_SDC)
}

proc read_parasitics_setup {} {
  global platform
  source $platform/setRC.tcl
  # The platform gives M8 and M9 no resistance, which stops the grid analysis (PSM-0021).
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
}

proc load_stage {database} {
  read_db $database
  read_constraints
  read_parasitics_setup
}

proc keepout_box {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set side [expr {round(25.0 * [$block getDbUnitsPerMicron])}]
  list [expr {[$die xMax] - $side}] [expr {[$die yMax] - $side}] [$die xMax] [$die yMax]
}

# stage reports
# Utilization counts cells, taps and macros over the core less the keep-out.
proc stage_reports {stage {placed 1}} {
  global pd
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lassign [keepout_box] kx0 ky0 kx1 ky1
  set used 0.0
  set cells 0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} { incr macros } else { incr cells }
  }
  set lost_x [expr {max(0, min([$core xMax], $kx1) - max([$core xMin], $kx0))}]
  set lost_y [expr {max(0, min([$core yMax], $ky1) - max([$core yMin], $ky0))}]
  set free [expr {double([$core dx]) * [$core dy] - double($lost_x) * $lost_y}]

  set report [open $pd/reports/$stage.txt w]
  puts $report [format "die %.2f x %.2f um, core %.2f x %.2f um" \
    [expr {[[$block getDieArea] dx] / double($dbu)}] [expr {[[$block getDieArea] dy] / double($dbu)}] \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
  puts $report [format "instances %d cells, %d macros, area %.1f um2" $cells $macros [expr {$used / $dbu / $dbu}]]
  puts $report [format "utilization %.1f%% of %.0f um2 (core less keep-out)" [expr {100.0 * $used / $free}] [expr {$free / $dbu / $dbu}]]
  close $report

  report_checks -path_delay max -corner ss -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $pd/reports/${stage}_setup_ss.txt
  report_checks -path_delay min -corner ff -digits 1 > $pd/reports/${stage}_hold_ff.txt
  report_checks -path_delay max -corner ss -group_path_count 1 -format end -digits 1 >> $pd/reports/$stage.txt
  report_worst_slack -max -digits 1 >> $pd/reports/$stage.txt
  report_tns -max -digits 1 >> $pd/reports/$stage.txt
  report_worst_slack -min -digits 1 >> $pd/reports/$stage.txt
  if {$placed} {
    set failed [catch {check_placement -verbose -report_file_name $pd/reports/${stage}_placement.rpt} result]
    set report [open $pd/reports/$stage.txt a]
    puts $report "check_placement: [expr {$failed ? $result : "clean"}]"
    close $report
  }
  puts [exec cat $pd/reports/$stage.txt]

  save_image -resolution 0.2 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    $pd/images/$stage.png
}

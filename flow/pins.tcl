source flow/setup.tcl
load_stage $pd/2_floorplan.odb

set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $um}]
set die_height [expr {[$die yMax] / $um}]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / $um}]
set core_ly [expr {[$core yMin] / $um}]
set core_ux [expr {[$core xMax] / $um}]

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Spreads the pins evenly over an edge from start to end, each on a track of its layer.
proc place_edge {pins edge layer start end} {
  global die_width die_height
  # M4 and M5 tracks both lie at 0.012 + 0.048 n
  set offset 0.012
  set pitch 0.048
  set count [llength $pins]
  set step [expr {($end - $start) / max(1, $count - 1)}]
  if {$count > 1 && $step < 2 * $pitch} {
    error "[llength $pins] pins do not fit between $start and $end um on the $edge edge"
  }
  set index 0
  foreach pin $pins {
    set along [expr {$start + $index * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      west  { set location [list 0 $along];            set size {0.240 0.024} }
      east  { set location [list $die_width $along];   set size {0.240 0.024} }
      south { set location [list $along 0];            set size {0.024 0.240} }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# west edge below the macro row, from north: command, fill, punt
set row_bottom $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin] / $um)}]
  }
}
set west {}
foreach group {cmd fill punt} {
  lappend west ${group}_valid ${group}_ready {*}[bus ${group}_data 128]
}
place_edge [lreverse $west] west M4 [expr {$core_ly + 1.0}] [expr {$row_bottom - 2.0}]

# east edge below the context memory, from north: sub-read completion, read completion, sub-read
set context_bottom $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set context_bottom [expr {[[$inst getBBox] yMin] / $um}]
  }
}
set east [list subcpl_valid subcpl_ready {*}[bus subcpl_data 32] cpl_valid cpl_ready {*}[bus cpl_data 32] \
  sub_valid sub_ready {*}[bus sub_data 128]]
place_edge [lreverse $east] east M4 [expr {$core_ly + 1.0}] [expr {$context_bottom - 2.0}]

# south edge, clk at the middle
# APB lies west of the clock, the resets, scan and TAP east of it.
set middle [expr {$die_width / 2.0}]
place_edge clk south M5 $middle $middle
set apb [list apb_pclk apb_presetn apb_psel apb_penable apb_pwrite {*}[bus apb_paddr 12] {*}[bus apb_pwdata 32] \
  {*}[bus apb_prdata 32] apb_pready apb_pslverr apb_irq]
place_edge $apb south M5 [expr {$core_lx + 4.0}] [expr {$middle - 4.0}]
set test [list rst_n scan_en scan_mode {*}[bus scan_in 16] {*}[bus scan_out 16] \
  jtag_tck jtag_trst_n jtag_tms jtag_tdi jtag_tdo jtag_tdo_en]
place_edge $test south M5 [expr {$middle + 4.0}] [expr {$core_ux - 4.0}]

# every signal pin placed
set missing {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "[llength $missing] ports without a pin: [lrange $missing 0 9]"
}

write_db $pd/2_pins.odb
stage_reports 2_pins 0

set database [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "build/pd/3_place.odb"}]
set flow_config ""
if {[info exists ::env(FLOW_CONFIG)]} {
  set flow_config $::env(FLOW_CONFIG)
} elseif {[file exists design.json]} {
  package require json
  set stream [open design.json]
  set flow_config [dict get [json::json2dict [read $stream]] flow config]
  close $stream
}
set unstitched_allowed [expr {[info exists ::env(SCAN_UNSTITCHED)] && $::env(SCAN_UNSTITCHED) eq "1"}]

set passed 0
set failed 0
set skipped 0
proc verdict {ok name detail} {
  if {$ok} {
    incr ::passed
    puts "PASS  $name: $detail"
  } else {
    incr ::failed
    puts "FAIL  $name: $detail"
  }
}

proc finish {} {
  puts "$::passed passed, $::failed failed, $::skipped skipped"
  exit [expr {$::failed > 0}]
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

proc some {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  join $shown ", "
}

if {![file exists $database]} {
  verdict 0 database "$database does not exist"
  finish
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# outline
set aspect [expr {$die_width / $die_height}]
verdict [expr {abs($aspect - 1.5) <= 0.015}] outline [format "%.2f x %.2f um, aspect %.3f (1.5 within 1%%)" $die_width $die_height $aspect]
set die_area [expr {$die_width * $die_height}]
verdict [expr {$die_area <= 38882.0}] outline/area [format "%.0f um2 (at most 38,882 um2, the outline at RTL freeze)" $die_area]

# keep-out
set keepout_um 25.0
set kx0 [expr {[$die xMax] - round($keepout_um * $dbu)}]
set ky0 [expr {[$die yMax] - round($keepout_um * $dbu)}]
set kx1 [$die xMax]
set ky1 [$die yMax]
set intruders {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] $kx0 $ky0 $kx1 $ky1]} {
    lappend intruders [$inst getName]
  }
}
verdict [expr {[llength $intruders] == 0}] keepout/cells "[llength $intruders] instances in the north-east 25 um square[expr {[llength $intruders] ? ": [some $intruders]" : ""}]"

set rows {}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $kx0 $ky0 $kx1 $ky1]} {
    lappend rows [$row getName]
  }
}
verdict [expr {[llength $rows] == 0}] keepout/rows "[llength $rows] rows reach into the keep-out[expr {[llength $rows] ? ": [some $rows]" : ""}]"

set open_layers {}
foreach level {1 2 3 4 5 6 7} {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] == $level
        && [$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend open_layers M$level
  }
}
verdict [expr {[llength $open_layers] == 0}] keepout/blockage "[expr {[llength $open_layers] ? "no routing blockage over the keep-out on [join $open_layers " "]" : "routing blockage over the keep-out on M1 to M7"}]"

# utilization over the core less the keep-out
set utilization_target 54.0
set utilization_bound 57.0
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set lost_x [expr {max(0, min([$core xMax], $kx1) - max([$core xMin], $kx0))}]
set lost_y [expr {max(0, min([$core yMax], $ky1) - max([$core yMin], $ky0))}]
set free [expr {double([$core dx]) * [$core dy] - double($lost_x) * $lost_y}]
set utilization [expr {100.0 * $used / $free}]
verdict [expr {$utilization <= $utilization_bound}] utilization \
  [format "%.1f%% of %.0f um2 (target %.0f%%, bound %.0f%% for the buffers that placement adds)" $utilization [expr {$free / $dbu / $dbu}] $utilization_target $utilization_bound]

# pin sides
set edge_slack [expr {round(1.0 * $dbu)}]
set macro_row_bottom [$die yMax]
set context_bottom $ky0
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { set macro_row_bottom [expr {min($macro_row_bottom, [[$inst getBBox] yMin])}] }
    fakeregfile_64x64 { set context_bottom [expr {min($context_bottom, [[$inst getBBox] yMin])}] }
  }
}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$box dx] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set side ""
  if {[$box xMin] <= [$die xMin] + $edge_slack} { set side west }
  if {[$box xMax] >= [$die xMax] - $edge_slack} { set side east }
  if {[$box yMin] <= [$die yMin] + $edge_slack} { set side south }
  if {[$box yMax] >= [$die yMax] - $edge_slack} { set side north }
  set wanted south
  if {[string match cmd_* $name] || [string match fill_* $name] || [string match punt_* $name]} {
    set wanted west
    if {[$box yMax] > $macro_row_bottom} {
      lappend misplaced "$name above the macro row"
    }
  } elseif {[string match sub_* $name] || [string match subcpl_* $name] || [string match cpl_* $name]} {
    set wanted east
    if {[$box yMax] > $context_bottom} {
      lappend misplaced "$name above the context memory"
    }
  }
  if {$side ne $wanted} {
    lappend misplaced "$name on the [expr {$side eq "" ? "inside" : $side}] side, wanted $wanted"
  }
}
verdict [expr {[llength $misplaced] == 0}] pins/sides "[llength $misplaced] pins off their edge[expr {[llength $misplaced] ? ": [some $misplaced]" : ""}]"

set clock_pin [$block findBTerm clk]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set clock_box [$clock_pin getBBox]
set clock_offset [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2 - $middle) / double($dbu)}]
verdict [expr {$clock_offset <= 10.0}] pins/clk [format "clk %.1f um from the middle of the south edge (at most 10)" $clock_offset]

# macros
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return none
  }
  set offset [expr {$sum_x / $count - ([$box xMin] + [$box xMax]) / 2.0}]
  if {$offset < -[$box getDX] / 4.0} {
    return west
  } elseif {$offset > [$box getDX] / 4.0} {
    return east
  }
  return middle
}

set row_macros {}
set tag_macros {}
set context_macros {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend row_macros $inst }
    fakeram7_256x32 { lappend tag_macros $inst }
    fakeregfile_64x64 { lappend context_macros $inst }
  }
}
verdict [expr {[llength $row_macros] == 8 && [llength $tag_macros] == 1 && [llength $context_macros] == 1}] macros/count \
  "[llength $row_macros] fakeram_256x128, [llength $tag_macros] fakeram7_256x32, [llength $context_macros] fakeregfile_64x64 (8, 1, 1)"

set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row_macros]
set faults {}
set index 0
foreach inst $ordered {
  set name [$inst getName]
  set side [pin_side $inst]
  set wanted [expr {$index % 2 == 0 ? "east" : "west"}]
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "$name turned [$inst getOrient]"
  }
  if {$side ne $wanted} {
    lappend faults "$name pins face $side, wanted $wanted"
  }
  if {![$inst isPlaced]} {
    lappend faults "$name unplaced"
  }
  if {[[$inst getBBox] xMax] > $kx0 || [[$inst getBBox] yMax] < [$core yMax] - round(2.0 * $dbu)
      || [[$inst getBBox] yMin] != [[[lindex $ordered 0] getBBox] yMin]} {
    lappend faults "$name out of the row along the north edge west of the keep-out"
  }
  incr index
}
foreach inst $tag_macros {
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "[$inst getName] turned [$inst getOrient]"
  }
  if {[pin_side $inst] ne "east"} {
    lappend faults "[$inst getName] pins face [pin_side $inst], wanted east"
  }
  if {[llength $ordered] && [[$inst getBBox] xMax] > [[[lindex $ordered 0] getBBox] xMin]} {
    lappend faults "[$inst getName] not at the west end of the row"
  }
}
foreach inst $context_macros {
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "[$inst getName] turned [$inst getOrient]"
  }
  if {[pin_side $inst] ne "west"} {
    lappend faults "[$inst getName] pins face [pin_side $inst], wanted west"
  }
  if {[[$inst getBBox] yMax] > $ky0 || [$core xMax] - [[$inst getBBox] xMax] > round(5.0 * $dbu)} {
    lappend faults "[$inst getName] not against the east edge below the keep-out"
  }
}
set order {}
foreach inst [concat $tag_macros $ordered] {
  if {![regexp {u_(tag|extent_\d|bitmap_\d)\W} [$inst getName] -> wrapper]} {
    set wrapper "[$inst getName] (unknown)"
  }
  lappend order $wrapper
}
set planned {tag extent_0 extent_1 bitmap_0 bitmap_1 bitmap_2 bitmap_3 extent_2 extent_3}
if {$order ne $planned} {
  lappend faults "row from west is [join $order " "], planned [join $planned " "]"
}
verdict [expr {[llength $faults] == 0}] macros/orientation "[llength $faults] faults[expr {[llength $faults] ? ": [some $faults]" : ""}]"

# pin channels
# Each pair of row macros faces a 12 um channel; anything under 11.5 um loses vertical tracks that the pins need.
set narrow {}
for {set index 0} {$index + 1 < [llength $ordered]} {incr index 2} {
  set west [lindex $ordered $index]
  set east [lindex $ordered [expr {$index + 1}]]
  set gap [expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / double($dbu)}]
  if {$gap < 11.5} {
    lappend narrow [format "%s to %s %.2f um" [$west getName] [$east getName] $gap]
  }
}
verdict [expr {[llength $ordered] == 8 && [llength $narrow] == 0}] macros/channels \
  "[llength $narrow] of 4 pin channels under 11.5 um[expr {[llength $narrow] ? ": [some $narrow]" : ""}]"

# routing layers
set max_layer ""
if {[info exists ::env(MAX_ROUTING_LAYER)]} {
  set max_layer $::env(MAX_ROUTING_LAYER)
  set layer_source environment
} else {
  foreach config [list $flow_config $::env(FLOW_HOME)/platforms/asap7/config.mk] {
    if {$max_layer eq "" && [file exists $config]} {
      set stream [open $config]
      foreach line [split [read $stream] "\n"] {
        if {[regexp {^\s*(?:export\s+)?MAX_ROUTING_LAYER\s*[:?]?=\s*(\S+)} $line -> value]} {
          set max_layer $value
          set layer_source $config
        }
      }
      close $stream
    }
  }
}
set max_level [expr {$max_layer ne "" && [$tech findLayer $max_layer] ne "NULL" ? [[$tech findLayer $max_layer] getRoutingLevel] : 99}]
verdict [expr {$max_level <= 7}] layers/setting "MAX_ROUTING_LAYER is [expr {$max_layer eq "" ? "not set" : "$max_layer, from $layer_source"}] (M7 at most)"

set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        lappend high "pin [$bterm getName]"
      }
    }
  }
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  $decoder begin [$net getWire]
  while {[set step [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$step in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]
        && [[$decoder getLayer] getRoutingLevel] > 7} {
      lappend high "net [$net getName]"
      break
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > 7} {
      lappend high "guide of [$net getName]"
      break
    }
  }
}
verdict [expr {[llength $high] == 0}] layers/signals "[llength $high] signal pins, wires or guides above M7[expr {[llength $high] ? ": [some $high]" : ""}]"

# scan chains
proc is_scan_flop {inst} {
  string match SDF* [[$inst getMaster] getName]
}

proc is_lockup {inst} {
  string match DLL* [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the scan input, lockup latch or scan output that a chain net leads to, through up to 16 repeaters
# (repair strings long wires to the south scan outputs with several)
# A flop that also drives a functional output reaches that port through its buffer, so only
# scan outputs count as chain ends.
proc next_links {net depth} {
  set found {}
  if {$net eq "NULL" || $depth > 16} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $inst] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[is_lockup $inst] && $pin eq "D"} {
      lappend found [list lockup $inst]
    } elseif {[is_repeater $inst]} {
      lappend found {*}[next_links [output_net $inst] [expr {$depth + 1}]]
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  incr scan_flops [is_scan_flop $inst]
}
set lengths {}
set broken {}
set unstitched 0
set on_chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  if {$start eq "NULL"} {
    lappend broken "scan_in\[$chain\] missing"
    continue
  }
  set links [next_links [$start getNet] 0]
  if {[llength $links] == 0} {
    incr unstitched
    continue
  }
  set length 0
  set visited {}
  while 1 {
    if {[llength $links] != 1} {
      lappend broken "chain $chain forks or ends after $length flops"
      break
    }
    lassign [lindex $links 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} {
        lappend broken "chain $chain ends at $item"
      }
      lappend lengths $length
      break
    }
    if {[dict exists $visited [$item getName]]} {
      lappend broken "chain $chain loops at [$item getName]"
      break
    }
    dict set visited [$item getName] 1
    if {$kind eq "flop"} {
      incr length
      lappend on_chains [$item getName]
    }
    set links [next_links [output_net $item] 0]
  }
}

if {$unstitched == 16 && $unstitched_allowed} {
  incr skipped
  puts "SKIP  scan/chains: no chain is stitched, so chain count and lengths could not be checked (SCAN_UNSTITCHED=1 marks the pre-stitch stage)"
} elseif {$unstitched == 16} {
  verdict 0 scan/chains "no chain is stitched, so chain count and lengths could not be checked"
} else {
  set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
  set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
  set spread [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 0.0}]
  verdict [expr {[llength $lengths] == 16 && [llength $broken] == 0}] scan/chains \
    "[llength $lengths] of 16 chains traced from scan_in to scan_out[expr {[llength $broken] ? ": [some $broken]" : ""}]"
  verdict [expr {[llength $lengths] == 16 && $spread <= 2.0}] scan/balance \
    [format "lengths %d to %d flops, %.1f%% apart (at most 2%%)" $shortest $longest $spread]
  set chained [dict create]
  foreach name $on_chains {
    dict set chained $name 1
  }
  set off {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![dict exists $chained [$inst getName]]} {
      lappend off [$inst getName]
    }
  }
  verdict [expr {[llength $off] == 0}] scan/coverage "[llength $off] of $scan_flops scan flops on no chain[expr {[llength $off] ? ": [some $off]" : ""}]"
}

finish

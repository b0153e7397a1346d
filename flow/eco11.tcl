source flow/setup.tcl
read_db $::env(ECO11_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc new_net_name {name} {
  if {[regexp {^_(\d+)_$} $name -> number]} {
    return eco11_net_$number
  }
  db_name $name
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# the skew group of a clock pin: its port and the first clock gate above it, as the stitch stage groups them
proc skew_group {iterm} {
  set net [$iterm getNet]
  set gate ""
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [list [[lindex $ports 0] getName] $gate]
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    switch -regexp -- [[$inst getMaster] getName] {
      {^ICG} {
        if {$gate eq ""} {
          set gate [$inst getName]
        }
        set net [[$inst findITerm CLK] getNet]
      }
      {^(BUF|HB|INV)} { set net [[$inst findITerm A] getNet] }
      default { break }
    }
  }
  error "no clock port above [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# edits
set changed_nets [dict create]
set new_cells {}
set new_registers {}
set reconnected {}
set nets [dict create]

set start_references [dict create]

proc reference_net {ref} {
  global block nets changed_nets start_references
  if {[regexp {^start:(.*)$} $ref -> name]} {
    set net [$block findNet [db_name $name]]
    if {$net eq "NULL"} {
      error "no net $name in the start"
    }
    dict set changed_nets [$net getName] 1
    dict set start_references [$net getName] 1
    return $net
  }
  if {![regexp {^new:(.*)$} $ref -> name]} {
    error "unparsed reference $ref"
  }
  if {![dict exists $nets $name]} {
    set db [new_net_name $name]
    if {[$block findNet $db] ne "NULL"} {
      error "net $db exists in the start"
    }
    dict set nets $name [odb::dbNet_create $block $db]
    dict set changed_nets $db 1
  }
  dict get $nets $name
}

set siblings [dict create]
set edits [open $::env(ECO11_EDITS)]
while {[gets $edits line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} continue
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    register {
      dict set siblings [lindex $fields 1] [lindex $fields 2]
    }
    cell {
      lassign $fields kind name master_name
      set is_register [dict exists $siblings $name]
      if {$is_register} {
        if {![regexp {^DFF(H|L)QNx(\d)_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive flavour]} {
          error "new register $name is a $master_name"
        }
        set master_name SDF${edge}x${drive}_ASAP7_75t_${flavour}
        set inst_name [db_name $name]
      } else {
        regexp {^_?(.*?)_?$} $name -> number
        set inst_name eco11_cell_$number
      }
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        error "no master $master_name"
      }
      if {[$block findInst $inst_name] ne "NULL"} {
        error "instance $inst_name exists in the start"
      }
      set inst [odb::dbInst_create $block $master $inst_name]
      lappend new_cells $inst
      foreach connection [lrange $fields 3 end] {
        if {![regexp {^([A-Za-z0-9_]+)=(.*)$} $connection -> pin ref]} {
          error "unparsed connection $connection of $name"
        }
        if {$ref eq ""} continue
        [$inst findITerm $pin] connect [reference_net $ref]
      }
      if {$is_register} {
        set sibling [$block findInst [db_name [dict get $siblings $name]]]
        if {$sibling eq "NULL"} {
          error "no sibling [dict get $siblings $name] in the start"
        }
        foreach pin {CLK SE} {
          set net [[$sibling findITerm $pin] getNet]
          [$inst findITerm $pin] connect $net
          dict set changed_nets [$net getName] 1
        }
        lappend new_registers [list $inst $sibling]
      }
    }
    reconnect {
      lassign $fields kind name pin ref
      set inst [$block findInst [db_name $name]]
      if {$inst eq "NULL"} {
        error "no register $name in the start"
      }
      set iterm [$inst findITerm $pin]
      dict set changed_nets [[$iterm getNet] getName] 1
      $iterm disconnect
      $iterm connect [reference_net $ref]
      lappend reconnected $name
    }
    reused {}
    default {
      error "unparsed edit line: $line"
    }
  }
}
close $edits
puts "eco: [llength $new_cells] cells added, [llength $new_registers] of them registers, [llength $reconnected] registers reconnected"

# gates of the start that the edit left without loads stay placed and connected at their inputs
set unloaded {}
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1 && [driver_of $net] ne ""} {
    lappend unloaded [[[driver_of $net] getInst] getName]
  }
}
puts "eco: [llength $unloaded] gates of the start lost their last load: [lsort $unloaded]"

# their output nets hold the driver alone, which the router cannot take, so the outputs are left open
foreach name [lsort [dict keys $changed_nets]] {
  set net [$block findNet $name]
  if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1 && [driver_of $net] ne ""} {
    [driver_of $net] disconnect
    odb::dbNet_destroy $net
    dict unset changed_nets $name
  }
}

# fill out
set fill {}
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}
puts "eco: [llength $fill] fill cells taken out"

# first places
# A register starts at its clock leaf's driver, so that it lands within reach of the leaf. A gate starts
# at the mean of the registers that it serves, so that each cone gathers at its register and only the
# inputs that come early in the cycle, from flops, cross the die.
set leaf_drivers [dict create]
foreach pair $new_registers {
  lassign $pair inst sibling
  set leaf [[$sibling findITerm CLK] getNet]
  set driver [[driver_of $leaf] getInst]
  dict set leaf_drivers [$inst getName] $driver
  $inst setLocation {*}[center $driver]
  $inst setPlacementStatus PLACED
}
set registers [concat [lmap pair $new_registers {lindex $pair 0}] \
  [lmap name $reconnected {$block findInst [db_name $name]}]]
foreach inst $new_cells {
  if {$inst in $registers} continue
  set served {}
  set frontier [list $inst]
  set seen [list $inst]
  while {[llength $frontier]} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          set other [$load getInst]
          if {$other in $seen} continue
          lappend seen $other
          if {$other in $registers} {
            lappend served $other
          } elseif {$other in $new_cells} {
            lappend next $other
          }
        }
      }
    }
    set frontier $next
  }
  if {[llength $served] == 0} {
    error "[$inst getName] serves no changed register"
  }
  set xs [lmap register $served {lindex [center $register] 0}]
  set ys [lmap register $served {lindex [center $register] 1}]
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setPlacementStatus PLACED
}

# taps on the start's nets
# A net of the start whose new loads lie far from its driver would carry a long branch that its
# driver, held as it is, was never sized for. Those loads take a buffer of their own beside the driver.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set taps 0
foreach name [lsort [dict keys $start_references]] {
  set net [$block findNet $name]
  set driver [driver_of $net]
  if {$driver eq ""} continue
  lassign [center [$driver getInst]] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst ni $new_cells} continue
    lassign [center $inst] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 20 * $dbu} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} continue
  set tap [odb::dbInst_create $block $buffer_master eco11_tap_$taps]
  set tap_net [odb::dbNet_create $block eco11_tap_net_$taps]
  incr taps
  [$tap findITerm A] connect $net
  [$tap findITerm Y] connect $tap_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $tap_net
  }
  $tap setLocation $driver_x $driver_y
  $tap setPlacementStatus PLACED
  lappend new_cells $tap
  dict set nets [$tap_net getName] $tap_net
  dict set changed_nets [$tap_net getName] 1
}
puts "eco: $taps nets of the start take a buffer for their far new loads"

# repair of the new nets
# The start is held by dont-touch, so buffers and sizes go only to the copied logic. A copied cone can
# span the die (cpl_ready on the east edge to the register file in the south-west), and its x1 gates
# cannot drive such wires, so long nets are buffered as the placement estimate sees them.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_parasitics_setup
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set new_nets [dict values $nets]
foreach inst [$block getInsts] {
  if {$inst ni $new_cells} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {$net ni $new_nets} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_design -max_wire_length 50

# hold on the new paths, with the margin of the 1.0 repair; the start's own endpoints cannot be touched
repair_timing -hold -hold_margin 20
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_cells $inst
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set changed_nets [$net getName] 1
    }
  }
}
puts "eco: [llength $new_cells] cells added after repair"

# legalize the new cells alone
set held {}
foreach inst [$block getInsts] {
  if {$inst in $new_cells} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
# a site either side keeps the new cells' M2 off their neighbours' (end-of-line keep-out on M2)
set padded [get_cells [lmap inst $new_cells {string map {\\[ ? \\] ?} [$inst getName]}]]
if {[llength $padded] != [llength $new_cells]} {
  error "[llength $padded] of [llength $new_cells] new cells found for padding"
}
set_placement_padding -instances $padded -left 1 -right 1
detailed_placement
set_placement_padding -instances $padded -left 0 -right 0
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set moved 0.0
foreach inst $new_cells {
  $inst setPlacementStatus PLACED
}
foreach name [dict keys $leaf_drivers] {
  set inst [$block findInst $name]
  lassign [center $inst] x y
  lassign [center [dict get $leaf_drivers $name]] leaf_x leaf_y
  set distance [expr {hypot($x - $leaf_x, $y - $leaf_y) / $dbu}]
  puts [format "eco: %s %.1f um from its leaf driver %s" $name $distance [[dict get $leaf_drivers $name] getName]]
  if {$distance > 10.0} {
    error "$name lies [format %.1f $distance] um from its clock leaf driver"
  }
}

# fill back where no new cell lies
set boxes [lmap inst $new_cells {$inst getBBox}]
set replaced {}
foreach record $fill {
  lassign $record name master_name x y orient status
  set master [[ord::get_db] findMaster $master_name]
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  set overlap 0
  foreach box $boxes {
    if {$x < [$box xMax] && $x1 > [$box xMin] && $y < [$box yMax] && $y1 > [$box yMin]} {
      set overlap 1
      break
    }
  }
  if {$overlap} {
    lappend replaced $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
puts "eco: [llength $replaced] fill cells replaced by new cells"
set channel [open $pd/eco11_fill_replaced.txt w]
puts $channel [join [lsort $replaced] \n]
close $channel

# scan
# Each new group of registers enters a chain between two flops of its own skew group, nearest first,
# so that a synchronizer's first stage sits directly ahead of its second stage and no lockup is needed.
set chains [dict create]
set header {}
set stream [open $::env(ECO11_CHAINS_IN)]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line]} {
    lappend header $line
    continue
  }
  lassign $line chain position name clock inverted
  dict lappend chains $chain [list $position $name $clock $inverted]
}
close $stream

# registers of one skew group that lie more than 50 um apart enter the chains apart
set groups [dict create]
foreach pair $new_registers {
  lassign $pair inst sibling
  set group [skew_group [$inst findITerm CLK]]
  if {[lindex $group 1] ne ""} {
    error "[$inst getName] hangs behind the clock gate [lindex $group 1]"
  }
  lassign [center $inst] x y
  set key ""
  foreach existing [dict keys $groups] {
    lassign [center [lindex [dict get $groups $existing] 0]] first_x first_y
    if {[lrange $existing 0 1] eq $group && hypot($x - $first_x, $y - $first_y) < 50.0 * $dbu} {
      set key $existing
      break
    }
  }
  if {$key eq ""} {
    set key [list {*}$group [dict size $groups]]
  }
  dict lappend groups $key $inst
}
dict for {group members} $groups {
  # synchronizer stages in order, first stage ahead of its second
  set members [lsort -command {apply {{a b} {
    set order {stage_first data_out}
    set rank_a [expr {[string match *stage_first* [$a getName]] ? 0 : [string match *.data_out* [$a getName]] ? 1 : 2}]
    set rank_b [expr {[string match *stage_first* [$b getName]] ? 0 : [string match *.data_out* [$b getName]] ? 1 : 2}]
    if {$rank_a != $rank_b} { return [expr {$rank_a - $rank_b}] }
    string compare [$a getName] [$b getName]
  }}} $members]
  set ordered {}
  foreach inst $members {
    if {$inst in $ordered} continue
    lappend ordered $inst
    if {[regexp {^(.*)\.stage_first(.*)\$_DFF_P_$} [$inst getName] -> stem bit]} {
      set second [$block findInst "$stem.data_out$bit\$_DFF_P_"]
      if {$second eq "NULL" || $second ni $members} {
        error "no second stage beside [$inst getName]"
      }
      lappend ordered $second
    }
  }
  set members $ordered
  lassign [center [lindex $members 0]] group_x group_y
  set best ""
  dict for {chain elements} $chains {
    for {set index 0} {$index + 1 < [llength $elements]} {incr index} {
      set pair_ok 1
      foreach element [lrange $elements $index [expr {$index + 1}]] {
        if {![string is integer [lindex $element 0]]} {
          set pair_ok 0
          break
        }
        set inst [$block findInst [db_name [lindex $element 1]]]
        if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]] || [skew_group [$inst findITerm CLK]] ne [lrange $group 0 1]} {
          set pair_ok 0
          break
        }
      }
      if {!$pair_ok} continue
      lassign [center [$block findInst [db_name [lindex [lindex $elements $index] 1]]]] x y
      set flops [llength [lsearch -all -regexp [lmap element $elements {lindex $element 0}] {^[0-9]+$}]]
      set cost [expr {hypot($x - $group_x, $y - $group_y) + 10.0 * $dbu * $flops}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $chain $index]
      }
    }
  }
  if {$best eq ""} {
    error "no chain segment in skew group $group"
  }
  lassign $best cost chain index
  set elements [dict get $chains $chain]
  set after [$block findInst [db_name [lindex [lindex $elements [expr {$index + 1}]] 1]]]
  set scan_in [$after findITerm SI]
  set net [$scan_in getNet]
  dict set changed_nets [$net getName] 1
  $scan_in disconnect
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
  }
  $scan_in connect $net
  set inverted [lindex [lindex $elements $index] 3]
  set inserted {}
  foreach inst $members {
    set inverted [expr {!$inverted}]
    lappend inserted [list 0 [string map {\\[ [ \\] ]} [$inst getName]] [lindex $group 0] $inverted]
  }
  set flip [expr {[llength $members] % 2}]
  set tail [lmap element [lrange $elements [expr {$index + 1}] end] {
    lassign $element position name clock inverted
    list $position $name $clock [expr {$inverted ^ $flip}]
  }]
  dict set chains $chain [concat [lrange $elements 0 $index] $inserted $tail]
  puts "eco: [llength $members] registers of [lindex $group 0] enter chain $chain after [lindex [lindex $elements $index] 1]"
}

set stream [open $pd/skien_srr_chains.txt w]
puts $stream "# generated by flow/eco11.tcl from the chains of release 1.0"
foreach line [lrange $header 1 end] {
  puts $stream $line
}
set lengths {}
foreach chain [lsort -integer [dict keys $chains]] {
  set flops 0
  foreach element [dict get $chains $chain] {
    lassign $element position name clock inverted
    if {[string is integer $position]} {
      set position $flops
      incr flops
    }
    puts $stream "$chain $position $name $clock $inverted"
  }
  lappend lengths $flops
}
close $stream
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $longest}]
puts [format "eco: chains of %d to %d flops (%.2f%% apart)" $shortest $longest $spread]
if {$spread > 2.0} {
  error "the chains are more than 2% apart"
}

# held wires over the new cells
# The new cells took sites of fillers, which have no metal of their own, so a held wire or via can now
# cross a pin or the inside of a cell on M1 or M2 (the scan flops hold M2 inside). The router takes held
# shapes as fixed and would not see it, so each net with a shape within 36 nm of a new cell's metal is
# routed again too.
set bloat [expr {round(0.036 * $dbu)}]
set bin_size [expr {5 * $dbu}]
set cell_bins [dict create]
foreach inst $new_cells {
  set master [$inst getMaster]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  lassign [$inst getOrigin] origin_x origin_y
  set orient [$inst getOrient]
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni {M1 M2}} continue
    switch -- $orient {
      R0 { set x0 [$box xMin]; set x1 [$box xMax]; set y0 [$box yMin]; set y1 [$box yMax] }
      MX { set x0 [$box xMin]; set x1 [$box xMax]; set y0 [expr {-[$box yMax]}]; set y1 [expr {-[$box yMin]}] }
      MY { set x0 [expr {-[$box xMax]}]; set x1 [expr {-[$box xMin]}]; set y0 [$box yMin]; set y1 [$box yMax] }
      R180 { set x0 [expr {-[$box xMax]}]; set x1 [expr {-[$box xMin]}]; set y0 [expr {-[$box yMax]}]; set y1 [expr {-[$box yMin]}] }
      default { error "[$inst getName] has orientation $orient" }
    }
    set x0 [expr {$x0 + $origin_x - $bloat}]
    set x1 [expr {$x1 + $origin_x + $bloat}]
    set y0 [expr {$y0 + $origin_y - $bloat}]
    set y1 [expr {$y1 + $origin_y + $bloat}]
    for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
      for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
        dict lappend cell_bins $bx,$by [list [$layer getName] $x0 $y0 $x1 $y1]
      }
    }
  }
}
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set crossing {}
foreach net [$block getNets] {
  if {[dict exists $changed_nets [$net getName]] || [$net getSigType] ne "SIGNAL"} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set hit 0
  $path_iterator begin $wire
  while {!$hit && [$path_iterator getNextPath $wire_path]} {
    while {!$hit && [$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        set x0 [expr {$x - $bloat}]
        set x1 [expr {$x + $bloat}]
        set y0 [expr {$y - $bloat}]
        set y1 [expr {$y + $bloat}]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
      }
      if {"M1" ni $layers && "M2" ni $layers} continue
      for {set bx [expr {$x0 / $bin_size}]} {!$hit && $bx <= $x1 / $bin_size} {incr bx} {
        for {set by [expr {$y0 / $bin_size}]} {!$hit && $by <= $y1 / $bin_size} {incr by} {
          if {![dict exists $cell_bins $bx,$by]} continue
          foreach box [dict get $cell_bins $bx,$by] {
            lassign $box layer bx0 by0 bx1 by1
            if {$layer in $layers && $x0 <= $bx1 && $x1 >= $bx0 && $y0 <= $by1 && $y1 >= $by0} {
              set hit 1
              break
            }
          }
        }
      }
    }
  }
  if {$hit} {
    lappend crossing [$net getName]
    dict set changed_nets [$net getName] 1
  }
}
puts "eco: [llength $crossing] held nets have M1 or M2 wires or vias over new cells: [lrange $crossing 0 19]"

# nets to route
global_connect
set routed {}
foreach name [lsort [dict keys $changed_nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend routed $name
}
set channel [open $pd/eco11_nets.txt w]
puts $channel [join $routed \n]
close $channel
puts "eco: [llength $routed] nets to route"

# access points for the new cells, which the router of the next stage needs before it holds anything
set_routing_layers -signal M2-M7 -clock M4-M7
pin_access

set channel [open $pd/eco11_cells.txt w]
puts $channel [join [lsort [lmap inst $new_cells {$inst getName}]] \n]
close $channel

check_placement
write_db $pd/7_1_cone.odb

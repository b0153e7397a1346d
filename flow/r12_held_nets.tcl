read_db $::env(ECO_LIST_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc read_names {path} {
  set names {}
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    set name [string trim $line]
    if {$name ne ""} {
      lappend names $name
    }
  }
  close $channel
  return $names
}

# changed nets and cells
set changed [dict create]
foreach name [read_names $::env(ECO_LIST_NETS)] {
  if {[$block findNet $name] eq "NULL"} {
    error "$::env(ECO_LIST_NETS): no net named '$name'"
  }
  dict set changed $name 1
}
if {[dict size $changed] == 0} {
  error "$::env(ECO_LIST_NETS) lists no net"
}
set cells {}
foreach name [read_names $::env(ECO_LIST_CELLS)] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$::env(ECO_LIST_CELLS): no cell named '$name'"
  }
  lappend cells $inst
}

# A net on a new or resized cell that kept its wire would end on a pin that is no longer there.
set unchanged {}
foreach inst $cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]]} continue
    lappend unchanged [$iterm getName]
  }
}
if {[llength $unchanged] > 0} {
  error "[llength $unchanged] pins of the listed cells are on nets missing from $::env(ECO_LIST_NETS):\
    [lrange $unchanged 0 9]"
}

# padded footprints
# Rows are bounded by the M1 and M2 rails, which no held M1 or M2 shape can cross, so only the two
# sides along the row take the pad of a site.
set bin_size [expr {5 * [$block getDbUnitsPerMicron]}]
set cell_bins [dict create]
foreach inst $cells {
  set pad [[[$inst getMaster] getSite] getWidth]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $pad}]
  set x1 [expr {[$box xMax] + $pad}]
  set y0 [$box yMin]
  set y1 [$box yMax]
  for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
    for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
      dict lappend cell_bins $bx,$by [list [$inst getName] $x0 $y0 $x1 $y1]
    }
  }
}

# layers M1 to M3 with their cuts
set lowest [[$tech findLayer M1] getNumber]
set highest [[$tech findLayer M3] getNumber]

# shapes of a held wire
# The path iterator skips the router's patch rectangles, so their offsets are read from the raw
# encoding (opcode 14 and three operands) and placed on the decoder's current point and layer.
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]

proc wire_boxes {wire} {
  global path_iterator wire_path path_shape decoder
  set boxes {}
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $wire_path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      }
    }
  }

  set offsets {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 31) == 14} {
      lappend offsets [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
    }
  }
  set patches 0
  $decoder begin $wire
  for {set code [$decoder next]} {$code != $odb::dbWireDecoder_END_DECODE} {set code [$decoder next]} {
    if {$code == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$code == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$code == $odb::dbWireDecoder_RECT} {
      lassign [lindex $offsets $patches] dx0 dy0 dx1 dy1
      if {$dx0 eq ""} {
        error "[[$wire getNet] getName]: more patches decoded than encoded"
      }
      lappend boxes [list [$decoder getLayer] [expr {$x + $dx0}] [expr {$y + $dy0}] \
        [expr {$x + $dx1}] [expr {$y + $dy1}]]
      incr patches
    }
  }
  if {$patches != [llength $offsets]} {
    error "[[$wire getNet] getName]: $patches patches decoded, [llength $offsets] encoded"
  }
  return $boxes
}

# held nets over the cells
# Clock nets count too: a held clock wire over a new cell's pin blocks its access as any other wire does.
set held 0
set listed {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr held
  set hit ""
  foreach shape [wire_boxes $wire] {
    lassign $shape layer x0 y0 x1 y1
    set number [$layer getNumber]
    if {$number < $lowest || $number > $highest} continue
    for {set bx [expr {$x0 / $bin_size}]} {$hit eq "" && $bx <= $x1 / $bin_size} {incr bx} {
      for {set by [expr {$y0 / $bin_size}]} {$hit eq "" && $by <= $y1 / $bin_size} {incr by} {
        if {![dict exists $cell_bins $bx,$by]} continue
        foreach cell [dict get $cell_bins $bx,$by] {
          lassign $cell cell_name cx0 cy0 cx1 cy1
          if {$x0 < $cx1 && $x1 > $cx0 && $y0 < $cy1 && $y1 > $cy0} {
            set hit [list [$net getName] [$net getSigType] $cell_name [$layer getName] $x0 $y0 $x1 $y1]
            break
          }
        }
      }
    }
    if {$hit ne ""} break
  }
  if {$hit ne ""} {
    lappend listed $hit
  }
}
set listed [lsort -index 0 $listed]

# lists
set channel [open $::env(ECO_LIST_OUT) w]
puts -nonewline $channel [join [lmap hit $listed {string cat [lindex $hit 0] \n}] ""]
close $channel
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_LIST_REPORT) w]
puts $report "input        $::env(ECO_LIST_IN)"
puts $report "cells        [llength $cells]"
puts $report "changed nets [dict size $changed]"
puts $report "held nets    $held"
puts $report "held nets over cells [llength $listed]"
foreach hit $listed {
  lassign $hit name type cell layer x0 y0 x1 y1
  puts $report [format "%s %s over %s on %s (%.3f %.3f) (%.3f %.3f)" $name [string tolower $type] $cell $layer \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
close $report
puts "[llength $listed] of $held held nets have an M1 to M3 shape over [llength $cells] cells padded by a site"

source flow/setup.tcl

read_physical
read_verilog $pd/1_synth.v
link_design $design
read_constraints
read_parasitics_setup

# outline
# The height comes from the area of cells, taps and macros after routing at RTL freeze
# (19,729 um2), so that it fills 54% of the core less the keep-out at 1.5 : 1. The core lies 2.16 um
# inside the die. A height on a 0.54 um grid gives whole rows (0.27 um), and 1.5 times it a whole
# number of sites (0.054 um).
set die_height [expr {[info exists ::env(DIE_HEIGHT)] ? $::env(DIE_HEIGHT) : 160.92}]
set die_height [expr {round($die_height / 0.54) * 0.54}]
set die_width [expr {round(1.5 * $die_height / 0.054) * 0.054}]
set margin 2.16
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Rows are cut by hand under placement blockages, because cut_rows only clears macros.
proc cut_rows_in {block x0 y0 x1 y1} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $x1 || [$box xMax] <= $x0 || [$box yMin] >= $y1 || [$box yMax] <= $y0} continue
    lassign [$row getOrigin] origin_x origin_y
    set site [$row getSite]
    set spacing [$row getSpacing]
    set orient [$row getOrient]
    set name [$row getName]
    set west_sites [expr {max(0, ($x0 - $origin_x) / $spacing)}]
    set east_start [expr {min([$row getSiteCount], ($x1 - $origin_x + $spacing - 1) / $spacing)}]
    set east_sites [expr {[$row getSiteCount] - $east_start}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL $west_sites $spacing
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site [expr {$origin_x + $east_start * $spacing}] $origin_y \
        $orient HORIZONTAL $east_sites $spacing
    }
  }
}

# keep-out
lassign [keepout_box] kx0 ky0 kx1 ky1
set keepout_x [expr {$kx0 / double($dbu)}]
set keepout_y [expr {$ky0 / double($dbu)}]
odb::dbBlockage_create $block $kx0 $ky0 $kx1 $ky1
cut_rows_in $block $kx0 $ky0 $kx1 $ky1
foreach level {1 2 3 4 5 6 7} {
  odb::dbObstruction_create $block [$tech findRoutingLayer $level] $kx0 $ky0 $kx1 $ky1
}

# macros by master and role
set members [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $macro_masters} continue
  if {![regexp {(?:^|\W)u_(tag|extent|bitmap|context)(?:_(\d+))?\W} [$inst getName] -> role index]} {
    error "macro [$inst getName] ($master) has no role key (tag, extent, bitmap, context) in its name"
  }
  dict lappend members $role/$master [list [expr {$index eq "" ? 0 : $index}] $inst]
}
foreach {key count} {tag/fakeram7_256x32 1 extent/fakeram_256x128 4 bitmap/fakeram_256x128 4 context/fakeregfile_64x64 1} {
  set found [expr {[dict exists $members $key] ? [llength [dict get $members $key]] : 0}]
  if {$found != $count} {
    error "found $found macros for $key, expected $count (all: [dict keys $members])"
  }
}
if {[llength [dict keys $members]] != 4} {
  error "macros with unexpected masters or roles: [dict keys $members]"
}
proc role_macros {members key} {
  set insts {}
  foreach item [lsort -integer -index 0 [dict get $members $key]] {
    lappend insts [lindex $item 1]
  }
  return $insts
}
set tag [role_macros $members tag/fakeram7_256x32]
set extents [role_macros $members extent/fakeram_256x128]
set bitmaps [role_macros $members bitmap/fakeram_256x128]
set context [role_macros $members context/fakeregfile_64x64]

# macro row
# Pairs face a shared pin channel and stand back to back. The channels are sized in the
# specification's floorplan from the pin count and the pitch of the vertical tracks.
set pair_channel 12.0
set tag_channel 2.0
# The macros stand on a 2.16 um grid in y, where row edges (0.27 um) meet the M4 tracks of their pins (0.048 um).
set grid_x 0.432
set grid_y 2.16
set row_width [expr {[[[lindex $extents 0] getMaster] getHeight] / double($dbu)}]
set row_y [expr {floor(($core_uy - $row_width) / $grid_y) * $grid_y}]
proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}
set row [concat $tag [lrange $extents 0 1] $bitmaps [lrange $extents 2 3]]
set orientations {MY MY R0 MY R0 MY R0 MY R0}
set gaps [list $tag_channel $pair_channel 0 $pair_channel 0 $pair_channel 0 $pair_channel 0]
set x [snap $core_lx $grid_x]
foreach inst $row orientation $orientations gap $gaps {
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set y [expr {floor(($core_uy - $height) / $grid_y) * $grid_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set x [snap [expr {$x + $width + $gap}] $grid_x]
}
set row_east [expr {[[[lindex $row end] getBBox] xMax] / double($dbu)}]
if {$row_east > $keepout_x} {
  error [format "macro row ends at %.2f um, past the keep-out at %.2f um" $row_east $keepout_x]
}

# context memory against the east edge below the keep-out, pins facing west
set inst [lindex $context 0]
set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
place_macro -macro_name [$inst getName] -orientation R0 -location [list \
  [expr {floor(($core_ux - $width) / $grid_x) * $grid_x}] \
  [expr {floor(($keepout_y - $height) / $grid_y) * $grid_y}]]

foreach inst [concat $row $context] {
  $inst setPlacementStatus LOCKED
}

# channel blockages
# Only the read data (the lowest 37 um of each pin edge) is captured in a channel, at its mouth.
# Above that the channels carry the write data and address, so no cells stand there.
set capture_height 38.0
set um [expr {double($dbu)}]
proc um_box {x0 y0 x1 y1} {
  global um
  list [expr {round($x0 * $um)}] [expr {round($y0 * $um)}] [expr {round($x1 * $um)}] [expr {round($y1 * $um)}]
}
foreach {west east} [list [lindex $row 0] [lindex $row 1] [lindex $row 1] [lindex $row 2] \
    [lindex $row 3] [lindex $row 4] [lindex $row 5] [lindex $row 6] [lindex $row 7] [lindex $row 8]] {
  set x0 [expr {[[$west getBBox] xMax] / $um}]
  set x1 [expr {[[$east getBBox] xMin] / $um}]
  set y0 [expr {[[$east getBBox] yMin] / $um}]
  if {$west eq [lindex $row 0]} {
    set y0 [expr {[[$west getBBox] yMin] / $um}]
  } else {
    set y0 [expr {$y0 + $capture_height}]
  }
  odb::dbBlockage_create $block {*}[um_box $x0 $y0 $x1 $core_uy]
  cut_rows_in $block {*}[um_box $x0 $y0 $x1 $core_uy]
}

# rows and taps
# Rows are cut 1.08 um clear of every macro, the keep-out and the channel blockages.
set halo 1.08
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 2.16

# macros and rows
foreach inst [concat $row $context] {
  set box [$inst getBBox]
  puts [format "%-40s %-18s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {[$box xMin] / $um}] [expr {[$box yMin] / $um}] [expr {[$box xMax] / $um}] [expr {[$box yMax] / $um}]]
}

write_db $pd/2_floorplan.odb
stage_reports 2_floorplan 0

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# the centres of the listed cells, in microns from the die's lower-left corner
set channel [open $::env(PICTURE_CELLS)]
set names [split [string trim [read $channel]] \n]
close $channel
set stream [open $::env(PICTURE_CENTRES) w]
puts $stream [format "die %.3f %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in $::env(PICTURE_DB)"
  }
  set box [$inst getBBox]
  puts $stream [format "%s %.3f %.3f" [[$inst getMaster] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu - [$die xMin] / double($dbu)}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu - [$die yMin] / double($dbu)}]]
}
close $stream

save_image -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width 1296 \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Nets/Signal} false} -display_option {{Nets/Clock} false} $::env(PICTURE_IMAGE)

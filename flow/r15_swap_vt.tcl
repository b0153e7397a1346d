# threshold swaps only
# repair_timing -sequence vt_swap may also size a cell up, and swapMaster cannot give a routed cell
# another footprint, so such a change is dropped here and left to the ECO repair that follows.
read_db $::env(SWAP_IN)
set block [ord::get_db_block]

set stream [open $::env(SWAP_LIST)]
set lines [split [string trim [read $stream]] \n]
close $stream

set kept [open $::env(SWAP_KEPT) w]
set count 0
set dropped 0
foreach line $lines {
  if {[llength $line] != 2} {
    error "swap vt: unparsed line in $::env(SWAP_LIST): $line"
  }
  lassign $line name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "swap vt: no cell $name"
  }
  set old [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(L|R|SL)$} $old {} old_base
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} new_base
  if {$old_base eq $new_base} {
    puts $kept $line
    incr count
  } else {
    puts "swap vt: dropped $name, $old to $master"
    incr dropped
  }
}
close $kept
puts "swap vt: $count threshold swaps kept, $dropped changes of footprint dropped"

set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/r12/pd/6_final.odb"}]
foreach name {HOLD_BUFFER_LIMIT HOLD_BUFFER_ESTIMATE} {
  if {![info exists ::env($name)] || ![string is integer -strict $::env($name)]} {
    puts "FAIL  hold-buffers: $name is not set to a count"
    exit 1
  }
}
set limit $::env(HOLD_BUFFER_LIMIT)
set estimate $::env(HOLD_BUFFER_ESTIMATE)

if {![file exists $database]} {
  puts "FAIL  hold-buffers: $database does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# Hold buffers carry the prefix that repair_timing gives them.
set count 0
set masters [dict create]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr count
  dict incr masters [[$inst getMaster] getName]
}
puts "database $database"
dict for {master number} $masters {
  puts [format "%-24s %6d" $master $number]
}
if {$count == 0} {
  puts "FAIL  hold-buffers: no hold buffer in $database"
  exit 1
}
set ok [expr {$count <= $limit}]
puts [format "%s  hold-buffers: %d hold buffers (at most %d; estimated %d before the run)" \
  [expr {$ok ? "PASS" : "FAIL"}] $count $limit $estimate]
exit [expr {!$ok}]

source flow/setup.tcl
load_stage $pd/3_stitch.odb

set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_routing_layers -signal M2-M7 -clock M4-M7

# clock wires
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 to M7, and M5 is
# the layer whose RC stands for it.
set_wire_rc -clock -layer M5

# macro clock pins
# The tree builder would put the ten macros on a tree of their own, balanced apart from the
# registers that talk to them. Their clock pins come off the net here and join the register tree
# afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match -nocase *clk [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend macro_clocks [list $inst $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "macro clock pins taken off the tree: [llength $macro_clocks]"

# tree
# LVT buffers up to BUFx12. The builder's own clustering gave 57 ps of spread on the ungated
# registers, against 125 ps with clusters of 20 sinks within 30 um.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets

# timing with the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# clock network
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc clock_input {inst} {
  $inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]
}

proc late_arrival {inst pin} {
  get_property [get_pins [$inst getName]/$pin] arrival_max_rise
}

# registers of clk
# Each register's branch is its clock gate, or "" where no gate lies between it and the clk port.
set sinks {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  if {[is_gate $inst] || [[$inst getMaster] isBlock]} continue
  set net [$clock getNet]
  set gate ""
  while {![llength [$net getBTerms]]} {
    set driver [driver_of $net]
    if {$driver eq "" || [is_gate $driver]} {
      set gate $driver
      break
    }
    set net [[clock_input $driver] getNet]
  }
  if {$gate eq "" && ([llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getName] ne "clk")} continue
  lappend sinks [list $inst [expr {$gate eq "" ? "" : [$gate getName]}] [[$clock getNet] getName]]
}

# port registers
# These are the registers on paths to and from the data ports, whose clock arrival sets the port
# budgets. scan_en, scan_mode and the resets are left out: they are constant in the functional
# mode or timed by set_max_delay alone.
set held {clk apb_pclk jtag_tck scan_en scan_mode rst_n apb_presetn jtag_trst_n}
set inputs [lmap port [get_ports -filter "direction == input"] {
  if {[get_name $port] in $held} continue
  set port
}]
set port_registers [dict create]
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  if {![$pin is_top_level_port]} {
    dict set port_registers [sta::sta_to_db_inst [$pin instance]] 1
  }
}
set sinks [lmap sink $sinks {
  lappend sink [dict exists $port_registers [lindex $sink 0]]
}]
set port_count 0
foreach sink $sinks {
  incr port_count [lindex $sink 3]
}
puts "registers of clk: [llength $sinks], of which $port_count meet a port"

proc sink_arrivals {} {
  lmap sink $::sinks {
    late_arrival [lindex $sink 0] CLK
  }
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# drivers from a clock net up to the clk port
proc drivers_above {net} {
  set drivers {}
  while {[set driver [driver_of $net]] ne ""} {
    lappend drivers $driver
    set net [[clock_input $driver] getNet]
  }
  return $drivers
}

# Moving a clock input up one level skips one buffer. Nothing moves onto a gate's output, which
# is too weak for more load. A buffer left without a load goes.
proc move_up {iterm} {
  set net [$iterm getNet]
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    return 0
  }
  set upstream [[$driver findITerm A] getNet]
  set feeder [driver_of $upstream]
  if {$feeder ne "" && ![string match BUF* [[$feeder getMaster] getName]]} {
    return 0
  }
  $iterm disconnect
  $iterm connect $upstream
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  return 1
}

proc add_repeaters {iterm count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  lassign [[$iterm getInst] getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set name clock_delay_[incr ::repeater_count]
    set repeater [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$repeater findITerm A] connect [$iterm getNet]
    [$repeater findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
  }
}
set repeater_count 0

# root of the ungated registers
# This is the deepest buffer that every ungated register hangs from. It moves like a gate, unless
# a gate hangs from it too.
set ungated_root ""
set leaf_nets [lsort -unique [lmap sink $sinks {
  if {[lindex $sink 1] ne ""} continue
  lindex $sink 2
}]]
if {[llength $leaf_nets]} {
  set first [drivers_above [$block findNet [lindex $leaf_nets 0]]]
  set depth 0
  foreach name $leaf_nets {
    foreach driver [drivers_above [$block findNet $name]] {
      set at [lsearch -exact $first $driver]
      if {$at >= 0} {
        set depth [expr {max($depth, $at)}]
        break
      }
    }
  }
  set ungated_root [lindex $first $depth]
  foreach gate [lsort -unique [lmap sink $sinks { lindex $sink 1 }]] {
    if {$gate eq ""} continue
    if {[lsearch -exact [drivers_above [[[$block findInst $gate] findITerm CLK] getNet]] $ungated_root] >= 0} {
      set ungated_root ""
      break
    }
  }
}
puts "root of the ungated registers: [expr {$ungated_root eq "" ? "none of their own" : [$ungated_root getName]}]"

# branches
# The builder balances the clock gates against the ungated registers only coarsely, and their
# branches spread over about 100 ps at SS. Each branch is centred on the mean arrival of all
# registers: a branch that is mostly port registers by the mean of those, any other by its own
# mean. An early branch gets BUFx4 repeaters at its root, one for each 14 ps, and a late one has
# its root moved up one level of the tree. Three rounds are run.
set latency [expr {[info exists ::env(TREE_LATENCY)] ? $::env(TREE_LATENCY) : 0.0}]
for {set round 0} {$round < 3} {incr round} {
  set arrivals [sink_arrivals]
  set target [expr {$latency > 0.0 ? $latency : [mean $arrivals]}]
  set all [dict create]
  set ports [dict create]
  foreach sink $sinks arrival $arrivals {
    lassign $sink inst branch leaf port
    dict lappend all $branch $arrival
    if {$port} {
      dict lappend ports $branch $arrival
    }
  }
  puts [format "round %d: mean arrival of the clk registers %.1f ps at SS over %d branches" $round $target [dict size $all]]
  set moves 0
  dict for {branch values} $all {
    set centre [mean $values]
    set basis "all"
    if {[dict exists $ports $branch] && 2 * [llength [dict get $ports $branch]] >= [llength $values]} {
      set centre [mean [dict get $ports $branch]]
      set basis "port"
    }
    if {$branch eq ""} {
      if {$ungated_root eq ""} continue
      set root [clock_input $ungated_root]
      set label "ungated registers"
    } else {
      set root [[$block findInst $branch] findITerm CLK]
      set label $branch
    }
    if {$centre < $target - 12.0} {
      set count [expr {max(1, int(round(($target - $centre) / 14.0)))}]
      add_repeaters $root $count
      puts [format "%s: %s registers at %.1f ps, %d repeaters ahead of the root" $label $basis $centre $count]
      incr moves
    } elseif {$centre > $target + 12.0 && [move_up $root]} {
      puts [format "%s: %s registers at %.1f ps, root moved up one level" $label $basis $centre]
      incr moves
    }
  }
  estimate_parasitics -placement
  if {$moves == 0} break
}

# leaf nets of port registers
# A leaf whose port registers all lie late is moved up one level, and one whose port registers all
# lie early gets a repeater, when the rest of its port registers stay within 25 ps of the mean.
for {set round 0} {$round < 2} {incr round} {
  set arrivals [sink_arrivals]
  set target [mean $arrivals]
  set leaves [dict create]
  foreach sink $sinks arrival $arrivals {
    lassign $sink inst branch leaf port
    if {$port} {
      dict lappend leaves $leaf $arrival
    }
  }
  set moves 0
  dict for {leaf values} $leaves {
    set net [$block findNet $leaf]
    set driver [driver_of $net]
    if {$driver eq "" || [is_gate $driver]} continue
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    if {$latest > $target + 25.0 && $earliest > $target + 5.0 && [move_up [clock_input $driver]]} {
      puts [format "%s: port registers at %.1f to %.1f ps, moved up one level" $leaf $earliest $latest]
      incr moves
    } elseif {$earliest < $target - 25.0 && $latest < $target - 5.0} {
      add_repeaters [clock_input $driver] 1
      puts [format "%s: port registers at %.1f to %.1f ps, one repeater ahead of its buffer" $leaf $earliest $latest]
      incr moves
    }
  }
  estimate_parasitics -placement
  if {$moves == 0} break
}

# registers on trunk nets
# The builder leaves a few registers on nets that otherwise feed clock buffers. A trunk net is
# sized for buffer inputs and spans tens of micrometres, so a register far out on one takes the
# trunk's slew and its longest wire: in run 06b one such register, 48 um from its driver and 25 um
# into the pin channel between u_extent_0 and u_extent_1, read 109 ps of clock slew at TT after
# routing against the 60 ps limit, where every register on a leaf net read under 52 ps. Each
# register more than 10 um from the driver of a net with two or more clock buffers or gates gets
# a BUFx4 of its own beside it, so that the long wire carries only a buffer input and the register
# sits a buffer below the trunk, as its neighbours on leaf nets do.
proc is_clock_cell {master} {
  expr {[string match BUF* $master] || [string match ICG* $master] || [string match *INV* $master]}
}
set reach_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set reach_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver eq ""} continue
  set cells 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    if {[is_clock_cell $master]} {
      incr cells
    } else {
      lappend registers $iterm
    }
  }
  if {$cells < 2} continue
  lassign [$driver getLocation] dx dy
  foreach iterm $registers {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double([$block getDbUnitsPerMicron])}]
    if {$distance <= 10.0} continue
    set before [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
    set name clock_reach_[incr reach_count]
    set buffer [odb::dbInst_create $block $reach_master $name]
    set leaf [odb::dbNet_create $block ${name}_net]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    $iterm disconnect
    $iterm connect $leaf
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "%s on trunk net %s, %.1f um from its driver, %.1f ps of clock slew on the estimate: own buffer %s" \
      [$inst getName] [$net getName] $distance $before $name]
  }
}
puts "registers given a buffer of their own off trunk nets: $reach_count"
if {$reach_count} {
  estimate_parasitics -placement
}

set arrivals [sink_arrivals]
set target [mean $arrivals]
set port_arrivals {}
foreach sink $sinks arrival $arrivals {
  if {[lindex $sink 3]} {
    lappend port_arrivals $arrival
  }
}
set port_mean [mean $port_arrivals]
set earliest [tcl::mathfunc::min {*}$port_arrivals]
set latest [tcl::mathfunc::max {*}$port_arrivals]
puts [format "after balancing: %d repeaters, register mean %.1f ps, port registers %.1f to %.1f ps (mean %.1f), %.1f ps at most from the register mean" \
  $repeater_count $target $earliest $latest $port_mean [expr {max($latest - $target, $target - $earliest)}]]

# macros onto the register tree
# The clock pins sit on the macros' north ends, far from most registers. Each macro gets two
# BUFx12: one beside a net of the ungated tree, so that the tree carries only a short stub, and one
# near the pin, so that the long wire between them carries only a buffer's input. The pins are
# aimed 20 ps ahead of the port registers' mean at SS: every macro input needs about 50 ps of hold
# and comes straight from a wrapper register, while the read paths gain the same margin. Routed
# wires bring the pins another 0 to 20 ps ahead.
set macro_target [expr {$port_mean - 20.0}]
set um [expr {double([$block getDbUnitsPerMicron])}]
puts [format "macro target %.1f ps at SS" $macro_target]

set tree_nets [dict create]
foreach name $leaf_nets {
  set net [$block findNet $name]
  while {[set driver [driver_of $net]] ne ""} {
    if {[dict exists $tree_nets $net]} break
    set points {}
    foreach iterm [$net getITerms] {
      lappend points [[$iterm getInst] getLocation]
    }
    dict set tree_nets $net [list [late_arrival $driver [expr {[is_gate $driver] ? "GCLK" : "Y"}]] $points]
    set net [[clock_input $driver] getNet]
  }
}

set macros {}
foreach record $macro_clocks {
  set inst [lindex $record 0]
  if {[lsearch -exact $macros $inst] < 0} {
    lappend macros $inst
  }
}

# candidates
# A first estimate of 40 ps a buffer and 0.6 ps/um of wire ranks the nets. Each macro's best four
# are then timed, one of them for every macro at once.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set candidates [dict create]
set probes [dict create]
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
    lappend cells $inst
  }
}
foreach inst $macros {
  set pins {}
  foreach record $macro_clocks {
    if {[lindex $record 0] eq $inst} {
      lappend pins [lindex $record 1]
    }
  }
  lassign [[lindex $pins 0] getAvgXY] found px py

  # the pin's own buffer stands 1.5 um out from the macro edge that holds the pin, inside the core
  set box [$inst getBBox]
  set step [expr {round(1.5 * $um)}]
  set gaps [list [expr {$px - [$box xMin]}] [expr {[$box xMax] - $px}] [expr {$py - [$box yMin]}] [expr {[$box yMax] - $py}]]
  switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
    0 { set bx [expr {[$box xMin] - $step - [$buffer_master getWidth]}]; set by $py }
    1 { set bx [expr {[$box xMax] + $step}]; set by $py }
    2 { set bx $px; set by [expr {[$box yMin] - $step - [$buffer_master getHeight]}] }
    3 { set bx $px; set by [expr {[$box yMax] + $step}] }
  }

  # Rows stop short of some pins, so the buffer takes the place of the nearest standard cell.
  set distance 1e12
  foreach cell $cells {
    lassign [$cell getLocation] x y
    if {abs($x - $bx) + abs($y - $by) < $distance} {
      set distance [expr {abs($x - $bx) + abs($y - $by)}]
      set site [list $x $y]
    }
  }
  lassign $site bx by

  # The net between the two buffers must not share the first buffer's name: SPEF would then read its
  # nodes as that buffer's pins, and the routed wire's parasitics were lost.
  set name [string map {. _} [$inst getName]]_clock
  set feed [odb::dbInst_create $block $buffer_master ${name}_feed]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  set link [odb::dbNet_create $block ${name}_link]
  set output [odb::dbNet_create $block $name]
  $link setSigType CLOCK
  $output setSigType CLOCK
  [$feed findITerm Y] connect $link
  [$buffer findITerm A] connect $link
  [$buffer findITerm Y] connect $output
  foreach pin $pins {
    $pin connect $output
  }
  dict set probes $inst [list $feed $buffer [get_pins [$inst getName]/[[[lindex $pins 0] getMTerm] getName]]]

  set ranked {}
  dict for {net record} $tree_nets {
    lassign $record arrival points
    set distance 1e12
    foreach point $points {
      lassign $point x y
      if {abs($x - $bx) + abs($y - $by) < $distance} {
        set distance [expr {abs($x - $bx) + abs($y - $by)}]
        set nearest [list $x $y]
      }
    }
    lassign $nearest x y
    set distance [expr {abs($x - $bx) + abs($y - $by)}]
    set error [expr {abs($arrival + 80.0 + 0.6 * $distance / $um - $macro_target)}]
    set placement [list [expr {int($x + 0.1 * ($bx - $x))}] [expr {int($y + 0.1 * ($by - $y))}] $bx $by]
    lappend ranked [list $error $net $placement]
  }
  dict set candidates $inst [lrange [lsort -real -index 0 $ranked] 0 3]
}

proc place_macro_buffers {inst net placement} {
  lassign [dict get $::probes $inst] feed buffer
  lassign $placement fx fy bx by
  $feed setLocation $fx $fy
  $feed setPlacementStatus PLACED
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  [$feed findITerm A] connect $net
}

set choice [dict create]
for {set trial 0} {$trial < 4} {incr trial} {
  dict for {inst options} $candidates {
    lassign [lindex $options $trial] error net placement
    place_macro_buffers $inst $net $placement
  }
  estimate_parasitics -placement
  dict for {inst options} $candidates {
    lassign [dict get $probes $inst] feed buffer probe
    set arrival [get_property $probe arrival_max_rise]
    set miss [expr {abs($arrival - $macro_target)}]
    if {![dict exists $choice $inst] || $miss < [lindex [dict get $choice $inst] 0]} {
      dict set choice $inst [list $miss {*}[lrange [lindex $options $trial] 1 2]]
    }
    [$feed findITerm A] disconnect
  }
}

dict for {inst record} $choice {
  lassign $record miss net placement
  place_macro_buffers $inst $net $placement
}
estimate_parasitics -placement

# A pin still more than 10 ps early gets a BUFx4 ahead of its own buffer.
set late 0
dict for {inst record} $probes {
  lassign $record feed buffer probe
  if {[get_property $probe arrival_max_rise] < $macro_target - 10.0} {
    add_repeaters [$buffer findITerm A] 1
    set late 1
  }
}
if {$late} {
  estimate_parasitics -placement
}

# macros short of setup
# Hold at the macro inputs is repaired on the fill and BIST registers ahead of the multiplexers,
# which have hundreds of picoseconds of setup, so the clock pins serve setup. Release 1.1 had one
# input under +40 ps of setup at SS, u_bitmap_3's addr_in[3] at +12.8 ps behind the read stall, and
# that macro's clock gets one BUFx4 (about 14 ps) more, inside the 50 ps window.
foreach name {u_bitmap_3.u_macro} {
  set inst [$block findInst $name]
  lassign [dict get $probes $inst] feed buffer probe
  add_repeaters [$buffer findITerm A] 1
}
estimate_parasitics -placement

set arrivals [sink_arrivals]
set target [mean $arrivals]
set port_arrivals {}
foreach sink $sinks arrival $arrivals {
  if {[lindex $sink 3]} {
    lappend port_arrivals $arrival
  }
}
set port_mean [mean $port_arrivals]
set earliest [tcl::mathfunc::min {*}$port_arrivals]
set latest [tcl::mathfunc::max {*}$port_arrivals]
puts [format "with the macros: register mean %.1f ps, port registers %.1f to %.1f ps (mean %.1f), %.1f ps at most from the register mean" \
  $target $earliest $latest $port_mean [expr {max($latest - $target, $target - $earliest)}]]
dict for {inst record} $choice {
  lassign $record miss net placement
  set arrival [get_property [lindex [dict get $probes $inst] 2] arrival_max_rise]
  puts [format "%s: fed from %s, clock pin at %.1f ps (%+.1f against the port registers)" \
    [$inst getName] [$net getName] $arrival [expr {$arrival - $port_mean}]]
}

detailed_placement
check_placement
write_db $pd/4_1_tree.odb

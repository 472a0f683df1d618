source [file join [file dirname [file normalize [info script]]] clock_figures.tcl]
source [file join [file dirname [file normalize [info script]]] clock_delay.tcl]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]


# trees of the SRAM and partition clock pins
# Each group gets an H-tree of its own from the root: pins in pairs along a row, a buffer between each pair, and a
# buffer between each two buffers below, so that every pin sees the same path. A trunk buffer at the root drives the
# top of the H-tree, and delay buffers ahead of it set the group's arrival. The SRAMs are clocked SRAM_CLOCK_ADVANCE
# ahead of the registers' mean. A partition's pin is clocked earlier by the partition's own mean insertion, so that its
# registers are clocked with the top's.
proc new_buffer {name master x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# items: {iterm x} sorted by x, leaf: pins on one leaf buffer; returns {buffer x}
proc h_tree {name items y leaf} {
  set count [llength $items]
  if {$count <= $leaf} {
    set loads [lmap item $items { lindex $item 0 }]
    set xs [lmap item $items { lindex $item 1 }]
  } else {
    set half [expr {$count / 2}]
    lassign [h_tree ${name}_0 [lrange $items 0 [expr {$half - 1}]] $y $leaf] left left_x
    lassign [h_tree ${name}_1 [lrange $items $half end] $y $leaf] right right_x
    set loads [list [$left findITerm A] [$right findITerm A]]
    set xs [list $left_x $right_x]
  }
  set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
  set master [expr {$count <= 2 ? "BUFx8_ASAP7_75t_$::clock_vt" : ($count <= 4 ? "BUFx12f_ASAP7_75t_$::clock_vt" : "BUFx16f_ASAP7_75t_$::clock_vt")}]
  set buffer [new_buffer $name $master $x $y]
  foreach load $loads {
    $load connect [[$buffer findITerm Y] getNet]
  }
  return [list $buffer $x]
}

proc group_tree {name master pin root_net rise} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set items {}
  foreach entry $::macro_clock_pins {
    lassign $entry entry_master inst_name pin_name
    if {$entry_master ne $master || $pin_name ne $pin} continue
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set box [$iterm getBBox]
    lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [$box yMax]
  }
  set items [lsort -integer -index 1 $items]
  # A leaf between two partitions drove 29 um of wire to each pin and the partition's own wire behind it, which the
  # partition times from an ideal pin. In flat timing at SS the first buffer inside saw 74 ps of slew. Each partition
  # pin has a leaf of its own above it.
  set leaf [expr {$master eq "bnd_channel" ? 1 : 2}]
  lassign [h_tree ${name}_clock $items [expr {$pin_y + $rise * $micron}] $leaf] top
  set root_driver [lindex [lmap iterm [$root_net getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getInst }] 0]
  if {$root_driver ne ""} {
    lassign [$root_driver getLocation] x y
  } else {
    set box [[lindex [$root_net getBTerms] 0] getBBox]
    set x [$box xMin]
    set y [expr {min([$box yMin], [[$block getCoreArea] yMax] - 2 * $micron)}]
  }
  set trunk [new_buffer ${name}_clock_trunk BUFx16f_ASAP7_75t_$::clock_vt $x [expr {$y - 2 * $micron}]]
  [$top findITerm A] connect [[$trunk findITerm Y] getNet]
  [$trunk findITerm A] connect $root_net
  utl::info FLW 9241 "$name clock: H-tree over [llength $items] pins at [expr {$pin_y / $micron + $rise}] um"
  return $trunk
}

proc group_mean {master pin} {
  set times [dict get [clock_figures::macro_pins core_clk $master $pin] slow]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
}

# delay buffers ahead of a trunk until the group's mean arrival reaches the target
proc tune_group {name trunk master pin target} {
  set step 25.0
  set added 0
  set mean [group_mean $master $pin]
  utl::info FLW 9242 [format "%s clock: mean %.1f ps at SS, target %.1f ps" $name $mean $target]
  while {$mean < $target - $step / 2 && $added < 40} {
    set count [expr {max(1, int(($target - $mean) / $step + 0.5))}]
    insert_delay $trunk ${name}_clock $count
    incr added $count
    estimate_parasitics -placement
    set before $mean
    set mean [group_mean $master $pin]
    set step [expr {max(5.0, ($mean - $before) / $count)}]
    utl::info FLW 9243 [format "%s clock: %d delay buffers, mean %.1f ps at SS" $name $added $mean]
  }
}

set root [[[$block findInst $::core_clk_root] findITerm Y] getNet]
set sram_trunk [group_tree sram fakeram7_256x256 clk $root 4.0]
set partition_trunk [group_tree partition bnd_channel core_clk $root 10.0]
group_tree partition_ring bnd_channel ring_clk [[[$block findInst $::ring_clk_root] findITerm Y] getNet] 14.0
group_tree partition_scan bnd_channel scan_clk [[$block findBTerm scan_clk] getNet] 12.0
global_connect

# the built tree, timed with the placed database's clocks
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# leaf slew
# The builder hangs a gated branch of a few dozen registers on two or three leaf buffers whatever their spread, and the
# read tree's gated branches north of the SRAM row spread over up to 100 um: their clock pins came to 85 ps of slew at
# TT once routed, against the kit's 60 ps. A leaf buffer whose register clock pins exceed CTS_LEAF_SLEW ps at SS on the
# placement estimate is split in two along the longer side of its registers' box: a buffer of the same cell, on the
# same input net, takes the far half, and each buffer stands at the middle of its half. The taps are tuned after this.
proc leaf_nets {limit} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    set worst 0.0
    set other 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      # the builder's dummy loads, which balance its branches, stay on the net and are not counted
      if {![$iterm isInputSignal] || [string match clkload* [$inst getName]]} continue
      if {![[$inst getMaster] isSequential] || [[$iterm getMTerm] getName] ne "CLK"} {
        incr other
        continue
      }
      lappend sinks $iterm
      set slew [get_property [sta::find_pin [$inst getName]/CLK] slew_max]
      if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || $other || [llength $sinks] < 4} continue
    if {$worst > $limit} { lappend found [list $net $driver $sinks $worst] }
  }
  return $found
}
set split 0
for {set round 0} {$round < 3} {incr round} {
  set leaves [leaf_nets $::env(CTS_LEAF_SLEW)]
  if {![llength $leaves]} break
  foreach leaf $leaves {
    lassign $leaf net driver sinks worst
    set points [lmap iterm $sinks { concat $iterm [[$iterm getInst] getLocation] }]
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    set near [lrange $points 0 [expr {$half - 1}]]
    set far [lrange $points $half end]
    set name [$driver getName]_split$round
    set buffer [new_buffer $name [[$driver getMaster] getName] 0 0]
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    foreach point $far {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect [[$buffer findITerm Y] getNet]
    }
    foreach {inst group} [list $driver $near $buffer $far] {
      set x [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / [llength $group]}]
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
    }
    utl::info FLW 9250 [format "%s: %d clock pins at up to %.1f ps at SS, split in two" [$net getName] \
      [llength $sinks] $worst]
    incr split
  }
  estimate_parasitics -placement
}
utl::info FLW 9251 "core_clk: $split leaf buffers split for slew"

# register tree taps
# Each tap's registers are measured at SS, and delay buffers ahead of the earlier taps bring every tap's mean to the
# latest one's.
proc tap_of {net taps} {
  global tap_cache
  set path {}
  while {1} {
    set name [$net getName]
    if {[info exists tap_cache($name)]} { set tap $tap_cache($name); break }
    if {$name in $taps} { set tap $name; break }
    lappend path $name
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { set tap ""; break }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { set input [$driver findITerm CLK] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { set tap ""; break }
    set net [$input getNet]
  }
  foreach name $path { set tap_cache($name) $tap }
  return $tap
}

proc tap_means {taps} {
  global tap_cache
  array unset tap_cache
  set block [ord::get_db_block]
  set times [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set tap [tap_of [[sta::sta_to_db_pin $pin] getNet] $taps]
    if {$tap eq ""} continue
    dict lappend times $tap [dict get $corners slow]
  }
  return [dict map {tap values} $times { expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e12} }]
}

# gated branches and the taps above them
# Gated branches differ in depth and spread, and some come 50 to 80 ps after their tap's mean. Delay buffers can only
# make a branch later, so the target is the latest branch's mean. Each tap is brought to the target less the lead of its latest branch over the tap's mean, and then each
# branch that is still early gets delay buffers ahead of its gate.
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL" && [[$inst findITerm CLK] getNet] ne "NULL"} { lappend gated_nets [$net getName] }
}
set free_taps [lmap name $::core_clk_tap_names { if {![string match *_free $name]} continue; set name }]
set branches [tap_means [concat $gated_nets $free_taps]]
set taps [tap_means $::core_clk_tap_names]
array unset ::tap_cache
set lead [dict map {tap mean} $taps { expr 0.0 }]
dict for {net mean} $branches {
  if {$net in $free_taps} continue
  set tap [tap_of [$block findNet $net] $::core_clk_tap_names]
  if {$tap eq "" || ![dict exists $taps $tap]} continue
  dict set lead $tap [expr {max([dict get $lead $tap], $mean - [dict get $taps $tap])}]
}
set target [tcl::mathfunc::max {*}[dict values [dict map {tap mean} $taps { expr {$mean + [dict get $lead $tap]} }]]]
dict for {tap mean} $taps {
  utl::info FLW 9245 [format "%s: mean %.1f ps at SS as built, latest branch %.1f ps later" $tap $mean \
    [dict get $lead $tap]]
}
utl::info FLW 9248 [format "core_clk: branches %.1f to %.1f ps at SS as built, target %.1f ps" \
  [tcl::mathfunc::min {*}[dict values $branches]] [tcl::mathfunc::max {*}[dict values $branches]] $target]

set step 25.0
for {set round 0} {$round < 4} {incr round} {
  set means [tap_means $::core_clk_tap_names]
  if {$round > 0} {
    set steps [lsort -real [lmap {tap count} [array get added] {
      expr {([dict get $means $tap] - [dict get $before $tap]) / $count}
    }]]
    if {[llength $steps]} { set step [expr {max(8.0, [lindex $steps [expr {[llength $steps] / 2}]])}] }
  }
  utl::info FLW 9244 [format "core_clk taps: means %.1f to %.1f ps at SS, target %.1f less each tap's lead, %.1f ps a delay buffer" \
    [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $target $step]
  array unset added
  dict for {tap mean} $means {
    set count [expr {int(($target - [dict get $lead $tap] - $mean) / $step)}]
    if {$count > 0} {
      insert_delay [$block findInst $tap] $tap $count
      set added($tap) $count
    }
  }
  if {![array size added]} break
  set before $means
  estimate_parasitics -placement
}
dict for {tap mean} [tap_means $::core_clk_tap_names] {
  utl::info FLW 9246 [format "%s: mean %.1f ps at SS tuned" $tap $mean]
}
set branches [tap_means [concat $gated_nets $free_taps]]
set delayed 0
dict for {net mean} $branches {
  set count [expr {int(($target - $mean) / $step)}]
  if {$count <= 0 || $net ni $gated_nets} continue
  set gate [lindex [lmap iterm [[$block findNet $net] getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getInst }] 0]
  insert_delay $gate [$gate getName] $count
  incr delayed $count
}
estimate_parasitics -placement
utl::info FLW 9247 "core_clk: $delayed delay buffers ahead of early clock gates"

lassign [::clock_arrival::measure core_clk] name pins register_means
set register_mean [expr {[dict get $register_means slow] * 1e12}]

tune_group sram $sram_trunk fakeram7_256x256 clk [expr {$register_mean - $::env(SRAM_CLOCK_ADVANCE)}]
lassign [dict get [clock_figures::view_insertion core_clk] slow] inside_low inside_high
utl::info FLW 9249 [format "partition core_clk insertion from its view: %.1f to %.1f ps at SS" $inside_low $inside_high]
tune_group partition $partition_trunk bnd_channel core_clk [expr {$register_mean - ($inside_low + $inside_high) / 2}]

# port budgets on the tuned tree
read_sdc $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_figures::run

# setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
clock_figures::run
unique_net_names

# clock wires
# The tree is routed on M4 and above. The platform estimates clock wires at 51 ohm/um where M5 has 19, so the builder
# would balance against delays that the routed tree never has.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# the threshold of the clock buffers in CTS_BUF_LIST serves every cell that the clock passes
set ::clock_vt [regsub {.*_ASAP7_75t_} [lindex $::env(CTS_BUF_LIST) 0] {}]

proc only_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} {
    utl::error FLW 9231 "[$net getName] has [llength $loads] loads, expected one"
  }
  return [lindex $loads 0]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# root clock multiplexers at the north pin
# The core_clk multiplexer is the root of every core_clk sink, partitions and SRAMs included. The placer left it above
# the partitions, 355 um of port wire from its pin, so it moves next to the pin as a gate of twice the drive. Its scan
# side gets a gate of its own there, fed from the scan_clk pin beside core_clk, so that shift's clock also starts at
# the north edge instead of running down to the old gate and back. The ring_clk multiplexer stands beside it in the
# same way: in shift the partitions take their core_clk and ring_clk pins as one edge, and from its old place by the
# partitions its scan side arrived 385 ps after the core multiplexer's.
set scan_mode [[$block findBTerm scan_mode] getNet]
set core [$block getCoreArea]
proc root_mux {port_name x y} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set scan_mode [[$block findBTerm scan_mode] getNet]
  set port [$block findBTerm $port_name]
  set mux [[only_load [$port getNet]] getInst]
  set scan_input ""
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq [$port getNet]} continue
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "" || ![string match AND2* [[$driver getMaster] getName]]} continue
    set inputs [lmap pin [$driver getITerms] { if {![$pin isInputSignal]} continue; $pin getNet }]
    if {$scan_mode in $inputs} {
      set scan_input $iterm
      set old_gate $driver
    }
  }
  if {$scan_input eq ""} {
    utl::error FLW 9232 "no scan_clk gate found at the inputs of [$mux getName]"
  }
  $mux swapMaster [[ord::get_db] findMaster AO21x2_ASAP7_75t_$::clock_vt]
  $mux setLocation $x $y
  $mux setPlacementStatus PLACED
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_$::clock_vt] ${port_name}_scan_gate]
  [$gate findITerm A] connect [[$block findBTerm scan_clk] getNet]
  [$gate findITerm B] connect $scan_mode
  set net [odb::dbNet_create $block ${port_name}_scan_gated]
  [$gate findITerm Y] connect $net
  $scan_input disconnect
  $scan_input connect $net
  set old_net [[$old_gate findITerm Y] getNet]
  if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    odb::dbInst_destroy $old_gate
    odb::dbNet_destroy $old_net
  }
  $gate setLocation [expr {$x - int(1.0 * $micron)}] $y
  $gate setPlacementStatus PLACED
  utl::info FLW 9233 "$port_name root [$mux getName] moved to ([expr {$x / $micron}], [expr {$y / $micron}]) um with its own scan gate"
  return $mux
}
set box [[$block findBTerm core_clk] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {[$core yMax] - int(2.0 * $micron)}]
set mux [root_mux core_clk $x $y]
set ::core_clk_root [$mux getName]
set ring_port [$block findBTerm ring_clk]
set ring_input [only_load [$ring_port getNet]]
set ring_mux [root_mux ring_clk [expr {$x + int(4.0 * $micron)}] $y]
set ::ring_clk_root [$ring_mux getName]

# The ring_clk pin is on the west edge. Its wire runs up the west margin and along the north strip, with a repeater
# about every 120 um.
set box [$ring_port getBBox]
set corner_x [expr {[$core xMin] + 3 * $micron}]
set start_y [$box yMin]
set rise [expr {abs($y - $start_y)}]
set length [expr {$rise + abs($x - $corner_x)}]
set count [expr {int(ceil($length / (120.0 * $micron)))}]
set net [$ring_port getNet]
for {set i 0} {$i < $count} {incr i} {
  set along [expr {$i * $length / $count}]
  if {$along <= $rise} {
    set point [list $corner_x [expr {$start_y + ($y > $start_y ? 1 : -1) * $along}]]
  } else {
    set point [list [expr {$corner_x + ($along - $rise)}] $y]
  }
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$::clock_vt] ring_clk_repeater_$i]
  [$repeater findITerm A] connect $net
  set net [odb::dbNet_create $block ring_clk_repeated_$i]
  [$repeater findITerm Y] connect $net
  $repeater setLocation {*}[lmap value $point { expr {int($value)} }]
  $repeater setPlacementStatus PLACED
}
$ring_input disconnect
$ring_input connect $net

# The tree builder moves a clock gate to the middle of its sinks, which would take the roots back down to the SRAM
# row. They stay at the pin, fixed once they stand on legal sites.
detailed_placement
$mux setPlacementStatus FIRM
$ring_mux setPlacementStatus FIRM

# SRAM and partition clock pins
# The tree builder puts SRAMs, partitions and clock gates on one macro tree and balances it against the registers
# with delay buffers, which clocked the registers 536 to 762 ps late and the SRAMs later still. SRAMs and partitions
# leave the root net here, and post_cts.tcl gives each group a balanced tree of its own from the root.
set root_net [[$mux findITerm Y] getNet]
set ::macro_clock_pins {}
foreach iterm [$root_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![$master isBlock]} continue
  lappend ::macro_clock_pins [list [$master getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}
foreach entry $::macro_clock_pins {
  lassign $entry master name pin
  [[$block findInst $name] findITerm $pin] disconnect
}

# In shift scan_clk reaches each partition at its core_clk, ring_clk and scan_clk pins, and the partition's own
# constraints take the three as one edge. The ring_clk and scan_clk pins therefore get trees of their own too, set
# to the core_clk pins' arrival in shift (shift_hold.tcl).
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bnd_channel"} continue
  foreach pin {ring_clk scan_clk} {
    lappend ::macro_clock_pins [list bnd_channel [$inst getName] $pin]
    [$inst findITerm $pin] disconnect
  }
}

# buffers of the old scan_clk net that drive nothing now
# The old scan gates went with their multiplexer inputs. Left in place, the placer's buffers that fed them ran 180 um
# beside the partitions' scan_clk trunk, with 7 ps too much slew at SS and coupling onto the trunk.
set removed 1
set unused 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set out [$inst findITerm Y]
    if {[$out getNet] ne "NULL" && [llength [[$out getNet] getITerms]] + [llength [[$out getNet] getBTerms]] > 1} continue
    set net [$out getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
    incr unused
  }
}
utl::info FLW 9237 "$unused buffers that drove nothing removed"
utl::info FLW 9234 "[llength $::macro_clock_pins] macro clock pins off their nets until the register tree is built"

# register tree
# The builder's own tree from the root over the whole top put the clock gates' branches 160 to 225 ps apart, between
# 448 and 673 ps at SS. The top's sinks are instead split into sixteen regions, one column for each SRAM pair, north
# and south of the SRAM row. An H-tree of fixed buffers along the north strip reaches each column at the pair's
# centre, and a drop down the pair's pin channel, a buffer at its top and CTS_DROP_REPEATERS repeaters down the
# channel, reaches the south region. In each region one tap net takes the clock
# gates, and one behind delay buffers, which stand for a gate and its branch, takes the ungated registers. The builder
# makes only the local trees of these taps and of the gated nets, and post_cts.tcl sets each tap's delay.
proc clock_buffer {name master x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc drive {buffer loads} {
  set output [$buffer findITerm Y]
  if {$output eq "NULL"} { set output [$buffer findITerm GCLK] }
  set net [$output getNet]
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
}

set pairs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
  set box [$inst getBBox]
  lappend pairs [list [$box xMin] [$box xMax]]
  set sram_bottom [$box yMin]
  set sram_top [$box yMax]
}
set pairs [lsort -integer -index 0 $pairs]
set columns {}
for {set i 0} {$i < [llength $pairs]} {incr i 2} {
  lappend columns [expr {([lindex $pairs $i 1] + [lindex $pairs [expr {$i + 1}] 0]) / 2}]
}
set north_y [expr {($sram_top + [$core yMax]) / 2}]
set south_y [expr {$sram_bottom - 20 * $micron}]

# gated nets across the SRAM row
# A clock gate whose registers stand on both sides of the SRAM row had its branch spread over 120 ps by the local tree.
# A buffer for each side beside the gate, tried next, still brought the far side's registers 50 to 80 ps after the
# rest, through the long wire from the gate across the row. Such a gate is now cloned for the far side: the clone
# takes the same clock, enable and test enable, stands among the far side's registers and drives them, so that each
# side's registers hang on a gate of their own region's tap.
set sram_middle [expr {($sram_bottom + $sram_top) / 2}]
set clones 0
foreach iterm [$root_net getITerms] {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated_net [[$gate findITerm GCLK] getNet]
  set sides [dict create]
  foreach load [$gated_net getITerms] {
    if {![$load isInputSignal]} continue
    lassign [[$load getInst] getLocation] x y
    dict lappend sides [expr {$y > $sram_middle ? "north" : "south"}] $load
  }
  if {[dict size $sides] < 2} continue
  lassign [$gate getLocation] x y
  set home [expr {$y > $sram_middle ? "north" : "south"}]
  dict for {side loads} $sides {
    if {$side eq $home} continue
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [[$load getInst] getLocation] load_x load_y
      incr sum_x $load_x
      incr sum_y $load_y
    }
    set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$side]
    foreach pin {CLK ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} { [$clone findITerm $pin] connect $net }
    }
    set net [odb::dbNet_create $block [$gated_net getName]_$side]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    drive $clone $loads
    $clone setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $clone setPlacementStatus PLACED
    incr clones
  }
}
utl::info FLW 9236 "core_clk: $clones clock gates cloned for registers across the SRAM row"

# sinks by region
set regions [dict create]
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [[$iterm getInst] getLocation] x y
  set column 0
  for {set c 1} {$c < [llength $columns]} {incr c} {
    if {$x > ([lindex $columns [expr {$c - 1}]] + [lindex $columns $c]) / 2} { set column $c }
  }
  set side [expr {$y > ($sram_bottom + $sram_top) / 2 ? "north" : "south"}]
  set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gated" : "free"}]
  dict lappend regions $column,$side,$kind $iterm
}

# H-tree along the north strip, a leaf at each column
proc clock_h_tree {name xs y} {
  if {[llength $xs] == 1} {
    set leaf [clock_buffer $name BUFx16f_ASAP7_75t_$::clock_vt [lindex $xs 0] $y]
    return [list $leaf [list $leaf]]
  }
  set half [expr {[llength $xs] / 2}]
  lassign [clock_h_tree ${name}_0 [lrange $xs 0 [expr {$half - 1}]] $y] left left_leaves
  lassign [clock_h_tree ${name}_1 [lrange $xs $half end] $y] right right_leaves
  set x [expr {([lindex [$left getLocation] 0] + [lindex [$right getLocation] 0]) / 2}]
  set node [clock_buffer $name BUFx16f_ASAP7_75t_$::clock_vt $x $y]
  drive $node [list [$left findITerm A] [$right findITerm A]]
  return [list $node [concat $left_leaves $right_leaves]]
}

lassign [$mux getLocation] root_x root_y
lassign [clock_h_tree core_clk_h $columns $north_y] top leaves
set trunk [clock_buffer core_clk_trunk BUFx16f_ASAP7_75t_$::clock_vt $root_x [expr {$root_y - 2 * $micron}]]
[$trunk findITerm A] connect $root_net
drive $trunk [list [$top findITerm A]]

# taps: a buffer for the gates, delay buffers and a buffer for the ungated registers
proc clock_tap {name source x y gated free} {
  set taps {}
  if {[llength $gated]} {
    set tap [clock_buffer ${name}_gated BUFx12f_ASAP7_75t_$::clock_vt $x $y]
    [$tap findITerm A] connect $source
    drive $tap $gated
    lappend taps [[$tap findITerm Y] getNet]
  }
  if {[llength $free]} {
    set net $source
    for {set i 0} {$i < 3} {incr i} {
      set delay [clock_buffer ${name}_delay_$i BUFx4_ASAP7_75t_$::clock_vt [expr {$x + ($i + 1) * 1000}] $y]
      [$delay findITerm A] connect $net
      set net [[$delay findITerm Y] getNet]
    }
    set tap [clock_buffer ${name}_free BUFx12f_ASAP7_75t_$::clock_vt [expr {$x + 4000}] $y]
    [$tap findITerm A] connect $net
    drive $tap $free
    lappend taps [[$tap findITerm Y] getNet]
  }
  return $taps
}

set ::core_clk_taps {}
set gates {}
for {set c 0} {$c < [llength $columns]} {incr c} {
  set x [lindex $columns $c]
  set leaf_net [[[lindex $leaves $c] findITerm Y] getNet]
  foreach side {north south} {
    set gated [expr {[dict exists $regions $c,$side,gated] ? [dict get $regions $c,$side,gated] : {}}]
    set free [expr {[dict exists $regions $c,$side,free] ? [dict get $regions $c,$side,free] : {}}]
    foreach iterm $gated { lappend gates [$iterm getInst] }
    if {$side eq "north"} {
      set source $leaf_net
      set y [expr {$north_y - $micron}]
    } elseif {[llength $gated] || [llength $free]} {
      set drop_y [expr {$north_y - 2 * $micron}]
      set drop [clock_buffer core_clk_drop_$c BUFx16f_ASAP7_75t_$::clock_vt $x $drop_y]
      [$drop findITerm A] connect $leaf_net
      set source [[$drop findITerm Y] getNet]
      # repeaters evenly down the pin channel
      set repeaters $::env(CTS_DROP_REPEATERS)
      for {set r 1} {$r <= $repeaters} {incr r} {
        set repeater [clock_buffer core_clk_drop_${c}_$r BUFx16f_ASAP7_75t_$::clock_vt $x \
          [expr {$drop_y - ($drop_y - $south_y) * $r / ($repeaters + 1)}]]
        [$repeater findITerm A] connect $source
        set source [[$repeater findITerm Y] getNet]
      }
      set y $south_y
    } else {
      continue
    }
    lappend ::core_clk_taps {*}[clock_tap core_clk_tap_${c}_$side $source $x $y $gated $free]
  }
}

# the builder's nets: taps, gated nets and the ring clock
set ::core_clk_tap_names [lmap net $::core_clk_taps { $net getName }]
set clock_nets $::core_clk_tap_names
foreach gate $gates {
  lappend clock_nets [[[$gate findITerm GCLK] getNet] getName]
}
lappend clock_nets [[[$ring_mux findITerm Y] getNet] getName]
detailed_placement

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $clock_nets]]
utl::info FLW 9235 "core_clk: [llength $::core_clk_taps] taps over [llength $columns] columns, [llength $gates] clock gates, [llength $clock_nets] nets for the builder"

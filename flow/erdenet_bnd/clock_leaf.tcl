# Leaf buffers of the register tree split for slew, in the ECO's leaf round on the global routes
# (flow/erdenet_bnd/eco_leaf.tcl). The tree builder hangs a gated branch of a few dozen registers on two or three leaf
# buffers whatever their spread, and the read tree's gated branches spread over up to 100 um, where routed clock pins
# reached 85 ps of slew at TT on the ninth pass against the kit's 60 ps. A leaf whose register clock pins exceed a
# limit is split in two along the longer side of its registers' box: a buffer of the same cell, on the same input net,
# takes the far half, and each buffer stands at the middle of its half. The tree stage (flow/erdenet_bnd/post_cts.tcl)
# splits leaves in the same way on placement estimates, with its own copy of these two procedures.
namespace eval clock_leaf {}

# {net driver sinks worst} of each leaf net, a buffer that drives only register clock pins (the builder's dummy loads
# aside, which stay on the net), four or more, whose worst slew (ps, over the corners loaded) exceeds limit
proc clock_leaf::over {limit} {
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

# splits a leaf: the far half of its sinks goes to a new buffer named name; returns the new buffer
proc clock_leaf::split {driver sinks name} {
  set block [ord::get_db_block]
  set points [lmap iterm $sinks { concat $iterm [[$iterm getInst] getLocation] }]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  set near [lrange $points 0 [expr {$half - 1}]]
  set far [lrange $points $half end]
  set buffer [odb::dbInst_create $block [$driver getMaster] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  foreach point $far {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $net
  }
  foreach {inst group} [list $driver $near $buffer $far] {
    set x [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / [llength $group]}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }
  return $buffer
}

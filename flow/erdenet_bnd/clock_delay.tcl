# delay buffers ahead of a clock buffer's or clock gate's input, of the threshold in ::clock_vt
proc insert_delay {buffer name count} {
  set block [ord::get_db_block]
  lassign [$buffer getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set input [$buffer findITerm A]
    if {$input eq "NULL"} { set input [$buffer findITerm CLK] }
    set net [$input getNet]
    set index 0
    while {[$block findInst ${name}_delay_$index] ne "NULL"} { incr index }
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_$::clock_vt] ${name}_delay_$index]
    set out [odb::dbNet_create $block ${name}_delay_$index]
    $out setSigType CLOCK
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $out
    $input disconnect
    $input connect $out
    $delay setLocation [expr {$x + ($index % 8 + 1) * 1000}] $y
    $delay setPlacementStatus PLACED
  }
}


# The hand-built tree names each buffer's output net after the buffer. A SPEF node "net:index" of such a net then reads
# as a pin of that instance and is dropped (STA-1652), which left the trunk's wires without parasitics, so these nets
# are renamed once the tree is done.
proc unique_net_names {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new ${name}_net
    for {set i 1} {[$block findNet $new] ne "NULL"} {incr i} { set new ${name}_net$i }
    $net rename $new
    incr renamed
  }
  utl::info FLW 9257 "$renamed clock nets renamed apart from their buffers"
}

# Clock figures of the top with a built tree, at each corner loaded: insertion and skew of each clock at the top's own
# registers, at the SRAM clock pins and at the partitions' clock pins, and for core_clk the flat estimate over every
# sink, each partition's registers counted as its pin's arrival plus the partition's own insertion, which its timing
# view gives. Source it once the SDC is read and clocks are propagated, then call clock_figures::run.
if {[info commands ::clock_arrival::latencies] eq ""} {
  source /opt/signoff/sdc.tcl
}

namespace eval clock_figures {
  variable lines {}
}

proc clock_figures::say {text} {
  variable lines
  puts $text
  lappend lines $text
}

proc clock_figures::ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# {corner {seconds ...}} of a clock's arrivals at the macro pins named pin of instances of master
proc clock_figures::macro_pins {clock master pin} {
  # arrivals are searched only as far as a timing update brings them
  sta::worst_slack_cmd max
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set term [get_pins -quiet [$inst getName]/$pin]
    if {![llength $term]} continue
    set vertex [lindex [[lindex $term 0] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $times $clock]} continue
    dict for {corner time} [dict get $times $clock] {
      dict lappend found $corner $time
    }
  }
  return $found
}

# {slow {min max} fast {min max}} in ps: the partition's insertion at a clock pin, from the min and max clock tree
# paths (rising edge) of its timing views in SLOW_LIB_FILES and FAST_LIB_FILES
proc clock_figures::view_insertion {pin} {
  set found {}
  foreach {corner files} [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] {
    set views [lsearch -all -inline -glob $files */bnd_channel_*.lib]
    if {[llength $views] != 1} {
      error "view_insertion: [llength $views] partition views among the $corner libraries"
    }
    set handle [open [lindex $views 0]]
    set text [read $handle]
    close $handle
    if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
      error "view_insertion: [lindex $views 0] is not in ps"
    }
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
      error "view_insertion: no pin $pin in [lindex $views 0]"
    }
    set end [string first "pin(" $text [expr {$start + 4}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
    set values {}
    foreach side {min max} {
      set pattern "timing_type : ${side}_clock_tree_path;"
      append pattern {\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}
      if {![regexp $pattern $body -> value]} {
        error "view_insertion: no ${side}_clock_tree_path at $pin in [lindex $views 0]"
      }
      lappend values $value
    }
    dict set found $corner $values
  }
  return $found
}

proc clock_figures::range {label clock corner times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  say [format "%-9s %-5s %-18s %5d  insertion min %6s mean %6s max %6s  skew %6s" $clock $corner $label \
    [llength $times] [ps $low] [ps $mean] [ps $high] [ps [expr {$high - $low}]]]
  return [list $low $high]
}

proc clock_figures::run {} {
  variable lines
  set lines {}
  set registers [::clock_arrival::latencies [::clock_arrival::macros]]
  set inside [view_insertion core_clk]
  dict for {clock pins} $registers {
    set by_corner {}
    dict for {pin times} $pins {
      dict for {corner time} $times { dict lappend by_corner $corner $time }
    }
    set srams [macro_pins $clock fakeram7_256x256 clk]
    set partitions {}
    foreach pin {core_clk ring_clk scan_clk} {
      set times [macro_pins $clock bnd_channel $pin]
      if {[dict size $times]} { dict set partitions $pin $times }
    }
    dict for {corner times} $by_corner {
      lassign [range registers $clock $corner $times] low high
      if {[dict exists $srams $corner]} {
        lassign [range "SRAM clock pins" $clock $corner [dict get $srams $corner]] sram_low sram_high
        set low [expr {min($low, $sram_low)}]
        set high [expr {max($high, $sram_high)}]
      }
      dict for {pin arrivals} $partitions {
        if {![dict exists $arrivals $corner]} continue
        lassign [range "partition $pin" $clock $corner [dict get $arrivals $corner]] pin_low pin_high
        if {$pin eq "core_clk" && [dict exists $inside $corner]} {
          lassign [dict get $inside $corner] inside_low inside_high
          set low [expr {min($low, $pin_low + $inside_low * 1e-12)}]
          set high [expr {max($high, $pin_high + $inside_high * 1e-12)}]
          say [format "%-9s %-5s %-24s insertion min %6s max %6s  skew %6s" $clock $corner "flat estimate" \
            [ps $low] [ps $high] [ps [expr {$high - $low}]]]
        }
      }
    }
  }
  return $lines
}

# insertion, skew and macro lead of both trees at each corner, into $build/$stage.clock.rpt

# whether a clock net lies behind a clock gate, up through the tree's buffers
proc behind_gate {net} {
  if {[dict exists $::gate_of $net]} { return [dict get $::gate_of $net] }
  set answer 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      set answer 1
    } elseif {[set input [[$iterm getInst] findITerm A]] ne "NULL" && [$input getNet] ne "NULL"} {
      set answer [behind_gate [$input getNet]]
    }
  }
  dict set ::gate_of $net $answer
  return $answer
}

set gate_of {}
set report [open $build/$stage.clock.rpt w]
foreach corner {slow fast} {
  puts $report "corner $corner"
  set means {}
  foreach clock {clk ctl_clk} {
    set arrivals [flop_arrivals $clock $corner]
    set times [dict values $arrivals]
    set mean [mean_of $times]
    dict set means $clock $mean
    puts $report [format "  %-8s flops %5d  insertion %6.1f to %6.1f ps, mean %6.1f ps, skew %5.1f ps" $clock [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]

    set gated {}
    set free {}
    dict for {pin time} $arrivals {
      set iterm [[ord::get_db_block] findITerm $pin]
      if {[behind_gate [$iterm getNet]]} { lappend gated $time } else { lappend free $time }
    }
    if {[llength $gated] && [llength $free]} {
      puts $report [format "  %-8s gated flops %5d mean %6.1f ps, free flops %5d mean %6.1f ps" $clock \
        [llength $gated] [mean_of $gated] [llength $free] [mean_of $free]]
    }
  }
  puts $report [format "  ctl_clk against clk: %+.1f ps" [expr {[dict get $means ctl_clk] - [dict get $means clk]}]]
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set time [clock_arrival $pin clk $corner]
    puts $report [format "  %-45s arrival %6.1f ps, lead %5.1f ps" [get_full_name $pin] $time [expr {[dict get $means clk] - $time}]]
  }
}
close $report

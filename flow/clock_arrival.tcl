# clock arrival at a pin, midway between early and late, as the port budgets count it
proc clock_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# arrivals at the flops of a clock, macros aside, as {pin time}
proc flop_arrivals {clock scene} {
  set found {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set time [clock_arrival $pin $clock $scene]
    if {$time ne ""} { lappend found [get_full_name $pin] $time }
  }
  return $found
}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

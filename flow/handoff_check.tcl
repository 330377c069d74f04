set design $::env(DESIGN)
set corner $::env(CORNER)
set handoff $::env(HANDOFF_DIR)
set work $::env(CHECK_DIR)

read_lef [lindex $::env(LEFS) 0]
read_lef $handoff/$design.lef
read_liberty $handoff/${design}_$corner.lib

# the model alone in a wrapper, one input and one output of the clk domain on ports
set input xbar_req_valid
set output xbar_rsp_valid
file mkdir $work
set wrapper [open $work/wrapper_$corner.v w]
puts $wrapper "module wrapper (input clk, input in, output out);"
puts $wrapper "  $design u_block (.clk(clk), .$input\(in), .$output\(out));"
puts $wrapper "endmodule"
close $wrapper
read_verilog $work/wrapper_$corner.v
link_design wrapper

# the die's own clk period, from the function-mode constraints handed off with the model
set constraints [open $handoff/$design.func.sdc]
set periods [regexp -all -inline -line {^\s*create_clock\s+-name\s+clk\s+-period\s+([0-9.]+)} [read $constraints]]
close $constraints
if {[llength $periods] != 2} { error "$handoff/$design.func.sdc: no single create_clock of clk" }
set period [lindex $periods 1]
puts "clock clk period $period"

create_clock -name clk -period $period [get_ports clk]
set_input_delay 0 -clock clk [get_ports in]
set_output_delay 0 -clock clk [get_ports out]

# the arcs as the model gives them; with an ideal clock at the port, the report takes the model's clock tree
# delay off the clock pin, and that delay is printed too
proc arc_value {text pattern} {
  if {![regexp -line $pattern $text -> value]} { error "no match for '$pattern' in the report" }
  return $value
}

foreach delay {max min} {
  with_output_to_variable report { report_checks -to [get_ports out] -path_delay $delay -digits 2 }
  puts $report
  set clock_to_output($delay) [arc_value $report "^\\s*(-?\[0-9.\]+)\\s+\\S+ \[v^\] u_block/$output "]
  set clock_tree($delay) [arc_value $report "^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+clock network delay"]
  with_output_to_variable report { report_checks -from [get_ports in] -path_delay $delay -digits 2 }
  puts $report
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set input_check($delay) [arc_value $report "^\\s*(-?\[0-9.\]+)\\s+\\S+\\s+library $check time"]
}

puts [format "arc %s clock_to_output clk %s max %.2f min %.2f" $corner $output $clock_to_output(max) $clock_to_output(min)]
puts [format "arc %s clock_tree clk max %.2f min %.2f" $corner [expr {-$clock_tree(max)}] [expr {-$clock_tree(min)}]]
puts [format "arc %s setup %s clk %.2f hold %.2f" $corner $input [expr {-$input_check(max)}] $input_check(min)]

source flow/load_corners.tcl
source flow/clock_arrival.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source flow/loop_margin.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$route_estimates_from_rules} {
  source $::env(ESTIMATE_RULES_TCL)
}

# M8 and M9 carry the supply mesh only
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_iterations $congestion_iterations -congestion_report_file $build/global_route.congestion.rpt -verbose

# repair on the routes, then route what moved; hold gets a wider margin here, since legalizing and the new
# routes took back what one round had given
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
if {$recover_power > 0} {
  repair_timing -recover_power $recover_power -setup_margin $setup_margin
}

# the tree stage's hold cells were sized on placement wires, ahead of the setup repair above
if {$route_hold_anew} {
  set tree_hold_cells [lmap inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} continue
    $inst getName
  }]
  if {[llength $tree_hold_cells] > 0} {
    remove_buffers [get_cells $tree_hold_cells]
  }
  puts "hold cells of the tree stage taken out: [llength $tree_hold_cells]"
}

unset_dont_use $hold_cells
for {set round 0} {$round < $route_hold_rounds} {incr round} {
  repair_timing -hold -hold_margin $route_hold_margin {*}$hold_repair_args
  detailed_placement
  global_route -congestion_iterations $congestion_iterations -congestion_report_file $build/global_route.congestion.rpt -verbose
  estimate_parasitics -global_routing
}
set_dont_use $hold_cells
if {$vt_swap_guard ne ""} {
  swap_slvt_by_slack [expr {$setup_margin + $vt_swap_guard}]
}
check_placement -verbose
set_clock_uncertainty -setup $setup_uncertainty [get_pins $set_state_loop_clock_pins]

# detailed routing starts only near closure between registers; port paths are judged at sign-off
set worst_path [lindex [find_timing_paths -path_delay max -to [all_registers -data_pins] -sort_by_slack] 0]
set register_slack [get_property $worst_path slack]
puts [format "worst setup slack between registers %.1f ps" $register_slack]
if {$register_slack < -$route_slack_limit} {
  error [format "setup misses by %.1f ps between registers, over the %.0f ps allowed before detailed routing" \
    [expr {-$register_slack}] $route_slack_limit]
}

set stage global_route
estimate_parasitics -global_routing
source flow/report.tcl
source flow/clock_report.tcl
write_db $build/global_route.odb

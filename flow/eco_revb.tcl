source flow/load_corners.tcl
source flow/clock_arrival.tcl
read_db $::env(REVB_START)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set started [clock milliseconds]

# Rev A keeps the patch's nets from its repairs, and the patch itself rewires them
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { $net setDoNotTouch 0 }
}

# gate lists, each gate as {cell output inputs} with the old loads that its output takes over, given as
# {loads NET} or {next_state REGISTER NET}; a kept name REGISTER/QN is the net on that register's QN pin.
# A die's settings may give lists of its own (revb_cap_rule, revb_overlap_flag). In the lists below the latest
# inputs (victim_unmarked, demote_n) sit on the pins that are quickest at SS, which gained 4.5 ps on the loop over
# the pins in order.
set max_gates 30
set cap_rule {
  {OR2x2 revb_below_2 {A policy[0] B policy[1]}}
  {OR3x1 revb_below_3 {A policy[0] B policy[1] C policy[2]}}
  {OR4x1 revb_below_4 {A policy[0] B policy[1] C policy[2] D policy[3]}}
  {OR5x1 revb_below_5 {A policy[0] B policy[1] C policy[2] D policy[3] E policy[4]}}
  {OR2x2 revb_below_6 {A revb_below_5 B policy[5]}}
  {OR3x1 revb_below_7 {A revb_below_5 B policy[5] C policy[6]}}
  {OR4x1 revb_any_marked {A revb_below_5 B policy[5] C policy[6] D policy[7]}}
  {INVx1 revb_victim_unmarked {A victim_marked}}
  {AND5x1 revb_demote {A revb_victim_unmarked B full_cap C revb_any_marked D allocate E access_qualify}}
  {AO22x1 revb_policy_next_0 {A1 victim_onehot[0] A2 revb_demote B1 policy_next[0] B2 revb_demote_n}
    {loads policy_next[0]}}
}
for {set way 1} {$way < 8} {incr way} {
  set below [expr {$way == 1 ? "policy\[0\]" : "revb_below_$way"}]
  lappend cap_rule [list AO222x2 revb_policy_next_$way \
    [list A1 policy_next\[$way\] A2 revb_demote_n B1 victim_onehot\[$way\] B2 revb_demote C1 policy_next\[$way\] C2 $below] \
    [list loads policy_next\[$way\]]]
}
lappend cap_rule {INVx1 revb_demote_n {A revb_demote}}

set overlap_flag {
  {AO21x1 revb_overlap_set {A1 walk_request A2 walk_busy B overlap_q} {next_state overlap_q overlap_q}}
}
if {[info exists revb_cap_rule]} { set cap_rule $revb_cap_rule }
if {[info exists revb_overlap_flag]} { set overlap_flag $revb_overlap_flag }
set changes [list cap_rule $cap_rule overlap_flag $overlap_flag]

dict for {change gates} $changes {
  if {[llength $gates] > $max_gates} {
    error "revb: $change needs [llength $gates] gates, more than $max_gates"
  }
}

# database names escape brackets, and kept names are compared without the escapes
proc plain {name} { string map {\\ {}} $name }

set nets_by_name [dict create]
foreach net [$block getNets] {
  dict lappend nets_by_name [plain [$net getName]] $net
}

# kept nets that the layout renamed, as lines of a kept name and a database net
set net_map [dict create]
if {[info exists ::env(REVB_NET_MAP)] && $::env(REVB_NET_MAP) ne ""} {
  set file [open $::env(REVB_NET_MAP)]
  foreach line [split [read $file] "\n"] {
    set line [string trim [regsub {#.*} $line {}]]
    if {$line ne ""} { dict set net_map [lindex $line 0] [lindex $line 1] }
  }
  close $file
}

proc register_named {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] && [string match "*.$name\$*" [plain [$inst getName]]]} { lappend found $inst }
  }
  if {[llength $found] > 1} { error "revb: [llength $found] registers named $name" }
  if {![llength $found]} { return NULL }
  return [lindex $found 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# a register keeps its name where its output net does not, so the net is taken from Q or the inverter on QN
proc register_output {name} {
  set register [register_named $name]
  if {$register eq "NULL"} { return NULL }
  foreach pin {Q QN} {
    set iterm [$register findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {$pin eq "Q"} { return [$iterm getNet] }
    set found {}
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && [string match INV* [[$inst getMaster] getName]]} { lappend found [output_net $inst] }
    }
    if {[llength $found] == 1} { return [lindex $found 0] }
  }
  return NULL
}

set missing {}
set mapped {}
proc kept_net {name} {
  global nets_by_name net_map missing mapped
  if {[regexp {^(.*)/QN$} $name -> register_name]} {
    set register [register_named $register_name]
    if {$register eq "NULL" || [$register findITerm QN] eq "NULL" || [[$register findITerm QN] getNet] eq "NULL"} {
      lappend missing $name
      return NULL
    }
    return [[$register findITerm QN] getNet]
  }
  if {[dict exists $net_map $name]} {
    set target [dict get $net_map $name]
    if {![dict exists $nets_by_name $target]} { error "revb: $name is mapped to $target, which is not in the database" }
    lappend mapped "$name=$target"
    return [lindex [dict get $nets_by_name $target] 0]
  }
  set found {}
  foreach prefix {{} u_victim_select. u_tag_pipe.} {
    if {[dict exists $nets_by_name $prefix$name]} { lappend found {*}[dict get $nets_by_name $prefix$name] }
  }
  if {[llength $found] == 1} { return [lindex $found 0] }
  if {[llength $found] > 1} { error "revb: [llength $found] nets named $name" }
  set net [register_output $name]
  if {$net eq "NULL"} { lappend missing $name }
  return $net
}

# the gate that forms a register's next state, past the buffers on its D pin, and its pin on NET
proc next_state_pin {register net} {
  set inst [register_named $register]
  if {$inst eq "NULL"} { error "revb: no register named $register" }
  set iterm [$inst findITerm D]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] eq $net} { return $input }
    }
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} break
    set iterm [$inst findITerm A]
  }
  error "revb: no gate on the D pin of $register takes [$net getName]"
}

# every kept net looked up before any is reported missing
set kept [dict create]
dict for {change gates} $changes {
  foreach gate $gates {
    lassign $gate cell output inputs takeover
    foreach name [concat [dict values $inputs] [lrange $takeover end end]] {
      if {![string match revb_* $name] && ![dict exists $kept $name]} { dict set kept $name [kept_net $name] }
    }
  }
}
if {[llength $missing]} { error "revb: kept nets not in the database: [join $missing {, }]" }

# free spares, with every input on a tie cell and the output open
proc tied {net} {
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} { return 0 }
  string match ${::spare_tie}_* [[[[$net getFirstOutput] getInst] getMaster] getName]
}

set free [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [output_net $inst] ne "NULL"} continue
  set inputs 0
  set tied_inputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    incr inputs
    incr tied_inputs [tied [$iterm getNet]]
  }
  if {$inputs && $tied_inputs == $inputs} { dict lappend free [[$inst getMaster] getName] $inst }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc takeover_pins {takeover} {
  lassign $takeover kind first second
  switch $kind {
    loads {
      set pins {}
      foreach iterm [[dict get $::kept $first] getITerms] {
        if {[$iterm isInputSignal]} { lappend pins $iterm }
      }
      return $pins
    }
    next_state { return [list [next_state_pin $first [dict get $::kept $second]]] }
    default { return {} }
  }
}

# each gate in list order takes the free spare nearest the centre of its nets, which counts the pins
# already on them and the spares picked before it
set picked [dict create]
set placed_on [dict create]
set report_lines {}
dict for {change gates} $changes {
  foreach gate $gates {
    lassign $gate cell output inputs takeover
    set master ${cell}_ASAP7_75t_$spare_gate_vt
    set points {}
    foreach name [lsort -unique [concat [dict values $inputs] $output]] {
      set xs {}
      set ys {}
      if {[string match revb_* $name]} {
        if {[dict exists $placed_on $name]} {
          foreach point [dict get $placed_on $name] { lappend xs [lindex $point 0]; lappend ys [lindex $point 1] }
        }
      } else {
        foreach iterm [[dict get $kept $name] getITerms] {
          lassign [centre [$iterm getInst]] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {$name eq $output} {
        foreach iterm [takeover_pins $takeover] {
          lassign [centre [$iterm getInst]] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs]} {
        lappend points [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
      }
    }
    if {![llength $points]} { error "revb: $output has no placed pin to aim at" }
    set cx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
    set cy [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]

    if {![dict exists $free $master] || ![llength [dict get $free $master]]} { error "revb: no free spare $master for $output" }
    set best {}
    set best_distance Inf
    foreach inst [dict get $free $master] {
      lassign [centre $inst] x y
      set distance [expr {hypot($x - $cx, $y - $cy) / $dbu}]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    set rest [lsearch -all -inline -not -exact [dict get $free $master] $best]
    dict set free $master $rest

    set master_pins [lmap mterm [[$best getMaster] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { $mterm getName } else continue
    }]
    if {[lsort $master_pins] ne [lsort [dict keys $inputs]]} {
      error "revb: $output gives pins [dict keys $inputs], $cell has $master_pins"
    }
    dict set picked $output [list $change $best $inputs $takeover]
    foreach name [concat [dict values $inputs] $output] {
      dict lappend placed_on $name [centre $best]
    }
    lassign [centre $best] x y
    lappend report_lines [format "%-12s %-22s %-8s %-18s %8.2f %8.2f %8.2f" $change $output $cell [$best getName] \
      [expr {$x / $dbu}] [expr {$y / $dbu}] $best_distance]
  }
}

# loads to move, found before any pin moves
set moved [dict create]
dict for {output entry} $picked {
  dict set moved $output [takeover_pins [lindex $entry 3]]
}

# wire signatures, to find the nets that the router moves to make way
set signature [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { dict set signature [$net getName] [list [$wire length] [$wire count]] }
}

# edits between the two calls, so that global routing follows every net they touch
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -start_incremental

set touched [dict create]
dict for {name net} $kept { dict set touched [$net getName] $net }
dict for {output entry} $picked {
  if {[$block findNet $output] ne "NULL"} { error "revb: net $output is already in the database" }
  dict set touched $output [odb::dbNet_create $block $output]
}

# spares and their tie nets are dont_touch, and odb refuses to connect pins under it
dict for {output entry} $picked {
  lassign $entry change inst inputs takeover
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set tie [$iterm getNet]
    $tie setDoNotTouch 0
    dict set touched [$tie getName] $tie
    $iterm disconnect
  }
}
dict for {output entry} $picked {
  lassign $entry change inst inputs takeover
  set net [dict get $touched $output]
  foreach iterm [dict get $moved $output] {
    $iterm disconnect
    $iterm connect $net
  }
  foreach {pin name} $inputs {
    set source [expr {[string match revb_* $name] ? [dict get $touched $name] : [dict get $kept $name]}]
    [$inst findITerm $pin] connect $source
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
}

# touched nets routed anew
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $build/revb.congestion.rpt -verbose

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/revb.drc.rpt -droute_end_iter $route_iterations \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1 {*}$::env(DETAILED_ROUTE_ARGS)
set route_seconds [expr {([clock milliseconds] - $started) / 1000.0}]

# dont_touch back on spares and ties
dict for {output entry} $picked {
  [lindex $entry 1] setDoNotTouch 1
}
dict for {name net} $touched {
  if {[string match spare_* $name]} { $net setDoNotTouch 1 }
}

set violations [detailed_route_num_drvs]
drt::check_drc -output_file $build/revb.check_drc.rpt
set check_faults [expr {[file size $build/revb.check_drc.rpt] > 0}]
set unrouted {}
dict for {name net} $touched {
  if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} { lappend unrouted $name }
}
set neighbours {}
dict for {name old} $signature {
  if {[dict exists $touched $name]} continue
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [list [$wire length] [$wire count]] ne $old} { lappend neighbours $name }
}

set report [open $build/revb.rpt w]
foreach channel [list stdout $report] {
  puts $channel [format "%-12s %-22s %-8s %-18s %8s %8s %8s" change gate cell spare "x um" "y um" "to nets"]
  foreach line $report_lines { puts $channel $line }
  if {[llength $mapped]} { puts $channel "nets named by map: [join $mapped {, }]" }
  puts $channel [format "nets rerouted %d, router violations %d, unrouted %d, edit and route %.0f s" \
    [dict size $touched] $violations [llength $unrouted] $route_seconds]
  puts $channel "nets rerouted: [join [lsort [dict keys $touched]] { }]"
  puts $channel "other nets whose wires the router moved: [llength $neighbours] [join $neighbours { }]"
}
close $report
if {$violations} { error "revb: the router left $violations violations, see $build/revb.drc.rpt" }
if {$check_faults} { error "revb: the rule check found violations, see $build/revb.check_drc.rpt" }
if {[llength $unrouted]} { error "revb: nets left unrouted: [join $unrouted {, }]" }

# timing on extracted wires, as at Rev A's finish. An open or a short stops the extraction.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $build/final
write_spef $build/final/$design.spef
read_spef $build/final/$design.spef
set stage revb
source flow/report.tcl

# set-state loop into the register file write data and the forward register
set loop_ends [concat [get_pins u_tag_pipe.u_policy_state.u_macro/wdata_in*] [get_pins u_tag_pipe.forward_policy*/D]]
set loop_path [lindex [find_timing_paths -path_delay max -corner slow -to $loop_ends -sort_by_slack] 0]
report_checks -path_delay max -corner slow -to $loop_ends -format full_clock_expanded \
  -fields {input_pin slew capacitance fanout} -digits 1 > $build/revb.loop.rpt
set report [open $build/revb.rpt a]
foreach channel [list stdout $report] {
  puts $channel [format "set-state loop at SS: worst setup slack %.1f ps, %s to %s" [get_property $loop_path slack] \
    [get_full_name [get_property $loop_path startpoint]] [get_full_name [get_property $loop_path endpoint]]]
}
close $report

write_db $build/final/$design.odb
write_def $build/final/$design.def
write_verilog -remove_cells [concat $tap_cell $decap_cells $filler_cells] $build/final/$design.v

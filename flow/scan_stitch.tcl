set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_of_port {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    [$block findBTerm $name] connect $net
  }
  return $net
}

# the clock gate or port behind a clock net, back through buffers and inverters
proc clock_source {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return [clock_source [[$inst findITerm A] getNet]]
    }
    return [$inst getName]
  }
  return none
}

set control_names {}
foreach cell [all_registers -clock $control_clock -cells] {
  dict set control_names [[sta::sta_to_db_inst $cell] getName] 1
}

# flops grouped by clock gate, or by root where there is none. A hop between gated branches sees their skew
# and takes hold buffers, so each group is stitched whole.
set core_groups {}
set control_groups {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set item [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {[dict exists $control_names [$inst getName]]} {
    dict lappend control_groups $source $item
  } else {
    dict lappend core_groups $source $item
  }
}

# serpentine through points {name x y}, in columns as wide as sqrt(3 / density), which keeps the path short
# for evenly spread points
proc serpentine {points} {
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set x0 [tcl::mathfunc::min {*}$xs]
  set span_x [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - $x0)}]
  set span_y [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set width [expr {max(1.0, sqrt(3.0 * $span_x * $span_y / [llength $points]))}]
  set columns [expr {max(1, int(ceil($span_x / $width)))}]
  set width [expr {$span_x / $columns}]
  set keyed {}
  foreach point $points {
    lassign $point name x y
    set column [expr {min($columns - 1, int(($x - $x0) / $width))}]
    lappend keyed [list $name $column [expr {$column % 2 ? -$y : $y}]]
  }
  set sorted [lsort -integer -index 1 [lsort -real -index 2 $keyed]]
  return [lmap item $sorted { lindex $item 0 }]
}

# groups in serpentine order of their centres, each group whole
proc group_order {groups} {
  set centres {}
  dict for {source items} $groups {
    set size [llength $items]
    set x [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / double($size)}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 2 }]] / double($size)}]
    lappend centres [list $source $x $y]
  }
  set flops {}
  foreach source [serpentine $centres] {
    lappend flops {*}[serpentine [dict get $groups $source]]
  }
  return $flops
}

set core_flops [group_order $core_groups]
set control_flops [group_order $control_groups]
puts "scan groups: [dict size $core_groups] core clock sources, [dict size $control_groups] control"

# equal chains, the last with the control flops ahead of a lockup latch
set size [expr {double([llength $core_flops] + [llength $control_flops]) / $scan_chains}]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {round($chain * $size)}]
  set last [expr {$chain == $scan_chains - 1 ? "end" : round(($chain + 1) * $size) - 1}]
  lappend chains [lrange $core_flops $first $last]
}

# the latch is open while ctl_clk is low, so the control flops' data reaches the first core flop half a shift
# cycle after it left, which covers the skew between the two trees
set lockup "NULL"
if {[llength $control_flops]} {
  set last_control [lindex $control_flops end]
  set lockup [odb::dbInst_create $block [[ord::get_db] findMaster $scan_lockup_cell] scan_lockup_latch]
  [$lockup findITerm CLK] connect [[$last_control findITerm CLK] getNet]
  $lockup setLocation [[$last_control getBBox] xMin] [[$last_control getBBox] yMin]
  $lockup setPlacementStatus PLACED
  lset chains end [concat $control_flops [list $lockup] [lindex $chains end]]
}

set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster $scan_in_delay_cell]
set port_buffer_master [[ord::get_db] findMaster $scan_out_buffer_cell]
set scan_mode_net [net_of_port scan_mode]
set index 0
foreach chain $chains {
  set previous [net_of_port "scan_in\[$index\]"]

  # scan_in has no hold margin in shift mode, which the repairs never see, so delay cells under dont_touch
  # hold it
  set pin_box [[$block findBTerm "scan_in\[$index\]"] getBBox]
  for {set stage 0} {$stage < $scan_in_delay_stages} {incr stage} {
    set delay [odb::dbInst_create $block $delay_master "scan_in_delay_${index}_$stage"]
    set output [odb::dbNet_create $block "scan_in_delayed_${index}_$stage"]
    [$delay findITerm A] connect $previous
    [$delay findITerm Y] connect $output
    $delay setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 2 * $dbu}]
    $delay setPlacementStatus PLACED
    $delay setDoNotTouch 1
    set previous $output
  }
  set changes 0
  foreach inst $chain {
    if {$inst eq $lockup} {
      [$inst findITerm D] connect $previous
      set previous [odb::dbNet_create $block scan_lockup_net]
      [$inst findITerm Q] connect $previous
      continue
    }
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {[info exists last_source] && $source ne $last_source} { incr changes }
    set last_source $source
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${index}_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # scan_out is held low in function mode; the tie that the netlist had goes
  set out_net [net_of_port "scan_out\[$index\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
      }
      if {!$used} { odb::dbInst_destroy $driver }
    }
  }
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
  set gated [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_mode_net
  [$gate findITerm Y] connect $gated
  set pin_box [[$block findBTerm "scan_out\[$index\]"] getBBox]
  $gate setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 2 * $dbu}]
  $gate setPlacementStatus PLACED

  # the port gets a buffer of its own under dont_touch, since the port buffering skips an output held
  # constant and repairs take out buffers they find idle
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + round(0.5 * $dbu)}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  puts "scan chain $index: [llength [lsearch -all -inline -not -exact $chain $lockup]] flops, $changes changes of clock source"
  unset last_source
  incr index
}

# ties and nets left without a load go
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {!$loads} { odb::dbInst_destroy $inst }
}
foreach net [$block getNets] {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]] && ![$net isSpecial]} { odb::dbNet_destroy $net }
}

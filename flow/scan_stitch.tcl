# chains by location: control-domain flops on chains of their own, each chain up one half of its slice and down the other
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

set control_flops {}
foreach cell [all_registers -clock $control_clock -cells] {
  dict set control_flops [[sta::sta_to_db_inst $cell] getName] 1
}
set core_chain {}
set control_chain {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[dict exists $control_flops [$inst getName]]} {
    lappend control_chain $inst
  } else {
    lappend core_chain $inst
  }
}
set total [expr {[llength $core_chain] + [llength $control_chain]}]
set control_chains [expr {[llength $control_chain] ? max(1, round($scan_chains * [llength $control_chain] / double($total))) : 0}]
set core_chains [expr {$scan_chains - $control_chains}]

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# cut a domain into vertical slices of equal count, one chain each
proc slice_chains {flops count} {
  set sorted [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[center_of $inst] }]]
  set chains {}
  set size [expr {double([llength $sorted]) / $count}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set slice [lrange $sorted [expr {round($chain * $size)}] [expr {round(($chain + 1) * $size) - 1}]]
    set half [expr {[llength $slice] / 2}]
    set up [lsort -integer -index 2 [lrange $slice 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $slice $half end]]
    lappend chains [lmap item [concat $up $down] { lindex $item 0 }]
  }
  return $chains
}

set chains {}
if {$core_chains} { set chains [slice_chains $core_chain $core_chains] }
if {$control_chains} { lappend chains {*}[slice_chains $control_chain $control_chains] }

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
  foreach inst $chain {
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
  puts "scan chain $index: [llength $chain] flops"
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

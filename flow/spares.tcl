# spare clusters on an even grid over the rows, closer together around the set-state logic and the control registers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_of {name {vt ""}} {
  if {$vt eq ""} { set vt $::spare_vt }
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$vt]
  if {$master eq "NULL"} { error "spares: no cell $name" }
  return $master
}

# rows and the fixed cells on them
set rows {}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
}
lassign [lindex $rows 0] row_x0 row_y0 row_x1 row_y1
set row_step [expr {$row_y1 - $row_y0}]
set site [expr {round($site_width * $dbu)}]

set taken [dict create]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  if {[$inst isFixed]} { dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]] }
  if {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
}

# one cluster: the Rev B gate mix, a scan flop and the tie cell that holds every input
set cluster_gates {}
set cluster_area 0.0
foreach {name count} $spare_gates {
  for {set i 0} {$i < $count} {incr i} { lappend cluster_gates [master_of $name $spare_gate_vt] }
}
set flop_master [master_of $spare_flop]
set tie_master [master_of $spare_tie]
foreach master [concat $cluster_gates [list $flop_master $tie_master]] {
  set cluster_area [expr {$cluster_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
set clusters_needed [expr {int(ceil($spare_share * $cell_area / $cluster_area))}]

# centres of the logic that the Rev B changes go into
proc centre_of {patterns} {
  set x 0.0
  set y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
        break
      }
    }
  }
  if {!$count} { error "spares: no cells match $patterns" }
  list [expr {$x / $count}] [expr {$y / $count}]
}
set dense_centres [list [centre_of $spare_set_state_cells] [centre_of $spare_control_cells]]

proc on_row {x y} {
  foreach row $::rows {
    lassign $row x0 y0 x1 y1
    if {$y >= $y0 && $y < $y1 && $x >= $x0 && $x < $x1} { return 1 }
  }
  return 0
}

# grid points on rows, plus points between them near the dense centres; the pitch shrinks until there are enough
set core [$block getCoreArea]
set radius [expr {round($spare_dense_radius * $dbu)}]
set pitch [expr {sqrt($row_area / $clusters_needed) * $dbu}]
while 1 {
  set points {}
  set step [expr {round($pitch)}]
  for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
      if {[on_row $x $y]} { lappend points [list $x $y] }
    }
  }
  set half [expr {$step / 2}]
  foreach centre $dense_centres {
    lassign $centre cx cy
    for {set y [expr {[$core yMin] + $step}]} {$y < [$core yMax]} {incr y $step} {
      for {set x [expr {[$core xMin] + $step}]} {$x < [$core xMax]} {incr x $step} {
        foreach {dx dy} [list 0 0 -$half 0 0 -$half] {
          set px [expr {$x + $dx}]
          set py [expr {$y + $dy}]
          if {abs($px - $cx) <= $radius && abs($py - $cy) <= $radius && [on_row $px $py]} { lappend points [list $px $py] }
        }
      }
    }
  }
  set points [lsort -unique $points]
  if {[llength $points] >= $clusters_needed} break
  set pitch [expr {$pitch * 0.95}]
}

# the first free run of sites on a row at or after x, clear of fixed cells and earlier spares
proc free_x {row x width} {
  lassign $row x0 y0 x1 y1
  set x [expr {$x0 + (($x - $x0 + $::site - 1) / $::site) * $::site}]
  set moved 1
  while {$moved} {
    set moved 0
    if {[dict exists $::taken $y0]} {
      foreach span [dict get $::taken $y0] {
        lassign $span a b
        if {$x < $b && $a < $x + $width} {
          set x [expr {$x0 + (($b - $x0 + $::site - 1) / $::site) * $::site}]
          set moved 1
        }
      }
    }
  }
  if {$x + $width > $x1} { return -1 }
  return $x
}

proc row_at {x y} {
  foreach row $::rows {
    lassign $row x0 y0 x1 y1
    if {$y >= $y0 && $y < $y1 && $x >= $x0 && $x < $x1} { return $row }
  }
  return {}
}

# cells go left to right from the grid point, on as many rows upward as the cluster takes,
# starting further west where a row ends within a cluster's width
proc place_cell {inst anchor_x row_index} {
  set width [[$inst getMaster] getWidth]
  set span [expr {round($::spare_row_span * $::dbu)}]
  for {set tries 0} {$tries < 8} {incr tries} {
    set level [expr {$row_index + $tries}]
    set row [row_at $anchor_x [expr {$::cluster_y + $level * $::row_step}]]
    if {![llength $row]} continue
    lassign $row x0 y0 x1 y1 orient
    if {![info exists ::cluster_start($level)]} {
      set ::cluster_start($level) [expr {max($x0, min($anchor_x, $x1 - $span))}]
      set ::cluster_x($level) $::cluster_start($level)
    }
    set x [free_x $row $::cluster_x($level) $width]
    if {$x < 0 || $x + $width - $::cluster_start($level) > $span} continue
    $inst setOrient $orient
    $inst setLocation $x $y0
    $inst setPlacementStatus FIRM
    dict lappend ::taken $y0 [list $x [expr {$x + $width}]]
    set ::cluster_x($level) [expr {$x + $width}]
    return $level
  }
  error "spares: no room near [expr {$anchor_x / $::dbu}] [expr {$::cluster_y / $::dbu}] um"
}

set clock_net [[$block findBTerm $spare_clock] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_cells {}
set index 0
foreach point $points {
  lassign $point x y
  set row [row_at $x $y]
  set cluster_y [lindex $row 1]
  array unset cluster_x
  array unset cluster_start

  set tie [odb::dbInst_create $block $tie_master spare_${index}_tie]
  set tie_net [odb::dbNet_create $block spare_${index}_low]
  [$tie findITerm L] connect $tie_net
  set row_index [place_cell $tie $x 0]

  set flop [odb::dbInst_create $block $flop_master spare_${index}_flop]
  [$flop findITerm D] connect $tie_net
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SE] connect $scan_enable
  set row_index [place_cell $flop $x $row_index]

  set gate_index 0
  foreach master $cluster_gates {
    set gate [odb::dbInst_create $block $master spare_${index}_gate_$gate_index]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $tie_net }
    }
    set row_index [place_cell $gate $x $row_index]
    lappend spare_cells $gate
    incr gate_index
  }
  lappend spare_cells $tie
  incr index
}
global_connect

# gates and ties stay as made; a flop under dont_touch would stop the tree builder, so flops stay free
foreach inst $spare_cells {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { $net setDoNotTouch 1 }
  }
}
puts [format "spares: %d clusters of %.2f um2 at a %.1f um pitch, %.1f um2 or %.2f%% of %.0f um2 of cells" \
  $index $cluster_area [expr {$pitch / $dbu}] [expr {$index * $cluster_area}] \
  [expr {100 * $index * $cluster_area / $cell_area}] $cell_area]

# the placed design against its constraints, macros and supplies; any fault stops the run
source flow/load.tcl
read_db $build/global_place.odb
set faults {}

# constraints that match nothing
set mode $::env(CHECK_MODE)
set sdc_log $build/ci_checks.$mode.sdc.log
sta::redirect_file_begin $sdc_log
read_sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
sta::redirect_file_end
set file [open $sdc_log]
foreach line [split [read $file] \n] {
  if {[regexp {WARNING|ERROR} $line]} { lappend faults "$mode constraints: $line" }
}
close $file

# endpoints that no constraint reaches
check_setup -unconstrained_endpoints -verbose > $build/ci_checks.$mode.unconstrained.rpt
set report [open $build/ci_checks.$mode.unconstrained.rpt]
set text [read $report]
close $report
if {[string trim $text] ne ""} { lappend faults "$mode: [lindex [split $text \n] 0]" }

# macros: placed and fixed, inside the core, on the grid, apart from each other
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [expr {round($placement_grid * $dbu)}]
set core [$block getCoreArea]
set notch [list [expr {[$core xMax] - round($notch_width * $dbu)}] [expr {[$core yMin] + round($band_rows * $row_height * $dbu)}]]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "[$inst getName] is [$inst getPlacementStatus]" }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "[$inst getName] is off the [set placement_grid] um grid" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "[$inst getName] leaves the core"
  }
  if {[$box xMax] > [lindex $notch 0] && [$box yMax] > [lindex $notch 1]} { lappend faults "[$inst getName] reaches into the notch" }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "[$first getName] overlaps [$second getName]"
    }
  }
}

# supplies: every cell on VDD and VSS, and each grid in one piece (cells are not on rows yet)
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} { lappend faults "$net grid: $message" }
}

foreach fault $faults { puts "FAULT $fault" }
puts "ci checks in $mode mode: [llength $faults] faults"
if {[llength $faults]} { exit 1 }

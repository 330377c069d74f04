source flow/settings.tcl
set out $::env(POWER_OUT)

proc fail {message} {
  puts "POWER FAIL: $message"
  exit 1
}

# a database of the flow, or a DEF with the cells' LEF
set db_file $::env(POWER_DB)
if {![file exists $db_file]} { fail "no database $db_file" }
if {[file extension $db_file] eq ".def"} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $db_file
} else {
  read_db $db_file
}
set block [ord::get_db_block]
set physical_cells [concat $tap_cell $decap_cells $filler_cells]

if {$::env(POWER_PHASE) eq "netlist"} {
  write_verilog -remove_cells $physical_cells $::env(POWER_NETLIST)
  exit 0
}

# cells by master, and the threshold flavours in use
set masters {}
set flavours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict lappend masters [$master getName] [$inst getName]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    dict set flavours [dict get {L LVT SL SLVT R RVT} $flavour] 1
  }
}

# typical libraries of those flavours, and every macro's
foreach lib $::env(POWER_LIBS) {
  if {![file exists $lib]} { fail "no library $lib" }
  if {[regexp {_(LVT|SLVT|RVT)_} [file tail $lib] -> vt] && ![dict exists $flavours $vt]} continue
  read_liberty $lib
}
puts "threshold flavours: [lsort [dict keys $flavours]]"

# every master with signal pins needs a timing model
set unmodelled {}
dict for {name insts} $masters {
  set master [[ord::get_db] findMaster $name]
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
  }
  if {$signal && [get_lib_cells -quiet */$name] eq ""} { lappend unmodelled $name }
}
if {[llength $unmodelled]} { fail "no typical model for [join $unmodelled {, }]" }

# wires: extracted, or estimated from placement as the tree builder's stage does
if {$::env(POWER_SPEF) ne ""} {
  if {![file exists $::env(POWER_SPEF)]} { fail "no parasitics $::env(POWER_SPEF)" }
  read_spef $::env(POWER_SPEF)
  set wires "extracted, [file tail $::env(POWER_SPEF)]"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement
  set wires "estimated from placement"
}

# clocks propagate once the tree is in
source flow/clock_arrival.tcl
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc $::env(SDC_FUNC)

# activity of the whole run, or of a window of it
set activity $::env(POWER_ACTIVITY)
if {![file exists $activity]} { fail "no activity $activity" }
if {[file extension $activity] eq ".vcd"} {
  set begin_ps [expr {round($::env(POWER_FROM_NS) * 1000)}]
  set end_ps [expr {round($::env(POWER_TO_NS) * 1000)}]
  read_vcd -scope $::env(POWER_SCOPE) -begin_time $begin_ps -end_time $end_ps $activity
  set duration_ns [expr {($end_ps - $begin_ps) / 1000.0}]
  set span [format "%.3f to %.3f ns" $::env(POWER_FROM_NS) $::env(POWER_TO_NS)]
} else {
  read_saif -scope $::env(POWER_SCOPE) $activity
  set header [read [set channel [open $activity]] 4096]
  close $channel
  if {![regexp {\(TIMESCALE\s+1\s*ps\)} $header] || ![regexp {\(DURATION\s+(\d+)\)} $header -> duration_ps]} {
    fail "no duration in ps in $activity"
  }
  set duration_ns [expr {$duration_ps / 1000.0}]
  set span "0 to $duration_ns ns"
}

# pins by the source of their activity
with_output_to_variable annotation { report_activity_annotation }
set annotated 0
set unannotated 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} continue
  if {$source eq "unannotated"} { incr unannotated $count } else { incr annotated $count }
}
set pins [expr {$annotated + $unannotated}]
if {$pins == 0} { fail "the activity annotation report counts no pins" }
set annotated_share [expr {100.0 * $annotated / $pins}]
report_activity_annotation -report_unannotated > $out/unannotated.txt
if {$annotated_share < $::env(POWER_MIN_ANNOTATED)} {
  fail [format "%.1f%% of %d pins annotated, under %s%%" $annotated_share $pins $::env(POWER_MIN_ANNOTATED)]
}

# groups in W
with_output_to_variable text { report_power -digits 6 }
set groups {}
foreach line [split $text "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group \
      internal switching leakage total]} {
    dict set groups $group [list $internal $switching $leakage $total]
  }
}
if {[dict size $groups] != 6} { fail "the power report has [dict size $groups] of its 6 groups" }

# fixed estimates per macro on top of what the macros' Liberty holds (mW)
set estimate_mw 0.0
set estimate_lines {}
foreach {name mw} $::env(POWER_MACRO_MW) {
  set count [expr {[dict exists $masters $name] ? [llength [dict get $masters $name]] : 0}]
  set estimate_mw [expr {$estimate_mw + $count * $mw}]
  lappend estimate_lines [format "  %-20s %2d x %5.2f mW" $name $count $mw]
}

lassign [dict get $groups Total] internal switching leakage total
set total_mw [expr {1000.0 * $total + $estimate_mw}]
set report [open $out/power.rpt w]
puts $report "database     $db_file"
puts $report "wires        $wires"
puts $report "activity     [file tail $activity], $::env(POWER_RUN), $span"
puts $report [format "annotated    %d of %d pins (%.2f%%)" $annotated $pins $annotated_share]
puts $report "corner       TT, 0.7 V, 25 C, [lsort [dict keys $flavours]]"
puts $report ""
puts $report [format "%-16s %12s %12s %12s %12s" group internal_mw switching_mw leakage_mw total_mw]
foreach group {Sequential Combinational Clock Macro} {
  puts $report [format "%-16s %12.4f %12.4f %12.4f %12.4f" [string tolower $group] \
    {*}[lmap value [dict get $groups $group] { expr {1000.0 * $value} }]]
}
puts $report [format "%-16s %12s %12s %12s %12.4f" "macro estimates" - - - $estimate_mw]
puts $report [format "%-16s %12.4f %12.4f %12.4f %12.4f" total [expr {1000.0 * $internal}] \
  [expr {1000.0 * $switching}] [expr {1000.0 * $leakage}] $total_mw]
puts $report ""
puts $report "macro estimates:"
puts $report [join $estimate_lines "\n"]
puts $report ""
puts $report [format "total_mw %.4f" $total_mw]
puts $report [format "duration_ns %.3f" $duration_ns]
set energy_nj [expr {$total_mw * $duration_ns / 1000.0}]
puts $report [format "energy_nj %.4f" $energy_nj]

# a window's share of the whole run's energy
if {[info exists ::env(POWER_WHOLE_REPORT)] && $::env(POWER_WHOLE_REPORT) ne ""} {
  set channel [open $::env(POWER_WHOLE_REPORT)]
  set whole [read $channel]
  close $channel
  if {![regexp {\nenergy_nj (\S+)} $whole -> whole_nj] || ![regexp {\nduration_ns (\S+)} $whole -> whole_ns]} {
    fail "no energy in $::env(POWER_WHOLE_REPORT)"
  }
  puts $report [format "share_of_run_time_pct %.2f" [expr {100.0 * $duration_ns / $whole_ns}]]
  puts $report [format "share_of_run_energy_pct %.2f" [expr {100.0 * $energy_nj / $whole_nj}]]
}
close $report

# each instance in W, physical cells included at zero
set cell_of {}
dict for {name insts} $masters {
  foreach inst $insts { dict set cell_of [string map {\\ {}} $inst] $name }
}
with_output_to_variable text { report_power -instances [get_cells *] -digits 6 }
set rows {}
foreach line [split $text "\n"] {
  if {![regexp {^\s*([-0-9.e+]+\s+[-0-9.e+]+\s+[-0-9.e+]+\s+[-0-9.e+]+)\s+(\S+)\s*$} $line -> values name]} continue
  set name [string map {\\ {}} $name]
  if {![dict exists $cell_of $name]} { fail "the power report names $name, which the database lacks" }
  lappend rows [list $name [dict get $cell_of $name] {*}$values]
}
if {[llength $rows] != [dict size $cell_of]} {
  fail "the power report lists [llength $rows] of the database's [dict size $cell_of] instances"
}
set table [open $out/instances.tsv w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w} "\t"]
foreach row [lsort -index 0 $rows] {
  puts $table [join $row "\t"]
}
close $table

puts [format "POWER %.2f mW (internal %.2f, switching %.2f, leakage %.2f, macro estimates %.2f), %s" $total_mw \
  [expr {1000.0 * $internal}] [expr {1000.0 * $switching}] [expr {1000.0 * $leakage}] $estimate_mw $wires]

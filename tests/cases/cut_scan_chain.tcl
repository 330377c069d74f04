lassign $argv source_file target_file
set input [open $source_file]
set lines [split [read $input] "\n"]
close $input

# stitched scan inputs, less the chain heads
set candidates {}
set index 0
foreach line $lines {
  if {[regexp {\.SI\(} $line] && ![regexp {\.SI\(scan_in\[} $line]} {
    lappend candidates $index
  }
  incr index
}
if {![llength $candidates]} {
  puts stderr "no stitched scan input in $source_file"
  exit 1
}

# the middle one tied low cuts its chain in two
set cut [lindex $candidates [expr {[llength $candidates] / 2}]]
set line [lindex $lines $cut]
regsub {\.SI\([^)]*\)} $line {.SI(1'b0)} line
lset lines $cut $line
puts "cut at line [expr {$cut + 1}]: [string trim $line]"

set output [open $target_file w]
puts -nonewline $output [join $lines "\n"]
close $output

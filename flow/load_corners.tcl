source flow/settings.tcl

# slow for setup, fast for hold; the macros have one view, derated by the constraints
set corners {slow fast}
define_corners {*}$corners
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner [lindex $corners 0] $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner [lindex $corners 1] $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# the repair's own options where hold is repaired only at the ends that miss
set hold_repair_args [expr {$hold_repair_ends eq "missed" ? $::env(HOLD_MISSED_ARGS) : ""}]
if {$vt_swap_guard ne ""} {
  source flow/vt_swap.tcl
}

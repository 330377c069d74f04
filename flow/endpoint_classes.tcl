# the setup endpoints of a layout under a target slack, one line each, for scripts/endpoint_classes.py to class:
# end, start, slack, logic levels, cell and wire delay along the path, its SLVT cells and its cells by type.
# Inputs: CLASS_ODB and CLASS_SPEF (a routed layout and its parasitics; without a SPEF the placement's estimate),
# SDC_FUNC, CLASS_TARGET (ps), CLASS_OUT.
source flow/load.tcl
read_db $::env(CLASS_ODB)
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
  # a routed layout: propagated clocks, so that the port budgets count from the tree's mean arrival
  read_spef $::env(CLASS_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(SDC_FUNC)
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
set target $::env(CLASS_TARGET)

set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $target \
  -sort_by_slack]
set out [open $::env(CLASS_OUT) w]
puts $out [join {end start slack levels cell_ps wire_ps slvt cells types} "\t"]
foreach end $ends {
  set levels 0
  set cell_ps 0.0
  set wire_ps 0.0
  set slvt 0
  set types {}
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      # a step that ends on an output pin is a cell's delay; one that ends on an input pin is a wire's
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        set cell_ps [expr {$cell_ps + $step}]
      } else {
        set wire_ps [expr {$wire_ps + $step}]
      }
    }
    set previous $arrival
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr levels
      set name [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match "*_ASAP7_75t_SL" $name]} { incr slvt }
      lappend types [regsub {_ASAP7_75t_S?L$} $name ""]
    }
  }
  # the launching register's clock-to-output counts among the cells, not the logic levels
  set levels [expr {max($levels - 1, 0)}]
  puts $out [join [list [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] \
    [format %.1f [get_property $end slack]] $levels [format %.1f $cell_ps] [format %.1f $wire_ps] $slvt \
    [llength $types] [join $types ,]] "\t"]
}
close $out
puts "endpoint classes: [llength $ends] endpoints under $target ps written to $::env(CLASS_OUT)"

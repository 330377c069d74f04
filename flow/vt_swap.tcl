# SLVT cells go to LVT, those with the most slack first; a swap that leaves the worst setup slack through the cell
# under the guard (ps) is taken back
proc swap_slvt_by_slack {guard} {
  set candidates {}
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![string match *_ASAP7_75t_SL $master]} continue
    if {[[sta::sta_to_db_inst $inst] isDoNotTouch]} continue
    set lvt [string map {_75t_SL _75t_L} $master]
    if {[llength [get_lib_cells -quiet */$lvt]] == 0} continue
    set slack [worst_output_slack $inst]
    if {$slack < $guard} continue
    lappend candidates [list [get_full_name $inst] $master $lvt $slack]
  }

  set swapped 0
  set kept 0
  foreach candidate [lsort -real -decreasing -index 3 $candidates] {
    lassign $candidate name master lvt
    replace_cell $name $lvt
    if {[worst_output_slack [get_cells $name]] < $guard} {
      replace_cell $name $master
      incr kept
    } else {
      incr swapped
    }
  }
  puts "threshold swap: $swapped of [llength $candidates] SLVT cells to LVT, $kept kept for setup"
}

proc worst_output_slack {inst} {
  set worst 1e6
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

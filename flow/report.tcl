# timing in function mode, area and utilization of the stage named in $stage, on the parasitics at hand
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {fanout} -digits 1 \
  > $build/$stage.paths.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $build/$stage.hold.rpt

# the worst paths by start, end, slack and logic levels
set table [open $build/$stage.worst_paths.rpt w]
puts $table [format "%-60s %-60s %9s %6s" start end slack levels]
foreach end [lrange [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] 0 19] {
  set levels -1
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} { incr levels }
  }
  puts $table [format "%-60s %-60s %9.1f %6d" [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]] [get_property $end slack] [expr {max($levels, 0)}]]
}
close $table

set summary [open $build/$stage.summary.rpt w]
if {[info exists corners]} {
  foreach corner $corners {
    puts $summary [format "%s: worst slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
} else {
  puts $summary [format "worst slack %.1f ps" [worst_slack -max]]
  puts $summary [format "total negative slack %.1f ps" [total_negative_slack -max]]
  puts $summary [format "worst hold slack at SS %.1f ps" [worst_slack -min]]
}
close $summary
report_design_area >> $build/$stage.summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/$stage.electrical.rpt
check_setup -verbose > $build/$stage.check_setup.rpt

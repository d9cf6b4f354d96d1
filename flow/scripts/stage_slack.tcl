# SLACK
# With the SDC's 5% derates and uncertainty, clocks propagated.
proc total_negative {delay} {
  set total 0.0
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [$path_end slack]}]
  }
  return [expr {$total * 1e12}]
}
# Path ends are read at once, since any later timing command frees them.
proc worst {delay} {
  set path_end [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  return [expr {[$path_end slack] * 1e12}]
}
set setup_worst [worst max]
set setup_total [total_negative max]
set hold_worst [worst min]
set hold_total [total_negative min]

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths_$corner.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/hold_paths_$corner.txt

# Slack lines of the summary
set slack_summary [join [list "$stage at the $corner corner, parasitics $parasitics" \
  [format "  setup  worst %8.1f ps  total %10.1f ps" $setup_worst $setup_total] \
  [format "  hold   worst %8.1f ps  total %10.1f ps" $hold_worst $hold_total]] \n]

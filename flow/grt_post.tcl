# After global routing

# Report the tree and the slack at each corner on global-route parasitics
report_clock_skew -digits 1
foreach corner {slow fast} {
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack -group_path_count 1] 0]
    puts [format "Corner %s %s slack %.1f at %s" $corner $side [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
report_tns -digits 1
report_checks -path_delay max -group_path_count 1 -format end -digits 1

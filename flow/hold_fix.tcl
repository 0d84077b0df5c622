# Hold repair at the load pins
#
# After the tree, the repairer's own hold pass fixed most endpoints and then
# stalled: on the first full tree (run r13) it ran past 2,000 iterations with
# the worst endpoint held at -51.9 ps and the total falling by a tenth of a
# nanosecond per 400 iterations. The stalled endpoints were scan inputs between
# neighbouring flip-flops on leaves up to 100 ps apart, and inputs from ports.
# This pass puts a chain of buffers in front of each pin that still misses hold
# at either corner, sized from the delay of one buffer, as long as the
# pin keeps its setup margin at the slow corner, and repeats on fresh timing.

proc hold_endpoints {margin} {
  set found {}
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      set slack [get_property $path slack]
      if {![dict exists $found $name] || $slack < [lindex [dict get $found $name] 1]} {
        dict set found $name [list $pin $slack $corner]
      }
    }
  }
  return $found
}

proc fix_hold_at_loads {margin buffer_cell passes} {
  set block [ord::get_db_block]
  set inserted 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set ends [hold_endpoints $margin]
    set worst 0.0
    dict for {name entry} $ends {
      set worst [expr {min($worst, [lindex $entry 1])}]
    }
    puts [format "Hold at loads, pass %d: %d pins under the %.0f ps margin, worst %.1f ps" \
      $pass [dict size $ends] $margin $worst]
    if {[dict size $ends] == 0} {
      break
    }
    set skipped 0
    set refused 0
    set count_before $inserted
    # Size every chain on this pass's timing first, since each query after an
    # insertion would update the timing again
    set plan {}
    dict for {name entry} $ends {
      lassign $entry pin slack corner
      set need [expr {$margin - $slack}]
      # A buffer of this kind adds about 12 ps at the fast corner and 25 at the
      # slow one; what one pass leaves, the next mends on fresh timing
      set step 12.0
      set count [expr {min(int(ceil($need / $step)), 8)}]
      set setup [get_property $pin slack_max]
      if {$setup eq "" || $setup eq "INF"} {
        set setup 1e9
      }
      # Keep the setup margin at the slow corner, where a buffer costs about twice
      while {$count > 0 && $setup - 2.2 * $step * $count < $margin} {
        incr count -1
      }
      if {$count == 0} {
        incr skipped
        continue
      }
      lappend plan [list $name $pin $count]
    }
    foreach item $plan {
      lassign $item name pin count
      for {set n 0} {$n < $count} {incr n} {
        if {[catch {insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] -buffer_name hold_load_[expr {$inserted + 1}]} message]} {
          puts "Hold at loads: no buffer before $name: $message"
          incr refused
          break
        }
        incr inserted
      }
    }
    puts [format "Hold at loads, pass %d: %d buffers added, %d pins left for want of setup margin, %d refused" \
      $pass [expr {$inserted - $count_before}] $skipped $refused]
    if {$inserted == $count_before} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
  return $inserted
}

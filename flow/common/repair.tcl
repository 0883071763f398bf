# Repair that repair_timing leaves undone

# repair_timing leaves a hold miss where the driver also feeds a setup path with
# little slack. Such a pin gets buffers of its own, in front of it alone, while
# its setup slack can pay for one more (30 ps at first, then the most that one
# has cost). Buffers are never taken out again, because removing one while
# global routing is incremental stops the router (GRT-0013). insert_buffer
# appends a number to the names it is given (PREFIX_N).
proc repair_hold_at_pins {prefix hold_margin setup_margin {buffer BUFx2_ASAP7_75t_R}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set names {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
    lappend names [get_full_name [$path pin]]
  }

  # The paths are gone once a buffer goes in, so the pins are found again by name
  foreach name $names {
    if {[llength [get_ports -quiet $name]]} continue
    set pin [get_pins $name]
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    set count 0
    set step 30.0
    while {[get_property $pin slack_min] < $hold_margin && $count < 8} {
      set setup [get_property $pin slack_max]
      if {$setup - $step < $setup_margin} {
        break
      }
      insert_buffer -buffer_cell $buffer -load_pins $pin -buffer_name ${prefix}_$added -net_name ${prefix}_${added}_net \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      set step [expr {max($step, $setup - [get_property $pin slack_max])}]
      incr added
      incr count
    }
  }
  puts "$prefix: $added buffers in front of single pins"
}

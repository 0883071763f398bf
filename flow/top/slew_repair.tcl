# Slew repair on extracted wires, for the ECO stages of r2m_top on the routed
# database (eco_slew.tcl, eco_last.tcl). Messages start with the caller's
# prefix, set in slew_prefix.

set slew_prefix eco_slew

# Pins over the slew limit at the slow corner, from report_check_types. Every
# line of the report must be a header, a rule, a blank or a pin row.
proc slew_violators {file} {
  report_check_types -max_slew -violators > $file
  set handle [open $file]
  set pins {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*$} $line] || [regexp {^max slew$} $line] || [regexp {^-+$} $line]
        || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
      close $handle
      error "$::slew_prefix: unparsed line in $file: $line"
    }
    dict set pins $pin 1
  }
  close $handle
  return [dict keys $pins]
}

# The pin of a name as the reports print it. The timer takes brackets in a
# name as they are, both in bus bits and in the names of the synthesized flops.
proc slew_pin {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    error "$::slew_prefix: no single pin $pin_name"
  }
  return $pin
}

# The driving cell of the net on a pin, or {} where a port drives it
proc slew_driver {pin_name} {
  set net [get_nets -of_objects [slew_pin $pin_name]]
  if {[llength $net] == 0} {
    error "$::slew_prefix: $pin_name is on no net"
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return [get_cells -of_objects $driver]
  }
  return {}
}

# The next larger cell of the same family and threshold voltage: the name
# before the drive strength, e.g. BUF in BUFx4f_ASAP7_75t_L, HB4 in
# HB4xp67_ASAP7_75t_R, SDFH in SDFHx1_ASAP7_75t_L. Hold buffers keep their
# family, so that the delay that hold repair put there stays.
proc slew_upsize {master} {
  if {![regexp {^(.+?)x(\d*p?\d+(?:f|DC)?)_ASAP7_75t_(L|R|SL)$} $master -> family drive vt]} {
    return {}
  }
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set best {}
  set best_area 0
  foreach cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt] {
    set name [get_property $cell name]
    if {![regexp "^${family}x(\\d*p?\\d+(?:f|DC)?)_ASAP7_75t_$vt\$" $name]} {
      continue
    }
    if {![sta::equiv_cells [lindex [get_lib_cells */$master] 0] $cell]} {
      continue
    }
    set cell_area [get_property $cell area]
    if {$cell_area > $area && ($best eq {} || $cell_area < $best_area)} {
      set best $name
      set best_area $cell_area
    }
  }
  return $best
}

# The same cell in the next lower threshold voltage, which switches faster in
# the same footprint, or {} at the lowest. Hold buffers keep theirs, since
# their delay is what hold repair put there.
proc slew_lower_vt {master} {
  if {[string match HB* $master]} {
    return {}
  }
  foreach {from to} {R L L SL} {
    if {[regsub "_ASAP7_75t_$from\$" $master "_ASAP7_75t_$to" lower]} {
      if {[llength [get_lib_cells -quiet */$lower]]} {
        return $lower
      }
      return {}
    }
  }
  return {}
}

# The middle of a pin's box, in microns
proc slew_pin_point {pin_name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set iterm [sta::sta_to_db_pin [slew_pin $pin_name]]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "$::slew_prefix: $pin_name is not a cell's pin in the database"
  }
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A point moved out of any macro to the nearest of its sides, 1 um beyond it,
# so that the legalizer finds rows close by
proc slew_off_macros {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x_low [expr {[$box xMin] / double($dbu)}]
    set x_high [expr {[$box xMax] / double($dbu)}]
    set y_low [expr {[$box yMin] / double($dbu)}]
    set y_high [expr {[$box yMax] / double($dbu)}]
    if {$x <= $x_low || $x >= $x_high || $y <= $y_low || $y >= $y_high} {
      continue
    }
    set sides [list [list [expr {$x - $x_low}] [expr {$x_low - 1.0}] $y] \
                 [list [expr {$x_high - $x}] [expr {$x_high + 1.0}] $y] \
                 [list [expr {$y - $y_low}] $x [expr {$y_low - 1.0}]] \
                 [list [expr {$y_high - $y}] $x [expr {$y_high + 1.0}]]]
    lassign [lindex [lsort -real -index 0 $sides] 0] distance x y
  }
  return [list $x $y]
}

# Rounds of sizing on the extracted wires, each judged again by the timer: a
# driver goes to the next larger cell of its family, and from the largest to
# the next lower threshold voltage. The global router must have been started
# with -start_incremental, since a resize calls it back for the cell's nets.
# Takes the pins over the limit and returns the resized cells (name to new
# master) and the pins still over the limit.
proc slew_resize_rounds {pins stage_dir rounds} {
  set resized {}
  for {set round 1} {$round <= $rounds && [llength $pins]} {incr round} {
    set drivers {}
    foreach pin $pins {
      set cell [slew_driver $pin]
      if {$cell ne {}} {
        dict set drivers [get_full_name $cell] $cell
      }
    }
    set sized 0
    dict for {name cell} $drivers {
      set master [get_property $cell ref_name]
      set next [slew_upsize $master]
      if {$next eq {}} {
        set next [slew_lower_vt $master]
      }
      if {$next eq {}} {
        continue
      }
      replace_cell $cell $next
      dict set resized $name $next
      incr sized
    }
    if {$sized == 0} {
      break
    }
    set pins [slew_violators $stage_dir/slew_round$round.rpt]
    puts "$::slew_prefix: after round $round, [llength $pins] pins over the limit on the same wires"
  }
  puts "$::slew_prefix: [dict size $resized] cells resized or swapped"
  return [list $resized $pins]
}

# A net still over the limit is limited by its wire: a buffer goes halfway
# between its driver and the middle of the pins over the limit, and takes
# every load. Nets of more than eight loads get a stronger buffer. A port's
# net is left as it is and listed.
# Returns the number of buffers inserted.
proc slew_buffer_nets {pins} {
  set far {}
  set nets {}
  foreach pin $pins {
    set cell [slew_driver $pin]
    if {$cell eq {}} {
      puts "$::slew_prefix: left over the limit: $pin (driven by a port)"
      continue
    }
    set net [get_nets -of_objects [slew_pin $pin]]
    set driver [get_full_name [get_pins -of_objects $net -filter "direction == output"]]
    dict set nets [get_full_name $net] $net
    if {$pin ne $driver} {
      dict lappend far [get_full_name $net] [slew_pin_point $pin]
    } else {
      dict lappend far [get_full_name $net] {}
    }
  }
  set inserted 0
  dict for {net_name points} $far {
    set net [dict get $nets $net_name]
    set driver [get_full_name [get_pins -of_objects $net -filter "direction == output"]]
    lassign [slew_pin_point $driver] x0 y0
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[lsearch -exact $points {}] >= 0} {
      set points {}
      foreach load $loads {
        lappend points [slew_pin_point [get_full_name $load]]
      }
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      lassign $point x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {($x0 + $sum_x / [llength $points]) / 2.0}]
    set y [expr {($y0 + $sum_y / [llength $points]) / 2.0}]
    lassign [slew_off_macros $x $y] x y
    set buffer BUFx4f_ASAP7_75t_R
    if {[llength $loads] > 8} {
      set buffer BUFx12f_ASAP7_75t_R
    }
    insert_buffer -net $net -buffer_cell $buffer -location [list $x $y] -buffer_name slew_buffer
    puts [format "$::slew_prefix: %s on %s at (%.1f, %.1f), %d loads" $buffer $net_name $x $y [llength $loads]]
    incr inserted
  }
  puts "$::slew_prefix: $inserted buffers inserted"
  return $inserted
}

# Legalization and rerouting of an ECO on a routed r2m_top database
#
# An ECO stage takes eco_cells before its repair, legalizes with
# eco_legalize, and routes again with eco_reroute. Only the nets of cells
# that repair added, resized or moved, and of the cells beside them, lose
# their wires.

# Hold repair that keeps what it added when it meets its ceiling of buffers
# (RSZ-0060), so that the stage goes on to route them and the misses that are
# left show in its reports and in sign-off's
proc eco_repair_hold {margin percent} {
  if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent $percent} message]} {
    puts "eco: hold repair stopped: $message"
  }
}

# Master and placement status of every cell, by name
proc eco_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
  return $cells
}

# Cells that repair left alone are locked, so that only new and resized
# cells move and the routing of the rest stays valid. Returns the new and
# resized cells.
proc eco_legalize {routed} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name]} {
      $inst setPlacementStatus [lindex [dict get $routed $name] 1]
    }
  }
  return $changed
}

# Every net on a changed cell loses its wires and is routed again, and so does
# every net on a cell beside one. Kept wires over a neighbour's pin left it
# without an access point in the first run (DRT-1231). Global routing must
# have been started with -start_incremental before the repair.
proc eco_reroute {changed stage_dir fill_cells route_iterations} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {2 * $dbu}]
  set bin [expr {10 * $dbu}]
  set areas {}
  foreach inst $changed {
    set box [$inst getBBox]
    set x_low [expr {[$box xMin] - $reach}]
    set x_high [expr {[$box xMax] + $reach}]
    set y_low [expr {[$box yMin] - $reach}]
    set y_high [expr {[$box yMax] + $reach}]
    for {set i [expr {$x_low / $bin}]} {$i <= $x_high / $bin} {incr i} {
      for {set j [expr {$y_low / $bin}]} {$j <= $y_high / $bin} {incr j} {
        dict lappend areas $i,$j [list $x_low $y_low $x_high $y_high]
      }
    }
  }
  set touched $changed
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set candidates {}
    foreach key [list [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}] [expr {[$box xMax] / $bin}],[expr {[$box yMax] / $bin}]] {
      if {[dict exists $areas $key]} {
        lappend candidates {*}[dict get $areas $key]
      }
    }
    foreach area $candidates {
      lassign $area x_low y_low x_high y_high
      if {[$box xMax] >= $x_low && [$box xMin] <= $x_high && [$box yMax] >= $y_low && [$box yMin] <= $y_high} {
        lappend touched $inst
        break
      }
    }
  }
  set nets {}
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $touched] cells changed or beside a change, [dict size $nets] nets to reroute"
  global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  # The router can stop on a routed pin that has lost its access points under
  # the wires that were kept (DRT-1231). Every signal wire then goes, the guides
  # stay, and the whole block is routed again, which takes as long as the route
  # stage.
  if {[catch {detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter $route_iterations -verbose 1} message]} {
    puts "eco: detailed route stopped ($message), routing every signal net again"
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter $route_iterations -verbose 1
  }
  if {![design_is_routed -verbose]} {
    error "eco: detailed route left nets open"
  }
}

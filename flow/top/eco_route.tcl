# Legalization and rerouting of an ECO on a routed r2m_top database
#
# An ECO stage takes eco_cells before its repair, legalizes with
# eco_legalize, and routes again with eco_reroute. Only the nets whose pins
# changed, and the nets of cells that repair added, resized or moved, lose
# their wires.

# Hold repair that keeps what it added when it meets its ceiling of buffers
# (RSZ-0060), so that the stage goes on to route them and the misses that are
# left show in its reports and in sign-off's
proc eco_repair_hold {margin percent} {
  if {[catch {repair_hold_with_delay_cells -hold_margin $margin -max_buffer_percent $percent} message]} {
    puts "eco: hold repair stopped: $message"
  }
}

# The routed state before repair: master, placement status, location and
# orientation of every cell, and the pins of every signal net
proc eco_cells {} {
  set cells {}
  set nets {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [eco_cell_state $inst]
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [eco_net_pins $net]
    }
  }
  return [dict create cells $cells nets $nets]
}

proc eco_cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]]
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Cells that repair left alone are locked, so that only new and resized
# cells move and the routing of the rest stays valid. Returns the new and
# resized cells.
proc eco_legalize {routed} {
  set block [ord::get_db_block]
  set cells [dict get $routed cells]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name]} {
      $inst setPlacementStatus [lindex [dict get $cells $name] 1]
    }
  }
  return $changed
}

# The kit draws a cell alike in every threshold voltage, so a swap between
# them keeps the routing
proc eco_footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}

# Signal nets whose routing no longer holds: new nets, nets whose pins
# changed, and nets on a cell that is new, resized, moved or turned
proc eco_changed_nets {routed} {
  set cells [dict get $routed cells]
  set nets [dict get $routed nets]
  set block [ord::get_db_block]
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [eco_cell_state $inst]
    if {![dict exists $cells $name]
        || [eco_footprint [lindex [dict get $cells $name] 0]] ne [eco_footprint [lindex $state 0]]
        || [lrange [dict get $cells $name] 2 end] ne [lrange $state 2 end]} {
      dict set moved $name 1
    }
  }
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set reroute [expr {![dict exists $nets $name] || [dict get $nets $name] ne [eco_net_pins $net]}]
    if {!$reroute} {
      foreach iterm [$net getITerms] {
        if {[dict exists $moved [[$iterm getInst] getName]]} {
          set reroute 1
          break
        }
      }
    }
    if {$reroute} {
      dict set changed $name $net
    }
  }
  puts "eco: [dict size $moved] cells new, resized or moved"
  return $changed
}

# Signal nets on every cell that overlaps a box around the given cells
proc eco_nets_beside {insts reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $dbu)}]
  set bin [expr {10 * $dbu}]
  set areas {}
  foreach inst $insts {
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
  set nets {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set candidates {}
    for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
      for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
        if {[dict exists $areas $i,$j]} {
          lappend candidates {*}[dict get $areas $i,$j]
        }
      }
    }
    foreach area $candidates {
      lassign $area x_low y_low x_high y_high
      if {[$box xMax] >= $x_low && [$box xMin] <= $x_high && [$box yMax] >= $y_low && [$box yMin] <= $y_high} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
          }
        }
        break
      }
    }
  }
  return $nets
}

proc eco_destroy_wires {nets} {
  set destroyed 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

# Pins that the router named as having no access point in the stage's log
proc eco_pins_without_access {log} {
  set pins {}
  if {[file exists $log]} {
    set handle [open $log]
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]] {
      lappend pins $pin
    }
    close $handle
  }
  return [lsort -unique $pins]
}

# Only the nets that eco_changed_nets finds lose their wires. Global routing
# must have been started with -start_incremental before the repair.
#
# The router can stop on a pin that has lost its access points under the
# wires that were kept (DRT-1231); in an earlier ECO these were pins beside a
# new cell. The nets of every cell within 1 um of the named pins' cells, or of
# the changed cells where the log names none, then lose their wires too and
# the route runs again. After a second stop every signal wire goes, the guides
# stay, and the whole block is routed again, which takes as long as the route
# stage.
proc eco_reroute {routed changed stage_dir fill_cells route_iterations} {
  set block [ord::get_db_block]
  set nets [eco_changed_nets $routed]
  set destroyed [eco_destroy_wires $nets]
  puts "eco: [dict size $nets] nets changed, $destroyed of them lose their wires"
  # The router sees only the nets it reroutes, and on the fifth run's routed
  # database it was still in its maze rounds after 25 minutes on 13,632 nets.
  # Five rounds are enough to guide the detailed router. Layer resistance is
  # weighed as in the global route stage, so a rerouted net keeps to the
  # layers that stage chose for nets of its length.
  global_route -end_incremental -allow_congestion -resistance_aware -congestion_iterations 5 -verbose \
    -congestion_report_file $stage_dir/congestion.rpt
  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  set log $stage_dir/[file tail $stage_dir].log
  set route_args [list -output_drc $stage_dir/drc.rpt -droute_end_iter $route_iterations -verbose 1]
  if {[catch {detailed_route {*}$route_args} message]} {
    flush stdout
    set insts {}
    foreach pin [eco_pins_without_access $log] {
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL"} {
        lappend insts [$iterm getInst]
      }
    }
    if {[llength $insts] == 0} {
      set insts $changed
    }
    set beside [eco_nets_beside $insts 1.0]
    set destroyed [eco_destroy_wires $beside]
    puts "eco: detailed route stopped ($message), $destroyed more nets beside [llength $insts] cells lose their wires"
    if {[catch {detailed_route {*}$route_args} message]} {
      puts "eco: detailed route stopped again ($message), routing every signal net again"
      set all {}
      foreach net [$block getNets] {
        if {![$net isSpecial]} {
          dict set all [$net getName] $net
        }
      }
      eco_destroy_wires $all
      detailed_route {*}$route_args
    }
  }
  if {![design_is_routed -verbose]} {
    error "eco: detailed route left nets open"
  }
}

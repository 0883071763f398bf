# Repairs of the ECO stage for the last violations of r2m_top (eco_last.tcl):
# the router's violations at the SRAMs' top edges, clock buffers that stand
# across a macro from the registers they drive, and legalization that also
# moves relocated cells.

# Nets named in a router violation report (detailed_route -output_drc). Every
# line must be a violation header, a source list or a box; each source is an
# instance, a net or an obstruction.
proc router_violation_nets {file} {
  if {![file exists $file]} {
    error "eco_last: no router violation report $file"
  }
  set block [ord::get_db_block]
  set handle [open $file]
  set nets {}
  set count 0
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*$} $line] || [regexp {^\s*bbox = \([-0-9.]+, [-0-9.]+\) - \([-0-9.]+, [-0-9.]+\) on Layer \S+$} $line]} {
      continue
    }
    if {[regexp {^violation type: } $line]} {
      incr count
      continue
    }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      close $handle
      error "eco_last: unparsed line in $file: $line"
    }
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        if {[catch {find_reported_net $name $file} net]} {
          close $handle
          error $net
        }
        dict set nets [$net getName] $net
      } elseif {![regexp {^(inst|obs|pin):} $source]} {
        close $handle
        error "eco_last: unparsed source $source in $file"
      }
    }
  }
  close $handle
  puts "eco_last: $count router violations in $file on [dict size $nets] nets"
  return $nets
}

# Nets with a wire or via on M2 or M3 within one track around an SRAM, found
# in a DEF of the block by sram_edge_nets.py
proc sram_edge_nets {stage_dir} {
  global flow_dir
  set block [ord::get_db_block]
  set def $stage_dir/sram_edge_input.def
  write_def $def
  set boxes {}
  foreach inst [sram_insts] {
    set box [$inst getBBox]
    lappend boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  set band [expr {round(0.036 * [$block getDbUnitsPerMicron])}]
  set names [exec python3 $flow_dir/top/sram_edge_nets.py $def $band {*}$boxes]
  file delete $def
  set nets {}
  foreach name [split $names "\n"] {
    if {$name eq ""} {
      continue
    }
    set net [find_reported_net $name $def]
    dict set nets [$net getName] $net
  }
  puts "eco_last: [dict size $nets] nets on the first tracks around the SRAMs"
  return $nets
}

# A net by the name that a report or a DEF gives, with or without its escapes
proc find_reported_net {name source} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "eco_last: no net $name from $source"
  }
  return $net
}

# Nets whose wires go and that the global router must route again: the
# router reroutes a net when a pin is connected to it again
proc eco_release_nets {nets} {
  dict for {name net} $nets {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  return [eco_destroy_wires $nets]
}

# Sign-off judges clock slew at the tree's sinks: registers, clock gates and
# macros. Only nets that drive a sink are moved, since moving a buffer that
# drives buffers alone changes the clock arrival of many registers for no
# slew that sign-off reads: in the first try of this stage on the tenth run,
# moving clkbuf_3_7__f_clk_mesh_registers_4_net, which drives leaf buffers,
# put u_tq2's write pointer 2.1 ps short of hold at FF.
proc clock_loads_have_sink {loads} {
  foreach load $loads {
    set master [[$load getInst] getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF|ICG)} [$master getName]]} {
      return 1
    }
  }
  return 0
}

# The macro whose box the straight line between two points (dbu) crosses, or
# NULL
proc line_crosses_macro {x0 y0 x1 y1 macros} {
  for {set step 1} {$step < 64} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / 64.0}]
    set y [expr {$y0 + ($y1 - $y0) * $step / 64.0}]
    foreach macro $macros {
      set box [$macro getBBox]
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        return $macro
      }
    }
  }
  return NULL
}

# The tree builder places a buffer at the middle of its cluster, and where
# that falls on an SRAM the legalizer puts it on the far side. In the tenth
# run u_tq0's transit-source flops all stand left of its SRAM and their
# buffer 37 um right of it, and their clock slew was 125.4 ps at TT against
# 60. A clock buffer that drives a sink, whose line to the middle of its
# loads crosses a macro, with the worst load slew at or over
# slew_floor (ps), moves to the middle of its loads, off the macros, where
# every load stands on one side of that macro, and is split in two where
# they stand on both sides (clock_driver_split). Returns the moved and the
# new cells.
proc clock_drivers_across_macros {slew_floor} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set moved {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $driver] != 1 || [llength $loads] == 0 || ![clock_loads_have_sink $loads]} {
      continue
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set worst 0.0
    foreach load $loads {
      set box [$load getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set pin [get_pins -quiet "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      if {[llength $pin] == 1} {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
        }
      }
    }
    set center_x [expr {$sum_x / [llength $loads]}]
    set center_y [expr {$sum_y / [llength $loads]}]
    lassign [$inst getLocation] x0 y0
    set macro [line_crosses_macro $x0 $y0 $center_x $center_y $macros]
    if {$macro eq "NULL" || $worst < $slew_floor} {
      continue
    }
    set box [$macro getBBox]
    set sides {0 0 0 0}
    foreach load $loads {
      set load_box [[$load getInst] getBBox]
      lset sides 0 [expr {[lindex $sides 0] + ([$load_box xMax] <= [$box xMin])}]
      lset sides 1 [expr {[lindex $sides 1] + ([$load_box xMin] >= [$box xMax])}]
      lset sides 2 [expr {[lindex $sides 2] + ([$load_box yMax] <= [$box yMin])}]
      lset sides 3 [expr {[lindex $sides 3] + ([$load_box yMin] >= [$box yMax])}]
    }
    if {[lsearch -exact $sides [llength $loads]] < 0} {
      set clone [clock_driver_split $inst $net $loads $macros]
      if {$clone ne {}} {
        lappend moved $clone
      }
      continue
    }
    lassign [slew_off_macros [expr {$center_x / $dbu}] [expr {$center_y / $dbu}]] x y
    set master [$inst getMaster]
    set x [expr {round($x * $dbu - [$master getWidth] / 2.0)}]
    set y [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
    puts [format "eco_last: %s (%d loads, worst slew %.1f ps) from (%.2f, %.2f) to (%.2f, %.2f), across %s" \
            [$inst getName] [llength $loads] $worst [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$macro getName]]
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    lappend moved $inst
  }
  return $moved
}

# A buffer whose loads stand on both sides of a macro keeps those on its own
# side. The loads whose line from the buffer crosses a macro go to a copy of
# the buffer, fed from the same net and placed at their middle, off the
# macros, so that both stand at the same depth of the tree. Returns the copy,
# or {} where the cell is not a buffer or no load is across.
proc clock_driver_split {inst net loads macros} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    puts "eco_last: [$inst getName] left in place, its loads stand on both sides of a macro and it is no buffer"
    return {}
  }
  set input {}
  set output {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set box [$output getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set across {}
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    set box [$load getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[line_crosses_macro $x0 $y0 $x $y $macros] ne "NULL"} {
      lappend across $load
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {[llength $across] == 0 || [llength $across] == [llength $loads]} {
    puts "eco_last: [$inst getName] left in place, [llength $across] of [llength $loads] loads across a macro"
    return {}
  }
  set name [$inst getName]_split
  set clone [odb::dbInst_create $block $master $name]
  set clone_net [odb::dbNet_create $block [$net getName]_split]
  $clone_net setSigType CLOCK
  foreach iterm [$clone getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect [$input getNet]
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $clone_net
    }
  }
  foreach load $across {
    $load disconnect
    $load connect $clone_net
  }
  lassign [slew_off_macros [expr {$sum_x / [llength $across] / $dbu}] [expr {$sum_y / [llength $across] / $dbu}]] x y
  $clone setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $clone setPlacementStatus PLACED
  puts [format "eco_last: %s takes %d of the %d loads of %s, at (%.2f, %.2f)" \
          $name [llength $across] [llength $loads] [$inst getName] $x $y]
  return $clone
}

# eco_legalize, except that a cell moved since routing is legalized too
proc last_legalize {routed} {
  set block [ord::get_db_block]
  set cells [dict get $routed cells]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [eco_cell_state $inst]} {
      $inst setPlacementStatus LOCKED
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lsearch -exact $changed $inst] < 0} {
      $inst setPlacementStatus [lindex [dict get $cells $name] 1]
    }
  }
  return $changed
}

# Holds a placed database and the flow's settings to the floorplan and scan targets.
# openroad -exit scripts/check_floorplan.tcl, with CHECK_DB, CHECK_SETTINGS and CHECK_TARGETS
set root [file normalize [file dirname [info script]]/..]
source $root/flow/common/clock_domains.tcl
source $::env(CHECK_SETTINGS)
source $::env(CHECK_TARGETS)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {ok item text} {
  if {!$ok} {
    incr ::failures
  }
  puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $text"
}

proc level {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# Limits from the locked specification
set handle [open $root/$target_limits]
set limits [read $handle]
close $handle
regexp {top_layer = "(\w+)"} $limits -> top_layer
regexp {top_supply_layer = "(\w+)"} $limits -> top_supply_layer

# Utilization and keep-outs
set core [$block getCoreArea]
set cell_area 0
set outside {}
set band_area {north 0 south 0}
set band [expr {round($keepout_depth * $dbu)}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  if {[$box yMax] <= [$core yMin] + $band} {
    dict incr band_area south [expr {int($area)}]
  } elseif {[$box yMin] >= [$core yMax] - $band} {
    dict incr band_area north [expr {int($area)}]
  }
}
set utilization [expr {$cell_area / ([$core dx] * double([$core dy]))}]
lassign $placed_utilization low high
verdict [expr {$utilization >= $low && $utilization <= $high}] utilization \
  [format "%.1f%% of the core, band %.0f to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
verdict [expr {[llength $outside] == 0}] core "[llength $outside] cells outside the core [lrange $outside 0 4]"
foreach side {north south} {
  set density [expr {[dict get $band_area $side] / ([$core dx] * double($band))}]
  verdict [expr {$density <= $target_edge_density && $keepout_density <= 100 * $target_edge_density}] keepout/$side \
    [format "cells fill %.0f%% of the %.2f um band, at most %.0f%% (flow asks %d%%)" \
       [expr {100 * $density}] $keepout_depth [expr {100 * $target_edge_density}] $keepout_density]
}

# Pins
set die [$block getDieArea]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  if {[llength $pins] == 0} {
    lappend misplaced "$name has no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne $top_supply_layer} {
          lappend misplaced "$name on $layer"
        }
        continue
      }
      set side [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" :
                      [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
      foreach {pattern wanted} $target_pin_sides {
        if {[string match $pattern $name]} break
      }
      if {$side ne $wanted || $layer ne $target_pin_layer} {
        lappend misplaced "$name on $side $layer, wanted $wanted $target_pin_layer"
      }
    }
  }
}
verdict [expr {[llength $misplaced] == 0}] pins "[llength [$block getBTerms]] ports, [llength $misplaced] wrong [lrange $misplaced 0 4]"

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set wrong {}
foreach inst $macros {
  set wanted ""
  dict for {pattern orientation} $target_macros {
    if {[string match $pattern [$inst getName]]} {
      set wanted $orientation
    }
  }
  if {$wanted ne [$inst getOrient]} {
    lappend wrong "[$inst getName] [$inst getOrient], wanted [expr {$wanted eq "" ? "none" : $wanted}]"
  }
}
verdict [expr {[llength $wrong] == 0 && [llength $macros] >= [dict size $target_macros]}] macros \
  "[llength $macros] found, [dict size $target_macros] patterns expected [lrange $wrong 0 4]"

# Routing layers
set highest {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > [level $top_supply_layer]} {
        lappend highest "[$net getName] [[$box getTechLayer] getName]"
      }
    }
  }
}
set settings_top [lindex [split $signal_layers -] end]
set clock_top [lindex [split $clock_layers -] end]
verdict [expr {[level $settings_top] <= [level $top_layer] && [level $clock_top] <= [level $top_layer] && [llength $highest] == 0}] layers \
  "signals $signal_layers, clocks $clock_layers, supply up to $top_supply_layer, limit $top_layer, [llength [lsort -unique $highest]] supply wires above"

# Scan chains
proc scan_successors {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found $iterm
      } elseif {[string match DLL* $master] && [string match scan_lockup* [$inst getName]] && $pin eq "D"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set on_chain {}
foreach {index domains} $target_chains {
  set item chain/$index
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops 0
  set domain_index 0
  set last ""
  set after_lockup 0
  set problem ""
  while {$problem eq ""} {
    if {$net eq "NULL"} {
      set problem "open after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      set problem "[llength $next] scan successors after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    if {[string match *dbBTerm $next]} {
      if {[$next getName] ne "scan_out\[$index\]"} {
        set problem "ends at [$next getName]"
      } elseif {$last ne "" && [string match $sync_first_stage [$last getName]]} {
        set problem "ends on the synchronizer stage [$last getName]"
      }
      break
    }
    set inst [$next getInst]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm Q] getNet]
      set after_lockup 1
      continue
    }
    if {[dict exists $on_chain [$inst getName]]} {
      set problem "[$inst getName] is on chain [dict get $on_chain [$inst getName]] already"
      break
    }
    dict set on_chain [$inst getName] $index
    set domain [clock_domain [$inst findITerm CLK] $clock_roots]
    set position [lsearch -exact $domains $domain]
    if {$position < $domain_index || ($position > $domain_index && !$after_lockup)} {
      set problem "[$inst getName] in domain '$domain' out of order or without a lockup latch"
      break
    }
    set domain_index $position
    set after_lockup 0
    set last $inst
    incr flops
    set net [[$inst findITerm QN] getNet]
  }
  verdict [expr {$problem eq "" && $flops > 0}] $item "$flops flops from scan_in\[$index\] in [join $domains {, }] $problem"
}

set loose {}
set no_enable {}
set enable_net [[$block findBTerm $scan_enable] getNet]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDF)} $master] && ![string match scan_lockup* [$inst getName]]} {
    if {![string match SDF* $master] || ![dict exists $on_chain [$inst getName]]} {
      lappend loose "[$inst getName] $master"
    }
    if {[string match SDF* $master]} {
      set net [[$inst findITerm SE] getNet]
      while {$net ne "NULL" && $net ne $enable_net} {
        set driver NULL
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set driver [[$iterm getInst] findITerm A]
          }
        }
        set net [expr {$driver eq "NULL" ? "NULL" : [$driver getNet]}]
      }
      if {$net eq "NULL"} {
        lappend no_enable [$inst getName]
      }
    }
  }
}
verdict [expr {[llength $loose] == 0}] chains/complete "[dict size $on_chain] flops on chains, [llength $loose] off them [lrange $loose 0 4]"
verdict [expr {[llength $no_enable] == 0}] chains/enable "[llength $no_enable] scan flops without $scan_enable [lrange $no_enable 0 4]"

puts "check_floorplan: $failures failed"
exit [expr {$failures > 0}]

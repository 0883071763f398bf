# Scan path of one chain as a netlist for scripts/scan_shift.sh, or the lane chains' ends at the top
source [file dirname [info script]]/../flow/common/clock_domains.tcl
source $::env(SCAN_SETTINGS)
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

if {$::env(SCAN_CASE) ne ""} {
  source $::env(SCAN_CASE)
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Driving pin of a net, through buffers. Returns an output iterm, {port NAME}
# for an input port, or "".
proc scan_driver {net} {
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Lane chains at the top
# Each lane chain runs from its scan_in port through one head flop to the lane
# pin, and from the lane pin through one tail flop to its scan_out port, both
# flops on the chain's clock and both taking their data input as scan input.
# Only buffers and inverters may stand between, and the inverters are counted.
proc forward {net} {
  set inverters 0
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {set iterm} else continue
    }]
    if {[llength $loads] != 1 || ![regexp {^(BUF|HB|INV)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return [list $net $loads $inverters]
    }
    if {[string match INV* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      incr inverters
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return [list $net {} $inverters]
}

# The flop whose D and SI are the loads of a net, or a description of what is there
proc chain_flop {loads} {
  set insts [lsort -unique [lmap iterm $loads {$iterm getInst}]]
  set pins [lsort [lmap iterm $loads {[$iterm getMTerm] getName}]]
  if {[llength $insts] == 1 && [string match SDF* [[[lindex $insts 0] getMaster] getName]] && $pins eq {D SI}} {
    return [list ok [lindex $insts 0]]
  }
  if {[llength $loads] == 0} {
    return [list fault "an open net"]
  }
  return [list fault [join [lmap iterm $loads {pin_name $iterm}] ", "]]
}

if {$::env(SCAN_CHAIN) eq "lanes"} {
  set faults 0
  for {set lane 0} {$lane < 8} {incr lane} {
    set inst [$block findInst u_lane$lane]
    if {$inst eq "NULL"} {
      puts "lane ports: no instance u_lane$lane"
      incr faults
      continue
    }
    foreach chain {0 1} {
      set port [expr {2 * $lane + $chain}]
      set domain [expr {$chain ? "clk_mesh" : "clk_ring"}]
      set lane_in [$inst findITerm "scan_in\[$chain\]"]
      set lane_out [$inst findITerm "scan_out\[$chain\]"]
      set found {}

      # Port to head flop to lane pin
      lassign [forward [[$block findBTerm "scan_in\[$port\]"] getNet]] net loads inverters
      lassign [chain_flop $loads] status head
      if {$status ne "ok"} {
        puts "lane ports: scan_in\[$port\] reaches $head, not a head flop"
        incr faults
      } else {
        lassign [forward [[$head findITerm QN] getNet]] net loads more
        incr inverters $more
        if {$loads ne [list $lane_in]} {
          puts "lane ports: scan_in\[$port\] reaches [join [lmap iterm $loads {pin_name $iterm}] ", "], not u_lane$lane/scan_in\[$chain\]"
          incr faults
        } else {
          puts "lane ports: scan_in\[$port\] reaches u_lane$lane/scan_in\[$chain\] through [plain_name $head] and $inverters inverters"
        }
        lappend found $head
      }

      # Lane pin to tail flop to port
      lassign [forward [$lane_out getNet]] net loads inverters
      lassign [chain_flop $loads] status tail
      if {$status ne "ok"} {
        puts "lane ports: u_lane$lane/scan_out\[$chain\] reaches $tail, not a tail flop"
        incr faults
      } else {
        lassign [forward [[$tail findITerm QN] getNet]] net loads more
        incr inverters $more
        set ports [lmap bterm [$net getBTerms] {$bterm getName}]
        if {[llength $loads] != 0 || $ports ne [list "scan_out\[$port\]"]} {
          puts "lane ports: u_lane$lane/scan_out\[$chain\] reaches [concat $ports [lmap iterm $loads {pin_name $iterm}]], not scan_out\[$port\] alone"
          incr faults
        } else {
          puts "lane ports: scan_out\[$port\] is driven from u_lane$lane/scan_out\[$chain\] through [plain_name $tail] and $inverters inverters"
        }
        lappend found $tail
      }

      foreach flop $found {
        set flop_domain [clock_domain [$flop findITerm CLK] $clock_roots]
        if {$flop_domain ne $domain} {
          puts "lane ports: [plain_name $flop] on chain $port is clocked from [expr {$flop_domain eq "" ? "no root" : $flop_domain}], not $domain"
          incr faults
        }
      }
    }
  }
  if {$faults == 0} {
    puts "PASS scan-shift lane ports"
  } else {
    puts "FAIL scan-shift lane ports ($faults faults)"
  }
  exit
}

set chain $::env(SCAN_CHAIN)

# Chain as stitched
# Walked back from scan_out through buffers, one QN or lockup Q at a time, to
# scan_in.
set elements {}
set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
set start ""
while {[llength $elements] < 100000} {
  set driver [scan_driver $net]
  if {$driver eq "" || [lindex $driver 0] eq "port"} {
    set start [lindex $driver 1]
    break
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set pin [[$driver getMTerm] getName]
  if {[string match SDF* $master] && $pin eq "QN"} {
    set net [[$inst findITerm SI] getNet]
  } elseif {[string match DLL* $master] && $pin eq "Q"} {
    set net [[$inst findITerm D] getNet]
  } else {
    set start [pin_name $driver]
    break
  }
  set elements [linsert $elements 0 $inst]
}

# Chain as reported
set reported {}
set handle [open $::env(SCAN_REPORT)]
while {[gets $handle line] >= 0} {
  if {[string match #* $line]} continue
  lassign [split $line " "] index position name domain
  if {$index eq $chain} {
    lappend reported $name
  }
}
close $handle

# Order and lockup latches
set faults {}
if {$start ne "scan_in\[$chain\]"} {
  lappend faults "walk from scan_out\[$chain\] ends at [expr {$start eq "" ? "an undriven net" : $start}]"
}
set names [lmap inst $elements {plain_name $inst}]
for {set position 0} {$position < max([llength $names], [llength $reported])} {incr position} {
  if {[lindex $names $position] ne [lindex $reported $position]} {
    lappend faults "position $position is '[lindex $names $position]' in the database, '[lindex $reported $position]' in the scan report"
    break
  }
}

# A lockup latch must sit wherever the clock domain changes, clocked by the
# launching side.
set flops 0
set latches 0
set crossings 0
set domains {}
set last_domain ""
set latch_domain ""
foreach inst $elements {
  set domain [clock_domain [$inst findITerm CLK] $clock_roots]
  if {$domain eq ""} {
    lappend faults "no clock root found for [plain_name $inst]"
    continue
  }
  if {[string match DLL* [[$inst getMaster] getName]]} {
    incr latches
    set latch_domain $domain
    if {$domain ne $last_domain} {
      lappend faults "lockup latch [plain_name $inst] is clocked from $domain, the flop before it from $last_domain"
    }
    continue
  }
  incr flops
  if {$domain ni $domains} {
    lappend domains $domain
  }
  if {$last_domain ne "" && $domain ne $last_domain} {
    incr crossings
    if {$latch_domain eq ""} {
      lappend faults "[plain_name $inst] ($domain) follows [plain_name $last_flop] ($last_domain) without a lockup latch"
    }
  }
  set last_domain $domain
  set last_flop $inst
  set latch_domain ""
}
puts "structure: chain $chain has $flops flops and $latches lockup latches, $crossings domain changes ([join $domains {, }])"
foreach fault $faults {
  puts "structure: $fault"
}
if {[llength $faults] == 0} {
  puts "PASS scan-shift chain $chain structure"
} else {
  puts "FAIL scan-shift chain $chain structure"
}

# Scan path cone
# With scan_en high every flop takes SI and every clock gate is open whatever ENA does, so the D and
# ENA cones cannot reach scan_out. We drop them, and the other chains, because Icarus spends its time
# on every clocked flop and the whole lane took about five minutes.
proc scan_inputs {inst} {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    return {SI SE CLK}
  }
  if {[string match ICG* $master]} {
    return {SE CLK}
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [[$iterm getMTerm] getName]
    }
  }
  return $pins
}

set kept [dict create]
set pending [list [[$block findBTerm "scan_out\[$chain\]"] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $kept [$inst getName]]} continue
    dict set kept [$inst getName] 1
    if {[[$inst getMaster] isBlock]} {
      puts "scan path: runs through [plain_name $inst], a [[$inst getMaster] getName] with no cell model"
    }
    foreach pin [scan_inputs $inst] {
      lappend pending [[$inst findITerm $pin] getNet]
    }
  }
}

set removed 0
foreach inst [$block getInsts] {
  if {![dict exists $kept [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "scan path: [dict size $kept] cells kept, $removed removed"

write_verilog $::env(SCAN_NETLIST)

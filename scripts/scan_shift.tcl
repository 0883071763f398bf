# Writes the scan path of one chain of a lane database as a netlist for scripts/scan_shift.sh
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

if {$::env(SCAN_CASE) ne ""} {
  source $::env(SCAN_CASE)
}

# Scan path cone
# With scan_en high every flop takes SI and every clock gate is open whatever ENA does, so the D and
# ENA cones cannot reach scan_out. We drop them, and the other chain, because Icarus spends its time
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
set pending {}
set pending [list [[$block findBTerm "scan_out\[$::env(SCAN_CHAIN)\]"] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $kept [$inst getName]]} continue
    dict set kept [$inst getName] 1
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

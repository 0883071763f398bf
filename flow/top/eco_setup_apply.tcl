# r2m_top setup swaps, as eco_setup.tcl chose them, made on the routed database
#
# The session that chooses the swaps is not kept. On the ninth run's database
# repair_timing left the 408 nets of the 139 cells it had swapped without
# their wires, while swapMaster alone keeps every wire.
set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/kit.tcl
source $flow_dir/common/constraints.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/views.tcl

read_top_libs {ss ff}
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_flow_sdc $::env(SDC_FILE) $scan_enable
set_kit_parasitics
set stage_dir [file dirname $::env(STAGE_OUTPUT)]
set block [ord::get_db_block]

set input_spef [file rootname $::env(STAGE_INPUT)].spef
read_spef -corner ss $input_spef
read_spef -corner ff $input_spef

proc nets_without_wires {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}
set unwired [nets_without_wires]

# Swaps
set handle [open $stage_dir/swaps.txt]
set swaps 0
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_setup_apply: no cell $name or master $master_name"
  }
  $inst swapMaster $master
  incr swaps
}
close $handle
if {[nets_without_wires] != $unwired} {
  error "eco_setup_apply: [expr {[nets_without_wires] - $unwired}] nets lost their wires"
}
puts "eco_setup_apply: $swaps threshold-voltage swaps, every wire kept"

write_db $::env(STAGE_OUTPUT)
file copy -force $input_spef $stage_dir/r2m_top.spef
report_design_area
write_stage_reports $stage_dir flow/top/eco_setup_apply.tcl

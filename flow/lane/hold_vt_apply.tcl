# Threshold-voltage swaps chosen by hold_vt.tcl, made on the routed database as it was written
read_db $::env(STAGE_INPUT)
set stage_dir [file dirname $::env(STAGE_OUTPUT)]
set block [ord::get_db_block]
set db [ord::get_db]

set handle [open $stage_dir/swaps.txt]
set swaps [split [string trim [read $handle]] \n]
close $handle

# Only masters of the same size may change, so every wire stays valid
set count 0
foreach line $swaps {
  if {$line eq ""} continue
  lassign $line name twin
  set inst [$block findInst $name]
  set master [$db findMaster $twin]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "hold_vt: no cell $name or master $twin"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "hold_vt: $twin differs in size from [$old getName]"
  }
  if {![$inst swapMaster $master]} {
    error "hold_vt: $name could not take $twin"
  }
  incr count
}
puts "hold_vt: $count cells swapped"

write_db $::env(STAGE_OUTPUT)

# Breaks a good placed lane for scripts/check_floorplan.tcl, which must then fail
# on pins, chain/1 and chains/complete. CHECK_DB in, BAD_DB out.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# A ring pin moved to the east edge
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set x [expr {([$die xMax] / double($dbu)) - 0.096}]
set y [expr {[$die yMax] / double($dbu) / 2}]
place_pin -pin_name {ring_in_flit[0]} -layer M4 -location [list $x $y] -pin_size {0.192 0.024}

# One clk_mesh flop dropped from chain 1
foreach inst [$block getInsts] {
  if {[string match *inject_buffer* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    puts "unstitched [$inst getName]"
    [$inst findITerm SI] disconnect
    break
  }
}

write_db $::env(BAD_DB)

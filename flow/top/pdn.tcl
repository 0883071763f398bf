# r2m_top power grid
read_db $::env(STAGE_INPUT)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid and M8/M9 mesh
#
# The top's own cells get rails on M1 and M2 and sparse M5 straps, and the
# mesh on M8 and M9 is the only supply above M5, so M6 and M7 stay free for
# signals. The M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
#
# The rows of the north strip reach the grid only through M5 straps in the
# channels between the lanes, so the strap pitch is a ninth of the lane pitch
# and one pair stands in the middle of every channel. The lane pitch follows
# the lane's LEF.
set block [ord::get_db_block]
set lane_0 [[$block findInst u_lane0] getBBox]
set lane_1 [[$block findInst u_lane1] getBBox]
set lane_pitch [ord::dbu_to_microns [expr {[$lane_1 xMin] - [$lane_0 xMin]}]]
set channel_middle [ord::dbu_to_microns [expr {([$lane_0 xMax] + [$lane_1 xMin]) / 2}]]
set strap_pitch [expr {round($lane_pitch / 9.0 * 1000) / 1000.0}]
set strap_offset [expr {fmod($channel_middle - 0.156, $strap_pitch)}]
puts [format "M5 straps every %.3f um from %.3f um" $strap_pitch $strap_offset]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset \
  -extend_to_boundary

# An M8 strap over the north strip finds no room there for the M5 straps
# that would feed it, so the pairs are set to end just below the lanes' top.
set lanes_top [ord::dbu_to_microns [$lane_0 yMax]]
set pair_offset [expr {fmod($lanes_top - 0.3 - (2.4 + 2 * 1.6), 20.0)}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 20.0 -offset $pair_offset
# With M9 pairs 40 um apart, VSS dropped 2.88% at u_eq5's SRAM in the ninth
# run, about 20 um of M8 from the nearest VSS strap on each side. At 20 um
# every SRAM has a pair within 10 um.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 20.0 -offset 10.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The default via arrays between M5 and M8 and between M8 and M9 break the
# kit's cut spacing, so both stacks get an explicit cut pitch. A stack from
# M5 to M8 is also held to two rows of cuts. A full-width stack under a
# 1.6 um M8 strap would block 25 M6 tracks at every M5 strap it meets, and
# M6 carries the long buses.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Lanes
#
# A lane brings its supply up to M5 pins, and the M8 straps reach them
# through stacked vias.
define_pdn_grid -macro -name lane -cells r2m_lane -voltage_domains CORE
add_pdn_connect -grid lane -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 2

# SRAMs
#
# The SRAM supply pins run across the macro on M4, so M5 straps are laid over
# each SRAM to pick them up.
define_pdn_grid -macro -name sram -cells fakeram7_64x256 -voltage_domains CORE \
  -halo {1.08 0.54 1.08 0.54}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 2

pdngen

# Strap ends at the die edges
# Straps extended to the boundary ended beside the south edge's M5 pins and
# broke the end-of-line rules there, so every M5 strap of the grid is cut
# back to 0.14 um beyond the outer rails.
set core [$block getCoreArea]
set strap_low [expr {[$core yMin] - [ord::microns_to_dbu 0.14]}]
set strap_high [expr {[$core yMax] + [ord::microns_to_dbu 0.14]}]
set m5 [[ord::get_db_tech] findLayer M5]
set trimmed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5} {
        continue
      }
      if {[$box yMin] >= $strap_low && [$box yMax] <= $strap_high} {
        continue
      }
      set y_low [expr {max([$box yMin], $strap_low)}]
      set y_high [expr {min([$box yMax], $strap_high)}]
      set shape [$box getWireShapeType]
      set x_low [$box xMin]
      set x_high [$box xMax]
      odb::dbSBox_destroy $box
      if {$y_high > $y_low} {
        odb::dbSBox_create $swire $m5 $x_low $y_low $x_high $y_high $shape
      }
      incr trimmed
    }
  }
}

# The supply pins that pdngen put on the cut strap ends would be left
# unconnected, which check_power_grid rejects.
set edge_pins 0
foreach net_name {VDD VSS} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $m5 && ([$box yMax] <= $strap_low || [$box yMin] >= $strap_high)} {
          odb::dbBox_destroy $box
          incr edge_pins
        }
      }
    }
  }
}
puts "pdn: $trimmed M5 straps cut back at the die edges, $edge_pins pin shapes there removed"

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_OUTPUT)

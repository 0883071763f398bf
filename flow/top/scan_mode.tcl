# scan_shift in an openroad session of r2m_top
#
# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1,
# and scan_shift holds every gate so. That leaves the mesh tree, the lanes'
# clk_mesh pins and every gated register untimed, the eject words into the
# SRAMs among them. Marking each held pin as rising only keeps the gate open.
# Call after the scan_shift constraints are read; stops if a register is left
# without a clock.
proc open_held_clock_gates {} {
  set held_pins {}
  foreach gate [get_cells *] {
    if {![string match ICG* [get_property $gate ref_name]]} continue
    foreach name {ENA SE} {
      set pin [get_pins [get_full_name $gate]/$name]
      if {[sta::pin_sim_logic_value $pin] eq "1"} {
        lappend held_pins $pin
      }
    }
  }
  # Each such pin then disagrees with the 1 propagated from its port (STA-1521).
  suppress_message STA 1521
  foreach pin $held_pins {
    set_case_analysis rising $pin
  }
  puts "[llength $held_pins] clock gate pins held open"

  set unclocked 0
  foreach pin [all_registers -clock_pins] {
    if {![llength [get_property $pin clocks]]} {
      incr unclocked
    }
  }
  if {$unclocked} {
    error "$unclocked register clock pins have no clock in scan_shift"
  }
}

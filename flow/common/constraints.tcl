# Flow side of a level's constraints

# The SDC leaves the scan enable free in the functional modes, so that the shift
# paths get hold repair. Sign-off holds it constant in every mode and never times
# its own paths, so the flow leaves them out too. Timed, they drew hold buffers
# into the enable tree, which then broke setup at the clock gates' SE pins.
proc read_flow_sdc {sdc scan_enable} {
  read_sdc $sdc
  set_false_path -from [get_ports $scan_enable]
}

# Clock domain of a register, found by walking its clock net back to a root

# roots: dict of root -> domain, where a root is an input port name or an
# instance pin (INSTANCE/PIN). Buffers, inverters and clock gates are walked
# through. Returns "" when the walk ends anywhere else.
proc clock_domain {iterm roots} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && [dict exists $roots [$bterm getName]]} {
        return [dict get $roots [$bterm getName]]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set pin_name "[$inst getName]/[[$driver getMTerm] getName]"
    if {[dict exists $roots $pin_name]} {
      return [dict get $roots $pin_name]
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

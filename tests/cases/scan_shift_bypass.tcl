# Bad case for the scan shift check: one clk_mesh flop bypassed, so chain 1 is a flop short of its report
set candidates {}
foreach inst [$block getInsts] {
  if {[string match *inject_buffer* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    lappend candidates $inst
  }
}
set skipped [lindex $candidates [expr {[llength $candidates] / 2}]]

set next ""
foreach iterm [[[$skipped findITerm QN] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set next [$iterm getInst]
  }
}
if {$next eq ""} {
  error "[$skipped getName] drives no SI directly"
}
[$next findITerm SI] disconnect
[$next findITerm SI] connect [[$skipped findITerm SI] getNet]
puts "bypassed [$skipped getName]"

# Bad case for the top's scan shift check: a route table flop bypassed (chain 16 a flop short), an APB
# flop clocked from clk_ring with no lockup latch (chain 19), lane 2's two chains crossed, and the head flop
# of lane 5's clk_mesh chain clocked from clk_ring

# Bypass
# Repair buffers some of the scan nets, so the first flop from the middle of the list whose QN
# drives an SI directly is taken.
set candidates {}
foreach inst [$block getInsts] {
  if {[string match {route_copy*u_route_table*route*} [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    lappend candidates $inst
  }
}
set next ""
foreach skipped [lrange $candidates [expr {[llength $candidates] / 2}] end] {
  foreach iterm [[[$skipped findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set next [$iterm getInst]
    }
  }
  if {$next ne ""} break
}
if {$next eq ""} {
  error "no route table flop drives an SI directly"
}
[$next findITerm SI] disconnect
[$next findITerm SI] connect [[$skipped findITerm SI] getNet]
puts "bypassed [$skipped getName]"

# Domain change
set moved [$block findInst {u_apb.apb_pready$_SDFF_PN0_}]
if {$moved eq "NULL"} {
  error "no flop u_apb.apb_pready"
}
[$moved findITerm CLK] disconnect
[$moved findITerm CLK] connect [[$block findBTerm clk_ring] getNet]
puts "broken: [$moved getName] clocked from clk_ring"

# Crossed lane chains
set lane [$block findInst u_lane2]
foreach pin {scan_in scan_out} {
  set first [$lane findITerm "$pin\[0\]"]
  set second [$lane findITerm "$pin\[1\]"]
  set first_net [$first getNet]
  set second_net [$second getNet]
  $first disconnect
  $second disconnect
  $first connect $second_net
  $second connect $first_net
}
puts "broken: u_lane2 scan pins 0 and 1 crossed"

# Head flop on the wrong clock
set net [[$block findBTerm {scan_in[11]}] getNet]
set head ""
for {set depth 0} {$depth < 20 && $head eq ""} {incr depth} {
  set next ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "D"} {
      set head [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "A"} {
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set net $next
  if {$net eq ""} break
}
if {$head eq ""} {
  error "no head flop on scan_in\[11\]"
}
[$head findITerm CLK] disconnect
[$head findITerm CLK] connect [[$block findBTerm clk_ring] getNet]
puts "broken: [$head getName] clocked from clk_ring"

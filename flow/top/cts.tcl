# r2m_top clock tree: the divider's gate at the root, matched lane spines, SRAMs on the register tree
set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/kit.tcl
source $flow_dir/common/constraints.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/clock_domains.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/views.tcl
source $flow_dir/top/hold.tcl

read_top_libs {ss ff}
read_db $::env(STAGE_INPUT)
read_flow_sdc $::env(SDC_FILE) $scan_enable
set_kit_parasitics
set_kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set db [ord::get_db]
set block [ord::get_db_block]
set stage_dir [file dirname $::env(STAGE_OUTPUT)]

# Clock wires
# The platform estimates clock wires at 51 ohm/um. Horizontal clock wire is
# taken here as the spines' M6 under their rule and vertical wire as M5, which
# is what the router is to give the spines and the columns below them.
set_wire_rc -clock -h_resistance $spine_resistance -h_capacitance $spine_capacitance \
  -v_resistance $column_resistance -v_capacitance $column_capacitance

# SRAM clock pins
# The tree builder puts macros without an insertion delay on the lanes' tree,
# ahead of the registers. The SRAMs come off the clock here and join the
# register tree of their own queue once it is built.
set sram_clocks {}
foreach sram [sram_insts] {
  set iterm [$sram findITerm clk]
  if {[[$iterm getNet] getName] ne "clk_ring"} {
    error "[$sram getName]/clk is on [[$iterm getNet] getName], not clk_ring"
  }
  $iterm disconnect
  lappend sram_clocks $sram
}

# Clock gates
# The RTL's gates are ICGx1. On the sixth run's placement the staging
# registers' gate took 119 ps at SS to drive its tree's first buffer, and
# that buffer another 105 ps on the slow edge, and its registers were the
# latest on the die. Every gate below the spines gets the x3 cell. The
# divider's gate at the root keeps its size, since both clocks' spines start
# level behind it.
set gate_master [$db findMaster ICGx3_ASAP7_75t_R]
set sized_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R" && [$inst getName] ne $mesh_gate} {
    $inst swapMaster $gate_master
    incr sized_gates
  }
}
puts "cts: $sized_gates clock gates sized to [$gate_master getName]"

# Each of those gates moves to the middle of the registers it clocks, so that
# its column's head buffer drives the long wire from the spine and the gate
# only its own tree. Where the placer left them, the staging gate stood 96 um
# from its tree's first buffer (registers spread over x = 368 to 502 um at the
# south edge), and the receive gates and queue head gates 20 to 40 um from
# theirs, all driven by the gate alone.
set moved_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [$gate_master getName]} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} {
    error "[$inst getName] clocks nothing"
  }
  lassign [$inst getLocation] old_x old_y
  set x [expr {round($sum_x / double($count))}]
  set y [expr {round($sum_y / double($count))}]
  $inst setLocation $x $y
  puts [format "%s: %d registers, moved from (%.1f, %.1f) to (%.1f, %.1f) um" [$inst getName] $count \
    [ord::dbu_to_microns $old_x] [ord::dbu_to_microns $old_y] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  incr moved_gates
}
if {$moved_gates != $sized_gates} {
  error "$moved_gates clock gates moved, $sized_gates sized"
}
detailed_placement

# Root
# The divider's gate takes clk_ring from the port. Every other sink of either
# clock hangs on a head buffer that is moved onto its lane's spine once the
# tree is built. Sinks that share one spot lost their connection in the tree
# builder, so the buffers stand apart.
proc add_clock_buffer {name input_net place dx dy {master ""}} {
  global db clock_root_buffer
  if {$master eq ""} {
    set master $clock_root_buffer
  }
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  lassign $place x y
  $inst setLocation [expr {$x + [ord::microns_to_dbu $dx]}] [expr {$y + [ord::microns_to_dbu $dy]}]
  $inst setPlacementStatus PLACED
  return $net
}

# The lanes' clock pins come off the clock too, and get a spine of their own
# once the tree is built. Left to the tree builder, the east half of the
# lanes' tree climbed a channel to the north strip and back, and reached
# lanes 6 and 7 up to 150 ps after lane 2.
set sram_top 0
foreach sram [sram_insts] {
  set sram_top [expr {max($sram_top, [[$sram getBBox] yMax])}]
}
set lane_bottom [[[lindex [lane_insts] 0] getBBox] yMin]
set spine_y [expr {($sram_top + $lane_bottom) / 2}]
set spine_row [ord::microns_to_dbu 0.54]
set spine_rows [dict create clk_ring [expr {round($spine_y - $spine_row / 2.0)}] \
  clk_mesh [expr {round($spine_y + $spine_row / 2.0)}]]

# Columns
# The top's registers of each clock get one tree per lane column, and every
# clock gate a head of its own, all rooted beside the spine at that lane's
# pins. A single register tree over the whole die put registers 140 um apart
# on one leaf and spread the top's clk_ring registers over 106 ps, and the
# single tree of the gates spread them over 60 ps.
set columns [lmap lane [lane_insts] {lindex [[$lane findITerm clk_ring] getAvgXY] 1}]
proc column_of {x} {
  global columns
  set best 0
  for {set index 1} {$index < [llength $columns]} {incr index} {
    if {abs($x - [lindex $columns $index]) < abs($x - [lindex $columns $best])} {
      set best $index
    }
  }
  return $best
}

# APB test clock
# The gate in front of the test clock mux comes off clk_ring and is fed from
# the spine once it is built. On a leaf of the register tree it put the APB
# registers 200 ps after the rest of clk_ring in scan_shift.
set apb_clock_input ""
foreach iterm [[$block findInst $apb_clock_mux] getITerms] {
  if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
  foreach driver [[$iterm getNet] getITerms] {
    if {![$driver isOutputSignal]} continue
    foreach input [[$driver getInst] getITerms] {
      if {[$input getNet] eq [[$block findBTerm clk_ring] getNet]} {
        set apb_clock_input $input
      }
    }
  }
}
if {$apb_clock_input eq ""} {
  error "no clk_ring input in front of $apb_clock_mux"
}

set gate [$block findInst $mesh_gate]
set gate_place [$gate getLocation]
set sources [dict create clk_ring [[$block findBTerm clk_ring] getNet] clk_mesh [[$gate findITerm GCLK] getNet]]
set lane_pins {}
set heads {}
set gate_count 0
set column_gates {}
dict for {clock source} $sources {
  foreach iterm [$source getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || $inst eq $gate} continue
    set master [[$inst getMaster] getName]
    $iterm disconnect
    if {$master eq "r2m_lane"} {
      dict lappend lane_pins $clock $iterm
      continue
    }
    if {$iterm eq $apb_clock_input} continue
    set column [column_of [lindex [$iterm getAvgXY] 1]]
    set branch registers
    set head ${clock}_registers_$column
    set offset 2.0
    if {[string match ICG* $master]} {
      set branch gates
      set head ${clock}_gate_[incr gate_count]
      dict incr column_gates $column
      set offset [expr {-2.0 * [dict get $column_gates $column]}]
    }
    if {![dict exists $heads $head]} {
      set place [list [lindex $columns $column] [dict get $spine_rows $clock]]
      add_clock_buffer $head $source $place $offset 0
      dict set heads $head [list $clock $branch $column]
    }
    $iterm connect [[[$block findInst $head] findITerm Y] getNet]
  }
  puts "$clock: [llength [dict get $lane_pins $clock]] lane pins for the spine"
}
dict for {head where} $heads {
  set net [[[$block findInst $head] findITerm Y] getNet]
  puts "$head: [expr {[llength [$net getITerms]] - 1}] sinks"
}

# Tree
# The builder's own balancing of the lanes' views against the registers put
# a chain of 14 delay buffers on the root, so it is switched off and the
# branches are balanced below.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -no_insertion_delay
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Root buffers
# The builder puts buffers between the port and the gate, and between the
# gate and the heads. With both corners loaded, the timer gives the divided
# clock the slow corner's latency up to the gate at the fast corner too,
# which showed 50 ps of false hold misses from clk_ring to clk_mesh and hid
# as much on the way back. The port and the gate drive the gate and the heads
# directly instead, until the heads move to the spines.
proc bypass_root {source heads} {
  set block [ord::get_db_block]
  set removed {}
  foreach head $heads {
    set net [$head getNet]
    while {$net ne $source} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "[[$head getInst] getName] does not lead back to [$source getName] through buffers"
      }
      dict set removed $driver 1
      set net [[$driver findITerm A] getNet]
    }
    $head disconnect
    $head connect $source
  }
  # A dummy load that the builder hung on a root net goes with it
  foreach inst [dict keys $removed] {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    foreach iterm [$output getITerms] {
      set load [$iterm getInst]
      if {[dict exists $removed $load]} continue
      set used 0
      foreach other [$load getITerms] {
        if {$other ne $iterm && [$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set used 1
        }
      }
      if {$used} {
        error "[$load getName] still hangs on the root net [$output getName]"
      }
      odb::dbInst_destroy $load
    }
    odb::dbNet_destroy $output
  }
  puts "[$source getName]: [dict size $removed] root buffers taken out"
}

set roots [dict create clk_ring [list [$gate findITerm CLK]] clk_mesh {}]
dict for {head where} $heads {
  dict lappend roots [lindex $where 0] [[$block findInst $head] findITerm A]
}
dict for {clock pins} $roots {
  bypass_root [dict get $sources $clock] $pins
}

# Lane spines
# Each clock runs east and west along the strip between the SRAM row and the
# lanes, as a binary tree whose halves mirror each other: every branch point
# sits at the middle of the pins it serves, and every wire is cut into equal
# pieces of at most spine_piece um by repeaters. Both clocks get the same
# tree, a row apart, so every lane pin of either clock sees the same cells and
# wire.
set spine_buffers 0
set spine_nets {}

proc spine_wire {name net from to y pieces} {
  global spine_buffers spine_buffer spine_nets
  for {set piece 1} {$piece <= $pieces} {incr piece} {
    set x [expr {round($from + ($to - $from) * $piece / double($pieces))}]
    set net [add_clock_buffer ${name}_$piece $net [list $x $y] 0 0 $spine_buffer]
    lappend spine_nets $net
    incr spine_buffers
  }
  return $net
}

# Both halves of a branch get as many repeaters as the longer one needs
proc spine {name net from pins y} {
  global spine_piece
  if {[llength $pins] == 1} {
    [lindex $pins 0 0] connect $net
    return
  }
  set half [expr {[llength $pins] / 2}]
  set parts [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]]
  set middles [lmap part $parts {
    expr {round([tcl::mathop::+ {*}[lmap pin $part {lindex $pin 1}]] / double([llength $part]))}
  }]
  set longest [tcl::mathfunc::max {*}[lmap middle $middles {expr {abs($middle - $from)}}]]
  set pieces [expr {max(1, int(ceil($longest / double([ord::microns_to_dbu $spine_piece]))))}]
  foreach side {0 1} part $parts middle $middles {
    spine ${name}$side [spine_wire ${name}$side $net $from $middle $y $pieces] $middle $part $y
  }
}

# Roots
# The spines' first buffers stand beside the divider's gate. clk_mesh comes
# from the gate and clk_ring from a buffer that matches the gate's delay, so
# both spines start level at every corner. The gate is ICGx1, whose delay at
# SS grows by about 6 ps for every fF, so it drives that one buffer alone.
set spine_sources [dict create \
  clk_ring [add_clock_buffer clk_ring_match [dict get $sources clk_ring] $gate_place 0 -0.54 $root_match_buffer] \
  clk_mesh [dict get $sources clk_mesh]]
set root_offsets {clk_ring -1.08 clk_mesh 0.54}
dict for {clock pins} $lane_pins {
  set points [lsort -integer -index 1 [lmap iterm $pins {list $iterm [lindex [$iterm getAvgXY] 1]}]]
  set y [dict get $spine_rows $clock]
  set root [add_clock_buffer ${clock}_lanes [dict get $spine_sources $clock] $gate_place 0 [dict get $root_offsets $clock] $spine_buffer]
  lappend spine_nets $root
  spine ${clock}_spine_ $root [lindex $gate_place 0] $points $y
}

# Spine rule
# Five times the width and three times the spacing on M4 to M7, the layers
# that the clock nets may take: 0.12 and 0.16 um are the first wide widths in
# those layers' width tables, which allow no width in between. Lower layers
# keep theirs for the buffers' pins.
create_ndr -name $spine_rule \
  -width [list M4:M7 *$spine_width] -spacing [list M4:M7 *$spine_spacing]
set rule [$block findNonDefaultRule $spine_rule]
foreach net $spine_nets {
  $net setNonDefaultRule $rule
}
puts "spine rule $spine_rule on [llength $spine_nets] nets"

# Column heads on the spine
# Each head takes the spine's net at its lane's pin, so every column starts
# at the lane's own arrival.
foreach lane [lane_insts] {
  set column [column_of [lindex [[$lane findITerm clk_ring] getAvgXY] 1]]
  dict for {head where} $heads {
    lassign $where clock branch head_column
    if {$head_column != $column} continue
    set input [[$block findInst $head] findITerm A]
    $input disconnect
    $input connect [[$lane findITerm $clock] getNet]
  }
}

# The APB test clock buffer sits on the spine and drives the wire to the gate
set apb_column [column_of [lindex [$apb_clock_input getAvgXY] 1]]
set apb_net [[[lindex [lane_insts] $apb_column] findITerm clk_ring] getNet]
set apb_place [list [lindex $columns $apb_column] [dict get $spine_rows clk_ring]]
$apb_clock_input connect [add_clock_buffer clk_ring_apb $apb_net $apb_place -2.0 0]
puts "lane spines: $spine_buffers buffers"
detailed_placement
estimate_parasitics -placement

# SRAMs on the register tree
# Every SRAM gets a buffer of its own beside its clock pin, fed from the head
# of its column's clk_ring registers and padded later to its own queue's
# registers. Hung on the nearest leaf, an SRAM got up to 60 um of wire after
# it and saw the clock 30 to 40 ps after the registers.
set sram_buffers {}
foreach sram $sram_clocks {
  lassign [[$sram findITerm clk] getAvgXY] found sram_x sram_y
  set head clk_ring_registers_[column_of $sram_x]
  if {[$block findInst $head] eq "NULL"} {
    error "no $head for [$sram getName]"
  }
  set name clk_ring_sram_[dict size $sram_buffers]
  set parent [[[$block findInst $head] findITerm Y] getNet]
  [$sram findITerm clk] connect [add_clock_buffer $name $parent [list $sram_x $sram_y] 0 1.0]
  dict set sram_buffers $name [$sram getName]
}
detailed_placement
estimate_parasitics -placement

# Balance
# The lanes' registers of both clocks are brought to one arrival first, from
# their pins and the lane view's own latency. Every column head then gets
# delay buffers in front of it until the mean arrival at its registers
# reaches the lanes' registers of the same clock, so that the top's
# registers and the lanes' see each clock together.
proc lane_pin_mean {clock} {
  set arrivals [lmap lane [lane_insts] {pin_clock_arrival [$lane getName]/$clock $clock ss}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# With both corners loaded, the timer gives clk_mesh the fast corner's
# arrival at the gate's clock pin at SS too, 17 to 22 ps early on the tenth
# run's placement. This is the difference to the gate's own input arrival
# and delay at SS, to be added wherever clk_mesh is compared with clk_ring.
proc mesh_source_error {} {
  global mesh_gate stage_dir
  set path $stage_dir/mesh_gate_dcalc.rpt
  report_dcalc -from [get_pins $mesh_gate/CLK] -to [get_pins $mesh_gate/GCLK] -corner ss -max > $path
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp {CLK \^ -> GCLK \^.*?Delay = ([0-9.]+)\s} $text -> delay]} {
    error "no rising delay of $mesh_gate in report_dcalc"
  }
  return [expr {[pin_clock_arrival $mesh_gate/CLK clk_ring ss] + $delay \
    - [pin_clock_arrival $mesh_gate/GCLK clk_mesh ss]}]
}

# Register clock pins below a branch's buffer, through buffers and gates
proc branch_registers {buffer} {
  set block [ord::get_db_block]
  set pins {}
  set nets [list [[[$block findInst $buffer] findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        dict set pins $iterm 1
      } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
        set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $pins
}

set head_of {}
dict for {head where} $heads {
  dict for {pin found} [branch_registers $head] {
    dict set head_of $pin $head
  }
}

# Mean arrival at ss under every head, from one walk over the registers
proc head_means {} {
  global head_of
  set totals {}
  dict for {clock arrivals} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $arrivals {
      set iterm [sta::sta_to_db_pin $pin]
      if {[dict exists $head_of $iterm]} {
        dict lappend totals [dict get $head_of $iterm] [expr {[dict get $corners ss] * 1e12}]
      }
    }
  }
  return [dict map {head arrivals} $totals {expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}}]
}

# One buffer goes in front of each early head and is measured, and the rest
# that its step suggests go in together, because each measurement times the
# whole tree.
set delay_count 0
proc pad_heads {measure targets buffer} {
  global delay_count
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set steps {}
  set counts {}
  set arrivals [{*}$measure]
  set first $arrivals
  for {set round 0} {$round < 8} {incr round} {
    set padded 0
    dict for {head target} $targets {
      set arrival [dict get $arrivals $head]
      set step [expr {[dict exists $steps $head] ? [dict get $steps $head] : 0}]
      if {$target - $arrival <= ($step > 0 ? $step : 25.0) / 2} continue
      set batch [expr {$step > 0 ? max(1, int(($target - $arrival) / $step)) : 1}]
      lassign [[[ord::get_db_block] findInst $head] getLocation] x y
      for {set index 0} {$index < $batch} {incr index} {
        insert_buffer -buffer_cell $buffer -load_pins [get_pins $head/A] -buffer_name clock_delay_$delay_count \
          -net_name clock_delay_${delay_count}_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        incr delay_count
      }
      dict incr counts $head $batch
      dict set steps $head -$batch
      incr padded
    }
    if {!$padded} break
    estimate_parasitics -placement
    set before $arrivals
    set arrivals [{*}$measure]
    dict for {head step} $steps {
      if {$step < 0} {
        dict set steps $head [expr {max(5.0, ([dict get $arrivals $head] - [dict get $before $head]) / -$step)}]
      }
    }
  }
  dict for {head target} $targets {
    puts [format "%s: %.1f ps at ss, %d delay buffers, %.1f against %.1f" $head [dict get $first $head] \
      [expr {[dict exists $counts $head] ? [dict get $counts $head] : 0}] [dict get $arrivals $head] $target]
  }
}

proc lane_means {} {
  return [dict create \
    clk_ring_lanes [expr {[lane_pin_mean clk_ring] + [lane_view_latency ss clk_ring]}] \
    clk_mesh_lanes [expr {[lane_pin_mean clk_mesh] + [mesh_source_error] + [lane_view_latency ss clk_mesh]}]]
}
proc report_heads {when} {
  dict for {head arrival} [dict merge [lane_means] [head_means]] {
    puts [format "%s at ss %s: %.1f ps" $head $when $arrival]
  }
}

puts [format "clk_mesh source error at ss: %.1f ps" [mesh_source_error]]
set lanes [tcl::mathfunc::max {*}[dict values [lane_means]]]
pad_heads lane_means [dict create clk_ring_lanes $lanes clk_mesh_lanes $lanes] $clock_delay_buffer

set lane_registers {}
foreach clock {clk_ring clk_mesh} {
  dict set lane_registers $clock [expr {[lane_pin_mean $clock] + [lane_view_latency ss $clock]}]
}
set targets {}
dict for {head where} $heads {
  dict set targets $head [dict get $lane_registers [lindex $where 0]]
}

# A clock gate whose flops the tree leaves late takes the spine one repeater
# earlier, and moves to that repeater so that the spine keeps its loads. The
# receive gate of u_port1 drives flops spread over 60 by 30 um and came 45 ps
# after the lanes' mesh registers.
for {set round 0} {$round < 2} {incr round} {
  set moved 0
  dict for {head arrival} [head_means] {
    if {[lindex [dict get $heads $head] 1] ne "gates" || $arrival - [dict get $targets $head] < 15} continue
    set input [[$block findInst $head] findITerm A]
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match *_spine_* [[$driver getInst] getName]]} continue
    set earlier [[[$driver getInst] findITerm A] getNet]
    $input disconnect
    $input connect $earlier
    lassign [[$driver getInst] getLocation] x y
    [$block findInst $head] setLocation $x $y
    puts [format "%s at %.1f ps takes %s" $head $arrival [$earlier getName]]
    incr moved
  }
  if {!$moved} break
  estimate_parasitics -placement
}
pad_heads head_means $targets $clock_delay_buffer
detailed_placement
estimate_parasitics -placement

# APB registers in scan_shift
# The APB registers see clk_ring only with test_mode high, so it is set for
# the measurement and put back. They are brought to the mean of the clk_ring
# registers, which the scan and APB port budgets count from.
set apb_registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [clock_domain [$inst findITerm CLK] $clock_roots] eq "apb"} {
    lappend apb_registers [$inst getName]/CLK
  }
}
proc apb_mean {} {
  global apb_registers
  set_case_analysis 1 [get_ports test_mode]
  set arrivals [lmap pin $apb_registers {pin_clock_arrival $pin clk_ring ss}]
  set_case_analysis 0 [get_ports test_mode]
  return [dict create clk_ring_apb [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}
puts [format "APB registers at ss in scan_shift: %.1f ps" [dict get [apb_mean] clk_ring_apb]]
lassign [::clock_arrival::measure clk_ring] name arrivals means
pad_heads apb_mean [dict create clk_ring_apb [expr {[dict get $means ss] * 1e12}]] $clock_delay_buffer
detailed_placement
estimate_parasitics -placement

# Leaves
# Every leaf buffer with a register that sees the clock more than
# leaf_window ps before its clock's mean gets delay buffers in front of it,
# about 25 ps each, so that the early leaves come up toward the mean.
proc leaf_arrivals {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set leaves {}
  dict for {pin corners} $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict lappend leaves [$iterm getInst] [expr {[dict get $corners ss] * 1e12}]
      }
    }
  }
  return [list [expr {[dict get $means ss] * 1e12}] $leaves]
}

set leaf_window 35
set leaf_buffers 0
foreach clock {clk_ring clk_mesh} {
  lassign [leaf_arrivals $clock] mean leaves
  set dbu [$block getDbUnitsPerMicron]
  dict for {leaf arrivals} $leaves {
    if {![string match BUF* [[$leaf getMaster] getName]]} continue
    set early [expr {$mean - [tcl::mathfunc::min {*}$arrivals]}]
    set count [expr {int(round(($early - $leaf_window / 2.0) / 25.0))}]
    if {$early < $leaf_window || $count < 1} continue
    lassign [$leaf getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins [$leaf getName]/A] \
        -buffer_name leaf_delay_$leaf_buffers -net_name leaf_delay_${leaf_buffers}_net \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      incr leaf_buffers
    }
  }
}
detailed_placement
estimate_parasitics -placement
puts "leaves: $leaf_buffers delay buffers"
report_heads "with the leaves balanced"

# SRAM pins
# Each SRAM comes up to midway between the clk_ring and clk_mesh registers
# that drive its address and write data: its own queue's, and for a transit
# SRAM also both ports' receive registers. Counted without the ports, the
# ninth run's u_tq3 saw clk_ring 60 ps before the receive registers and
# missed setup on its write data by 51.5 ps.
proc sram_arrivals {} {
  global sram_buffers
  return [dict map {buffer sram} $sram_buffers {pin_clock_arrival $sram/clk clk_ring ss}]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set queues {}
dict for {clock arrivals} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $arrivals {
    set name [get_full_name [$pin instance]]
    set queue [lindex [split $name .] 0]
    dict lappend queues "$queue $clock" [expr {[dict get $corners ss] * 1e12}]
    if {[regexp {^u_port[01]\.receive_} $name]} {
      dict lappend queues "receive $clock" [expr {[dict get $corners ss] * 1e12}]
    }
  }
}
set mesh_error [mesh_source_error]
set targets [dict map {buffer sram} $sram_buffers {
  set queue [lindex [split $sram .] 0]
  set mesh [dict get $queues "$queue clk_mesh"]
  if {[string match u_tq* $queue]} {
    lappend mesh {*}[dict get $queues "receive clk_mesh"]
  }
  expr {([mean [dict get $queues "$queue clk_ring"]] + [mean $mesh] + $mesh_error) / 2}
}]
pad_heads sram_arrivals $targets $clock_delay_buffer
detailed_placement
estimate_parasitics -placement

# Port budgets from the built tree
set ::clock_tree_built 1
read_flow_sdc $::env(SDC_FILE) $scan_enable
estimate_parasitics -placement

# Repair
# Hold is repaired to zero here and to the margin at global route, where the
# wire estimates come closer to the routed ones.
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold_with_delay_cells -max_buffer_percent $hold_buffer_percent
count_delay_cells cts
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Reports
report_design_area
write_stage_reports $stage_dir flow/top/cts.tcl
write_hierarchy_clocks $stage_dir/clock_hierarchy.txt flow/top/cts.tcl

# Netlist and parasitics on this stage's wire model, for development runs of
# the hierarchy checks
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $stage_dir/r2m_top.v
estimate_parasitics -placement -spef_file $stage_dir/r2m_top_estimate.spef

write_db $::env(STAGE_OUTPUT)

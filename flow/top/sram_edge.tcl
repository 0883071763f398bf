# Routing ring around the SRAMs of r2m_top, closed in every stage that routes
#
# The first M2 track above an SRAM's top edge (0.036 um up) takes a wire, but
# a turn up to M3 there puts the M3 end 13 nm from the SRAM's M3 obstruction,
# under the 18 nm spacing, and the detailed router does not steer clear of
# it. In the tenth run every router violation left after the route and ECO
# stages was of this kind. A strip of M3 obstruction on the top edge alone,
# and then also no global routing capacity over it, left the same nets
# turning at the same places, now as shorts with the strip; with the first
# M2 track closed too, two nets ended M2 beside a via on the last M3 track
# left of an SRAM, 13 nm from its M2 obstruction. With M2 and M3 closed in a
# ring one track (36 nm) wide around each SRAM, and no global routing
# capacity on M2 and M3 in the routing cells over the top edges (0.57 um
# tall, with only two M2 tracks above an SRAM), the tenth run's ECO for the
# last violations left router markers only against the ring itself.
#
# The ring is closed right after read_db, ahead of any global route, and
# taken out again just before write_db, so that the SRAM's own obstruction is
# what every later stage and sign-off read.
proc sram_edges_close {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round(0.036 * $dbu)}]
  set strips {}
  foreach inst [sram_insts] {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach layer_name {M2 M3} {
      set layer [[ord::get_db_tech] findLayer $layer_name]
      foreach rect [list [list [expr {$x0 - $band}] $y1 [expr {$x1 + $band}] [expr {$y1 + $band}]] \
                      [list [expr {$x0 - $band}] [expr {$y0 - $band}] [expr {$x1 + $band}] $y0] \
                      [list [expr {$x0 - $band}] $y0 $x0 $y1] \
                      [list $x1 $y0 [expr {$x1 + $band}] $y1]] {
        lappend strips [odb::dbObstruction_create $block $layer {*}$rect]
      }
      set region [list [expr {$x0 / double($dbu)}] [expr {$y1 / double($dbu) - 0.05}] \
                    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu) + 0.05}]]
      set_global_routing_region_adjustment $region -layer $layer_name -adjustment 1.0
    }
  }
  if {[llength $strips] == 0} {
    error "sram_edges_close: no SRAM in the block"
  }
  set ::sram_edge_strips $strips
  puts "sram edges: [llength $strips] M2 and M3 strips around the SRAMs, and no global routing capacity on M2 and M3 over their top edges"
}

proc sram_edges_open {} {
  if {![info exists ::sram_edge_strips]} {
    error "sram_edges_open: the ring was never closed"
  }
  foreach strip $::sram_edge_strips {
    odb::dbObstruction_destroy $strip
  }
  unset ::sram_edge_strips
}

# Router violations in a report that lie on a strip (within 0.05 um of one)
# and elsewhere. Those on a strip are against the strip itself, which is gone
# once the ring is open, or at the SRAM edge under it.
proc router_violations_at_strips {file} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {0.05 * $dbu}]
  set at 0
  set elsewhere 0
  set handle [open $file]
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $handle]] {
    set on 0
    foreach strip $::sram_edge_strips {
      set box [$strip getBBox]
      if {$x1 * $dbu >= [$box xMin] - $reach && $x0 * $dbu <= [$box xMax] + $reach
          && $y1 * $dbu >= [$box yMin] - $reach && $y0 * $dbu <= [$box yMax] + $reach} {
        set on 1
      }
    }
    if {$on} {
      incr at
    } else {
      incr elsewhere
    }
  }
  close $handle
  return [list $at $elsewhere]
}

# Pin placement along the die edges

# Spread pins in the given order between start and end (um) along one side of
# the die, each centred on a routing track of its layer
proc place_pin_row {side layer pins start end {depth 0.192}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {$side in {north south}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set first_track [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first_track}]
  set width [expr {[$tech_layer getWidth] / double($dbu)}]
  set die [$block getDieArea]
  set step [expr {($end - $start) / double([llength $pins])}]
  if {$step * $dbu < $pitch} {
    error "[llength $pins] pins do not fit on $layer between $start and $end um"
  }

  set inset [expr {$depth / 2}]
  set index 0
  foreach pin $pins {
    set want [expr {($start + ($index + 0.5) * $step) * $dbu}]
    set track [expr {$first_track + round(($want - $first_track) / $pitch) * $pitch}]
    set along [expr {$track / double($dbu)}]
    switch $side {
      north { set location [list $along [expr {[$die yMax] / double($dbu) - $inset}]] }
      south { set location [list $along [expr {[$die yMin] / double($dbu) + $inset}]] }
      west  { set location [list [expr {[$die xMin] / double($dbu) + $inset}] $along] }
      east  { set location [list [expr {[$die xMax] / double($dbu) - $inset}] $along] }
    }
    if {$side in {north south}} {
      set size [list $width $depth]
    } else {
      set size [list $depth $width]
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
    incr index
  }
}

# guides for the nets that the repair stage changed on the routed block, in place of an
# incremental global route: a net keeps the guides that it has, and each of its pins gets one box,
# on every layer from li1 to the top routing layer, that spans the pin's gcell and the nearest
# point of those guides; a net with no guide gets the box of all its pins on every layer

proc gcell_floor {value} {
  set pitch $::eco_gcell
  return [expr {($value / $pitch) * $pitch}]
}

proc gcell_ceil {value} {
  set pitch $::eco_gcell
  return [expr {(($value + $pitch - 1) / $pitch) * $pitch}]
}

proc guide_layers {block} {
  set tech [[$block getDb] getTech]
  set layers {}
  set names {li1 met1 met2 met3 met4 met5}
  set top [lsearch $names $::env(MAX_ROUTING_LAYER)]
  if {$top < 1} {
    utl::error FLW 68 "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER) is not a metal layer of this kit"
  }
  foreach name [lrange $names 0 $top] {
    lappend layers [$tech findLayer $name]
  }
  return $layers
}

# one box, snapped outward to the gcell grid, on every guide layer; each layer's via layer is the
# one above it, and the top one's the one below
proc add_box_guides {net layers x0 y0 x1 y1} {
  set rect [odb::Rect]
  $rect init [gcell_floor $x0] [gcell_floor $y0] [gcell_ceil $x1] [gcell_ceil $y1]
  set count [llength $layers]
  for {set i 0} {$i < $count} {incr i} {
    set via [lindex $layers [expr {$i + 1 < $count ? $i + 1 : $i - 1}]]
    odb::dbGuide_create $net [lindex $layers $i] $via $rect 0
  }
}

proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc add_pin_guides {block nets} {
  set ::eco_gcell 6900
  set grid [$block getGCellGrid]
  if {$grid ne "NULL"} {
    set xs [$grid getGridX]
    if {[llength $xs] > 1} {
      set ::eco_gcell [expr {[lindex $xs 1] - [lindex $xs 0]}]
    }
  }
  set layers [guide_layers $block]
  set extended 0
  set boxed 0
  set added 0
  foreach net $nets {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [pin_boxes $net]
    if {[llength $pins] < 2} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {![llength $guides]} {
      set x0 1e18; set y0 1e18; set x1 -1e18; set y1 -1e18
      foreach pin $pins {
        lassign $pin a b c d
        set x0 [expr {min($x0, $a)}]; set y0 [expr {min($y0, $b)}]
        set x1 [expr {max($x1, $c)}]; set y1 [expr {max($y1, $d)}]
      }
      add_box_guides $net $layers [expr {int($x0)}] [expr {int($y0)}] [expr {int($x1)}] [expr {int($y1)}]
      incr boxed
      incr added [llength $layers]
      continue
    }
    foreach pin $pins {
      lassign $pin a b c d
      set cx [expr {($a + $c) / 2}]
      set cy [expr {($b + $d) / 2}]
      # nearest point of the net's guides to the pin's centre
      set best 1e18
      foreach guide $guides {
        lassign $guide gx0 gy0 gx1 gy1
        set px [expr {min(max($cx, $gx0), $gx1)}]
        set py [expr {min(max($cy, $gy0), $gy1)}]
        set distance [expr {abs($px - $cx) + abs($py - $cy)}]
        if {$distance < $best} {
          set best $distance
          set nx $px
          set ny $py
        }
      }
      add_box_guides $net $layers [expr {min($a, $nx)}] [expr {min($b, $ny)}] \
        [expr {max($c, $nx)}] [expr {max($d, $ny)}]
      incr added [llength $layers]
    }
    incr extended
  }
  utl::report "guides: $extended changed nets extended to their pins, $boxed new nets boxed, $added guides added"
}

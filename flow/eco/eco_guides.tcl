# guides for the nets that the repair stage changed on the routed block, in place of an
# incremental global route: a net keeps the guides that it has, and each of its pins gets an
# L-shaped strip of guides, one gcell wide, on every layer from li1 to the top routing layer, from
# the pin's centre to the nearest point of those guides; a net with no guide gets such strips along
# the rectilinear spanning tree of its pins. Each L is turned so as to run least over the macros.
# Boxes are snapped outward to the global router's own gcell grid, whose last row and column run
# to the die edge, so no guide leaves the die, and are then widened by POST_ROUTE_GUIDE_HALO
# gcells on each side.

# grid lines of one axis: the gcell origins and the die edge
proc eco_grid_lines {origins edge} {
  set lines [lsort -integer -unique $origins]
  if {[lindex $lines end] < $edge} {
    lappend lines $edge
  }
  return $lines
}

# largest grid line at or below a value, and smallest grid line above it
proc eco_snap_low {lines value} {
  set low [lindex $lines 0]
  foreach line $lines {
    if {$line > $value} {
      break
    }
    set low $line
  }
  return $low
}

proc eco_snap_high {lines value} {
  foreach line $lines {
    if {$line > $value} {
      return $line
    }
  }
  return [lindex $lines end]
}

# a grid line a number of lines further out, bounded by the first and last
proc eco_widen {lines value steps} {
  set index [lsearch -exact -integer $lines $value]
  set index [expr {max(0, min([llength $lines] - 1, $index + $steps))}]
  return [lindex $lines $index]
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
  set xa [eco_snap_low $::eco_xlines [expr {min($x0, $x1)}]]
  set xb [eco_snap_high $::eco_xlines [expr {max($x0, $x1)}]]
  set ya [eco_snap_low $::eco_ylines [expr {min($y0, $y1)}]]
  set yb [eco_snap_high $::eco_ylines [expr {max($y0, $y1)}]]
  set halo $::env(POST_ROUTE_GUIDE_HALO)
  set xa [eco_widen $::eco_xlines $xa -$halo]
  set xb [eco_widen $::eco_xlines $xb $halo]
  set ya [eco_widen $::eco_ylines $ya -$halo]
  set yb [eco_widen $::eco_ylines $yb $halo]
  if {$xb <= $xa || $yb <= $ya} {
    utl::error FLW 69 "empty guide box for net [$net getName] at $x0 $y0 $x1 $y1"
  }
  set rect [odb::Rect]
  $rect init $xa $ya $xb $yb
  set count [llength $layers]
  for {set i 0} {$i < $count} {incr i} {
    set via [lindex $layers [expr {$i + 1 < $count ? $i + 1 : $i - 1}]]
    odb::dbGuide_create $net [lindex $layers $i] $via $rect 0
  }
  incr ::eco_added $count
}

# length of a horizontal or vertical segment that runs over the macros
proc eco_macro_overlap {x0 y0 x1 y1} {
  set length 0
  set xa [expr {min($x0, $x1)}]; set xb [expr {max($x0, $x1)}]
  set ya [expr {min($y0, $y1)}]; set yb [expr {max($y0, $y1)}]
  foreach box $::eco_macros {
    lassign $box mx0 my0 mx1 my1
    if {$xb < $mx0 || $xa > $mx1 || $yb < $my0 || $ya > $my1} {
      continue
    }
    incr length [expr {max(0, min($xb, $mx1) - max($xa, $mx0)) + max(0, min($yb, $my1) - max($ya, $my0)) + 1}]
  }
  return $length
}

# an L from a to b: along x at a's row and then along y at b's column, or along y at a's column
# and then along x at b's row, whichever runs less over the macros (the first on a tie); an L that
# crosses a macro either way is counted
proc add_l_guides {net layers ax ay bx by} {
  set first [expr {[eco_macro_overlap $ax $ay $bx $ay] + [eco_macro_overlap $bx $ay $bx $by]}]
  set second [expr {[eco_macro_overlap $ax $ay $ax $by] + [eco_macro_overlap $ax $by $bx $by]}]
  if {$first > 0 && $second > 0} {
    incr ::eco_over_macro
  }
  if {$second < $first} {
    add_box_guides $net $layers $ax $ay $ax $by
    if {$ax != $bx} {
      add_box_guides $net $layers $ax $by $bx $by
    }
    return
  }
  add_box_guides $net $layers $ax $ay $bx $ay
  if {$ay != $by} {
    add_box_guides $net $layers $bx $ay $bx $by
  }
}

proc pin_centres {net} {
  set centres {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $centres
}

# rectilinear minimum spanning tree of points (Prim), as a list of index pairs
proc spanning_tree {points} {
  set count [llength $points]
  set in_tree [lrepeat $count 0]
  set best [lrepeat $count 1e18]
  set parent [lrepeat $count -1]
  lset in_tree 0 1
  set last 0
  set edges {}
  for {set step 1} {$step < $count} {incr step} {
    lassign [lindex $points $last] lx ly
    set next -1
    set next_cost 1e18
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $in_tree $i]} {
        continue
      }
      lassign [lindex $points $i] x y
      set cost [expr {abs($x - $lx) + abs($y - $ly)}]
      if {$cost < [lindex $best $i]} {
        lset best $i $cost
        lset parent $i $last
      }
      if {[lindex $best $i] < $next_cost} {
        set next_cost [lindex $best $i]
        set next $i
      }
    }
    lset in_tree $next 1
    lappend edges [list [lindex $parent $next] $next]
    set last $next
  }
  return $edges
}

proc add_pin_guides {block nets} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    utl::error FLW 70 "the routed block has no gcell grid"
  }
  set die [$block getDieArea]
  set ::eco_xlines [eco_grid_lines [$grid getGridX] [$die xMax]]
  set ::eco_ylines [eco_grid_lines [$grid getGridY] [$die yMax]]
  set layers [guide_layers $block]
  set ::eco_macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend ::eco_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set ::eco_over_macro 0
  set extended 0
  set treed 0
  set ::eco_added 0
  foreach net $nets {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [pin_centres $net]
    if {[llength $pins] < 2} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {![llength $guides]} {
      foreach edge [spanning_tree $pins] {
        lassign [lindex $pins [lindex $edge 0]] ax ay
        lassign [lindex $pins [lindex $edge 1]] bx by
        add_l_guides $net $layers $ax $ay $bx $by
      }
      incr treed
      continue
    }
    foreach pin $pins {
      lassign $pin cx cy
      # nearest point of the net's guides to the pin's centre
      set best 1e18
      foreach guide $guides {
        lassign $guide gx0 gy0 gx1 gy1
        set px [expr {min(max($cx, $gx0), $gx1 - 1)}]
        set py [expr {min(max($cy, $gy0), $gy1 - 1)}]
        set distance [expr {abs($px - $cx) + abs($py - $cy)}]
        if {$distance < $best} {
          set best $distance
          set nx $px
          set ny $py
        }
      }
      add_l_guides $net $layers $cx $cy $nx $ny
    }
    incr extended
  }
  utl::report "guides: $extended changed nets extended to their pins, $treed new nets given spanning-tree guides, $::eco_added guides added, $::eco_over_macro strips over a macro either way"
}

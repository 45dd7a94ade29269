# repeaters for the nets that the extracted routes leave over the slew or capacitance limit: on
# the routed block the resizer times the nets that it buffers with no wire (EST-0027), so that
# repair_design sized the drivers of long nets and buffered few of them. Here each such net's loads
# are grouped by tiles of POST_ROUTE_REPEATER_TILE um; each group gets a buffer at its centre that
# drives it, and a group whose buffer stands further than POST_ROUTE_REPEATER_SPAN um from the
# driver gets repeaters spaced evenly on the straight line between them. Each location moves to
# the nearest point of the net's guides, so that the repeaters stand on the corridor that the
# global route gave the net, and every new net takes the original net's guides as its own; a
# location inside a macro, with its halo, moves to the macro's nearest edge. Detailed placement
# legalises them, and the repair stage then extends the changed and new nets' guides to their pins
# and routes them.

# the violating pins that a report lists, by name as the report gives them
proc eco_violating_pins {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators
  }
  set names {}
  foreach line [split $text "\n"] {
    if {[string match "*VIOLATED*" $line]} {
      lappend names [lindex $line 0]
    }
  }
  return [lsort -unique $names]
}

# the instance terminal of a reported pin name; instance names in the database escape brackets
proc eco_find_iterm {block name} {
  set slash [string last "/" $name]
  if {$slash < 0} {
    return NULL
  }
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set pin_name [string range $name [expr {$slash + 1}] end]
  foreach candidate [list $inst_name [string map [list "\[" "\\\[" "\]" "\\\]"] $inst_name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return [$inst findITerm $pin_name]
    }
  }
  return NULL
}

proc eco_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a location moved out of the macros (with a halo) to the nearest macro edge, and into the core
proc eco_legal_point {block x y halo} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] -> x y
    }
  }
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin] + $halo), [$core xMax] - $halo)}]
  set y [expr {min(max($y, [$core yMin] + $halo), [$core yMax] - $halo)}]
  return [list $x $y]
}

# the net's guide boxes, as they stood before any repeater was inserted on it
proc eco_guide_boxes {net} {
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# the point of the guide boxes nearest to a location, so that a repeater stands on the net's corridor
proc eco_on_guides {boxes x y} {
  set best 1e18
  set bx $x
  set by $y
  foreach box $boxes {
    lassign $box layer via x0 y0 x1 y1
    set px [expr {min(max($x, $x0), $x1)}]
    set py [expr {min(max($y, $y0), $y1)}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best} {
      set best $distance
      set bx $px
      set by $py
    }
  }
  return [list $bx $by]
}

proc eco_insert {block cell net loads x y boxes} {
  if {![info exists ::eco_prefix]} {
    set ::eco_prefix eco_repeater
  }
  if {![info exists ::eco_repeater_count]} {
    set ::eco_repeater_count 0
  }
  set name "${::eco_prefix}_$::eco_repeater_count"
  incr ::eco_repeater_count
  if {[llength $boxes]} {
    lassign [eco_on_guides $boxes $x $y] x y
  }
  lassign [eco_legal_point $block $x $y $::eco_repeater_halo] x y
  set dbu [$block getDbUnitsPerMicron]
  set pins {}
  foreach iterm $loads {
    lappend pins [get_pins [$iterm getName]]
  }
  set made [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
    -load_pins $pins -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name ${name}_net]
  set inst [sta::sta_to_db_inst $made]
  if {$inst eq "NULL" || $inst eq ""} {
    utl::error FLW 75 "insert_buffer made no instance $name on net [$net getName]"
  }
  lappend ::eco_inserted $inst
  # the new net, from the repeater to its loads, takes the original net's guides as its own
  set output [[$inst findITerm X] getNet]
  foreach box $boxes {
    lassign $box layer via x0 y0 x1 y1
    set rect [odb::Rect]
    $rect init $x0 $y0 $x1 $y1
    odb::dbGuide_create $output $layer $via $rect 0
  }
  return $inst
}

proc eco_repeaters {block cell} {
  set dbu [$block getDbUnitsPerMicron]
  set tile [expr {$::env(POST_ROUTE_REPEATER_TILE) * $dbu}]
  set span [expr {$::env(POST_ROUTE_REPEATER_SPAN) * $dbu}]
  set ::eco_repeater_halo [expr {5 * $dbu}]
  if {![info exists ::eco_repeater_count]} {
    set ::eco_repeater_count 0
  }
  set names [eco_violating_pins]
  set nets {}
  set unresolved 0
  foreach name $names {
    set iterm [eco_find_iterm $block $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      # ports and names that the database does not hold are left to the report
      incr unresolved
      continue
    }
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
  set first $::eco_repeater_count
  lassign [eco_repeat_nets $block $cell $nets] buffered skipped
  utl::report "repeaters: [llength $names] violating pins on [dict size $nets] nets, $buffered nets\
    buffered with [expr {$::eco_repeater_count - $first}] $cell, $skipped clock, supply or\
    undriven nets and $unresolved pins without an instance left"
}

# repeaters on the given nets (a dict of name and net), as above; returns the counts of nets
# buffered and of nets left alone (not signal, or without a driver or a load)
proc eco_repeat_nets {block cell nets} {
  set dbu [$block getDbUnitsPerMicron]
  set tile [expr {$::env(POST_ROUTE_REPEATER_TILE) * $dbu}]
  set span [expr {$::env(POST_ROUTE_REPEATER_SPAN) * $dbu}]
  if {![info exists ::eco_repeater_count]} {
    set ::eco_repeater_count 0
  }
  set skipped 0
  set buffered 0
  dict for {name net} $nets {
    if {[$net getSigType] ni {SIGNAL}} {
      incr skipped
      continue
    }
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "NULL" || ![llength $loads]} {
      incr skipped
      continue
    }
    lassign [eco_centre $driver] dx dy
    set boxes [eco_guide_boxes $net]
    set groups {}
    foreach iterm $loads {
      lassign [eco_centre $iterm] x y
      dict lappend groups "[expr {int($x / $tile)}] [expr {int($y / $tile)}]" $iterm
    }
    dict for {key group} $groups {
      set sx 0
      set sy 0
      foreach iterm $group {
        lassign [eco_centre $iterm] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set gx [expr {$sx / [llength $group]}]
      set gy [expr {$sy / [llength $group]}]
      set buffer [eco_insert $block $cell $net $group $gx $gy $boxes]
      # repeaters from the group's buffer back towards the driver, evenly spaced
      set distance [expr {abs($gx - $dx) + abs($gy - $dy)}]
      set segments [expr {int(ceil(double($distance) / $span))}]
      set next [$buffer findITerm A]
      for {set k [expr {$segments - 1}]} {$k >= 1} {incr k -1} {
        set x [expr {$dx + ($gx - $dx) * $k / $segments}]
        set y [expr {$dy + ($gy - $dy) * $k / $segments}]
        set repeater [eco_insert $block $cell $net [list $next] $x $y $boxes]
        set next [$repeater findITerm A]
      }
    }
    incr buffered
  }
  return [list $buffered $skipped]
}

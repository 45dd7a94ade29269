source flow/open.tcl

check_constraints
check_macros
check_supplies

# stream stages by the data flow, fixed ahead of placement over the height of the channel between
# the macro rows: stage 1 against the west core edge, stage 2 at the west end of the east channel
# and stage 3 against the east core edge. They are released after global placement, so that
# repair can resize them and legalisation moves them only locally.
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {$::env(MACRO_HALO) * $units}]
set upper [[$block findInst {u_rob.g_lane\[1\].u_rob.u_macro}] getBBox]
set lower [[$block findInst {u_rob.g_lane\[3\].u_rob.u_macro}] getBBox]
set channel_bottom [expr {[$lower yMax] + $halo}]
set channel_top [expr {[$upper yMin] - $halo}]
set channel_west [expr {[$upper xMin] - $halo}]
set stage_width [expr {$::env(STREAM_STAGE_WIDTH) * $units}]
set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set site_width [[$row getSite] getWidth]
set row_origin [lindex [$row getOrigin] 1]
set row_orients {}
foreach row [$block getRows] {
  dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}

set stream_flops {}
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}

foreach {stage west} [list stage1 [$core xMin] stage2 $channel_west data_out [expr {[$core xMax] - $stage_width}]] {
  set flops [lsort [lmap inst [$block getInsts] {
    if {![string match "u_stream.$stage*\$_DFF_P_" [$inst getName]]} continue
    set inst
  }]]
  if {[llength $flops] != $::env(STREAM_WIDTH)} {
    utl::error FLW 30 "stream stage $stage has [llength $flops] flops, not $::env(STREAM_WIDTH)"
  }
  set first_row [expr {$row_origin + int(ceil(double($channel_bottom - $row_origin) / $row_height)) * $row_height}]
  set rows [expr {($channel_top - $first_row) / $row_height}]
  set per_row [expr {int(ceil(double([llength $flops]) / $rows))}]
  set index 0
  for {set y $first_row} {$index < [llength $flops] && $y + $row_height <= $channel_top} {incr y $row_height} {
    set x [expr {$west + ($site_width - ($west - [$core xMin]) % $site_width) % $site_width}]
    for {set placed 0} {$placed < $per_row && $index < [llength $flops]} {} {
      set inst [lindex $flops $index]
      set width [[$inst getMaster] getWidth]
      set clear 1
      if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
          if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
            set clear 0
            set x [expr {[lindex $span 1] + $site_width}]
            break
          }
        }
      }
      if {!$clear} {
        continue
      }
      if {$x + $width > $west + $stage_width} {
        utl::error FLW 31 "stream stage $stage does not fit in its place"
      }
      $inst setOrient [dict get $row_orients $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend stream_flops $inst
      set x [expr {$x + $width + $site_width}]
      incr placed
      incr index
    }
  }
  if {$index < [llength $flops]} {
    utl::error FLW 32 "stream stage $stage placed $index of [llength $flops] flops"
  }
  utl::report "stream stage $stage: [llength $flops] flops from x [expr {$west / double($units)}] um"
}

# placement blockages in strips over a region (PLACE_BAND_STRIPS: x0 y0 x1 y1 pitch width, in um),
# so that the placer spreads the logic of that region over more room. They are removed after
# global placement, since the tap cells under them fail the legaliser's row check (DPL-0004), so
# legalisation and later repair may put cells back into the strips
set strips {}
if {[llength $::env(PLACE_BAND_STRIPS)] == 6} {
  lassign $::env(PLACE_BAND_STRIPS) x0 y0 x1 y1 pitch width
  for {set x $x0} {$x + $width <= $x1} {set x [expr {$x + $pitch}]} {
    lappend strips [odb::dbBlockage_create $block [expr {round($x * $units)}] [expr {round($y0 * $units)}] \
      [expr {round(($x + $width) * $units)}] [expr {round($y1 * $units)}]]
  }
  utl::report "[llength $strips] placement blockage strips of $width um every $pitch um over x $x0 to $x1 um, y $y0 to $y1 um"
}

# one timing-driven pass once the cells have spread, since each pass rebuffers the whole design and
# takes many minutes at this size; its buffers are not kept, because the resize stage repairs the
# spread placement
set options {}
if {$::env(PLACE_ROUTABILITY)} {
  lappend options -routability_driven
}
global_placement -timing_driven -timing_driven_net_reweight_overflow $::env(PLACE_TIMING_OVERFLOW) \
  -keep_resize_below_overflow 0 {*}$options \
  -density $::env(PLACE_DENSITY) -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)

foreach inst $stream_flops {
  $inst setPlacementStatus PLACED
}
foreach strip $strips {
  odb::dbBlockage_destroy $strip
}

write_db $::env(STAGE_OUTPUT)

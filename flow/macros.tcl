source flow/open.tcl

# macros by master and instance path, keyed by the last index in the path
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master || ![regexp $pattern [$inst getName]]} {
      continue
    }
    set index [lindex [regexp -all -inline {\d+} [$inst getName]] end]
    if {$index eq "" || [dict exists $found $index]} {
      utl::error FLW 10 "[$inst getName] has no index of its own"
    }
    dict set found $index $inst
  }
  return $found
}

set lanes [find_macros sky130_sram_1kbyte_1rw1r_8x1024_8 {rob}]
set halves [find_macros sky130_sram_1kbyte_1rw1r_32x256_8 {replay}]
if {[lsort -integer [dict keys $lanes]] ne {0 1 2 3 4} || [lsort -integer [dict keys $halves]] ne {0 1}} {
  utl::error FLW 11 "expected ROB lanes 0 to 4 and replay halves 0 and 1, found [dict keys $lanes] and [dict keys $halves]"
}

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_width [microns [$core dx]]
set core_top [microns [$core yMax]]
set site_width 0.46
set row_height 2.72
set channel $::env(MACRO_CHANNEL)

proc snap {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# upper row: ROB lanes 0 to 2, read face north; with a split row, lane 0 keeps the west end and
# lanes 1 and 2 the east end, leaving the middle of the die to the transaction core
set lane_master [[dict get $lanes 0] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set upper_bottom [expr {$core_top - $::env(UPSTREAM_BAND) - $lane_height}]
set upper_bottom [expr {$core_bottom + floor(($upper_bottom - $core_bottom) / $row_height) * $row_height}]

# The global router's gcells are GCELL_SIZE square from the die origin. A macro whose top edge
# stands 2.4 um into a gcell left that gcell row beside ROB lane 0 with no horizontal capacity,
# and global route overflowed along it; an edge less than about 1.5 um into its gcell leaves the
# row most of its tracks. The upper row moves down by up to five rows to the position whose top
# edge comes nearest to MACRO_TOP_GCELL_OFFSET above a gcell boundary.
set gcell $::env(GCELL_SIZE)
set wanted $::env(MACRO_TOP_GCELL_OFFSET)
set best $upper_bottom
set best_miss inf
for {set step 0} {$step <= 5} {incr step} {
  set y [expr {$upper_bottom - $step * $row_height}]
  set into [expr {fmod($y + $lane_height, $gcell)}]
  set miss [expr {abs($into - $wanted)}]
  if {$miss < $best_miss - 1e-6} {
    set best $y
    set best_miss $miss
  }
}
set upper_bottom $best
utl::report [format "upper row at %.2f, top edge %.2f um into its gcell" $upper_bottom \
  [expr {fmod($upper_bottom + $lane_height, $gcell)}]]
set edge $::env(MACRO_EDGE_CHANNEL)
set core_right [expr {$core_left + $core_width}]
if {$::env(MACRO_ROWS) eq "split"} {
  set east [snap_down [expr {$core_right - $edge - $lane_width}] $core_left $site_width]
  set upper_x [list [snap [expr {$core_left + $edge}] $core_left $site_width] \
                    [snap_down [expr {$east - $channel - $lane_width}] $core_left $site_width] $east]
} else {
  set row_width [expr {3 * $lane_width + 2 * $channel}]
  set x [snap [expr {$core_left + ($core_width - $row_width) / 2}] $core_left $site_width]
  set upper_x {}
  foreach lane {0 1 2} {
    lappend upper_x $x
    set x [snap [expr {$x + $lane_width + $channel}] $core_left $site_width]
  }
}
foreach lane {0 1 2} x $upper_x {
  place_macro -macro_name [[dict get $lanes $lane] getName] -location [list $x $upper_bottom] -orientation R0 -exact
}

# lower row: replay halves in the west half with their write face north, ROB lanes 3 and 4 in the
# east half; a split row puts each pair at its end of the die
set half_master [[dict get $halves 0] getMaster]
set half_width [microns [$half_master getWidth]]
set lower_bottom [snap [expr {$core_bottom + $::env(DOWNSTREAM_BAND)}] $core_bottom $row_height]
utl::report [format "lower row at %.2f, top edges %.2f and %.2f um into their gcells" $lower_bottom \
  [expr {fmod($lower_bottom + [microns [[[dict get $halves 0] getMaster] getHeight]], $gcell)}] \
  [expr {fmod($lower_bottom + $lane_height, $gcell)}]]
if {$::env(MACRO_ROWS) eq "split"} {
  set x [snap [expr {$core_left + $edge}] $core_left $site_width]
  set lower_x [list $x [snap [expr {$x + $half_width + $channel}] $core_left $site_width]]
  lappend lower_x [snap_down [expr {$east - $channel - $lane_width}] $core_left $site_width] $east
} else {
  set row_width [expr {2 * $half_width + 2 * $lane_width + 3 * $channel}]
  set x [snap [expr {$core_left + ($core_width - $row_width) / 2}] $core_left $site_width]
  set lower_x {}
  foreach width [list $half_width $half_width $lane_width $lane_width] {
    lappend lower_x $x
    set x [snap [expr {$x + $width + $channel}] $core_left $site_width]
  }
}
foreach half {0 1} x [lrange $lower_x 0 1] {
  place_macro -macro_name [[dict get $halves $half] getName] -location [list $x $lower_bottom] -orientation MX -exact
}
foreach lane {3 4} x [lrange $lower_x 2 3] {
  place_macro -macro_name [[dict get $lanes $lane] getName] -location [list $x $lower_bottom] -orientation R0 -exact
}

# soft blockages over the channels between neighbours keep logic out of their mouths
set halo $::env(MACRO_HALO)
foreach row [list [list {*}[lmap lane {0 1 2} {dict get $lanes $lane}]] \
                  [list [dict get $halves 0] [dict get $halves 1] [dict get $lanes 3] [dict get $lanes 4]]] {
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    if {[microns [expr {[$east_box xMin] - [$west_box xMax]}]] > 2 * $channel} {
      continue
    }
    set bottom [microns [expr {max([$west_box yMin], [$east_box yMin])}]]
    set top [microns [expr {min([$west_box yMax], [$east_box yMax])}]]
    create_blockage -soft -region [list [expr {[microns [$west_box xMax]] + $halo}] $bottom \
                                        [expr {[microns [$east_box xMin]] - $halo}] $top]
  }
}

# with split rows the east pairs stand over each other; the stream channel between them is kept
# free of core logic east of STREAM_CHANNEL_OPEN, so that no core wiring crosses the narrow gap
# between the pairs, while its west part, beside the stage-2 strip, gives the core room
set upper_box [[dict get $lanes 1] getBBox]
set lower_box [[dict get $lanes 3] getBBox]
set channel_bottom [expr {[microns [$lower_box yMax]] + $halo}]
set channel_top [expr {[microns [$upper_box yMin]] - $halo}]
set channel_west [expr {[microns [$upper_box xMin]] - $halo}]
set stage_width $::env(STREAM_STAGE_WIDTH)
if {$::env(MACRO_ROWS) eq "split"} {
  set east_box [[dict get $lanes 2] getBBox]
  create_blockage -soft -region [list [expr {$channel_west + $stage_width + $::env(STREAM_CHANNEL_OPEN)}] $channel_bottom \
                                      [expr {[microns [$east_box xMax]] + $halo}] $channel_top]
}

check_macros

foreach inst [concat [dict values $lanes] [dict values $halves]] {
  set box [$inst getBBox]
  utl::report [format "%-40s %-3s %8.2f %8.2f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]]]
}
utl::report [format "stream channel %.1f um high" \
  [expr {$upper_bottom - $lower_bottom - $lane_height}]]

write_db $::env(STAGE_OUTPUT)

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

# upper row: ROB lanes 0 to 2 centred under the upstream band, read face north
set lane_master [[dict get $lanes 0] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set upper_bottom [expr {$core_top - $::env(UPSTREAM_BAND) - $lane_height}]
set upper_bottom [expr {$core_bottom + floor(($upper_bottom - $core_bottom) / $row_height) * $row_height}]
set row_width [expr {3 * $lane_width + 2 * $channel}]
set x [snap [expr {$core_left + ($core_width - $row_width) / 2}] $core_left $site_width]
foreach lane {0 1 2} {
  place_macro -macro_name [[dict get $lanes $lane] getName] -location [list $x $upper_bottom] -orientation R0 -exact
  set x [snap [expr {$x + $lane_width + $channel}] $core_left $site_width]
}

# lower row: replay halves in the west half with their write face north, ROB lanes 3 and 4 in the east half
set half_master [[dict get $halves 0] getMaster]
set half_width [microns [$half_master getWidth]]
set lower_bottom [snap [expr {$core_bottom + $::env(DOWNSTREAM_BAND)}] $core_bottom $row_height]
set row_width [expr {2 * $half_width + 2 * $lane_width + 3 * $channel}]
set x [snap [expr {$core_left + ($core_width - $row_width) / 2}] $core_left $site_width]
foreach half {0 1} {
  place_macro -macro_name [[dict get $halves $half] getName] -location [list $x $lower_bottom] -orientation MX -exact
  set x [snap [expr {$x + $half_width + $channel}] $core_left $site_width]
}
foreach lane {3 4} {
  place_macro -macro_name [[dict get $lanes $lane] getName] -location [list $x $lower_bottom] -orientation R0 -exact
  set x [snap [expr {$x + $lane_width + $channel}] $core_left $site_width]
}

# soft blockages over the channels between neighbours keep logic out of their mouths
set halo $::env(MACRO_HALO)
foreach row [list [list {*}[lmap lane {0 1 2} {dict get $lanes $lane}]] \
                  [list [dict get $halves 0] [dict get $halves 1] [dict get $lanes 3] [dict get $lanes 4]]] {
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set bottom [microns [expr {max([$west_box yMin], [$east_box yMin])}]]
    set top [microns [expr {min([$west_box yMax], [$east_box yMax])}]]
    create_blockage -soft -region [list [expr {[microns [$west_box xMax]] + $halo}] $bottom \
                                        [expr {[microns [$east_box xMin]] - $halo}] $top]
  }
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

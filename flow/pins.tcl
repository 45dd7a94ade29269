source flow/open.tcl

set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_width [microns [$core dx]]
set core_middle [expr {($core_left + $core_right) / 2}]
set die_right [microns [$die xMax]]
set die_top [microns [$die yMax]]

proc natural_order {names} {
  set keyed {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      lappend keyed [list $base $index $name]
    } else {
      lappend keyed [list $name -1 $name]
    }
  }
  return [lmap entry [lsort -index 0 [lsort -index 1 -integer $keyed]] {lindex $entry 2}]
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    lappend ports [$bterm getName]
  }
}
set ports [natural_order $ports]

# spreads pins evenly over a span of one edge, each on a track of its layer
proc place_along {pins edge first last layer} {
  global die_right die_top
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [microns [$tech_layer getPitch]]
  set offset [expr {$pitch / 2}]
  set width [microns [$tech_layer getWidth]]
  set step [expr {($last - $first) / double([llength $pins])}]
  if {$step < $pitch} {
    utl::error FLW 20 "[llength $pins] pins do not fit between $first and $last on $layer"
  }
  set position [expr {$first + $step / 2}]
  foreach pin $pins {
    set track [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
    switch $edge {
      north {set location [list $track [expr {$die_top - 0.5}]]; set size [list $width 1.0]}
      south {set location [list $track 0.5]; set size [list $width 1.0]}
      west {set location [list 0.5 $track]; set size [list 1.0 $width]}
      east {set location [list [expr {$die_right - 0.5}] $track]; set size [list 1.0 $width]}
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# north: the three copies of each upstream signal side by side, control west and DMA east
foreach master {ctl dma} first [list $core_left $core_middle] last [list $core_middle $core_right] {
  set pins {}
  foreach port [lsearch -all -inline -glob $ports ${master}0_*] {
    set signal [string range $port 5 end]
    foreach copy {0 1 2} {
      lappend pins ${master}${copy}_$signal
    }
  }
  place_along $pins north $first $last $::env(PIN_LAYER_NORTH_SOUTH)
}

# south: downstream port with the core clock and reset in the middle, register port east, scan west
set memory [lsearch -all -inline -glob $ports mem_*]
set half [expr {[llength $memory] / 2}]
set pins [concat [lrange $memory 0 $half-1] clk rst_n [lrange $memory $half end]]
place_along $pins south [expr {$core_middle - $core_width / 6}] [expr {$core_middle + $core_width / 6}] \
  $::env(PIN_LAYER_NORTH_SOUTH)
place_along [lsearch -all -inline -glob $ports reg_*] south [expr {$core_right - $core_width / 5}] \
  [expr {$core_right - $core_width / 50}] $::env(PIN_LAYER_NORTH_SOUTH)
place_along [lsearch -all -inline -glob $ports scan_*] south [expr {$core_left + $core_width / 50}] \
  [expr {$core_left + $core_width / 10}] $::env(PIN_LAYER_NORTH_SOUTH)

# west and east: the stream bus within the height of the channel between the macro rows
set upper_bottom Inf
set lower_top -Inf
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > [$core yMin] + [$core dy] / 2} {
    set upper_bottom [expr {min($upper_bottom, [microns [$box yMin]])}]
  } else {
    set lower_top [expr {max($lower_top, [microns [$box yMax]])}]
  }
}
set first [expr {$lower_top + $::env(MACRO_HALO)}]
set last [expr {$upper_bottom - $::env(MACRO_HALO)}]
set stream_in [lsearch -all -inline -glob $ports stream_in*]
set half [expr {[llength $stream_in] / 2}]
set pins [concat [lrange $stream_in 0 $half-1] stream_clk [lrange $stream_in $half end]]
place_along $pins west $first $last $::env(PIN_LAYER_EAST_WEST)
place_along [lsearch -all -inline -glob $ports stream_out*] east $first $last $::env(PIN_LAYER_EAST_WEST)

set unplaced {}
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 21 "[llength $unplaced] pins have no place, first [lindex $unplaced 0]"
}

write_db $::env(STAGE_OUTPUT)

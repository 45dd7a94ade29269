source flow/open.tcl

# cells and macros over the core
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# the outline is fixed: 1.6:1 at 46% utilization of the frozen RTL, on the site and row grid
initialize_floorplan -site unithd -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
source $::env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl

# signals on met1 to met4, kept in the database for every later stage
set tech [ord::get_db_tech]
$block setMinRoutingLayer [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

set core [$block getCoreArea]
set placed_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
utl::report [format "cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, utilization %.1f%%" \
  $cell_area $macro_area [microns [$core dx]] [microns [$core dy]] \
  [expr {100.0 * ($cell_area + $macro_area) / $placed_area}]]

check_constraints

write_db $::env(STAGE_OUTPUT)

source flow/open.tcl

# core from utilization, cells and macros over the core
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
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# 1.6:1 east-west, on the site and row grid
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite unithd]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_height [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {$core_area / $core_height}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set margin $::env(CORE_MARGIN)

initialize_floorplan -site unithd \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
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

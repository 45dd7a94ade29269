source flow/open.tcl

estimate_parasitics -placement

# setup at the slow corner, with the SDC's 5% derate and 0.4 ns uncertainty
set timing $reports/3_place_timing.rpt
report_checks -path_delay max -corner $::env(REPORT_CORNER) -group_path_count 5 \
  -fields {slew cap fanout} -digits 3 > $timing
report_worst_slack -max -digits 3 >> $timing
report_tns -max -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_worst_slack -max -digits 3
report_tns -max -digits 3

# utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set cell_area 0
set cells 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] eq $::env(TAP_CELL)} {
    incr taps
  } elseif {![$master isBlock]} {
    incr cells
  }
}
utl::report [format "%d cells and %d taps, utilization %.1f%%" $cells $taps \
  [expr {100.0 * $cell_area / ([microns [$core dx]] * [microns [$core dy]])}]]

save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $::env(STAGE_OUTPUT)

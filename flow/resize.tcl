source flow/open.tcl

estimate_parasitics -placement

# buffer_ports and repair_design leave nets under case analysis alone, so the scan ports are released
unset_case_analysis [get_ports {scan_mode scan_en}]
set_max_fanout $::env(MAX_FANOUT) [current_design]

# a buffer at every port that switches
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_2

repair_design

# repair_design puts the repeater of each of the 264 stream nets from stage 1 to stage 2 at the
# same distance from its driver, so the repeaters stand in one column of buf_16 across the core
# logic of the channel (253 of 265 in x 400 to 450 um in build folder flowD45, where the detailed
# route's last violations gathered and cells covered 90% of the area at the clock tree); each is
# moved along its net, which runs east, by an offset that its bit sets, eight offsets over
# STREAM_REPEATER_SPREAD um, and detailed placement legalises them
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set spread [expr {$::env(STREAM_REPEATER_SPREAD) * $units}]
set core [$block getCoreArea]
set moved 0
foreach net [$block getNets] {
  if {![regexp {^u_stream\.stage1\\?\[([0-9]+)\\?\]$} [$net getName] -> bit]} {
    continue
  }
  set offset [expr {round((($bit % 8) - 3.5) / 7.0 * $spread)}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [string match "u_*" [$inst getName]] || [$inst isFixed]
        || ![string match "sky130_fd_sc_hd__*buf_*" [[$inst getMaster] getName]]} {
      continue
    }
    set location [$inst getLocation]
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], [lindex $location 0] + $offset))}]
    $inst setLocation $x [lindex $location 1]
    incr moved
  }
}
if {$moved < $::env(STREAM_WIDTH)} {
  utl::error FLW 40 "moved $moved stream repeaters, fewer than the $::env(STREAM_WIDTH) stream nets"
}
utl::report "moved $moved stream repeaters over $::env(STREAM_REPEATER_SPREAD) um"

# setup repair on the placed cells, since the tree and routing only add delay
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
report_worst_slack -max -digits 3
report_tns -max -digits 3

repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
global_connect

check_supplies
report_design_area

write_db $::env(STAGE_OUTPUT)

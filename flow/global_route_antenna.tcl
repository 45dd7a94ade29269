# antenna repair on the global routes of the last repair round's database, in a session of its own:
# jumpers to a higher layer first, then diode_2 cells beside the gate pins, legalised with the same
# padding as the repair rounds
set ::clock_tree_built 1
source flow/open.tcl
source flow/global_route_setup.tcl
if {![grt::have_routes]} {
  utl::error FLW 53 "$::env(STAGE_INPUT) has no global routes"
}

estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_mode scan_en}]
set_max_fanout $::env(MAX_FANOUT) [current_design]
report_round "before antenna repair"
utl::report "nets over the antenna ratio before repair: [check_antennas]"

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1 -right 1
repair_antennas sky130_fd_sc_hd__diode_2 -iterations $::env(GRT_ANTENNA_ITERATIONS) \
  -ratio_margin $::env(GRT_ANTENNA_MARGIN)

set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
    incr diodes
  }
}
utl::report "$diodes diode_2 cells after antenna repair"
estimate_parasitics -global_routing
report_round "after antenna repair"

report_stage
write_db $::env(STAGE_OUTPUT)

# one repair round on the global routes of the database read, then a new global route of the block
set ::clock_tree_built 1
source flow/open.tcl
source flow/global_route_setup.tcl
set round $::env(GRT_ROUND)

estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_mode scan_en}]
set_max_fanout $::env(MAX_FANOUT) [current_design]
report_round "before repair round $round"
if {$::env(GRT_STREAM_KEEP)} {
  keep_stream_nets
}

repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN) \
  -max_wire_length $::env(GRT_MAX_WIRE_LENGTH)
repair_timing -setup -hold -setup_margin $::env(GRT_SETUP_MARGIN) -hold_margin 0.12 \
  -repair_tns 100 -verbose

# an and2_0 that abuts an o21ai_0 breaks npc.2, since their nitride poly cuts meet at different
# heights; every and2_0 gets a site of room on each side, as the tie cells have
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1 -right 1
detailed_placement

pin_access
global_route -allow_congestion -verbose {*}$grt_arguments \
  -congestion_report_file $reports/5_1_congestion_repair$round.rpt
estimate_parasitics -global_routing
set_max_fanout $::env(MAX_FANOUT) [current_design]
report_round "after repair round $round"
if {[sta::worst_slack -max -scene slow] >= $::env(GRT_SETUP_MARGIN) / 2.0 &&
    [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
  close [open $::env(STAGE_OUTPUT).met w]
}

report_stage
write_db $::env(STAGE_OUTPUT)

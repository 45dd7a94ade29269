set ::clock_tree_built 1
source flow/open.tcl

# signals on met1 to met4, clocks from met3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# the adjustments keep part of met1 and met2 for pin access, the detailed router's hardest task in
# the dense core; the few gcells that end over that reserve are left to the detailed router
# resistance-aware layer assignment puts long and critical nets on met3 and met4
set grt_arguments {}
if {$::env(GRT_RESISTANCE_AWARE)} {
  lappend grt_arguments -resistance_aware
}
if {$::env(GRT_CRITICAL_NETS) > 0} {
  lappend grt_arguments -critical_nets_percentage $::env(GRT_CRITICAL_NETS)
}
pin_access
global_route -allow_congestion -verbose {*}$grt_arguments -congestion_report_file $reports/5_1_congestion.rpt

estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_mode scan_en}]
set_max_fanout $::env(MAX_FANOUT) [current_design]
foreach corner {slow fast} {
  utl::report [format "%s corner: setup slack %.3f ns, hold slack %.3f ns" $corner \
    [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
report_tns -max -digits 3

# repair on global-route parasitics, in rounds, each closed by a new global route of the whole
# block: with the incremental router active, every move of the resizer reroutes its nets, and the
# first round took over two hours; outside it the same repair takes about 20 minutes, and new nets
# are timed on estimates until the next route. Setup is repaired with a margin for what extraction
# of the detailed routes takes away again.
proc report_round {label} {
  foreach corner {slow fast} {
    utl::report [format "%s, %s corner: setup slack %.3f ns, hold slack %.3f ns" $label $corner \
      [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
  }
  report_tns -max -digits 3
  utl::report [format "%s: %d slew, %d capacitance violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
# an and2_0 that abuts an o21ai_0 breaks npc.2, since their nitride poly cuts meet at different
# heights (one error in the GDS of commit 90d552e); the first legalisation after global route
# gives every and2_0 a site of room on each side, as the tie cells have
for {set round 1} {$round <= $::env(GRT_REPAIR_ROUNDS)} {incr round} {
  repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN) \
    -max_wire_length $::env(GRT_MAX_WIRE_LENGTH)
  repair_timing -setup -hold -setup_margin $::env(GRT_SETUP_MARGIN) -hold_margin 0.12 \
    -repair_tns 100 -verbose
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1 -right 1
  detailed_placement
  pin_access
  global_route -allow_congestion -verbose {*}$grt_arguments \
    -congestion_report_file $reports/5_1_congestion_repair$round.rpt
  estimate_parasitics -global_routing
  report_round "after repair round $round"
  if {[sta::worst_slack -max -scene slow] >= $::env(GRT_SETUP_MARGIN) / 2.0 &&
      [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
    break
  }
}

# antennas on the global routes: diodes and jumpers with a ratio margin, so that the detailed
# routes, which differ a little, start with few
if {$::env(GRT_ANTENNA_ITERATIONS) > 0} {
  check_antennas -report_file $reports/5_1_antennas_before.rpt
  grt::set_congestion_iterations 5
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations $::env(GRT_ANTENNA_ITERATIONS) \
    -ratio_margin $::env(GRT_ANTENNA_MARGIN)
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1 -right 1
  detailed_placement
  estimate_parasitics -global_routing
  report_round "after antenna repair"
}

# antenna count on the global routes, for the record
check_antennas -report_file $reports/5_1_antennas.rpt
global_connect

check_placement -verbose
check_supplies

estimate_parasitics -global_routing
# figures in functional mode
set_case_analysis 0 [get_ports {scan_mode scan_en}]
foreach corner {slow fast} {
  utl::report [format "%s corner: setup slack %.3f ns, hold slack %.3f ns" $corner \
    [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
report_tns -max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(STAGE_OUTPUT)

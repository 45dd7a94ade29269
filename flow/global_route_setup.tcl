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

proc report_round {label} {
  foreach corner {slow fast} {
    utl::report [format "%s, %s corner: setup slack %.3f ns, hold slack %.3f ns" $label $corner \
      [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
  }
  report_tns -max -digits 3
  utl::report [format "%s: %d slew, %d capacitance violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# checks and figures of the stage's database, in functional mode
proc report_stage {} {
  check_antennas -report_file $::reports/5_1_antennas.rpt
  global_connect
  check_placement -verbose
  check_supplies
  estimate_parasitics -global_routing
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
  report_round "stage"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

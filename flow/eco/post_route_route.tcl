# the incremental detailed route, antenna repair and extraction of the repair stage, on the
# edited database; a route that stops on a pin without access point or on a kept wire that the
# router cannot read fails, flow/stop_nets.py lists the nets that its log names in 5_3_destroy.txt,
# and make runs the stage again, from the same database, with their wires destroyed
set ::clock_tree_built 1
source flow/open.tcl
source flow/extract.tcl
source flow/eco_route.tcl

proc report_slack {label} {
  foreach corner {slow fast} {
    utl::report [format "%s, %s corner: setup slack %.3f ns, hold slack %.3f ns" $label $corner \
      [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
  }
  report_tns -max -digits 3
}

set destroy_list $::env(FLOW_BUILD)/results/5_3_destroy.txt
destroy_listed_wires $destroy_list

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_arguments [list -output_drc $reports/5_3_route_drc.rpt -verbose 1]
# the edited database, or the nets of an earlier try's stop, are routed first
set routes 0
if {$::env(POST_ROUTE_REPAIR) || [file exists $destroy_list]} {
  route_or_fail $route_arguments
  incr routes
}

# antennas on the detailed routes, with diodes, each round routed again
set rounds 0
while {[check_antennas] && $rounds < $::env(ANTENNA_ROUNDS)} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
  global_connect
  route_or_fail $route_arguments
  incr routes
  incr rounds
}

# with no route in this session the database keeps the detailed route stage's wires, and its count
if {$routes} {
  set violations [drt::detailed_route_num_drvs]
} else {
  set file [open $reports/5_2_route_summary.txt]
  if {![regexp {routing violations (\d+)} [read $file] -> violations]} {
    utl::error FLW 66 "$reports/5_2_route_summary.txt gives no count of routing violations"
  }
  close $file
}
set antennas [check_antennas -report_file $reports/5_3_antennas.rpt]
set routed [design_is_routed -verbose]
utl::report "$violations routing violations, $antennas antenna violations"
set summary [open $reports/5_3_route_summary.txt w]
puts $summary "routing violations $violations\nantenna violations $antennas\nall nets routed $routed"
close $summary

check_placement -verbose
# written ahead of extraction, which rewrites every wire into paths that the router misreads
write_db $::env(STAGE_OUTPUT)
extract 5_3
unset_case_analysis [get_ports {scan_mode scan_en}]
report_slack "repaired"
report_check_types -max_slew -max_capacitance -max_fanout -violators

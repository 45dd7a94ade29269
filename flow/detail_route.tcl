set ::clock_tree_built 1
source flow/open.tcl

if {![grt::have_routes]} {
  utl::error FLW 50 "$::env(STAGE_INPUT) has no global routes"
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_arguments [list -output_drc $reports/5_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
if {$::env(DETAIL_ROUTE_END_ITERATION) > 0} {
  lappend route_arguments -droute_end_iter $::env(DETAIL_ROUTE_END_ITERATION)
}
detailed_route {*}$route_arguments

# a route that is not clean is kept and goes on to fill, the final database and sign-off; the counts are
# reported here and beside the database
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/5_2_antennas.rpt]
set routed [design_is_routed -verbose]
utl::report "$violations routing violations, $antennas antenna violations"
set summary [open $reports/5_2_route_summary.txt w]
puts $summary "routing violations $violations\nantenna violations $antennas\nall nets routed $routed"
close $summary
if {$violations || $antennas || !$routed} {
  utl::warn FLW 51 "routing is not clean, see $reports/5_2_route_drc.rpt and $reports/5_2_antennas.rpt"
}

write_db $::env(STAGE_OUTPUT)

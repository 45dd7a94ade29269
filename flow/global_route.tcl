set ::clock_tree_built 1
source flow/open.tcl
source flow/global_route_setup.tcl

pin_access
global_route -allow_congestion -verbose {*}$grt_arguments -congestion_report_file $reports/5_1_congestion.rpt

estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_mode scan_en}]
set_max_fanout $::env(MAX_FANOUT) [current_design]
report_round "global route"

# repair on global-route parasitics, in rounds, each in a session of its own that reads the
# routes from the database and ends with a new global route of the whole block. In the session
# that made the routes, every move of the resizer reroutes the nets it changes, and the first
# round had not ended after two hours; on routes read from the database it took about 20 minutes,
# with new nets timed on estimates until the next route. Setup is repaired with a margin for what
# extraction of the detailed routes takes away again.
set results [file dirname $::env(STAGE_OUTPUT)]
set input $results/5_1_round0.odb
file delete -force {*}[glob -nocomplain $results/5_1_round* $results/5_1_antenna.odb]
report_stage
write_db $input

set threads [ord::thread_count]
for {set round 1} {$round <= $::env(GRT_REPAIR_ROUNDS)} {incr round} {
  set output $results/5_1_round$round.odb
  if {[catch {exec env STAGE_INPUT=$input STAGE_OUTPUT=$output GRT_ROUND=$round \
                openroad -exit -no_init -no_splash -threads $threads \
                -log $::env(FLOW_BUILD)/logs/5_1_round$round.log flow/global_route_round.tcl \
                >@ stdout 2>@ stderr} message]} {
    utl::error FLW 52 "repair round $round failed: $message"
  }
  set input $output
  if {[file exists $output.met]} {
    break
  }
}

# antenna repair on the last round's routes, in a session of its own, gives the stage's database;
# without it the last round's database is the stage's
if {$::env(GRT_ANTENNA_ITERATIONS) > 0} {
  set output $results/5_1_antenna.odb
  if {[catch {exec env STAGE_INPUT=$input STAGE_OUTPUT=$output \
                openroad -exit -no_init -no_splash -threads $threads \
                -log $::env(FLOW_BUILD)/logs/5_1_antenna.log flow/global_route_antenna.tcl \
                >@ stdout 2>@ stderr} message]} {
    utl::error FLW 54 "antenna repair failed: $message"
  }
  set input $output
}
file copy -force $input $::env(STAGE_OUTPUT)

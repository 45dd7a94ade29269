# ECO on the routed database: the nets that the repair stage's route left in a violation (its
# marker report, 5_3_route_drc.rpt) lose their wires and their guides, get new guides along their
# pins' spanning tree, turned to run least over the macros (flow/eco_guides.tcl), and are routed
# again with the reset nets (flow/eco_route.tcl); a route that ended with no violation passes
# through unchanged. A try that stops on a pin without access point fails, and make runs the stage
# again with the nets that its log names (flow/stop_nets.py, 5_4_destroy.txt)
set ::clock_tree_built 1
source flow/open.tcl
source flow/extract.tcl
source flow/eco_route.tcl
source flow/eco_guides.tcl

proc report_slack {label} {
  foreach corner {slow fast} {
    utl::report [format "%s, %s corner: setup slack %.3f ns, hold slack %.3f ns" $label $corner \
      [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
  }
  report_tns -max -digits 3
}

# the count of the route before, from its summary, and the nets that its markers name
set file [open $reports/5_3_route_summary.txt]
set text [read $file]
close $file
if {![regexp {routing violations (\d+)} $text -> before]} {
  utl::error FLW 71 "$reports/5_3_route_summary.txt gives no count of routing violations"
}
set names {}
if {$before > 0} {
  set file [open $reports/5_3_route_drc.rpt]
  foreach line [split [read $file] "\n"] {
    if {[string match "*srcs:*" $line]} {
      foreach token [regexp -all -inline {net:\S+} $line] {
        lappend names [string range $token 4 end]
      }
    }
  }
  close $file
  set names [lsort -unique $names]
  if {![llength $names]} {
    utl::error FLW 72 "$before routing violations, but $reports/5_3_route_drc.rpt names no net"
  }
}
utl::report "route before: $before violations, on [llength $names] nets: $names"

set violations $before
if {$before > 0} {
  set nets {}
  foreach name $names {
    set net [find_listed $block net $name]
    if {$net eq "NULL"} {
      utl::error FLW 73 "5_3_route_drc.rpt names net $name, which the block does not have"
    }
    if {[$net getSigType] in {POWER GROUND}} {
      utl::error FLW 74 "5_3_route_drc.rpt names supply net $name, which this stage does not route"
    }
    destroy_wire $net
    $net clearGuides
    lappend nets $net
  }
  add_pin_guides $block $nets
  destroy_listed_wires $::env(FLOW_BUILD)/results/5_4_destroy.txt
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  route_or_fail [list -output_drc $reports/5_4_route_drc.rpt -verbose 1]
  set violations [drt::detailed_route_num_drvs]
}
set antennas [check_antennas -report_file $reports/5_4_antennas.rpt]
set routed [design_is_routed -verbose]
utl::report "$violations routing violations, $antennas antenna violations"
set summary [open $reports/5_4_route_summary.txt w]
puts $summary "routing violations $violations\nantenna violations $antennas\nall nets routed $routed"
close $summary

check_placement -verbose
write_db $::env(STAGE_OUTPUT)
if {$before > 0} {
  extract 5_4
  unset_case_analysis [get_ports {scan_mode scan_en}]
  report_slack "after the ECO"
}

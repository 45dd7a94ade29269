# a detailed route run again on a stopped one: the nets named in the stopped route's markers and
# every net on a reset or set pin lose their wires, and the router runs again on the routed block,
# whose other wires it keeps; the database keeps the global route's guides, which the router
# uses for the nets without a wire
set ::clock_tree_built 1
source flow/open.tcl

set markers $::env(CONTINUE_MARKERS)
if {![file exists $markers]} {
  utl::error FLW 70 "no marker report of the stopped route at $markers"
}
set f [open $markers]
set text [read $f]
close $f
set names [dict create]
foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
  dict set names $name 1
}

set removed 0
set guided 0
set signal 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal
  if {[llength [$net getGuides]] > 0} {
    incr guided
  }
  set hit [dict exists $names [$net getName]]
  if {!$hit} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
        set hit 1
        break
      }
    }
  }
  if {$hit} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
}
utl::report "[dict size $names] marker nets; $signal signal nets, $guided with guides; wires removed from $removed nets"
if {$guided == 0} {
  utl::error FLW 71 "$::env(STAGE_INPUT) keeps no global-route guides"
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_arguments [list -output_drc $reports/5_2_route_drc.rpt -verbose 1]
if {$::env(DETAIL_ROUTE_END_ITERATION) > 0} {
  lappend route_arguments -droute_end_iter $::env(DETAIL_ROUTE_END_ITERATION)
}
detailed_route {*}$route_arguments

set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/5_2_antennas.rpt]
set routed [design_is_routed -verbose]
utl::report "$violations routing violations, $antennas antenna violations"
set summary [open $reports/5_2_route_summary.txt w]
puts $summary "routing violations $violations\nantenna violations $antennas\nall nets routed $routed"
close $summary
write_db $::env(STAGE_OUTPUT)

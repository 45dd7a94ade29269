# ECO on the routed database: the nets that the repair stage's route left in a violation (its
# marker report, 5_3_route_drc.rpt) lose their wires and their guides, get new guides along their
# pins' spanning tree, turned to run least over the macros (flow/eco_guides.tcl), and are routed
# again with the reset nets (flow/eco_route.tcl); drivers with an excessive slew on failing setup
# paths get a buffer beside them, routed with them. A route with no violation and no failing
# setup path through such a driver passes through unchanged. A try that stops on a pin without access point fails, and make runs the stage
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

# drivers on failing setup paths, on the extracted parasitics of the routed database, whose slew is
# over ECO_SETUP_SLEW ns get a buffer beside them that drives all their loads, and the new net takes
# the original net's guides (flow/eco_repeaters.tcl); 0 turns this off
set setup_nets {}
if {$::env(ECO_SETUP_SLEW) > 0} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_BUILD)/results/5_3_$corner.spef
  }
  source flow/eco_repeaters.tcl
  set ::eco_prefix eco_setup
  set ::eco_repeater_halo [expr {5 * [$block getDbUnitsPerMicron]}]
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 50 -slack_max 0]
  set drivers {}
  foreach path $paths {
    foreach pin [[$path path] pins] {
      if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq "" ||
          ![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[get_property $pin slew_max] > $::env(ECO_SETUP_SLEW)} {
        dict set drivers [$net getName] $iterm
      }
    }
  }
  utl::report "setup: [llength $paths] failing paths, up to 50 an endpoint, [dict size $drivers] drivers on them over $::env(ECO_SETUP_SLEW) ns of slew"
  set added {}
  dict for {name driver} $drivers {
    set net [$driver getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {![llength $loads]} {
      continue
    }
    set boxes [eco_guide_boxes $net]
    lassign [eco_centre $driver] x y
    set buffer [eco_insert $block sky130_fd_sc_hd__buf_16 $net $loads $x $y $boxes]
    destroy_wire $net
    lappend setup_nets $net [[$buffer findITerm X] getNet]
    dict set added [$buffer getName] 1
    utl::report "setup: [$buffer getName] beside [[$driver getInst] getName]/[[$driver getMTerm] getName], [llength $loads] loads"
  }
  if {[llength $setup_nets]} {
    # the buffers are legalised with every other cell locked
    set locked {}
    foreach inst [$block getInsts] {
      if {![dict exists $added [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1 -right 1
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    add_pin_guides $block $setup_nets
    global_connect
  }
}

set violations $before
if {$before > 0 || [llength $setup_nets]} {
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
  if {[llength $nets]} {
    add_pin_guides $block $nets
  }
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
if {$before > 0 || [llength $setup_nets]} {
  extract 5_4
  unset_case_analysis [get_ports {scan_mode scan_en}]
  report_slack "after the ECO"
}

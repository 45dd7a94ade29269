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

# edits on the extracted parasitics of the routed database (5_3_*.spef), each chosen before any
# is made:
# - drivers on failing setup paths (up to 50 an endpoint) whose slew is over ECO_SETUP_SLEW ns get
#   a buf_16 beside them that drives all their loads (0 turns this off);
# - a net on such a path whose load pin there is over ECO_SETUP_SLEW ns of slew and over its
#   driver's by more than ECO_WIRE_SLEW ns is slow in its wire, not its driver: with ECO_WIRE_FIX
#   = guides it loses its wire and its guides and is routed anew on strips along its pins'
#   spanning tree (the global route runs such nets mostly on met1 and met2, some along detours),
#   with repeaters it gets repeaters (flow/eco_repeaters.tcl: a buf_8 for each tile of
#   loads and repeaters between them and the driver, on the net's guide corridor);
# - the nets over the slew or capacitance limit get the same, by ECO_LIMIT_FIX (none, guides or
#   repeaters);
# - each gate pin over the antenna ratio on the detailed routes gets a diode_2 beside it
#   (ECO_ANTENNA_DIODES = 1).
# New cells take the original net's guides; only they are legalised, and the changed nets are
# routed anew on their guides extended to their pins
set setup_nets {}
set ::eco_inserted {}
set ::eco_prefix eco_setup
set ::eco_repeater_halo [expr {5 * [$block getDbUnitsPerMicron]}]
source flow/eco_repeaters.tcl
if {$::env(ECO_SETUP_SLEW) > 0 || $::env(ECO_LIMIT_FIX) ne "none"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_BUILD)/results/5_3_$corner.spef
  }
}
set drivers {}
set wire_nets {}
if {$::env(ECO_SETUP_SLEW) > 0} {
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 50 -slack_max 0]
  foreach path $paths {
    set previous ""
    foreach pin [[$path path] pins] {
      set last $previous
      set previous $pin
      if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {[$iterm isOutputSignal]} {
        if {$slew > $::env(ECO_SETUP_SLEW)} {
          dict set drivers [$net getName] $iterm
        }
      } elseif {$last ne "" && $slew > $::env(ECO_SETUP_SLEW) &&
                $slew - [get_property $last slew_max] > $::env(ECO_WIRE_SLEW)} {
        dict set wire_nets [$net getName] $net
      }
    }
  }
  utl::report "setup: [llength $paths] failing paths, up to 50 an endpoint; [dict size $drivers] drivers on them over $::env(ECO_SETUP_SLEW) ns of slew, [dict size $wire_nets] nets whose load pin there is over it and over its driver's by $::env(ECO_WIRE_SLEW) ns"
}
foreach fix [list $::env(ECO_WIRE_FIX) $::env(ECO_LIMIT_FIX)] {
  if {$fix ni {none guides repeaters}} {
    utl::error FLW 77 "ECO_WIRE_FIX and ECO_LIMIT_FIX take none, guides or repeaters, not $fix"
  }
}
set fixes [dict create none {} guides {} repeaters {}]
dict set fixes $::env(ECO_WIRE_FIX) $wire_nets
if {$::env(ECO_LIMIT_FIX) ne "none"} {
  set limit_pins [eco_violating_pins]
  set limit_nets {}
  foreach name $limit_pins {
    set iterm [eco_find_iterm $block $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set limit_nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  utl::report "limits: [llength $limit_pins] pins over the slew or capacitance limit, on [dict size $limit_nets] signal nets"
  dict set fixes $::env(ECO_LIMIT_FIX) [dict merge [dict get $fixes $::env(ECO_LIMIT_FIX)] $limit_nets]
}
set repeat_nets [dict get $fixes repeaters]
set guide_nets [dict get $fixes guides]
foreach name [dict keys $guide_nets] {
  set repeat_nets [dict remove $repeat_nets $name]
}
foreach name [concat [dict keys $repeat_nets] [dict keys $guide_nets]] {
  set drivers [dict remove $drivers $name]
}

# drivers: a buffer beside each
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
  utl::report "setup: [$buffer getName] beside [[$driver getInst] getName]/[[$driver getMTerm] getName], [llength $loads] loads"
}

# slow wires and nets over the limits: repeaters
if {[dict size $repeat_nets]} {
  set ::eco_prefix eco_repeater
  set first [llength $::eco_inserted]
  lassign [eco_repeat_nets $block sky130_fd_sc_hd__buf_8 $repeat_nets] buffered skipped
  set added [lrange $::eco_inserted $first end]
  utl::report "repeaters: [dict size $repeat_nets] nets, $buffered buffered with [llength $added] buf_8, $skipped left alone"
  dict for {name net} $repeat_nets {
    destroy_wire $net
    lappend setup_nets $net
  }
  foreach inst $added {
    lappend setup_nets [[$inst findITerm X] getNet]
  }
}

# nets routed anew on spanning-tree guides
dict for {name net} $guide_nets {
  destroy_wire $net
  $net clearGuides
  lappend setup_nets $net
}
if {[dict size $guide_nets]} {
  utl::report "guides: [dict size $guide_nets] nets lose their wires and guides, to be routed on spanning-tree strips"
}

# antennas: a diode beside each gate pin over the ratio
if {$::env(ECO_ANTENNA_DIODES)} {
  check_antennas -report_file $reports/5_4_antennas_before.rpt
  set file [open $reports/5_4_antennas_before.rpt]
  set pins {}
  set net_name ""
  set pin_name ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net_name]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} {
      continue
    }
    if {[string match "*VIOLATED*" $line]} {
      dict set pins $pin_name $net_name
    }
  }
  close $file
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set diode_nets {}
  set count 0
  dict for {pin_name net_name} $pins {
    set iterm [eco_find_iterm $block $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 76 "the antenna report names pin $pin_name, which the block does not have"
    }
    set net [$iterm getNet]
    set diode [odb::dbInst_create $block $master eco_diode_$count]
    incr count
    set location [[$iterm getInst] getLocation]
    $diode setLocation [lindex $location 0] [lindex $location 1]
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    lappend ::eco_inserted $diode
    dict set diode_nets [$net getName] $net
  }
  dict for {name net} $diode_nets {
    destroy_wire $net
    lappend setup_nets $net
  }
  utl::report "antennas: [dict size $pins] gate pins over the ratio, on [dict size $diode_nets] nets, each given a diode_2"
}

if {[llength $::eco_inserted]} {
  # the new cells are legalised with every other cell locked
  set added {}
  foreach inst $::eco_inserted {
    dict set added [$inst getName] 1
  }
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
  global_connect
}
if {[llength $setup_nets]} {
  set setup_nets [lsort -unique $setup_nets]
  add_pin_guides $block $setup_nets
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

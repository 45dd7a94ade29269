set ::clock_tree_built 1
source flow/open.tcl

if {![grt::have_routes]} {
  utl::error FLW 60 "$::env(STAGE_INPUT) has no global routes"
}

source flow/extract.tcl

proc report_slack {label} {
  foreach corner {slow fast} {
    utl::report [format "%s, %s corner: setup slack %.3f ns, hold slack %.3f ns" $label $corner \
      [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
  }
  report_tns -max -digits 3
}

# extraction rewrites every net's wire into paths that run on through vias, which the detailed
# router later misreads (flow/wire_check.py); the routed database is therefore extracted in a
# session of its own, whose database is not kept, and this one reads its parasitics
set threads [ord::thread_count]
if {[catch {exec openroad -exit -no_init -no_splash -threads $threads \
              -log $::env(FLOW_BUILD)/logs/5_3_extract_routed.log flow/extract_routed.tcl >@ stdout 2>@ stderr} message]} {
  utl::error FLW 62 "extraction of the routed database failed: $message"
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_BUILD)/results/5_3_routed_$corner.spef
}

# repair covers the shift paths too, so scan_mode and scan_en are released
unset_case_analysis [get_ports {scan_mode scan_en}]
set_max_fanout $::env(MAX_FANOUT) [current_design]
report_slack "routed"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# the resizer can only size and clone on detailed routes (it fails to buffer them, RSZ-0074 and
# RSZ-0075), and the incremental route after such edits stopped at unchanged pins (DRT-1231);
# with POST_ROUTE_REPAIR = 0 the routed database goes on unedited, with its timing repaired at
# global route, and this stage reports it
if {$::env(POST_ROUTE_REPAIR)} {
  # cells as placed, so that only new and resized cells move when legalised, and each net's pins
  proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      set names {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend names [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                            [$inst getLocation] [$inst getOrient]]
      }
      dict set pins [$net getName] [lsort $names]
    }
    return $pins
  }

  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set pins_before [net_pins $block]

  global_route -start_incremental
  repair_design
  # the long nets that repair_design leaves over the limits get repeaters (flow/eco_repeaters.tcl)
  if {$::env(POST_ROUTE_REPEATERS)} {
    source flow/eco_repeaters.tcl
    eco_repeaters $block sky130_fd_sc_hd__buf_8
  }
  # rebuffering fails on every routed net (RSZ-0075), and sizing and cloning alone reach the same
  # -1.16 ns (build folder exp/e3); leaving it out did not change the wire loss reported below,
  # which comes from the incremental global route that closes the edit
  repair_timing -setup -hold -hold_margin $::env(POST_ROUTE_HOLD_MARGIN) -repair_tns 100 -skip_pin_swap \
    -skip_buffering -skip_buffer_removal -verbose

  # and2_0 cells stay free too, so that legalisation gives each its padding (npc.2 against an
  # abutting o21ai_0); their nets are then routed anew with the others that moved
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
        [[$inst getMaster] getName] ne "sky130_fd_sc_hd__and2_0" &&
        [$inst getPlacementStatus] eq "PLACED"} {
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

  # wires of every net whose pins were added, removed, resized or moved are routed anew; pin swaps
  # are left out of the repair, since they change a net's pins without changing its cells
  set changed 0
  dict for {name pins} [net_pins $block] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  utl::report "$changed nets routed again"
  if {$::env(POST_ROUTE_GUIDES) eq "global"} {
    # with congestion allowed, the incremental route gives guides to the changed nets alone;
    # without it, the global router also rips up and reroutes nets that cross overflowed edges,
    # destroying their detailed wires (6,835 signal nets without a wire for 2,188 changed, build
    # folder flowU3); on the routed block's full grid it detours the changed nets, up to 15 times
    # the guides of a two-pin net (build folder flowV)
    global_route -end_incremental -allow_congestion -verbose -congestion_report_file $reports/5_3_congestion.rpt
  } elseif {$::env(POST_ROUTE_GUIDES) eq "pins"} {
    # the changed nets keep their guides, and each pin gets an L-shaped strip of guides on every
    # layer from its own gcell to the nearest point of them; a net without guides, new in the
    # repair, gets such strips along its pins' spanning tree (flow/eco_guides.tcl)
    source flow/eco_guides.tcl
    set changed_nets {}
    dict for {name pins} [net_pins $block] {
      if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        lappend changed_nets [$block findNet $name]
      }
    }
    add_pin_guides $block $changed_nets
  } else {
    utl::error FLW 67 "POST_ROUTE_GUIDES is $::env(POST_ROUTE_GUIDES), not global or pins"
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
      incr unrouted
    }
  }
  utl::report "$unrouted signal nets without a wire after the edit"
  global_connect
}

source flow/eco_route.tcl
destroy_broken_wires edited
# the route stage starts afresh from this database, with no list of nets from an earlier stop
file delete $::env(FLOW_BUILD)/results/5_3_destroy.txt
write_db $::env(STAGE_OUTPUT)

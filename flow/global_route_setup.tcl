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

# the stream nets from the stage-1 repeaters to stage 2 cross the core logic of the channel on
# met3; repair at global route would cut each into pieces of GRT_MAX_WIRE_LENGTH and put the
# buffers between them in that logic, each with its own pin access on met1 and met2. With
# GRT_STREAM_KEEP set they keep the one repeater that the resize stage gave them: every net driven
# by a buffer with a stage-2 flop among its loads and spanning more than 400 um is kept from repair
proc keep_stream_nets {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set kept 0
  foreach net [$block getNets] {
    set stage2 0
    set driver ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver [[$inst getMaster] getName]
      } elseif {[string match {u_stream.stage2*} [$inst getName]]} {
        set stage2 1
      }
    }
    if {!$stage2 || ![string match {sky130_fd_sc_hd__*buf_*} $driver]} {
      continue
    }
    set box [$net getTermBBox]
    if {[$box dx] < 400 * $units && [$box dy] < 400 * $units} {
      continue
    }
    $net setDoNotTouch 1
    incr kept
  }
  if {$kept < $::env(STREAM_WIDTH)} {
    utl::error FLW 56 "kept $kept stream nets from repair, fewer than the $::env(STREAM_WIDTH) stream nets"
  }
  utl::report "kept $kept stream nets from repair"
}

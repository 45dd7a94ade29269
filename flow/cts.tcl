source flow/open.tcl

estimate_parasitics -placement

# clock trees for clk, stream_clk and reg_clk, without non-default rules: under congestion the
# global router drops them a few nets per round, which took over an hour at this size
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none

# The builder gives each gated branch two leaves, whose sinks (one tracker entry's fields) spread
# over 300 um and reached 0.22 ns of clock slew at tt_025C_1v80. A leaf whose sinks span more than
# 200 um gets a clkbuf_8 for each 50 um square of sinks, placed at their pins. Leaves of two or
# three sinks count too: the macro tree put clk0 of ROB lanes 0 and 1, 1.5 mm apart, on one leaf,
# whose 0.415 pF of wire gave those pins 0.5 to 0.7 ns of slew at tt_025C_1v80.
set units [$block getDbUnitsPerMicron]
set leaf_span [expr {200 * $units}]
set leaf_square [expr {50 * $units}]
set leaf_buffers 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" ||
      ![string match sky130_fd_sc_hd__clkbuf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks {}
  set west Inf
  set south Inf
  set east -Inf
  set north -Inf
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend sinks [list $iterm $x $y]
    set west [expr {min($west, $x)}]
    set east [expr {max($east, $x)}]
    set south [expr {min($south, $y)}]
    set north [expr {max($north, $y)}]
  }
  if {[llength $sinks] < 2 || ($east - $west) + ($north - $south) < $leaf_span} {
    continue
  }
  set squares {}
  foreach sink $sinks {
    lassign $sink iterm x y
    dict lappend squares "[expr {int(($x - $west) / $leaf_square)}] [expr {int(($y - $south) / $leaf_square)}]" $sink
  }
  if {[dict size $squares] < 2} {
    continue
  }
  foreach members [dict values $squares] {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member iterm x y
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    incr leaf_buffers
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins $pins \
      -buffer_name clkleaf_$leaf_buffers -net_name clkleafnet_$leaf_buffers \
      -location [list [expr {$sum_x / [llength $members] / double($units)}] [expr {$sum_y / [llength $members] / double($units)}]]
  }
}
utl::report "$leaf_buffers leaf buffers for wide leaves"

# stream_clk's tree reaches stage 1 at the west edge through a level-2 net that spans the core
# logic of the channel, and stage 3 at the east edge through the empty east channel; routed, the
# west branch came later (extracted arrivals at the slow corner 5.16 ns on stage 1 against 4.40 ns
# on stage 3, port-register skew 0.532 ns, build folder flowT). Each leaf whose sinks are all
# stage-3 flops, the tree builder's dummy loads aside, gets a delay cell ahead of its driver
# (STREAM_CLOCK_DELAY_CELL, empty: none; not used by the flow, whose move of the stage-2 leaves
# below shortens the west branch)
if {$::env(STREAM_CLOCK_DELAY_CELL) ne ""} {
  set delayed 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
      continue
    }
    set sinks 0
    set stage3 1
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      set name [[$iterm getInst] getName]
      if {[string match {clkload*} $name]} {
        continue
      }
      incr sinks
      if {![string match {u_stream.data_out*} $name]} {
        set stage3 0
        break
      }
    }
    if {!$stage3 || $sinks == 0} {
      continue
    }
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    if {$input eq "NULL"} {
      utl::error FLW 57 "stage-3 clock leaf driver [$buffer getName] has no input A"
    }
    incr delayed
    lassign [$buffer getLocation] x y
    insert_buffer -buffer_cell $::env(STREAM_CLOCK_DELAY_CELL) \
      -load_pins [get_pins "[$buffer getName]/A"] \
      -buffer_name streamdelay_$delayed -net_name streamdelaynet_$delayed \
      -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
  }
  if {$delayed == 0} {
    utl::error FLW 58 "no stream_clk leaf drives stage-3 flops alone"
  }
  utl::report "$delayed stage-3 stream_clk leaves delayed by $::env(STREAM_CLOCK_DELAY_CELL)"
}

# stage 2 stands between the west and east branches of stream_clk's tree, and the tree builder
# serves part of it from each; on global-route parasitics the stage-2 flops on the west branch
# arrive 0.2 to 0.3 ns after those on the east branch (build folder flowW), and once routed the
# scan-data paths between them missed hold (flowT). With STREAM_STAGE2_EAST set, each leaf driver
# of stage-2 flops under the west branch takes its clock from the input net of the nearest leaf
# driver of stage-2 flops under the east branch, and the clock buffers left without a load are removed
proc clock_driver {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return ""
      }
      return [$driver getInst]
    }
  }
  return ""
}
if {$::env(STREAM_STAGE2_EAST)} {
  set port_net [[$block findBTerm stream_clk] getNet]
  set root_loads [$port_net getITerms]
  if {[llength $root_loads] != 1} {
    utl::error FLW 59 "stream_clk drives [llength $root_loads] pins, not one root buffer"
  }
  set root [[lindex $root_loads 0] getInst]
  set root_x [lindex [$root getLocation] 0]
  set west {}
  set east {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
      continue
    }
    set stage2 0
    foreach iterm [$net getITerms] {
      if {[string match {u_stream.stage2*} [[$iterm getInst] getName]]} {
        set stage2 1
        break
      }
    }
    if {!$stage2} {
      continue
    }
    set leaf [$driver getInst]
    set branch $leaf
    while {[set up [clock_driver $branch]] ne "" && $up ne $root} {
      set branch $up
    }
    if {$up ne $root} {
      utl::error FLW 63 "stage-2 clock leaf [$leaf getName] does not lead to the root [$root getName]"
    }
    if {[lindex [$branch getLocation] 0] < $root_x} {
      lappend west $leaf
    } else {
      lappend east $leaf
    }
  }
  if {[llength $east] == 0} {
    utl::error FLW 64 "no stage-2 clock leaf under the east branch of stream_clk"
  }
  foreach leaf $west {
    lassign [$leaf getLocation] x y
    set best ""
    foreach other $east {
      lassign [$other getLocation] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    set input [$leaf findITerm A]
    set old_net [$input getNet]
    set new_net [[$best findITerm A] getNet]
    $input disconnect
    $input connect $new_net
    # clock buffers whose output is left without a load, up the old branch
    set net $old_net
    while {[$net getITermCount] == 1 && [$net getBTermCount] == 0} {
      set buffer [[$net getFirstOutput] getInst]
      set up_net [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      set net $up_net
    }
  }
  utl::report "[llength $west] stage-2 stream_clk leaves moved from the west branch to the east one, [llength $east] there before"
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# scan_mode and scan_en are released, so that hold repair covers the shift paths too
unset_case_analysis [get_ports {scan_mode scan_en}]
set_max_fanout $::env(MAX_FANOUT) [current_design]

foreach corner {slow fast} {
  utl::report [format "%s corner: setup slack %.3f ns, hold slack %.3f ns" $corner \
    [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
report_tns -max -digits 3

repair_timing -setup -hold -hold_margin 0.12 -repair_tns 100 -verbose

detailed_placement
optimize_mirroring
global_connect

check_placement -verbose
check_supplies

# figures in functional mode
set_case_analysis 0 [get_ports {scan_mode scan_en}]
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
foreach corner {slow fast} {
  utl::report [format "%s corner: setup slack %.3f ns, hold slack %.3f ns" $corner \
    [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
report_tns -max -digits 3

write_db $::env(STAGE_OUTPUT)

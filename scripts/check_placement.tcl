read_db $::env(PLACED_DB)
if {[info exists ::env(PLACED_DB_EDIT)]} {
  source $::env(PLACED_DB_EDIT)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set faults {}
set checked 0

proc microns {value} {
  global units
  return [expr {$value / double($units)}]
}

proc expect {condition message} {
  global faults checked
  incr checked
  if {![uplevel 1 [list expr $condition]]} {
    lappend faults $message
  }
}

# settings of the flow
expect {$::env(MIN_ROUTING_LAYER) eq "met1"} "signals start on $::env(MIN_ROUTING_LAYER), not met1"
expect {$::env(MAX_ROUTING_LAYER) eq "met4"} "signals end on $::env(MAX_ROUTING_LAYER), not met4"
expect {$::env(MACRO_CHANNEL) >= 60} "macro channels of $::env(MACRO_CHANNEL) um, under 60"
expect {$::env(MACRO_EDGE_CHANNEL) >= 40} "macro channels of $::env(MACRO_EDGE_CHANNEL) um at the core edge, under 40"
set top_level [[$tech findLayer met4] getRoutingLevel]
foreach layer [list $::env(PIN_LAYER_NORTH_SOUTH) $::env(PIN_LAYER_EAST_WEST) $::env(MIN_CLK_ROUTING_LAYER)] {
  expect {[[$tech findLayer $layer] getRoutingLevel] <= $top_level} "$layer is above met4"
}
expect {[$block getMaxRoutingLayer] == $top_level} \
  "the database routes signals up to [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"

# fixed outline, and utilization at the floorplan: cells and macros over the core
set die [$block getDieArea]
set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
expect {$die_area <= 4090000} [format "the die is %.0f um2, over 4,090,000" $die_area]
set outline_kept 1
foreach value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] fixed $::env(DIE_AREA) {
  if {abs([microns $value] - $fixed) > 0.001} {
    set outline_kept 0
  }
}
expect {$outline_kept} "the die is not the fixed outline $::env(DIE_AREA)"
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN_DB)
set floorplan_block [[$floorplan getChip] getBlock]
set area 0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$floorplan_block getCoreArea]
set utilization [expr {100.0 * $area / ([microns [$core dx]] * [microns [$core dy]])}]
puts [format "utilization at the floorplan %.1f%%" $utilization]

# outline
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_width [microns [$core dx]]
set core_middle [expr {($core_left + $core_right) / 2}]
set aspect [expr {double([$core dx]) / [$core dy]}]
expect {abs($aspect - 1.6) < 0.01} [format "core aspect %.3f" $aspect]

# macros: orientation, channels and clear halos
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  if {$master eq "sky130_sram_1kbyte_1rw1r_8x1024_8"} {
    expect {[regexp {rob} $name] && [$inst getOrient] eq "R0"} "$name is [$inst getOrient], ROB lanes are R0"
  } elseif {$master eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
    expect {[regexp {replay} $name] && [$inst getOrient] eq "MX"} "$name is [$inst getOrient], replay halves are MX"
  } else {
    lappend faults "$name is an unexpected macro ($master)"
  }
}
expect {[llength $macros] == 7} "[llength $macros] macros, not 7"

set channel [expr {$::env(MACRO_CHANNEL) * $units}]
set upper_bottom Inf
set lower_top -Inf
foreach first $macros {
  set one [$first getBBox]
  if {[$one yMin] > [$core yMin] + [$core dy] / 2} {
    set upper_bottom [expr {min($upper_bottom, [$one yMin])}]
  } else {
    set lower_top [expr {max($lower_top, [$one yMax])}]
  }
  foreach second $macros {
    set two [$second getBBox]
    if {[$first getName] >= [$second getName] ||
        [$one yMax] <= [$two yMin] || [$two yMax] <= [$one yMin]} {
      continue
    }
    set gap [expr {max([$two xMin] - [$one xMax], [$one xMin] - [$two xMax])}]
    expect {$gap >= $channel - 1} "[$first getName] and [$second getName] are [microns $gap] um apart"
  }
}
set edge_channel [expr {$::env(MACRO_EDGE_CHANNEL) * $units}]
foreach macro $macros {
  set box [$macro getBBox]
  set gap [expr {min([$box xMin] - [$core xMin], [$core xMax] - [$box xMax], [$box yMin] - [$core yMin], [$core yMax] - [$box yMax])}]
  expect {$gap >= $edge_channel - 1} "[$macro getName] is [microns $gap] um from the core edge"
}
set stream_channel [microns [expr {$upper_bottom - $lower_top}]]
expect {$stream_channel >= $::env(STREAM_CHANNEL_MIN)} \
  [format "the stream channel is %.1f um high, under %s" $stream_channel $::env(STREAM_CHANNEL_MIN)]

set halo [expr {$::env(MACRO_HALO) * $units}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
    }
  }
}
expect {$intruders == 0} "$intruders cells within the halo of a macro"

# stream stages: stage 1 beside the west pins, stage 3 beside the east pins, stage 2 at the west
# end of the east channel, all within the channel's height; legalisation after resizing may move a
# flop by up to 20 um
set legalisation [expr {20 * $units}]
set stage_width [expr {$::env(STREAM_STAGE_WIDTH) * $units}]
set channel_west [expr {[[[$block findInst {u_rob.g_lane\[1\].u_rob.u_macro}] getBBox] xMin] - $halo}]
set stage_spans [list stage1 [$core xMin] [expr {[$core xMin] + $stage_width}] \
                      stage2 $channel_west [expr {$channel_west + $stage_width}] \
                      data_out [expr {[$core xMax] - $stage_width}] [$core xMax]]
foreach {stage west east} $stage_spans {
  set inside 0
  set outside 0
  foreach inst [$block getInsts] {
    if {![string match "u_stream.$stage*\$_DFF_P_" [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] >= $west - $legalisation && [$box xMax] <= $east + $legalisation &&
        [$box yMin] >= $lower_top + $halo - $legalisation && [$box yMax] <= $upper_bottom - $halo + $legalisation} {
      incr inside
    } else {
      incr outside
    }
  }
  expect {$inside == $::env(STREAM_WIDTH) && $outside == 0} \
    "stream stage $stage has $inside flops in its place and $outside outside it"
}

# pins: sides, spans and layers
set die [$block getDieArea]
set edges {}
foreach bterm [$block getBTerms] {
  set bpin [lindex [$bterm getBPins] 0]
  set box [$bpin getBBox]
  set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
  set name [$bterm getName]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } else {
    set edge none
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    expect {$layer eq "met5"} "supply pin $name is on $layer"
    continue
  }
  expect {[[$tech findLayer $layer] getRoutingLevel] <= $top_level} "$name is on $layer"
  dict lappend edges $edge [list $name $x $y]

  if {[regexp {^ctl} $name]} {
    expect {$edge eq "north" && $x < $core_middle} "$name is not on the west half of the north edge"
  } elseif {[regexp {^dma} $name]} {
    expect {$edge eq "north" && $x > $core_middle} "$name is not on the east half of the north edge"
  } elseif {[regexp {^(mem_|clk$|rst_n$)} $name]} {
    expect {$edge eq "south" && abs($x - $core_middle) < $core_width / 4} "$name is not in the middle of the south edge"
  } elseif {[regexp {^reg_} $name]} {
    expect {$edge eq "south" && $x > $core_middle + $core_width / 4} "$name is not on the east of the south edge"
  } elseif {[regexp {^scan_} $name]} {
    expect {$edge eq "south" && $x < $core_middle - $core_width / 4} "$name is not on the west of the south edge"
  } elseif {[regexp {^stream_(in|clk)} $name]} {
    expect {$edge eq "west" && $y > [microns $lower_top] && $y < [microns $upper_bottom]} \
      "$name is not on the west edge within the stream channel"
  } elseif {[regexp {^stream_out} $name]} {
    expect {$edge eq "east" && $y > [microns $lower_top] && $y < [microns $upper_bottom]} \
      "$name is not on the east edge within the stream channel"
  } else {
    lappend faults "$name has no side"
  }
}

# the three copies of an upstream signal lie side by side
set north [lmap pin [lsort -real -index 1 [dict get $edges north]] {lindex $pin 0}]
foreach name $north {
  if {[regexp {^(ctl|dma)0_(.*)$} $name -> master signal]} {
    set index [lsearch -exact $north $name]
    expect {[lrange $north $index $index+2] eq [list ${master}0_$signal ${master}1_$signal ${master}2_$signal]} \
      "the copies of ${master}_$signal are not side by side"
  }
}

# scan: every flop a scan flop, eight chains, one clock domain each
proc clock_port {net} {
  set bterms [$net getBTerms]
  if {[llength $bterms]} {
    return [[lindex $bterms 0] getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[regexp {__s?dlclkp_} $cell]} {
        return [clock_port [[$inst findITerm CLK] getNet]]
      } elseif {[regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf\w*)_} $cell]} {
        return [clock_port [[$inst findITerm A] getNet]]
      }
    }
  }
  return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[regexp {__s(e?)df} $cell]} {
    dict set scan_flops $inst 0
  } elseif {[regexp {__(e?)df[a-z]+_} $cell]} {
    lappend faults "[$inst getName] ($cell) is not a scan flop"
  }
}

# what a net reaches through buffers: scan inputs, other input pins and ports
proc reach {net} {
  set scan {}
  set other {}
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend scan $inst
    } elseif {[regexp {__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} [[$inst getMaster] getName]]} {
      lassign [reach [[$inst findITerm X] getNet]] more_scan more_other more_ports
      lappend scan {*}$more_scan
      lappend other {*}$more_other
      lappend ports {*}$more_ports
    } else {
      lappend other $pin
    }
  }
  return [list $scan $other $ports]
}

set domains {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 stream_clk 7 reg_clk}
dict for {chain domain} $domains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while {1} {
    lassign [reach $net] next loads ports
    if {[llength $next] != 1} {
      break
    }
    set inst [lindex $next 0]
    if {![dict exists $scan_flops $inst] || [dict get $scan_flops $inst]} {
      lappend faults "chain $chain reaches [$inst getName] a second time or off the scan flops"
      break
    }
    dict set scan_flops $inst 1
    set port [clock_port [[$inst findITerm CLK] getNet]]
    expect {$port eq $domain} "chain $chain ($domain) holds [$inst getName], clocked from $port"
    incr length
    set last $inst
    set net [[$inst findITerm Q] getNet]
  }
  expect {"scan_out\[$chain\]" in $ports && [llength $next] == 0} "chain $chain does not end at scan_out\[$chain\]"
  expect {$length > 0} "chain $chain is empty"

  # a synchronizer's first stage feeds nothing but the D pin of its second stage
  if {$last ne ""} {
    expect {$loads ne "D"} "chain $chain ends on [$last getName], which feeds a single D pin"
  }
  puts "scan chain $chain: $domain, $length flops"
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
expect {$unchained == 0} "$unchained scan flops are on no chain"

puts "check_placement: $checked checks on $::env(PLACED_DB)"
if {[llength $faults]} {
  foreach fault [lrange $faults 0 49] {
    puts "  $fault"
  }
  puts "check_placement: FAIL, [llength $faults] faults"
  exit 1
}
puts "check_placement: PASS"

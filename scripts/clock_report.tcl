# one corner a session (CLOCK_CORNER): with both loaded, a clock's latency mixes them
set ::clock_tree_built 1
set corner $::env(CLOCK_CORNER)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(STAGE_INPUT)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
source flow/checks.tcl
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]

# extracted parasitics where the final stage wrote them, else the routes' or the placement's estimate
set stem [file rootname $::env(STAGE_INPUT)]
if {[file exists ${stem}_$corner.spef]} {
  read_spef ${stem}_$corner.spef
  set parasitics "extracted"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global-route"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
# the tree builder marks the nets it builds as clock nets; without them the propagated figures
# would be those of the bare net
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {[$net getSigType] ne "CLOCK"} {
      utl::error FLW 60 "[get_name $clock] has no clock tree in $::env(STAGE_INPUT)"
    }
  }
}

# clock pins of the registers on each edge
set rising {}
set falling {}
foreach clock [all_clocks] {
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    dict set rising [get_full_name $pin] 1
  }
  foreach pin [all_registers -fall_clock $clock -clock_pins] {
    dict set falling [get_full_name $pin] 1
  }
}

# registers that capture data from an input or launch data to an output, by clock; bounds set
# with set_max_delay (resets, crossings) are no port budgets
set port_registers {}
foreach delay {max min} {
  set captures [find_timing_paths -from [all_inputs -no_clocks] -path_delay $delay \
    -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $captures {
    if {![$end is_check] || [$end is_path_delay]} {
      continue
    }
    set pin [get_full_name [get_property $end endpoint_clock_pin]]
    dict set port_registers [get_name [get_property $end endpoint_clock]] $pin 1
  }

  set launches [find_timing_paths -to [all_outputs] -path_delay $delay \
    -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
  foreach end $launches {
    if {![$end is_output_delay] || [$end is_path_delay]} {
      continue
    }
    set clock [get_property $end startpoint_clock]
    if {$clock eq "NULL"} {
      continue
    }
    foreach pin [[$end path] pins] {
      set name [get_full_name $pin]
      if {[dict exists $rising $name] || [dict exists $falling $name]} {
        dict set port_registers [get_name $clock] $name 1
        break
      }
    }
  }
}

# early and late arrival of the active edge at a clock pin, less the edge's own time
proc latency {pin clock corner} {
  global rising
  if {[dict exists $rising $pin]} {
    set mark "^"
    set transition r
    set edge 0.0
  } else {
    set mark "v"
    set transition f
    set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 1]]
  }
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 4 [get_pins $pin]
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    set pattern {^\((\S+) (\S)\) r (\S+):(\S+) f (\S+):(\S+)$}
    if {![regexp $pattern [string trim $line] -> name source r_early r_late f_early f_late]} {
      continue
    }
    if {$name ne $clock || $source ne $mark} {
      continue
    }
    set early [set ${transition}_early]
    set late [set ${transition}_late]
    if {[string is double -strict $early] && [string is double -strict $late]} {
      return [list [expr {$early - $edge}] [expr {$late - $edge}]]
    }
  }
  utl::error FLW 61 "no arrival of $clock $mark at $pin in the $corner corner:\n$text"
}

# insertion delay midway between early and late arrival; skew and the largest offset from the mean
set rows {}
foreach corner [list $corner] {
  foreach clock $clocks {
    if {![dict exists $port_registers $clock]} {
      utl::error FLW 62 "no register on a port path of $clock"
    }
    set latencies {}
    foreach pin [dict keys [dict get $port_registers $clock]] {
      lassign [latency $pin $clock $corner] early late
      lappend latencies [expr {($early + $late) / 2}]
    }
    set least [tcl::mathfunc::min {*}$latencies]
    set most [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set offset [expr {max($most - $mean, $mean - $least)}]
    lappend rows [format "%-11s %-6s %9d %8.3f %8.3f %8.3f %8.3f %8.3f" $clock $corner \
      [llength $latencies] $least $mean $most [expr {$most - $least}] $offset]
  }
}

utl::report "clock insertion delay at the port registers in ns, $::env(STAGE_INPUT), $parasitics parasitics"
utl::report [format "%-11s %-6s %9s %8s %8s %8s %8s %8s" clock corner registers min mean max skew offset]
foreach row $rows {
  utl::report $row
}

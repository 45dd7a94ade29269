proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# every warning while the SDC is read is taken as a constraint that matches nothing
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set output [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $output]
  if {[llength $warnings]} {
    utl::error FLW 1 "$sdc does not read cleanly:\n[join $warnings \n]"
  }
}

# input delays are not asked for here: the resets are bounded by set_max_delay alone
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints \
    -loops -generated_clocks
  set output [string trim [utl::teeStringEnd]]
  if {$output ne ""} {
    utl::error FLW 2 "check_setup is not clean"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} {
        continue
      }
      set one [$first getBBox]
      set two [$second getBBox]
      if {[$one xMin] < [$two xMax] && [$two xMin] < [$one xMax] &&
          [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {![llength $macros]} {
    lappend faults "no macro found"
  }
  if {[llength $faults]} {
    utl::error FLW 3 "illegal macros:\n[join $faults \n]"
  }
}

proc check_supplies {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults]} {
    utl::error FLW 4 "[llength $faults] supply pins are not connected, first [lindex $faults 0]"
  }
}

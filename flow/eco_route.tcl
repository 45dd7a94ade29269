# wire checks and retries around the detailed routes of the repair stage

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    return 1
  }
  return 0
}

# the router reads the kept wires back and stops (DRT-1010) on a path with a non-orthogonal step,
# or on a path that it misreads as one (flow/wire_check.py); such wires are found in a DEF of the
# edited block and routed anew
proc destroy_broken_wires {label} {
  set block [ord::get_db_block]
  set def $::env(FLOW_BUILD)/results/5_3_$label.def
  write_def $def
  set count [exec python3 flow/wire_check.py $def $def.nets]
  set file [open $def.nets]
  set destroyed 0
  foreach name [split [string trim [read $file]] "\n"] {
    # the DEF gives names as the database holds them, with escaped brackets in hierarchical
    # names; a name written unescaped is tried too
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 61 "wire_check.py names net $name, which the block does not have"
    }
    incr destroyed [destroy_wire $net]
  }
  close $file
  file delete $def
  utl::report "$label: $count nets with a non-orthogonal wire step, $destroyed wires destroyed"
}

# a route that stops on a net's kept wire (DRT-1010) or on a pin without access point (DRT-1231)
# gets that net's wire destroyed and runs again, at most four times
proc route_with_retries {arguments} {
  set block [ord::get_db_block]
  for {set try 1} {1} {incr try} {
    if {![catch {detailed_route {*}$arguments} message]} {
      return
    }
    utl::report "detailed route, try $try: $message"
    if {$try >= 4 || ![regexp {DRT-(1010|1231)} $message]} {
      error $message
    }
    set destroyed 0
    foreach word [regexp -all -inline {[^\s(),']+} $message] {
      set net [$block findNet $word]
      if {$net eq "NULL" && [string first / $word] > 0} {
        set iterm [$block findITerm $word]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        }
      }
      if {$net ne "NULL" && $net ne ""} {
        incr destroyed [destroy_wire $net]
      }
    }
    destroy_broken_wires retry$try
    utl::report "detailed route, try $try: $destroyed wires of named nets destroyed"
  }
}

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

# names in a file, one a line, get their nets' wires destroyed: "net NAME" names a net, and
# "pin INSTANCE/PIN" the net on an instance's pin, as the router's log gives them; a name is tried
# as written and with its escapes removed
proc find_listed {block kind name} {
  foreach candidate [list $name [string map {\\ {}} $name]] {
    if {$kind eq "net"} {
      set net [$block findNet $candidate]
      if {$net ne "NULL"} {
        return $net
      }
    } else {
      set iterm [$block findITerm $candidate]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        return [$iterm getNet]
      }
    }
  }
  return NULL
}

proc destroy_listed_wires {file_name} {
  if {![file exists $file_name]} {
    return
  }
  set block [ord::get_db_block]
  set file [open $file_name]
  set destroyed 0
  set nets {}
  foreach line [split [string trim [read $file]] "\n"] {
    if {![regexp {^(net|pin) (\S+)$} $line -> kind name]} {
      utl::error FLW 65 "$file_name has an unreadable line: $line"
    }
    set net [find_listed $block $kind $name]
    if {$net eq "NULL"} {
      utl::error FLW 64 "$file_name names $kind $name, which the block does not have"
    }
    lappend nets [$net getName]
    incr destroyed [destroy_wire $net]
  }
  close $file
  utl::report "$destroyed wires destroyed of [llength [lsort -unique $nets]] nets listed in $file_name"
}

# a detailed route run again on the routed block, even with no edit at all, stopped with DRT-1231
# at the RESET_B pins of three flops (build folder exp/e2: one net's wire destroyed, nothing else),
# and routed with all 311 reset nets' wires destroyed it ran iteration 0 to its end with no stop;
# so every net on a reset pin is routed anew ahead of each incremental route
proc destroy_reset_wires {} {
  set block [ord::get_db_block]
  set nets 0
  set destroyed 0
  foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
        incr nets
        incr destroyed [destroy_wire $net]
        break
      }
    }
  }
  utl::report "$destroyed wires destroyed of $nets nets on reset and set pins"
}

# a route that stops on DRT-1010 (a kept wire that it cannot read) or DRT-1231 (a pin without
# access point) fails the session, since a second route in the same session starts from the first
# one's markers; once the session has ended and its log is complete, flow/stop_nets.py lists the
# nets that the log names for the next try
proc route_or_fail {arguments} {
  # with POST_ROUTE_RESET_WIRES = 0, only the reset nets that a stopped try names are routed anew
  if {$::env(POST_ROUTE_RESET_WIRES)} {
    destroy_reset_wires
  }
  if {![catch {detailed_route {*}$arguments} message]} {
    return
  }
  if {![regexp {DRT-(1010|1231)} $message]} {
    error $message
  }
  utl::error FLW 63 "detailed route stopped on $message; the stage's next try routes the nets\
    that its log names anew"
}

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

# nets named in a file, one a line, get their wires destroyed
proc destroy_listed_wires {file_name} {
  if {![file exists $file_name]} {
    return
  }
  set block [ord::get_db_block]
  set file [open $file_name]
  set destroyed 0
  foreach name [split [string trim [read $file]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 64 "$file_name names net $name, which the block does not have"
    }
    incr destroyed [destroy_wire $net]
  }
  close $file
  utl::report "$destroyed wires destroyed of the nets in $file_name"
}

# nets on which a detailed route stopped, from the lines of its log: a pin without access point
# (DRT-1231) gives its net, and an unreadable wire (DRT-1010) names its net
proc stop_nets {log} {
  set block [ord::get_db_block]
  set file [open $log]
  set text [read $file]
  close $file
  set names {}
  foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend names [[$iterm getNet] getName]
    }
  }
  foreach {line net} [regexp -all -inline -line {DRT-1010\] .* on net (\S+)$} $text] {
    if {[$block findNet $net] ne "NULL"} {
      lappend names $net
    }
  }
  return [lsort -unique $names]
}

# a route that stops on DRT-1010 or DRT-1231 adds the nets its log names to the list and fails,
# since a second route in the same session starts from the first one's markers
proc route_or_list {arguments log list_file} {
  if {![catch {detailed_route {*}$arguments} message]} {
    return
  }
  if {![regexp {DRT-(1010|1231)} $message]} {
    error $message
  }
  set names [stop_nets $log]
  set old {}
  if {[file exists $list_file]} {
    set file [open $list_file]
    set old [split [string trim [read $file]] "\n"]
    close $file
  }
  set all [lsort -unique [concat $old $names]]
  set file [open $list_file w]
  puts $file [join $all "\n"]
  close $file
  utl::error FLW 63 "detailed route stopped on $message: [llength $names] nets from the log,\
    [llength $all] in $list_file; a rerun of the stage routes them anew"
}

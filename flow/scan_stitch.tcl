source flow/open.tcl

set core_chains {}
for {set chain 0} {$chain < $::env(SCAN_CORE_CHAINS)} {incr chain} {
  lappend core_chains $chain
}
set chains_per_clock [dict create clk $core_chains stream_clk $::env(SCAN_STREAM_CHAIN) \
  reg_clk $::env(SCAN_REGISTER_CHAIN)]

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  global port_of_net
  if {[info exists port_of_net($net)]} {
    return $port_of_net($net)
  }
  set port ""
  set bterms [$net getBTerms]
  if {[llength $bterms]} {
    set port [[lindex $bterms 0] getName]
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[regexp {__(s?dlclkp)_} $cell]} {
        set input [$inst findITerm CLK]
      } elseif {[regexp {__(clkbuf|buf|clkinv|inv)_} $cell]} {
        set input [$inst findITerm A]
      } else {
        break
      }
      if {[$input getNet] ne "NULL"} {
        set port [clock_port [$input getNet]]
      }
    }
  }
  set port_of_net($net) $port
  return $port
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by domain
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {__s(e?)df} [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $chains_per_clock $port]} {
    utl::error FLW 40 "[$inst getName] is clocked from '$port', which has no chain"
  }
  dict set domain_of $inst $port
  lappend flops $inst
}

# functional loads of a net, through any buffers that placement put on it
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SCD SCE}} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} {
      lappend found {*}[loads [[$inst findITerm X] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# a flop whose Q feeds only the D of another flop of its domain is stitched right before it, and that
# flop's SCD joins its own D: each synchronizer's first stage then stays ahead of its second and
# feeds nothing else. Pairs more than 200 um apart are stitched by location instead: the stream
# stages stand 1 to 1.5 mm apart, and each run of three would return across the die.
set pair_reach [expr {200 * [$block getDbUnitsPerMicron]}]
set next {}
set previous {}
foreach inst $flops {
  set q [[$inst findITerm Q] getNet]
  if {$q eq "NULL" || [llength [$q getBTerms]]} {
    continue
  }
  set sinks [loads $q]
  if {[llength $sinks] != 1} {
    continue
  }
  set sink [lindex $sinks 0]
  set follower [$sink getInst]
  lassign [center $inst] x y
  lassign [center $follower] follower_x follower_y
  if {abs($x - $follower_x) + abs($y - $follower_y) > $pair_reach} {
    continue
  }
  if {[[$sink getMTerm] getName] eq "D" && [dict exists $domain_of $follower] &&
      [dict get $domain_of $follower] eq [dict get $domain_of $inst] && ![dict exists $previous $follower]} {
    dict set next $inst $follower
    dict set previous $follower $inst
  }
}

# segments, each a run of such pairs, with any ring opened where it was found
set segments {}
set done {}
foreach start $flops {
  if {[dict exists $done $start]} {
    continue
  }
  set head $start
  while {[dict exists $previous $head] && [dict get $previous $head] ne $start} {
    set head [dict get $previous $head]
  }
  if {[dict exists $previous $head]} {
    dict unset next [dict get $previous $head]
    dict unset previous $head
  }
  set segment [list $head]
  dict set done $head 1
  while {[dict exists $next [lindex $segment end]]} {
    set member [dict get $next [lindex $segment end]]
    lappend segment $member
    dict set done $member 1
  }
  dict lappend segments [dict get $domain_of $head] $segment
}

# chains of a domain take vertical strips of equal length, each run upward in serpentine rows
set row_pitch 50000
set report [open $reports/scan_chains.txt w]
dict for {port chains} $chains_per_clock {
  if {![dict exists $segments $port]} {
    utl::error FLW 41 "no scan flop is clocked from $port"
  }
  set by_x [lsort -integer -index 1 [lmap segment [dict get $segments $port] {
    list $segment [lindex [center [lindex $segment 0]] 0]
  }]]
  set total [tcl::mathop::+ {*}[lmap entry $by_x {llength [lindex $entry 0]}]]
  set share [expr {double($total) / [llength $chains]}]
  set strips [lrepeat [llength $chains] {}]
  set count 0
  foreach entry $by_x {
    set strip [expr {min(int($count / $share), [llength $chains] - 1)}]
    lset strips $strip [concat [lindex $strips $strip] [list [lindex $entry 0]]]
    incr count [llength [lindex $entry 0]]
  }

  foreach chain $chains strip $strips {
    set keyed {}
    foreach segment $strip {
      lassign [center [lindex $segment 0]] x y
      set row [expr {$y / $row_pitch}]
      lappend keyed [list $segment $row [expr {$row % 2 ? -$x : $x}]]
    }
    set sorted [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]

    # the chain ends on a flop with an asynchronous reset where the domain has one, so that
    # its scan output is known from reset in functional mode, and otherwise on a flop that drives
    # a port, so that it never ends on the first of two flops in a row
    foreach rule {reset port} {
      set found 0
      for {set index [expr {[llength $sorted] - 1}]} {$index >= 0} {incr index -1} {
        set tail [lindex $sorted $index end]
        if {$rule eq "reset"} {
          set fits [expr {[$tail findITerm RESET_B] ne "NULL" || [$tail findITerm SET_B] ne "NULL"}]
        } else {
          set q [[$tail findITerm Q] getNet]
          set fits [expr {$q ne "NULL" && [llength [$q getBTerms]] > 0}]
        }
        if {$fits} {
          set sorted [concat [lreplace $sorted $index $index] [list [lindex $sorted $index]]]
          set found 1
          break
        }
      }
      if {$found} {
        break
      }
    }
    set order [concat {*}$sorted]

    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set last ""
    foreach inst $order {
      if {[dict exists $previous $inst] && [dict get $previous $inst] eq $last} {
        set net [[$inst findITerm D] getNet]
      }
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $net
      set net [[$inst findITerm Q] getNet]
      set last $inst
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net

    # the tie cell that held the output low goes once nothing else uses it
    set loads [llength [$old getBTerms]]
    foreach iterm [$old getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {!$loads} {
      set drivers [lmap iterm [$old getITerms] {$iterm getInst}]
      odb::dbNet_destroy $old
      foreach driver $drivers {
        set used 0
        foreach iterm [$driver getITerms] {
          incr used [expr {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"}]
        }
        if {!$used} {
          odb::dbInst_destroy $driver
        }
      }
    }

    utl::report "scan chain $chain: $port, [llength $order] flops"
    puts $report "chain $chain $port [llength $order]"
    foreach inst $order {
      puts $report "  [$inst getName]"
    }
  }
}
close $report

# buffers that only carried the temporary scan inputs now drive nothing
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net ne "NULL" && ![llength [$net getBTerms]] &&
        ![llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
}
utl::report "$removed buffers without loads removed"

check_constraints
write_db $::env(STAGE_OUTPUT)

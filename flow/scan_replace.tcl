source flow/open.tcl

set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 30 "no net scan_en"
}

# the scan twin of each flop, at its drive strength or the nearest one the library has
proc scan_master {name} {
  if {![regexp {^sky130_fd_sc_hd__(e?)(df[a-z]+)_(\d+)$} $name -> enable kind drive]} {
    return ""
  }
  set family [expr {$enable eq "e" ? "sky130_fd_sc_hd__se$kind" : "sky130_fd_sc_hd__s$kind"}]
  set db [ord::get_db]
  foreach strength [list $drive 1 2 4] {
    set master [$db findMaster ${family}_$strength]
    if {$master ne "NULL"} {
      return $master
    }
  }
  utl::error FLW 31 "$name has no scan twin"
}

set replaced 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match sky130_fd_sc_hd__sdf* $name] || [string match sky130_fd_sc_hd__sedf* $name]} {
    incr kept
    continue
  }
  set twin [scan_master $name]
  if {$twin eq ""} {
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }

  # SCD follows D until the chains are stitched after placement
  [$scan findITerm SCD] connect [dict get $connections D]
  [$scan findITerm SCE] connect $scan_enable
  incr replaced
}
global_connect

utl::report "$replaced flops replaced by scan flops, $kept already scan flops"

# the scan enable and the resets reach every flop; buffered now, so that the repairs during
# timing-driven placement do not estimate nets of ten thousand pins after every resize.
# repair_design leaves nets under case analysis alone, so the scan ports are released here.
unset_case_analysis [get_ports {scan_mode scan_en}]
set_max_fanout $::env(MAX_FANOUT) [current_design]
repair_design -pre_placement
global_connect

check_supplies

write_db $::env(STAGE_OUTPUT)

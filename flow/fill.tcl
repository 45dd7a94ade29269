set ::clock_tree_built 1
source flow/open.tcl

# decap cells where they fit, fill cells in the narrower gaps
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# an and2_0 beside a decap breaks npc.2, since their nitride poly cuts abut at different heights:
# such decaps give way to fill cells of the same width
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set decaps {}
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__decap_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict set decaps "[$box yMin] [$box xMin]" $inst
    dict set decaps "[$box yMin] [$box xMax]" $inst
  }
}
set swapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__and2_0"} {
    continue
  }
  set box [$inst getBBox]
  foreach edge [list [$box xMin] [$box xMax]] {
    set key "[$box yMin] $edge"
    if {[dict exists $decaps $key] && [[dict get $decaps $key] getName] ni $swapped} {
      lappend swapped [[dict get $decaps $key] getName]
    }
  }
}
set count 0
foreach name $swapped {
  set decap [$block findInst $name]
  set box [$decap getBBox]
  set orient [$decap getOrient]
  set x [$box xMin]
  set y [$box yMin]
  set sites [expr {[$box getDX] / $site_width}]
  odb::dbInst_destroy $decap
  foreach width {8 4 2 1} {
    while {$sites >= $width} {
      set fill [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__fill_$width] FILL_NPC_[incr count]]
      $fill setOrient $orient
      $fill setLocation $x $y
      $fill setPlacementStatus FIRM
      set x [expr {$x + $width * $site_width}]
      set sites [expr {$sites - $width}]
    }
  }
}
utl::report "[llength $swapped] decaps beside an and2_0 replaced by $count fill cells"
global_connect

check_placement -verbose
check_supplies
report_design_area

write_db $::env(STAGE_OUTPUT)

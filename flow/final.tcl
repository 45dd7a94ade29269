set ::clock_tree_built 1
source flow/open.tcl

global_connect
check_supplies

# database, layout and netlist go out ahead of extraction, which drops the router's patches
write_db $::env(STAGE_OUTPUT)
set final [file rootname $::env(STAGE_OUTPUT)]
write_def $final.def

# fill, decap and tap cells have no place in the netlist
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals && ![$master isBlock]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $final.v

# parasitics at maximum RC for the slow corner and minimum RC for the fast one
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
define_process_corner -ext_model_index 0 rules
foreach {corner extreme} {slow max fast min} {
  extract_parasitics -ext_model_file $rules.$extreme.calibre
  write_spef ${final}_$corner.spef
  read_spef -corner $corner ${final}_$corner.spef
}

foreach corner {slow fast} {
  utl::report [format "%s corner: setup slack %.3f ns, hold slack %.3f ns" $corner \
    [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
report_tns -max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

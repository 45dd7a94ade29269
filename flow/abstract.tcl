read_db $::env(STAGE_INPUT)

# met5 carries nothing but the supply straps, which are the block's pins there, so its obstruction
# is dropped and the top may route met5 between the straps
set views [file dirname $::env(STAGE_OUTPUT)]
set abstract $views/tou.lef
write_abstract_lef -bloat_occupied_layers $abstract
set file [open $abstract]
set text [read $file]
close $file
if {![regsub {(\n  OBS\n(?:    LAYER [^\n]*\n     RECT [^\n]*\n)*)    LAYER met5 ;\n     RECT [^\n]*\n} $text {\1} text]} {
  utl::error FLW 30 "$abstract has no met5 obstruction to drop"
}
set file [open $abstract w]
puts -nonewline $file $text
close $file

# fill, tap, decap and diode cells drive nothing, and only the physical netlist keeps them
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] in {OUTPUT INOUT}} {
        incr outputs
      }
    }
    if {!$outputs && ![$master isBlock]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/tou.v
write_verilog -include_pwr_gnd $views/tou_physical.v

# one corner a session: with both loaded, the fast view takes the slow clock-to-output times
set corner $::env(VIEW_CORNER)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(STAGE_INPUT)
source flow/checks.tcl

# write_timing_model counts an input's driving cell into every arc, so the views are written
# from a copy of the constraints without set_driving_cell
set constraints [open $::env(VIEW_SDC)]
set text [regsub -all -line {^set_driving_cell .*$} [read $constraints] {}]
close $constraints
set name [file rootname [file tail $::env(STAGE_OUTPUT)]]
set copy $::env(FLOW_BUILD)/reports/$name.sdc
set out [open $copy w]
puts -nonewline $out $text
close $out

set ::clock_tree_built 1
read_constraints $copy
read_spef [file rootname $::env(STAGE_INPUT)]_$corner.spef

write_timing_model -library_name $name -cell_name tou $::env(STAGE_OUTPUT)

define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}

read_db $::env(STAGE_INPUT)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

source $::env(DONT_USE_TCL)
set_dont_use $dont_use_cells

source flow/checks.tcl
read_constraints $::env(SDC_FILE)

set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports

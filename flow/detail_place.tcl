source flow/open.tcl

# a tie cell abutting some cells breaks the N-well spacing rule
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring

check_placement -verbose
check_macros
check_supplies
check_constraints

write_db $::env(STAGE_OUTPUT)

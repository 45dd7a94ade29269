set ::clock_tree_built 1
source flow/open.tcl

# decap cells where they fit, fill cells in the narrower gaps
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect

check_placement -verbose
check_supplies
report_design_area

write_db $::env(STAGE_OUTPUT)

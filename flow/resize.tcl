source flow/open.tcl

estimate_parasitics -placement

# buffer_ports and repair_design leave nets under case analysis alone, so the scan ports are released
unset_case_analysis [get_ports {scan_mode scan_en}]
set_max_fanout $::env(MAX_FANOUT) [current_design]

# a buffer at every port that switches
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_2

repair_design

# setup repair on the placed cells, since the tree and routing only add delay
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
report_worst_slack -max -digits 3
report_tns -max -digits 3

repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
global_connect

check_supplies
report_design_area

write_db $::env(STAGE_OUTPUT)

source flow/open.tcl

estimate_parasitics -placement

# clock trees for clk, stream_clk and reg_clk, without non-default rules: under congestion the
# global router drops them a few nets per round, which took over an hour at this size
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# scan_mode and scan_en are released, so that hold repair covers the shift paths too
unset_case_analysis [get_ports {scan_mode scan_en}]
set_max_fanout $::env(MAX_FANOUT) [current_design]

foreach corner {slow fast} {
  utl::report [format "%s corner: setup slack %.3f ns, hold slack %.3f ns" $corner \
    [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
report_tns -max -digits 3

repair_timing -setup -hold -hold_margin 0.12 -repair_tns 100 -verbose

detailed_placement
optimize_mirroring
global_connect

check_placement -verbose
check_supplies

# figures in functional mode
set_case_analysis 0 [get_ports {scan_mode scan_en}]
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
foreach corner {slow fast} {
  utl::report [format "%s corner: setup slack %.3f ns, hold slack %.3f ns" $corner \
    [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
report_tns -max -digits 3

write_db $::env(STAGE_OUTPUT)

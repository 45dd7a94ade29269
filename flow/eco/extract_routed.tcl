# parasitics of the routed database for the repair stage, in a session whose database is not kept
set ::clock_tree_built 1
source flow/open.tcl
source flow/extract.tcl
extract 5_3_routed

set ::clock_tree_built 1
source flow/open.tcl

# the routed block without its supply nets
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $::env(STAGE_OUTPUT)

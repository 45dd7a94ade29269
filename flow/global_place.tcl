source flow/open.tcl

check_constraints
check_macros
check_supplies

# one timing-driven pass once the cells have spread, and its repairs only weight the nets: each pass
# rebuffers the whole design, and keeping its buffers took 21 minutes here against the resize stage's half minute
global_placement -timing_driven -timing_driven_net_reweight_overflow $::env(PLACE_TIMING_OVERFLOW) \
  -keep_resize_below_overflow 0 \
  -density $::env(PLACE_DENSITY) -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)

write_db $::env(STAGE_OUTPUT)

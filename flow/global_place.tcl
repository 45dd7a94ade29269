source flow/open.tcl

check_constraints
check_macros
check_supplies

# one timing-driven pass once the cells have spread, since each pass rebuffers the whole design and
# takes many minutes at this size; its buffers are not kept, because the resize stage repairs the
# spread placement
set options {}
if {$::env(PLACE_ROUTABILITY)} {
  lappend options -routability_driven
}
global_placement -timing_driven -timing_driven_net_reweight_overflow $::env(PLACE_TIMING_OVERFLOW) \
  -keep_resize_below_overflow 0 {*}$options \
  -density $::env(PLACE_DENSITY) -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)

write_db $::env(STAGE_OUTPUT)

source flow/open.tcl

# rows within the halo of a macro are cut, which keeps its pins and supply ring clear of cells
tapcell -tapcell_master $::env(TAP_CELL) -distance $::env(TAP_DISTANCE) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

write_db $::env(STAGE_OUTPUT)

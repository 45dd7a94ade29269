source flow/open.tcl

# supplies, the SRAMs' vccd1 and vssd1 among them
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# met1 rails, met4 straps north-south and met5 straps east-west, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 54.28 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# the met5 straps cross each SRAM and land on the met4 edges of its supply ring
define_pdn_grid -name sram -voltage_domains CORE -macro -halo {2 2 2 2} -grid_over_boundary \
  -cells {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8}
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(STAGE_OUTPUT)

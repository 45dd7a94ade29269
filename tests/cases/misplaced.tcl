set block [ord::get_db_block]

# a replay half turned to R0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
    set box [$inst getBBox]
    set left [$box xMin]
    set bottom [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $left $bottom
    break
  }
}

# one upstream input moved to the south edge
set pin [lindex [[$block findBTerm ctl1_awvalid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x 0 [expr {$x + 140}] 1000

# the scan input of the register chain joined to the first core chain
set first [[$block findBTerm {scan_in[0]}] getNet]
foreach iterm [[[$block findBTerm {scan_in[7]}] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $first
  }
}

# reorder-buffer lane 0 pushed against the core's west edge
set lane [$block findInst {u_rob.g_lane\[0\].u_rob.u_macro}]
$lane setPlacementStatus PLACED
$lane setLocation [[$block getCoreArea] xMin] [[$lane getBBox] yMin]

# one flop of the last stream stage moved beside the west pins
foreach inst [$block getInsts] {
  if {[string match "u_stream.data_out*\$_DFF_P_" [$inst getName]]} {
    $inst setLocation [[$block getCoreArea] xMin] [[$inst getBBox] yMin]
    break
  }
}

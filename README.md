# Gardon-TOU

Gardon-TOU is the transaction ordering unit of a space payload processor. Two lockstep master triplets are voted 2 of 3, their requests are tracked and remapped onto one downstream AXI4 port, headers wait in an ECC replay store, and read data returns in per-ID order through an ECC reorder buffer. A 264-bit stream bus passes through on its own clock. It is built flat on sky130_fd_sc_hd with the approved cell list and seven SRAM macros, at 80 MHz at ss_100C_1v60. The design is not signed off.

![placed block, TRACKER_DEPTH 32](runs/place.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| read beats per cycle (workload) | at least 0.99 | 1.00 | sign-off bench check, RTL, commit 6759dd0 |
| write beats per cycle (workload) | at least 0.99 | 1.00 | sign-off bench check, RTL, commit 6759dd0 |
| release latency | at most 7 cycles | 6 | sign-off bench check, RTL, commit 6759dd0 |
| mutants caught, all modules | at least 26 of 30 | 23 of 30 (open) | sign-off mutant check, commit 6759dd0 |
| mutants caught, control logic | at least 14 of 20 | 15 of 20 | same run |
| setup slack at placement, ss_100C_1v60 | no worse than -0.63 ns | +0.08 ns, TNS 0 | setup repair at placement, runs/placement_repair.rst |
| placed cells | about 35,000 (plan's estimate) | 55,573 and 31,802 taps at depth 32, the smallest allowed | same run |
| cells outside the approved list | 0 | 0 | scripts/check_cells.py on synthesis and placement |

`TRACKER_DEPTH` is 32, the lowest value the plan allows, because it comes nearest the estimate of 35,000 placed cells. The estimate itself was low: the design places 55,573 cells at that depth, and the floorplan is sized from that count at 46% utilization.

Open items stand in signoff/pending. Clock trees, routing, GDS and the full sign-off have not been run on this placement yet, and three more mutants of the all-module draw must be caught.

## Use

Tools needed: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, Icarus Verilog and rumur for the models.

The test command is `make ci`: sign-off's lock, design, bench and mutant checks with the locked limits, the unit benches, the cell-list check, synthesis and placement, the floorplan and scan check of the placed database, the scan shift and four-state reset simulations of its netlist, and `signoff run --early` on it. `make place` runs synthesis and the placement stages, `make place-check`, `make gate-checks` and `make early` check the placed design, and `make model` runs the protocol models.

Runs: runs/index.rst holds the table of flow runs, with a record of each.

Documents: doc/specification.rst (plan, floorplan, clocks), doc/interface.rst (ports and registers), doc/microarchitecture.rst, doc/protocol.rst, doc/design_review.rst, doc/verification.rst.

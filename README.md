# Gardon-TOU

Gardon-TOU is the transaction ordering unit of a space payload processor. Two lockstep master triplets are voted 2 of 3, their requests are tracked and remapped onto one downstream AXI4 port, headers wait in an ECC replay store, and read data returns in per-ID order through an ECC reorder buffer. A 264-bit stream bus passes through on its own clock. It is built flat on sky130_fd_sc_hd with the approved cell list and seven SRAM macros, at 80 MHz at ss_100C_1v60. The design is not signed off.

![placed block, TRACKER_DEPTH 32](runs/place_depth32.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| read beats per cycle (workload) | at least 0.99 | 1.00 | sign-off bench check, RTL |
| write beats per cycle (workload) | at least 0.99 | 1.00 | sign-off bench check, RTL |
| release latency | at most 7 cycles | 6 | sign-off bench check, RTL |
| setup slack at placement, ss_100C_1v60 | no worse than -0.63 ns | -4.00 ns, TNS -2,350 ns | placement at depth 32, runs/placement.rst |
| placed cells | about 35,000 | 54,922 at depth 32 | same run |
| cells outside the approved list | 0 | 0 | scripts/check_cells.py on synthesis and placement |

Open items stand in tb/pending and signoff/pending. Placement timing is 3.4 ns short of the trial target, routing, GDS and the full sign-off have not been run, and the ecc run of the bench fails.

## Use

Tools needed: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, Icarus Verilog and rumur for the models.

The test command is `make ci`: sign-off's lock, design, bench and mutant checks with the locked limits, the unit benches, and the cell-list check. `make place` runs synthesis and the placement stages, `make place-check`, `make gate-checks` and `make early` check the placed design, and `make model` runs the protocol models.

Documents: doc/specification.rst (plan, floorplan, clocks), doc/interface.rst (ports and registers), doc/microarchitecture.rst, doc/protocol.rst, doc/design_review.rst, doc/verification.rst.

# Gardon-TOU

Gardon-TOU is the transaction ordering unit of a space payload processor. Two lockstep master triplets are voted 2 of 3, their requests are tracked and remapped onto one downstream AXI4 port, headers wait in an ECC replay store, and read data returns in per-ID order through an ECC reorder buffer. A 264-bit stream bus passes through on its own clock. It is built flat on sky130_fd_sc_hd with the approved cell list and seven SRAM macros, at 80 MHz at ss_100C_1v60. The design is not signed off.

![placed block, TRACKER_DEPTH 32, commit 4171aa7](runs/place.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| read beats per cycle (workload) | at least 0.99 | 1.00 | sign-off bench check, RTL, commit 5cff35e |
| write beats per cycle (workload) | at least 0.99 | 1.00 | same run |
| release latency | at most 7 cycles | 6 | same run |
| mutants caught, all modules | at least 26 of 30 | 27 of 30 | sign-off mutant check, commit 5cff35e |
| mutants caught, control logic | at least 14 of 20 | 15 of 20 | same run |
| coverage of lines and branches | at least 90% each | 100% and 100%, three points excluded with reasons | sign-off coverage check, commit 5cff35e |
| setup slack at placement, ss_100C_1v60 | no worse than -0.63 ns | -0.002 ns, TNS -0.002 ns | placement of commit 4171aa7, runs/floorplan_split.rst |
| setup and hold after the clock tree | met | +0.004 ns setup, +0.507 ns hold (slow), +0.110 ns hold (fast), placement parasitics | same run, runs/routing.rst |
| global route overflow | none | 0, setup -0.070 ns and hold +0.121 ns on global-route parasitics after repair | same run, runs/routing.rst |
| detailed route on met1 to met4 | no violation | 14,141 after ten of twenty iterations, not finished (open) | detailed route of commit 89ee210, runs/routing.rst |
| placed cells | about 35,000 (plan's estimate) | 52,652 and 32,925 taps at depth 32, the smallest allowed | same run |
| cells outside the approved list | 0 | 0 | scripts/check_cells.py on the synthesized netlist, the placed database and each later stage |

`TRACKER_DEPTH` is 32, the lowest value the plan allows, because it comes nearest the estimate of 35,000 placed cells. The estimate itself was low: the design places 52,652 cells at that depth with ORFS's smaller ABC mapping, and the floorplan is sized from the synthesized area at 46% utilization.

Global routing is free of overflow since the macro rows were split into west and east groups, which leaves the middle of the die to the transaction core (runs/floorplan_split.rst). Detailed routing has not yet finished: met1 carries 37% of the wire, and the router's violations, mostly met1 and met2 shorts in the dense west part of the core, fell from 116,384 to 14,141 over ten iterations (runs/routing.rst). There is no GDS yet and the whole sign-off has not been run, and every check that needs the final database is listed in signoff/pending with the reason. The RTL is frozen at commit 636dc94: every run since uses that RTL, and a later RTL change needs a reason from a report, a review or a failing test.

## Use

Tools needed: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and rumur for the models.

The test command is `make ci`: sign-off's lock, design, bench and mutant checks with the locked limits, the unit benches, the cell-list check, synthesis and placement, the floorplan and scan check of the placed database, the scan shift and four-state reset simulations of its netlist, and `signoff run --early` on it. `make place` runs synthesis and the placement stages, `make place-check`, `make gate-checks` and `make early` check the placed design, `make congestion` routes the placement globally without keeping it, `make cts` and `make route` continue to GDS and the routed layout picture, and `make model` runs the protocol models. `make signoff` builds every stage to GDS and the hand-off views, runs the project's own checks on the final database and then the whole sign-off.

Runs: runs/index.rst holds the table of flow runs, with a record of each.

Documents: doc/specification.rst (plan, floorplan, clocks), doc/interface.rst (ports and registers), doc/microarchitecture.rst, doc/protocol.rst, doc/design_review.rst, doc/verification.rst.

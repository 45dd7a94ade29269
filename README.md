# Gardon-TOU

Gardon-TOU is the transaction ordering unit of a space payload processor. Two lockstep master triplets are voted 2 of 3, their requests are tracked and remapped onto one downstream AXI4 port, headers wait in an ECC replay store, and read data returns in per-ID order through an ECC reorder buffer. A 264-bit stream bus passes through on its own clock. It is built flat on sky130_fd_sc_hd with the approved cell list and seven SRAM macros, at 80 MHz at ss_100C_1v60. The design is not signed off.

![routed block, TRACKER_DEPTH 32, flow of commit 55caa47](runs/route.png)

| Target | Limit | Measured | Run |
|---|---|---|---|
| read beats per cycle (workload) | at least 0.99 | 1.00 | bench check of the sign-off run, RTL, runs/signoff.rst |
| write beats per cycle (workload) | at least 0.99 | 1.00 | same run |
| release latency | at most 7 cycles | 6 | same run |
| mutants caught, all modules | at least 26 of 30 | 27 of 30 | mutant check of the sign-off run |
| mutants caught, control logic | at least 14 of 20 | 15 of 20 | same run |
| coverage of lines and branches | at least 90% each | 100% and 100%, three points excluded with reasons | coverage check of the sign-off run |
| setup slack at placement, ss_100C_1v60 | no worse than -0.63 ns | -0.002 ns, TNS -0.002 ns | placement of commit 4171aa7, runs/floorplan_split.rst |
| setup and hold after the clock tree | met | +0.004 ns setup, +0.507 ns hold (slow), +0.110 ns hold (fast), placement parasitics | same run, runs/routing.rst |
| global route overflow | none | 0, setup -0.001 ns and hold +0.121 ns on global-route parasitics after repair | global route stage of commit 55caa47, runs/routing.rst |
| detailed route on met1 to met4 | no violation | 1,241 after its ten iterations (open) | detailed route of commit 55caa47, runs/routing.rst |
| setup slack, extracted, every mode and corner | not negative | -1.939 ns at ss_100C_1v60 in func, 156 endpoints (open) | sign-off run, runs/signoff.rst |
| hold slack, extracted, every mode and corner | not negative | +0.117 ns | same run |
| slew and capacitance limits | met | 2,693 slew and 320 capacitance misses at ss_100C_1v60 (open) | same run |
| clock slew | at most 150 ps | 223.7 ps at tt_025C_1v80 (open) | same run |
| antenna rules | no violation | 252 nets (open) | same run |
| DRC and LVS | clean | 257 metal spacing and hole errors, 87 shorts (open) | same run |
| static IR drop | at most 3% per rail | 0.031% on VDD, 0.035% on VSS, fed at all 58 met5 pin shapes, so an optimistic figure | same run |
| power at the workload | reported | 134.2 mW | same run |
| gate-level bench | passes | 24 of 24 runs on the synthesized and final netlists | same run |
| placed cells | about 35,000 (plan's estimate) | 52,652 and 32,925 taps at depth 32, the smallest allowed | placement of commit 4171aa7 |
| cells of the final netlist | at most 70,000 | 69,960, with 11,781 antenna diodes | sign-off run, runs/signoff.rst |
| cells outside the approved list | 0 | 0 | scripts/check_cells.py on the synthesized netlist, the placed database and each later stage |

`TRACKER_DEPTH` is 32, the lowest value the plan allows, because it comes nearest the estimate of 35,000 placed cells. The estimate itself was low: the design places 52,652 cells at that depth with ORFS's smaller ABC mapping, and the floorplan is sized from the synthesized area at 46% utilization.

Global routing is free of overflow since the macro rows were split into west and east groups, which leaves the middle of the die to the transaction core (runs/floorplan_split.rst). The design has been taken to GDS and through the whole sign-off once (runs/signoff.rst). It is not signed off. Detailed routing, bounded to ten iterations, ends with 1,241 violations in the dense part of the core, and the sign-off misses that follow from them (routing, DRC, LVS), the antenna, slew, clock slew and setup misses are listed in signoff/pending with their figures (runs/routing.rst). The RTL is frozen at commit 636dc94: every run since uses that RTL, and a later RTL change needs a reason from a report, a review or a failing test.

## Use

Tools needed: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and rumur for the models.

The test command is `make ci`: sign-off's lock, design, bench and mutant checks with the locked limits, the unit benches, the cell-list check, synthesis and placement, the floorplan and scan check of the placed database, the scan shift and four-state reset simulations of its netlist, and `signoff run --early` on it. `make place` runs synthesis and the placement stages, `make place-check`, `make gate-checks` and `make early` check the placed design, `make congestion` routes the placement globally without keeping it, `make cts` and `make route` continue to GDS and the routed layout picture, and `make model` runs the protocol models. `make signoff` builds every stage to GDS and the hand-off views, runs the project's own checks on the final database and then the whole sign-off.

Runs: runs/index.rst holds the table of flow runs, with a record of each.

Documents: doc/specification.rst (plan, floorplan, clocks), doc/interface.rst (ports and registers), doc/microarchitecture.rst, doc/protocol.rst, doc/design_review.rst, doc/verification.rst.

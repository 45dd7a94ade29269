# Gardon-TOU

Gardon-TOU is the transaction ordering unit of a space payload processor. Two lockstep master triplets are voted 2 of 3, their requests are tracked and remapped onto one downstream AXI4 port, headers wait in an ECC replay store, and read data returns in per-ID order through an ECC reorder buffer. A 264-bit stream bus passes through on its own clock. It is built flat on sky130_fd_sc_hd with the approved cell list and seven SRAM macros, at 80 MHz at ss_100C_1v60. The design is not signed off.

![detailed route of the flow run on the new machine, commit 90d552e, before the repair stage; written by flow/report_final.tcl at 1,000 pixels from 5_2_detail_route.odb](runs/route_detail.png)

The installed `signoff` command is the project's sign-off, and only its SIGNOFF PASS signs the block off. The last whole sign-off run (the third, on the routed database of the flow of commit 55caa47 with the RTL of commit 636dc94) ended SIGNOFF OPEN, with 22 checks passed and seven open. The RTL and flow have changed since to close those seven. The detailed route of the flow run on a new machine (commit 90d552e), taken to GDS with no edit after routing, passed sign-off's routing, lvs and clocks checks in a run of the layout and timing checks (build folder flowT): no router violation, open or short, LVS clean, clock slew 111.2 ps. On it drc found one npc.2 error, 1,691 nets break an antenna rule, and slack (setup -2.532 ns) and electrical (2,619 slew misses) fail. Edits of the routed block do not work with this machine's OpenROAD (the resizer cannot buffer routed nets, and the incremental route after timing repair or antenna diodes stops with DRT-1231), so the flow now repairs timing and antennas at global route only, in rounds (runs/closure.rst). Nothing is signed off, and release 1.0 has not been made: no clean-checkout `make signoff` has run to its end on the present flow.

| Target | Limit | Measured | Run |
|---|---|---|---|
| read beats per cycle (workload) | at least 0.99 | 1.00 | function checks of commit d7e24da |
| write beats per cycle (workload) | at least 0.99 | 1.00 | same run |
| release latency | at most 7 cycles | 7, of which the `mem_` R port register takes one | same run |
| control B wait with the DMA master fenced and holding its W beats | at most 64 cycles (bench bound) | 36 (was 1,018 before the fix) | same run, test fence_b |
| mutants caught, all modules | at least 26 of 30 | 28 of 30 | same run |
| mutants caught, control logic | at least 14 of 20 | 14 of 20 | same run |
| coverage of lines and branches | at least 90% each | 100% and 100%, three points excluded with reasons | same run |
| die area | at most 4,090,000 um2 | 4,083,760 um2, a fixed outline of 2,551.84 by 1,600.32 um | floorplan of commit 5e0fe79 |
| planned size (`cells`, the lock's ceiling on it) | at most 70,000 | 45,376 cells at synthesis and 52,652 placed for the frozen RTL of commit 636dc94; 47,931 at synthesis for the RTL of commit d7e24da | synthesis and placement of those commits |
| synthesized netlist against the planned size | at most 1.5 times it (size check) | 47,931 | synthesis of commit d7e24da (the same netlist at 0e23592) |
| setup slack at placement, ss_100C_1v60 | no worse than -0.63 ns | +0.001 ns after the clock tree, placement parasitics; at global route -0.177 ns after the first repair round and its reroute, -1.477 ns at the end of the stage, after the antenna diodes | clock tree of commit 90d552e, global route stage of commit f010911 (build folder flowA), runs/closure.rst |
| global route overflow | none | none, 7.40 m of wire, at adjustments 0.3, 0.3, 0, 0 on met1 to met4 | flow run on the new machine (commit 90d552e) |
| detailed route on met1 to met4 | no violation | none after iteration 32, the router's own end, every net routed, 6.23 m of wire; sign-off's routing check passes on it (0 opens of 59,812 signal nets, 0 shorts) | same run, and the layout and timing checks on it unedited (build folder flowT), runs/closure.rst |
| setup slack, extracted, every mode and corner | not negative | -2.532 ns at ss_100C_1v60 in func, 154 of 19,263 endpoints (open) | flowT run, runs/closure.rst |
| hold slack, extracted, every mode and corner | not negative | -0.246 ns at ss_100C_1v60, -0.185 ns at tt_025C_1v80, -0.071 ns at ff_n40C_1v95 (open) | same run |
| slew and capacitance limits | met | 2,619 slew and 422 capacitance misses at ss_100C_1v60 (open) | same run |
| clock slew | at most 150 ps | 111.2 ps at tt_025C_1v80; port-register skew 0.416 ns on clk and 0.493 ns on stream_clk at ss_100C_1v60 (at most 0.5) | same run |
| antenna rules | no violation | 1,691 nets (open) | same run |
| DRC and LVS | clean | DRC: one npc.2 error where an o21ai_0 abuts an and2_0 (open); LVS: clean, 0 opens and 0 shorts | same run |
| static IR drop | at most 3% per rail | 0.031% on VDD, 0.035% on VSS, fed at all 58 met5 pin shapes, so an optimistic figure | same run |
| power at the workload | reported | 134.2 mW | same run |
| gate-level bench | passes | 24 of 24 runs on the synthesized and final netlists | same run |
| cells outside the approved list | 0 | 0 | scripts/check_cells.py on the synthesized netlist, the placed database and each later stage |

`TRACKER_DEPTH` is 32, the lowest value the plan allows. The plan first estimated 35,000 placed cells. The frozen RTL placed 52,652 cells at that depth with ORFS's smaller ABC mapping, and its synthesized netlist sized the outline at 46% utilization, which is now fixed.

Since the third sign-off run the RTL has changed for three reasons, each with its report or test: the sign-off timing report put 132 of its 138 failing endpoints behind the registered ID of an arriving read beat, so the SRAM pins are now driven from flops and each consumer of the beat has its own register; the test fence_b showed that a fenced master holding back its W beats stalled the other master's write responses for over 1,000 cycles; and the reorder buffer formed its write row from `mem_rid` in the cycle of its arrival, against the specification's rule that `mem_` responses land in registers, so a port register now takes them (release latency 7, the limit). The flow now places the stream stages by the data flow, opens the west part of the stream channel to core logic, keeps no global-route reserve on met3 and met4, repairs antennas on the detailed routes, routes to the router's own end, adds leaf buffers to wide clock leaves and repairs timing on the extracted, routed database (runs/closure.rst). Every check that needs a new routed database is listed in signoff/pending with the figures of the third run and the present state.

Known limits of the flow: the installed global placer does not repeat a run from a byte-identical database, at 1 or at 6 threads, so a clean `make` gives a placement close to, not equal to, any recorded one, and the figures of a record belong to the databases it names (runs/closure.rst). Detailed routing needs about 32 iterations, the router's own end (2 hours 44 minutes at 14 threads for the placement of the run on the new machine); its last violations sit among small, pin-dense cells in x 400 to 900 um, y 700 to 900 um. On this machine's OpenROAD the resizer cannot buffer detail-routed nets (RSZ-0074 and RSZ-0075), the incremental detailed route after an edit of the routed block (timing repair or antenna diodes) stops with DRT-1231 at unchanged reset pins, and extraction rewrites the wires of the database it runs in; so timing and antennas are repaired at global route only, the repair stage edits nothing by default (POST_ROUTE_REPAIR = 0, ANTENNA_ROUNDS = 0) and extracts in a session of its own, and what the detailed route leaves stays a listed miss (runs/closure.rst).

## Use

Tools needed: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and rumur for the models.

The test command is `make ci`: sign-off's lock, design, bench and mutant checks with the locked limits, the unit benches, the repair stage's wire check on four small DEFs written for it, the cell-list check, synthesis and placement, the floorplan and scan check of the placed database, the scan shift and four-state reset simulations of its netlist, and `signoff run --early` on it. `make place` runs synthesis and the placement stages, `make place-check`, `make gate-checks` and `make early` check the placed design, `make congestion` routes the placement globally without keeping it, `make cts` and `make route` continue through global and detailed routing, the repair stage on the extracted routed database (`make post-route`), fill and the final database to GDS and the routed layout picture, `make views` writes the hand-off views and reads them back, and `make model` runs the protocol models. `make signoff` builds every stage to GDS and the hand-off views, runs the project's own checks on the final database and then the whole sign-off.

Runs: runs/index.rst holds the table of flow runs, with a record of each.

Documents: doc/specification.rst (plan, floorplan, clocks), doc/interface.rst (ports and registers), doc/integration.rst (for the top level: pins, supplies, clocks, budgets, views), doc/microarchitecture.rst, doc/protocol.rst, doc/design_review.rst, doc/verification.rst.

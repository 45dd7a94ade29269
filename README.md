# Gardon-TOU

Gardon-TOU is the transaction ordering unit of a space payload processor. Two lockstep master triplets are voted 2 of 3, their requests are tracked and remapped onto one downstream AXI4 port, headers wait in an ECC replay store, and read data returns in per-ID order through an ECC reorder buffer. A 264-bit stream bus passes through on its own clock. It is built flat on sky130_fd_sc_hd with the approved cell list and seven SRAM macros, at 80 MHz at ss_100C_1v60. **The design is not signed off, and release 1.0 has not been made.**

![final routed layout: detailed route of the flow of commit 90d552e, taken to GDS with no edit after routing (build folder flowT); written by flow/report_final.tcl at 1,000 pixels from 6_final.odb](runs/route_final.png)

## Sign-off status

The installed `signoff` command is the project's sign-off and a tool that the project needs; only its SIGNOFF PASS signs the block off. The last whole sign-off run (the fourth, runs/signoff.rst) judged the final database of the flow run on the new machine: stages to detailed route of commit 90d552e, then the repair stage with no edit, fill, final and GDS (build folder flowT). It ended:

    SIGNOFF OPEN tou (not signed off): 25 passed; open: antenna, drc, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Passed, among others: routing (0 router violations, 0 opens, 0 shorts), lvs, clocks (clock slew 111.2 ps; port-register skew 0.416 ns on clk and 0.493 ns on stream_clk at ss_100C_1v60), the function checks, gate-level simulation, power and IR drop. Open, each in signoff/pending with its cause:

- antenna: 1,691 nets over the ratio;
- drc: one npc.2 error where an o21ai_0 abuts an and2_0;
- slack: setup -2.532 ns at ss_100C_1v60 in func (154 of 19,263 endpoints, 185.7 ns in all), hold -0.246 ns at ss_100C_1v60, -0.185 ns at tt_025C_1v80, -0.071 ns at ff_n40C_1v95;
- electrical: 2,619 slew and 422 capacitance misses at ss_100C_1v60.

This database comes from the global route stage of commit 90d552e (one repair, no antenna repair). The present flow (commits a8c7ffa and after) repairs at global route in two rounds and with one antenna iteration, and its repair stage edits the routed block only when asked (`POST_ROUTE_REPAIR = 1`). A full run of the present flow has not reached GDS from its own global route, and the repair stage's edit of the routed block of 90d552e has not yet given a better database (runs/closure.rst), so `make signoff` from a clean checkout of the present commit builds a database that no sign-off run has judged. Release 1.0 is therefore not made: it needs a commit at which `make signoff` from a clean checkout gives the figures stated here, and a block that passes.

The release bars were run on the same database and the tree of commit f5b1b96 (`signoff run signoff/tou.toml -D results=build/flowT/results -j 4 --release`), and ended:

    SIGNOFF FAIL tou (not signed off): 26 passed; failed: antenna, drc, slack, electrical; not applicable: frozen, rebuilt, levels, faults

Under the release bars the four open checks fail, since nothing may be open, and the record check passes against runs/signoff.csv. Each open item and its best figure is listed above and in signoff/pending.

| Target | Limit | Measured | Run |
|---|---|---|---|
| read beats per cycle (workload) | at least 0.99 | 1.00 | fourth sign-off run (bench, RTL of commit d7e24da) |
| write beats per cycle (workload) | at least 0.99 | 1.00 | same run |
| release latency | at most 7 cycles | 7, of which the `mem_` R port register takes one | same run |
| control B wait with the DMA master fenced and holding its W beats | at most 64 cycles (bench bound) | 36 (was 1,018 before the fix) | same run, test fence_b |
| mutants caught, all modules | at least 26 of 30 | 28 of 30 (93.3%) | same run |
| mutants caught, control logic | at least 14 of 20 | 14 of 20 (70%) | same run |
| coverage of lines and branches | at least 90% each | 100% and 100%, three points excluded with reasons | same run |
| die area | at most 4,090,000 um2 | 4,083,760 um2, a fixed outline of 2,551.84 by 1,600.32 um | same run |
| planned size (`cells`, the lock's ceiling on it) | at most 70,000 | 44,179 logic cells, buffers and ties aside (size check); 47,924 at synthesis; 59,168 placed cells in the final database | same run |
| synthesized netlist against the planned size | at most 1.5 times it (size check) | 44,179 | same run |
| setup slack at placement, ss_100C_1v60 | no worse than -0.63 ns | +0.001 ns after the clock tree, placement parasitics | clock tree of commit 90d552e, runs/closure.rst |
| global route overflow | none | none, 7.40 m of wire, at adjustments 0.3, 0.3, 0, 0 on met1 to met4 | flow run of commit 90d552e |
| detailed route on met1 to met4 | no violation | none after iteration 32, the router's own end; 0 opens of 59,812 signal nets, 0 shorts, 6.23 m of wire, 595,117 vias | fourth sign-off run |
| setup slack, extracted, every mode and corner | not negative | -2.532 ns at ss_100C_1v60 in func, 154 of 19,263 endpoints (open) | same run |
| hold slack, extracted, every mode and corner | not negative | -0.246 ns at ss_100C_1v60, -0.185 ns at tt_025C_1v80, -0.071 ns at ff_n40C_1v95 (open) | same run |
| slew and capacitance limits | met | 2,619 slew and 422 capacitance misses at ss_100C_1v60, 164 and 16 at tt_025C_1v80, 22 and 5 at ff_n40C_1v95 (open) | same run |
| clock slew | at most 150 ps | 111.2 ps at tt_025C_1v80 | same run |
| port-register skew | at most 0.5 ns in func | 0.416 ns on clk, 0.493 ns on stream_clk, 0.007 ns on reg_clk at ss_100C_1v60 | same run |
| antenna rules | no violation | 1,691 nets (open) | same run |
| DRC and LVS | clean | DRC: one npc.2 error (open); LVS: clean | same run |
| static IR drop | at most 3% per rail | 0.033% on VDD, 0.035% on VSS, fed at all 58 met5 pin shapes, so an optimistic figure | same run |
| power at the workload | reported | 146.1 mW at tt_025C_1v80 (SRAM power from Liberty only, an estimate) | same run |
| gate-level bench | passes | 24 of 24 runs on the synthesized and final netlists | same run |
| cells outside the approved list | 0 | 0 | scripts/check_cells.py on the synthesized netlist, the placed database and each later stage |

`TRACKER_DEPTH` is 32, the lowest value the plan allows. The plan first estimated 35,000 placed cells; the RTL of commit d7e24da synthesizes to 47,924 cells (44,179 logic cells), and the outline is fixed at the 46% utilization that the frozen RTL gave.

The hand-off views of the final database (`make views`: filled GDS, LEF abstract, Liberty for func and shift at the slow and fast corners, netlists with and without physical cells, SPEF at each corner, the SDC of each mode) are built and read back into OpenROAD; doc/integration.rst lists them.

Known limits of the flow, each with its record in runs/closure.rst:

- The installed global placer does not repeat a run from a byte-identical database, so a clean `make` gives a placement close to, not equal to, any recorded one, and the figures of a record belong to the databases it names.
- Detailed routing needs about 32 iterations, the router's own end (2 hours 44 minutes at 14 threads for the run of commit 90d552e).
- The incremental global route after a repair at global route detours some nets round the dense bins. Repair in rounds brings setup on global-route parasitics to -0.295 ns, but the antenna repair that follows, even one iteration at a 10% margin, reroutes clock and data nets (a clock net at 0.732 pF) and leaves setup at -2.130 ns and hold at -0.761 ns (build folder flowE).
- A detailed route run again on the routed block stops with DRT-1231 at some RESET_B pins whose own net keeps its wire, even with no edit; routing only the reset nets that each stop names finds new pins at every try, so the repair stage routes every reset net anew, after which the route runs on. On the routed block the resizer can size and clone but not buffer (RSZ-0075).
- The incremental global route that closes an edit of the routed block rips up unchanged nets that cross overflowed edges (6,835 nets without a wire for 2,188 changed); with congestion allowed it keeps them, but routes the changed nets round the full grid's dense bins (a two-pin net on 178 guide boxes for 12), and the repaired, routed database of build folder flowV, clean in routing, DRC and LVS and with hold met at the slow and fast corners, read -15.011 ns of setup. The repair stage now keeps the changed nets' own guides and extends them to each pin; its route (build folder flowZ) reached 101 violations and then OpenROAD's detailed router stopped with signal 11 in iteration 21 (39.3 GB peak). With every guide snapped to the global router's own grid and kept within the die, L-shaped strips to each pin and spanning-tree strips for new nets (commit c10d522, build folder flowS), the route ran at about 5 GB to the router's last iteration in 4 hours 27 minutes at 8 threads and left one short, where a new net's strips cross an SRAM macro; the sign-off slack check reads setup -1.291 ns there with every hold item met, and the electrical check 470 slew and 33 capacitance misses at ss_100C_1v60, against 2,619 and 422 in the final database. It is not yet the final database.

## Use

Tools needed: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and rumur for the models.

The test command is `make ci`: sign-off's lock, design, bench and mutant checks with the locked limits, the unit benches, the repair stage's wire check on four small DEFs written for it, the cell-list check, synthesis and placement, the floorplan and scan check of the placed database, the scan shift and four-state reset simulations of its netlist, and `signoff run --early` on it. `make place` runs synthesis and the placement stages, `make place-check`, `make gate-checks` and `make early` check the placed design, `make congestion` routes the placement globally without keeping it, `make cts` and `make route` continue through global and detailed routing, the repair stage on the extracted routed database (`make post-route`), fill and the final database to GDS and the routed layout picture, `make views` writes the hand-off views and reads them back, and `make model` runs the protocol models. `make signoff` builds every stage to GDS and the hand-off views, runs the project's own checks on the final database and then the whole sign-off.

Runs: runs/index.rst holds the table of flow runs, with a record of each.

Documents: doc/specification.rst (plan, floorplan, clocks), doc/interface.rst (ports and registers), doc/integration.rst (for the top level: pins, supplies, clocks, budgets, views), doc/microarchitecture.rst, doc/protocol.rst, doc/design_review.rst, doc/verification.rst.

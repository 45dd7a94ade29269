# Gardon-TOU

Gardon-TOU is the transaction ordering unit of a space payload processor. Two lockstep master triplets are voted 2 of 3, their requests are tracked and remapped onto one downstream AXI4 port, headers wait in an ECC replay store, and read data returns in per-ID order through an ECC reorder buffer. A 264-bit stream bus passes through on its own clock. It is built flat on sky130_fd_sc_hd with the approved cell list and seven SRAM macros, at 80 MHz at ss_100C_1v60. **The design is not signed off, and release 1.0 has not been made. No layout of the RTL of this commit has a clean detailed route: its one layout at GDS has a detailed route stopped after iteration 14 with 399 router violations, and sign-off judged it open on routing, drc, lvs, antenna, slack, electrical and the stream clock's port skew.**

![layout of the RTL of this commit: flow of commit 3fe63fa from synthesis, detailed route ended after iteration 14 with 399 violations, fill, final and GDS (build folder flowT); written by flow/report_final.tcl at 1,000 pixels from 6_final.odb](runs/route_final.png)

## Sign-off status

The installed `signoff` command is the project's sign-off and a tool that the project needs; only its SIGNOFF PASS signs the block off.

The RTL of commit a4c5f09, which this commit holds unchanged, repairs five defects of the RTL of commit d7e24da: a fenced master's request waiting in the voter's register slice was sent after the lift; beats of a fenced read burst that arrived after the fence were released OKAY with data; a read-heavy or fenced master starved the other master's writes; a fenced stream with a never-sent write ahead of an issued write never answered the issued write; and a core reset asserted just before the completing `reg_clk` edge acknowledged a register read with cleared data or slipped the handshake. Each has a test that fails on the earlier RTL and passes on this one (doc/verification.rst).

The one layout of this RTL at GDS was built by the flow of commit 3fe63fa from synthesis (build folder flowT; runs/closure.rst). Its detailed route was ended after iteration 14 (`DETAIL_ROUTE_END_ITERATION=14`) with 399 violations, 352 of them in the band of tracker logic at x 500 to 950 um, y 650 to 950 um, where the global routes fill met1 to met3; fill, final and GDS followed. It is not a hand-off: its GDS holds the router's shorts. The ninth whole sign-off run judged it (runs/signoff.rst):

    SIGNOFF OPEN tou (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Passed, among others: the function checks (bench 17 of 17 runs, coverage 100% of lines and branches, mutants 28 of 30 and 16 of 20 control mutants), gate-level simulation (24 of 24), equivalence, structure, crossings, placement, the power grid, power (153.6 mW at the workload at tt_025C_1v80) and IR drop. Open, each in signoff/pending with its cause:

- routing, drc and lvs: 372 violations of the router's rules in sign-off's own check of the final database (98 shorts by its net count), where the router counted 399 when it was stopped, 101 drc errors (spacing, width and area on met1 and met2, mcon spacing) and 46 shorts in the lvs comparison;
- antenna: 1,384 nets over the ratio;
- slack: setup -1.263 ns at ss_100C_1v60 in func (184 of 19,406 endpoints, 58.07 ns in all), the output `mem_bready` by 0.196 ns, and hold -0.015, -0.049 and -0.013 ns at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 on scan-data paths between stream stage-2 flops;
- electrical: 147 slew and 43 capacitance misses at ss_100C_1v60;
- clocks: port-register skew on `stream_clk` 0.532 ns at ss_100C_1v60 against 0.5 ns (met at tt_025C_1v80 and ff_n40C_1v95; 0.381 ns on `clk`).

The last layout with a clean route is of the RTL of commit d7e24da, and so lacks all five repairs: stages to detailed route of commit 90d552e, the repair stage of commit c10d522 on the routed block, the ECO stage of commit 8b62eab and three runs of its setup buffers of commit a970a02 (build folder flowS7). The seventh whole sign-off run judged it open on antenna (1,713 nets), slack (setup -0.683 ns) and electrical (462 slew and 30 capacitance misses at ss_100C_1v60), with routing, drc, lvs and clocks passed (runs/signoff.rst). doc/integration.rst gives that database's figures and says so. The repair and ECO stages are kept in flow/eco, outside the build and CI; flow/eco/eco.mk holds their rules and settings, and they run at commit 6870d86, where `make post-route`, `make eco` and `make wire-check-test` run them.

The flow places at density 0.45 and spreads the stream repeaters in the resize stage, hangs all of stream stage 2 from the east branch of the stream clock's tree, routes globally with resistance-aware layer assignment and repairs at global route in up to two rounds, each in an OpenROAD session of its own and closed by a new global route of the whole block, with the stream nets from the stage-1 repeaters to stage 2 kept from that repair and no antenna repair (optional: `GRT_ANTENNA_ITERATIONS`); it routes in detail to the router's own end or to `DETAIL_ROUTE_END_ITERATION`, and goes from the detailed route straight to fill and the final database. Release 1.0 needs a routed layout of this RTL with no router violation, a commit at which `make signoff` from a clean checkout gives the figures stated here, and a block that passes.

| Target | Limit | Measured | Run |
|---|---|---|---|
| read beats per cycle (workload) | at least 0.99 | 1.00 | ninth sign-off run (RTL of commit a4c5f09, build folder flowT) |
| write beats per cycle (workload) | at least 0.99 | 1.00 | same run |
| release latency | at most 7 cycles | 7, of which the `mem_` R port register takes one | same run |
| control B wait with the DMA master fenced and holding its W beats | at most 64 cycles (bench bound) | 32 | same run, test fence_b |
| mutants caught, all modules | at least 26 of 30 | 28 of 30 (93.3%) | same run |
| mutants caught, control logic | at least 14 of 20 | 16 of 20 (80%) | same run, with test reuse (commit 18017bb) |
| coverage of lines and branches | at least 90% each | 100% and 100%, three points excluded with reasons | same run |
| die area | at most 4,090,000 um2 | 4,083,760 um2, a fixed outline of 2,551.84 by 1,600.32 um | same run |
| planned size (`cells`, the lock's ceiling on it) | at most 70,000 | 44,016 logic cells, buffers and ties aside (size check); 47,805 at synthesis; 64,882 placed cells at 56.7% utilization | same run |
| synthesized netlist against the planned size | at most 1.5 times it (size check) | 44,016 | same run |
| setup slack at placement, ss_100C_1v60 | no worse than -0.63 ns | +0.005 ns after the clock tree, placement parasitics | clock tree stage (build folder flowT) |
| global route overflow | none | none, 8.07 m of wire after the stage's two repair rounds, at adjustments 0.3, 0.3, 0, 0 on met1 to met4, resistance-aware | global route stage (build folder flowT) |
| detailed route on met1 to met4 | no violation | 399 after iteration 14, where the route was ended; sign-off's own check of the router's rules finds 372, and 98 shorts; 0 opens of 65,561 signal nets; 6.68 m of wire, 627,855 vias (open) | ninth sign-off run |
| setup slack, extracted, every mode and corner | not negative | -1.263 ns at ss_100C_1v60 in func, 184 of 19,406 endpoints; output mem_bready -0.196 ns (open) | same run |
| hold slack, extracted, every mode and corner | not negative | -0.015 ns at ss_100C_1v60, -0.049 ns at tt_025C_1v80, -0.013 ns at ff_n40C_1v95, on scan-data paths between stream stage-2 flops (open) | same run |
| slew and capacitance limits | met | 147 slew and 43 capacitance misses at ss_100C_1v60, 7 and 4 at tt_025C_1v80, 3 and 3 at ff_n40C_1v95 (open) | same run |
| clock slew | at most 150 ps | 102.2 ps at tt_025C_1v80 | same run |
| port-register skew | at most 0.5 ns in func | 0.381 ns on clk, 0.532 ns on stream_clk (open), 0.010 ns on reg_clk at ss_100C_1v60 | same run |
| antenna rules | no violation | 1,384 nets (open) | same run |
| DRC and LVS | clean | 101 drc errors and 46 lvs shorts, at the stopped route's violations; no open (open; SRAM macros as black boxes) | same run |
| static IR drop | at most 3% per rail | 0.033% on VDD, 0.035% on VSS, fed at all 58 met5 pin shapes, so an optimistic figure | same run |
| power at the workload | reported | 153.6 mW at tt_025C_1v80 (SRAM power from Liberty only, an estimate) | same run |
| gate-level bench | passes | 24 of 24 runs on the synthesized and final netlists | same run |
| cells outside the approved list | 0 | 0 | scripts/check_cells.py on the synthesized netlist, the placed database and each later stage |

`TRACKER_DEPTH` is 32, the lowest value the plan allows. The plan first estimated 35,000 placed cells; the RTL of commit d7e24da synthesized to 47,924 cells (44,179 logic cells), and the outline is fixed at the 46% utilization that it gave; the RTL of this commit synthesizes to 47,805 cells (44,016 logic cells).

The hand-off views of the judged database (build folder flowT; `make views`: filled GDS, LEF abstract, Liberty for func and shift at the slow and fast corners, netlists with and without physical cells, SPEF at each corner, the SDC of each mode) are built and read back into OpenROAD; doc/integration.rst lists them.

Known limits of the flow, each with its record in runs/closure.rst:

- A detailed route of this RTL to the router's own end takes about 4 hours 40 minutes at 14 threads (build folder flowR fell to 1 violation after iteration 42, on one to three threads in its late iterations), more than a working session leaves after the stages before it (about 1 hour 15 minutes from synthesis to the end of the global route stage). The dense band of tracker logic is short of tracks on every layer: in the global routes of build folder flowW, its guides, summed as track length, come to about 90% of the tracks on met1 and met2, 116% on met3 and 87% on met4 (a rough measure, since a guide is wider than its wire), at 41% cell area. At 5 threads the route keeps about the pace it has at 14 (build folder flowW reached iteration 14 in 1 hour 55 minutes, flowT in 1 hour 38 minutes at 14 threads), so three placements can be routed side by side. `make continue-route` routes again on a stopped route in a new build folder, at the cost of about ten iterations to come back to its count.
- The installed global placer does not repeat a run from a byte-identical database, so a clean `make` gives a placement close to, not equal to, any recorded one, and the figures of a record belong to the databases it names.
- Each repair round at global route runs in an OpenROAD session of its own on routes read from the database: in the session that made the routes, every move of the resizer reroutes the nets it changes, and the first round did not end.
- Antenna repair at global route costs more setup than the repair rounds gain, or, after them, starts the detailed route about 45% worse, so the flow runs none and the antenna check stays open.
- The flow runs no repair on the routed block. The repair and ECO stages in flow/eco could size, clone and add buffers beside drivers on the routed block of the earlier RTL, but not buffer long nets (RSZ-0075, EST-0027), and every edit of the routed block costs a detailed route of its changed nets and of every reset net (DRT-1231).


## Use

Tools needed: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and rumur for the models.

The test command is `make ci`: sign-off's lock, design, bench and mutant checks with the locked limits, the unit benches, the cell-list check, synthesis and placement, the floorplan and scan check of the placed database, the scan shift and four-state reset simulations of its netlist, and `signoff run --early` on it. `make place` runs synthesis and the placement stages, `make place-check`, `make gate-checks` and `make early` check the placed design, `make congestion` routes the placement globally without keeping it, `make cts` and `make route` continue through global and detailed routing, fill and the final database to GDS and the routed layout picture, `make continue-route` routes again on a stopped detailed route into a new build folder, `make views` writes the hand-off views and reads them back, and `make model` runs the protocol models. `make signoff` builds every stage to GDS and the hand-off views, runs the project's own checks on the final database and then the whole sign-off.

Runs: runs/index.rst holds the table of flow runs, with a record of each.

Documents: doc/specification.rst (plan, floorplan, clocks), doc/interface.rst (ports and registers), doc/integration.rst (for the top level: pins, supplies, clocks, budgets, views), doc/microarchitecture.rst, doc/protocol.rst, doc/design_review.rst, doc/verification.rst.

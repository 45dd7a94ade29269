# Gardon-TOU

Gardon-TOU is the transaction ordering unit of a space payload processor. Two lockstep master triplets are voted 2 of 3, their requests are tracked and remapped onto one downstream AXI4 port, headers wait in an ECC replay store, and read data returns in per-ID order through an ECC reorder buffer. A 264-bit stream bus passes through on its own clock. It is built flat on sky130_fd_sc_hd with the approved cell list and seven SRAM macros, at 80 MHz at ss_100C_1v60. **The design is not signed off, and release 1.0 has not been made. The RTL of this commit has been laid out to global route, and its detailed route has not ended.**

![final routed layout, of the RTL of commit d7e24da before the repairs of commit a4c5f09: detailed route of commit 90d552e, repaired on the routed block by the repair stage of commit c10d522 and closed by the ECO stage (commits 8b62eab and a970a02; build folder flowS7); written by flow/report_final.tcl at 1,000 pixels from 6_final.odb](runs/route_final.png)

## Sign-off status

The installed `signoff` command is the project's sign-off and a tool that the project needs; only its SIGNOFF PASS signs the block off.

The RTL of commit a4c5f09 repairs five defects of the RTL from which the final database was built (commit d7e24da): a fenced master's request waiting in the voter's register slice was sent after the lift; beats of a fenced read burst that arrived after the fence were released OKAY with data; a read-heavy or fenced master starved the other master's writes; a fenced stream with a never-sent write ahead of an issued write never answered the issued write; and a core reset asserted just before the completing `reg_clk` edge acknowledged a register read with cleared data or slipped the handshake. Each has a test that fails on the earlier RTL and passes on this one (doc/verification.rst). The function checks of this commit pass (`signoff run signoff/tou.toml --only lock,design,bench,coverage,mutants -j 4`: 5 passed), and so do the size check on its synthesis and the crossings, rtl, structure and gatesim checks on its clock-tree netlist (runs/closure.rst).

The layout of this RTL has been built through the global route stage at the flow's placement density of 0.45 (build folder flowD45, commit 3897761, runs/closure.rst): after two repair rounds its global routes have no overflow (7.96 m of wire) and read setup +0.035 ns and hold +0.458 and +0.094 ns at the slow and fast corners on global-route parasitics, with 21 slew and 8 capacitance misses. Its detailed route at 14 threads went from 86,891 violations after iteration 0 to 133 after iteration 19, in about 3 hours 45 minutes, its late iterations taking 20 to 28 minutes each on one or two threads, and it had not ended when this record was made; the last violations gathered where the resize stage had stacked the repeaters of the stream nets from stage 1 in one column. The resize stage now spreads those repeaters over 250 um (`STREAM_REPEATER_SPREAD`): from the same global placement (build folder flowR) the worst 50 um square fell from 92.8% to 59.0% cell area after the global route stage, which ended with no overflow and setup -0.464 ns, hold +0.526 and +0.115 ns on global-route parasitics; no detailed route of it has been run. No sign-off run has judged a layout of this RTL. The sign-off verdict and the layout figures below belong to the final database of the earlier RTL, which does not contain the repairs. The block is therefore not signed off, and release 1.0 is not made: it needs a routed layout of this RTL, a commit at which `make signoff` from a clean checkout gives the figures stated here, and a block that passes.

The last whole sign-off run (the seventh, runs/signoff.rst) judged that final database: stages to detailed route of commit 90d552e, the repair stage of commit c10d522 on the routed block (sizing, cloning, design-rule and hold buffers, and an incremental route of the changed nets), the ECO stage of commit 8b62eab, which routed the one net that the repair stage's route had left in a short, three runs of the ECO stage's setup buffers of commit a970a02 (beside the slowest drivers on the failing setup paths, at slew thresholds of 1.5, 1.3 and 1.0 ns), then fill, final and GDS (build folder flowS7). It ended:

    SIGNOFF OPEN tou (not signed off): 26 passed; open: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Passed, among others: routing (0 router violations, 0 opens, 0 shorts), drc, lvs, clocks (clock slew 115.1 ps; port-register skew 0.418 ns on clk and 0.494 ns on stream_clk at ss_100C_1v60), hold at every corner and mode, the function checks, gate-level simulation, power and IR drop. Open, each in signoff/pending with its cause:

- antenna: 1,713 nets over the ratio;
- slack: setup -0.683 ns at ss_100C_1v60 in func (18 of 19,263 endpoints, 3.25 ns in all), and the output `mem_bready` by 0.061 ns; hold is met (+0.119 ns at ss_100C_1v60, +0.005 ns at tt_025C_1v80, +0.031 ns at ff_n40C_1v95);
- electrical: 462 slew and 30 capacitance misses at ss_100C_1v60.

That database comes from the global route stage of commit 90d552e (one repair, no antenna repair), at placement density 0.50. The present flow places at density 0.45, spreads the stream repeaters in the resize stage, routes globally with resistance-aware layer assignment (commit 23af7a5), repairs at global route in up to two rounds, each in an OpenROAD session of its own and closed by a new global route of the whole block, with no antenna repair (commits 0f531b0 and 4d5d140), and goes from the detailed route straight to fill and the final database. The repair and ECO stages of the routed block, with which the final database was made, are kept in flow/eco, outside the build and CI; flow/eco/eco.mk holds their rules and settings, and they run at commit 6870d86, where `make post-route`, `make eco` and `make wire-check-test` run them. The present flow has not reached GDS.

The release bars were run on the same database and the tree of commit 492408f (`signoff run signoff/tou.toml -D results=build/flowS7/results -j 6 --release`), and ended:

    SIGNOFF FAIL tou (not signed off): 27 passed; failed: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults

Under the release bars an open check fails, since nothing may be open; the record check passes against runs/signoff.csv.

| Target | Limit | Measured | Run |
|---|---|---|---|
| read beats per cycle (workload) | at least 0.99 | 1.00 | function checks of commit a4c5f09 (`--only lock,design,bench,coverage,mutants`) |
| write beats per cycle (workload) | at least 0.99 | 1.00 | same run |
| release latency | at most 7 cycles | 7, of which the `mem_` R port register takes one | same run |
| control B wait with the DMA master fenced and holding its W beats | at most 64 cycles (bench bound) | 32 | same run, test fence_b |
| mutants caught, all modules | at least 26 of 30 | 28 of 30 (93.3%) | same run |
| mutants caught, control logic | at least 14 of 20 | 16 of 20 (80%) | same run, with test reuse (commit 18017bb) |
| coverage of lines and branches | at least 90% each | 100% and 100%, three points excluded with reasons | same run |
| die area | at most 4,090,000 um2 | 4,083,760 um2, a fixed outline of 2,551.84 by 1,600.32 um | seventh sign-off run (final database, RTL of commit d7e24da) |
| planned size (`cells`, the lock's ceiling on it) | at most 70,000 | 44,016 logic cells, buffers and ties aside (size check); 47,805 at synthesis; 59,429 placed cells in the final database of the RTL of commit d7e24da | size check on the synthesis of commit a4c5f09 (build folder flow) |
| synthesized netlist against the planned size | at most 1.5 times it (size check) | 44,016 | same run |
| setup slack at placement, ss_100C_1v60 | no worse than -0.63 ns | +0.008 ns after the clock tree, placement parasitics | clock tree of the RTL of commit a4c5f09 at density 0.45 (build folder flowD45) |
| global route overflow | none | none, 7.96 m of wire after the stage's two repair rounds, at adjustments 0.3, 0.3, 0, 0 on met1 to met4, resistance-aware | global route stage of the RTL of commit a4c5f09 at density 0.45 (build folder flowD45) |
| detailed route on met1 to met4 | no violation | none after the ECO stage's route; 0 opens of 60,073 signal nets, 0 shorts, 6.24 m of wire, 601,294 vias | seventh sign-off run (final database, RTL of commit d7e24da) |
| setup slack, extracted, every mode and corner | not negative | -0.683 ns at ss_100C_1v60 in func, 18 of 19,263 endpoints; output mem_bready -0.061 ns (open) | same run |
| hold slack, extracted, every mode and corner | not negative | +0.119 ns at ss_100C_1v60, +0.005 ns at tt_025C_1v80, +0.031 ns at ff_n40C_1v95 | same run |
| slew and capacitance limits | met | 462 slew and 30 capacitance misses at ss_100C_1v60, 65 and 4 at tt_025C_1v80, 14 and 2 at ff_n40C_1v95 (open) | same run |
| clock slew | at most 150 ps | 115.1 ps at tt_025C_1v80 | same run |
| port-register skew | at most 0.5 ns in func | 0.418 ns on clk, 0.494 ns on stream_clk, 0.007 ns on reg_clk at ss_100C_1v60 | same run |
| antenna rules | no violation | 1,713 nets (open) | same run |
| DRC and LVS | clean | clean, both (SRAM macros as black boxes) | same run |
| static IR drop | at most 3% per rail | 0.033% on VDD, 0.035% on VSS, fed at all 58 met5 pin shapes, so an optimistic figure | same run |
| power at the workload | reported | 146.3 mW at tt_025C_1v80 (SRAM power from Liberty only, an estimate) | same run |
| gate-level bench | passes | 24 of 24 runs on the synthesized and final netlists of the RTL of commit d7e24da (seventh sign-off run); 24 of 24 on the synthesized and clock-tree netlists of the RTL of commit a4c5f09 (gatesim check with the clock-tree database as the final one, runs/closure.rst) | as stated |
| cells outside the approved list | 0 | 0 | scripts/check_cells.py on the synthesized netlist, the placed database and each later stage |

`TRACKER_DEPTH` is 32, the lowest value the plan allows. The plan first estimated 35,000 placed cells; the RTL of commit d7e24da synthesizes to 47,924 cells (44,179 logic cells), and the outline is fixed at the 46% utilization that the frozen RTL gave.

The hand-off views of the final database (`make views`: filled GDS, LEF abstract, Liberty for func and shift at the slow and fast corners, netlists with and without physical cells, SPEF at each corner, the SDC of each mode) are built and read back into OpenROAD; doc/integration.rst lists them.

Known limits of the flow, each with its record in runs/closure.rst:

- Resistance-aware global routing (`GRT_RESISTANCE_AWARE`) took setup on global-route parasitics before repair from -3.735 to -0.959 ns on the clock-tree database of the RTL of commit d7e24da, and through the whole global route stage kept hold met and left 7.3 ns of total setup miss against 101.5 ns without it.
- In the OpenROAD session that made the global routes, every move of the resizer reroutes the nets it changes, with or without the incremental router: on the RTL of commit a4c5f09 the first round's repair_design took about 70 minutes, and its repair_timing ran over 500 iterations without gain (neither `-max_iterations` nor `-max_passes` bounds that loop). On routes read from a database the same repair took 18 minutes and repair_timing 45 s (build folder exp/p2). The stage therefore runs each repair round in a session of its own, and on that RTL takes 44 minutes for two rounds (build folder flowG).
- Antenna repair at global route costs more setup than the repair rounds gain in every run (-2.130 ns after two rounds on the earlier RTL, build folder flowE; -12.060 and -8.861 ns on the RTL of commit a4c5f09, exp/q0 and exp/q1), so the stage runs none, and the antenna check stays open.
- The installed global placer does not repeat a run from a byte-identical database, so a clean `make` gives a placement close to, not equal to, any recorded one, and the figures of a record belong to the databases it names.
- Detailed routing needs about 32 iterations, the router's own end (2 hours 44 minutes at 14 threads for the run of commit 90d552e). On the repaired RTL its late iterations ran on one or two threads for 20 to 28 minutes each, in the dense band of tracker logic and stream repeaters in the west half of the core, and the route had not ended after 19 iterations and about 3 hours 45 minutes (build folder flowD45).
- The repair and ECO stages of the routed block, now outside the build in flow/eco, were shaped by these limits of the routed block (final database of the RTL of commit d7e24da):
  - A detailed route run again on the routed block stops with DRT-1231 at some RESET_B pins whose own net keeps its wire, even with no edit; routing only the reset nets that each stop names finds new pins at every try, so the repair stage routes every reset net anew, after which the route runs on. On the routed block the resizer can size and clone but not buffer (RSZ-0075).
  - The incremental global route that closes an edit of the routed block rips up unchanged nets that cross overflowed edges (6,835 nets without a wire for 2,188 changed); with congestion allowed it keeps them, but routes the changed nets round the full grid's dense bins, and the repaired, routed database of build folder flowV read -15.011 ns of setup. The repair stage therefore gives the changed nets no incremental global route: it keeps their own guides, snapped to the global router's grid, with L-shaped strips to each pin and spanning-tree strips for new nets (commit c10d522, build folder flowS). That route takes 4 hours 27 minutes at 8 threads to the router's last iteration, and left one short where a new net's strips crossed an SRAM macro; the ECO stage (commit 8b62eab, build folder flowSe) routed that net again off the macros in 22 minutes, to the final database.
  - On the routed block the resizer times the nets that it would buffer with no wire (EST-0027), so repair_design sizes the drivers of long nets and buffers few of them; a second round of the repair stage made setup worse (-1.475 ns, build folder flowS2) and left the slews. The ECO stage therefore puts a buf_16 beside each driver on the failing setup paths whose slew is over `ECO_SETUP_SLEW` (-1.294 to -0.683 ns in three runs at 1.5, 1.3 and 1.0 ns, build folders flowS5, flowS6 and flowS7). The remaining worst paths lose their time in wires whose global-route corridors detour: on the worst path, the net of `gain612` has 4.2 kOhm and 0.54 pF for pins about 450 by 200 um apart, and a net routed again inside its own guides keeps the detour. Repeaters on such nets, moved onto their corridors, made setup worse (-1.525 ns, build folder flowS10), and repeaters on all the nets over the slew limit slowed the route until it was stopped (`POST_ROUTE_REPEATERS`, build folder flowS4; the ECO stage's repeaters, flowS8). The ECO stage can route such nets anew on spanning-tree guides (`ECO_WIRE_FIX = guides`, off by default), and put a diode beside each gate pin over the antenna ratio (`ECO_ANTENNA_DIODES`); on the final database each of these, and the nets over the slew limit on spanning-tree guides, left the ECO route short of its end when the session's runs were stopped (build folders flowS11 to flowS15). On nets whose pins span 100 um or more, the final database has a median of 1.99 ohm per um of span at the slow corner, against 0.89 ohm/um on met1 and met2 and 0.16 on met3 and met4 in the platform's layer table: which points to long nets run mostly on met1 and met2 (layer use per net was not measured). The open slack, electrical and antenna items therefore point at the first global route (layer assignment of long and critical nets, which the flow leaves off with `GRT_CRITICAL_NETS = 0`) and at antenna repair within the first detailed route, rather than at further edits of the routed block.

## Use

Tools needed: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and rumur for the models.

The test command is `make ci`: sign-off's lock, design, bench and mutant checks with the locked limits, the unit benches, the cell-list check, synthesis and placement, the floorplan and scan check of the placed database, the scan shift and four-state reset simulations of its netlist, and `signoff run --early` on it. `make place` runs synthesis and the placement stages, `make place-check`, `make gate-checks` and `make early` check the placed design, `make congestion` routes the placement globally without keeping it, `make cts` and `make route` continue through global and detailed routing, fill and the final database to GDS and the routed layout picture, `make views` writes the hand-off views and reads them back, and `make model` runs the protocol models. `make signoff` builds every stage to GDS and the hand-off views, runs the project's own checks on the final database and then the whole sign-off.

Runs: runs/index.rst holds the table of flow runs, with a record of each.

Documents: doc/specification.rst (plan, floorplan, clocks), doc/interface.rst (ports and registers), doc/integration.rst (for the top level: pins, supplies, clocks, budgets, views), doc/microarchitecture.rst, doc/protocol.rst, doc/design_review.rst, doc/verification.rst.

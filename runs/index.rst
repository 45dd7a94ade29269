Runs
====

Each row is one run of the flow in flow/ at ss_100C_1v60 with the func constraints (12.5 ns, 0.4 ns setup uncertainty, 5% derate, 10% on the SRAMs). Slack is from the placement estimate until the clock tree, and from global-route parasitics at global route. The record beside each row gives the cause and the fix.

The runs up to flowS15 use the RTL of commit d7e24da or earlier. Commit a4c5f09 changes the RTL to repair five defects, each shown by a test that fails before the change, and the runs from the resistance-aware global route on use it. A later change to the RTL needs a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells, utilization
     - Record
   * - depth 64
     - 693f51b
     - detailed placement
     - -3.99
     - -4,492
     - not run
     - not run
     - not run
     - 61,933 at synthesis
     - placement.rst
   * - depth 32
     - 693f51b
     - detailed placement
     - -4.00
     - -2,350
     - not run
     - not run
     - not run
     - 54,922, 51.1%
     - placement.rst
   * - restructured core
     - 6759dd0
     - detailed placement
     - -1.01
     - -32.2
     - not run
     - not run
     - not run
     - 55,573, 51.0%
     - placement_repair.rst
   * - setup repair at placement
     - b934e18
     - detailed placement
     - +0.08
     - 0
     - not run
     - not run
     - not run
     - 55,573, 51.0%
     - placement_repair.rst
   * - fenced-write rework
     - 5cff35e
     - clock trees
     - +0.011 placed, +0.025 after the tree
     - 0
     - +0.514 slow, +0.120 fast
     - not run
     - not run
     - 58,243, 51.2%
     - clock_tree.rst
   * - global route, adjustments 0.45 and 0.35
     - b934e18
     - global route, ten rip-up rounds
     - not judged
     - not judged
     - not judged
     - 64,821
     - not run
     - 55,573, 51.0%
     - global_route.rst
   * - global route, adjustments 0.2
     - b934e18
     - global route, ten rip-up rounds
     - not judged
     - not judged
     - not judged
     - 20,997
     - not run
     - 55,573, 51.0%
     - global_route.rst
   * - voted W beat zeroed at the fence (CI run)
     - 636dc94
     - detailed placement
     - +0.052
     - 0
     - not run
     - not run
     - not run
     - 58,112, 51.2%
     - this table
   * - global route of the CI placement
     - 636dc94
     - global route, ten rip-up rounds
     - not judged
     - not judged
     - not judged
     - 22,544
     - not run
     - 58,112, 51.2%
     - global_route.rst
   * - split macro rows
     - 636dc94, trial floorplan script
     - global route, ten rip-up rounds
     - +0.016
     - 0
     - not run
     - 4,140
     - not run
     - 58,214, 51.2%
     - floorplan_split.rst
   * - split rows, smaller ABC mapping
     - 636dc94, trial floorplan script
     - global route, ten rip-up rounds
     - +0.072
     - 0
     - not run
     - 2,043
     - not run
     - 52,695, 51.5%
     - floorplan_split.rst
   * - split rows, blockage between the east pairs
     - 636dc94, trial floorplan script
     - global route, ten rip-up rounds
     - +0.069
     - 0
     - not run
     - 228
     - not run
     - 58,072, 51.1%
     - floorplan_split.rst
   * - split rows, blockage, smaller ABC mapping
     - 636dc94, trial floorplan script
     - global route, ten rip-up rounds
     - +0.017
     - 0
     - not run
     - 48
     - not run
     - 52,646, 51.5%
     - floorplan_split.rst
   * - split rows at commit 327b374, global route at adjustments 0.2
     - 327b374
     - global route
     - -1.768
     - -81.6
     - +0.127 fast
     - 0
     - not run
     - 52,652, 51.5%
     - routing.rst
   * - global route at adjustments 0.1
     - fc6438b
     - detailed route, stopped after six iterations
     - -1.239
     - -25.1
     - -0.255 fast
     - 0
     - 23,407 (sixth iteration)
     - 52,652, 51.5%
     - routing.rst
   * - antennas first, two repair rounds at global route
     - 4171aa7
     - global route
     - -0.070
     - -0.168
     - +0.121 fast
     - 0
     - not run
     - 52,652, 51.5%
     - routing.rst
   * - detailed route, 20 iterations at 12 threads
     - 89ee210
     - detailed route, stopped in the tenth iteration
     - -0.070 at global route
     - -0.168 at global route
     - +0.121 fast at global route
     - 0
     - 14,141 (ninth iteration)
     - 52,652, 51.5%
     - routing.rst
   * - guides at adjustments 0.3 and 0.25, global route alone
     - 4171aa7
     - first two detailed-route iterations
     - not judged
     - not judged
     - not judged
     - 48
     - 33,932 (second iteration)
     - 52,652, 51.5%
     - routing.rst
   * - global route stage at adjustments 0.3 and 0.25
     - 4171aa7
     - global route, stopped in the first antenna round
     - not judged
     - not judged
     - not judged
     - 71
     - not run
     - 52,652, 51.5%
     - routing.rst
   * - global route at adjustments 0.2, detailed route bounded to ten iterations
     - 55caa47
     - GDS and the whole sign-off
     - -1.939 extracted, -0.001 at global route
     - -82.69 extracted
     - +0.117 fast, extracted
     - 0
     - 1,241 router violations, 257 DRC errors
     - 69,960 in the final netlist, 53.7%
     - routing.rst, signoff.rst
   * - density 0.40, global route alone at 0.3, 0.3, 0.15, 0.1
     - 55caa47, density overridden
     - global route
     - -0.101 after the clock tree
     - not judged
     - not judged
     - 349, 8.49 m of wire
     - not run
     - not counted
     - closure.rst
   * - global route stage at 0.3, 0.3, 0.1, 0.1, antenna repair without margin
     - working tree after aca3cb4, on the clock tree of 55caa47
     - global route, stopped in the incremental route after antenna repair
     - not judged
     - not judged
     - not judged
     - 65, 7.64 m of wire, 4,364 diodes
     - not run
     - 52,652 placed
     - closure.rst
   * - repair stage on the routed database of 55caa47
     - working tree after aca3cb4
     - repair on extracted parasitics, stopped in its detailed route
     - -1.934 before, +0.003 after repair (before rerouting)
     - not judged
     - +0.117 fast before
     - not applicable
     - not judged
     - not counted
     - closure.rst
   * - new RTL, stream stages fixed, stitching across the die
     - 5e0fe79
     - global route
     - -0.775 after the clock tree
     - -7.77 after the clock tree
     - +0.120 fast after the clock tree
     - 20,066, 9.71 m of wire
     - not run
     - 47,496 at synthesis
     - closure.rst
   * - new RTL, stitching by location between the stream stages
     - 30c0b6f
     - global route
     - -0.727 after the clock tree
     - not judged
     - +0.120 fast after the clock tree
     - 478, 8.06 m of wire
     - see closure.rst
     - 47,496 at synthesis
     - closure.rst
   * - port register, clean clone, global route alone at 0.3, 0.3, 0.1, 0.1
     - d7e24da
     - global route; the whole flow run was stopped there
     - +0.009 after the clock tree, -9.021 at global route
     - -2,193.4 at global route
     - +0.015 fast after the clock tree
     - 1,166, 8.20 m of wire
     - not run
     - 47,931 at synthesis
     - closure.rst
   * - same clock tree, global route alone at 0.3, 0.3, 0, 0
     - d7e24da
     - global route
     - -9.519
     - not judged
     - -0.215 fast
     - 89, 7.71 m of wire
     - not run
     - 47,931 at synthesis
     - closure.rst
   * - density 0.60
     - d7e24da
     - global route, at 0.3, 0.3, 0.1, 0.1 and at 0.3, 0.3, 0, 0
     - -0.009 after the clock tree; -10.059 and -7.488 at global route
     - not judged
     - +0.121 fast after the clock tree
     - 966, 8.12 m; none, 7.46 m
     - not run
     - 47,931 at synthesis
     - closure.rst
   * - west part of the stream channel open to core logic
     - d7e24da with STREAM_CHANNEL_OPEN 415
     - global route, at 0.3, 0.3, 0.1, 0.1 and at 0.3, 0.3, 0, 0
     - +0.002 after the clock tree; -23.628 and -1.425 at global route
     - -110.3 at 0.3, 0.3, 0, 0
     - +0.064 fast after the clock tree; -0.338 fast at global route
     - 196, 8.16 m; none, 7.36 m
     - not run
     - 47,931 at synthesis
     - closure.rst
   * - flow run of the channel placement
     - 0e23592
     - detailed route to its end; repair stage stopped on DRT-1010
     - +0.002 after the clock tree; -1.425 at global route, -2.467 after its repair
     - -157.5 after the global-route repair
     - -0.128 fast after the global-route repair
     - none, 7.36 m of wire
     - none after iteration 32; 1,607 antenna violations; -3.986 ns setup extracted, before repair
     - 47,931 at synthesis, 91,611 after the clock tree
     - closure.rst
   * - flow run on a new machine, from an empty build folder
     - 90d552e to detailed route; repair stage of b9817aa
     - detailed route to its end; repair stage (see the record)
     - +0.001 after the clock tree; -3.149 at global route, -1.678 after its repair; -2.532 extracted, before repair
     - -61.84 after the global-route repair; -188.3 extracted
     - -0.066 fast after the global-route repair; -0.243 slow extracted
     - none, 7.40 m of wire
     - none after iteration 32 (81,698 at iteration 0), 6.23 m of wire; 1,691 antenna violations
     - 47,931 at synthesis, 92,100 routed
     - closure.rst
   * - routed database of the new-machine run, unedited, to GDS
     - 90d552e to detailed route; repair stage of 05886c5 with no edit and no antenna round
     - GDS; layout and timing checks of sign-off (partial run)
     - -2.532 extracted
     - -185.7 (sign-off)
     - -0.246 slow, -0.071 fast
     - none, 7.40 m of wire
     - routing clean, LVS clean, 1 npc.2 DRC error, 1,691 antenna nets
     - 59,168 placed cells, 53.8% utilization
     - closure.rst
   * - repair in rounds at global route
     - f010911 from the clock tree of 90d552e (build folder flowA)
     - global route; detailed route started
     - -0.177 after round 1; -1.477 at the end of the stage, after 8,313 antenna diodes
     - -0.689 after round 1; -176.3 at the end
     - -0.168 fast after round 1; -0.328 fast at the end
     - none after the first route
     - 27 antenna nets at global route
     - 105,909 instances at global route
     - closure.rst
   * - two repair rounds and one antenna iteration at global route, and2_0 padding
     - a8c7ffa from the clock tree of 90d552e (build folder flowE)
     - global route; detailed route at 11 threads (see closure.rst for where it stood)
     - -1.262 after round 1, -0.295 after round 2; -2.130 after the antenna iteration
     - -6.292 after round 2; -369.9 at the end of the stage
     - -0.202 fast after round 2; -0.761 slow, -0.651 fast at the end
     - none after the first route
     - 230 antenna nets at global route (1,488 before; 2,816 diodes, 482 jumpers); detailed route 87,814 violations at iteration 0, 440 at iteration 15, 121 at iteration 19, 5 from iteration 30 to 33, unfinished
     - 3,847 s for the stage at 4 threads
     - closure.rst
   * - detailed route run again on the routed block
     - routed database of 90d552e (build folder exp/e2)
     - iteration 0 with one net's wire destroyed; iterations 0 to 2 with the 311 reset nets' wires destroyed
     - not measured
     - not measured
     - not measured
     - not run
     - DRT-1231 at three RESET_B pins with no edit; 7,167, 733 and 419 violations, no stop, with the reset nets routed anew
     - 59,812 signal nets
     - closure.rst
   * - repair stage with reset nets routed anew
     - 96c1a04 and dca1d8a on the routed database of 90d552e (build folders flowU2, flowU3)
     - repair and the start of the incremental route; stopped
     - -1.157 by sizing and cloning (estimate on extracted parasitics of the unedited route)
     - not measured
     - +0.050 after 145 hold buffers (estimate)
     - not run
     - 6,835 nets without a wire after the incremental global route (2,188 changed); 166,828 violations at 80% of iteration 0
     - 855 cells legalised
     - closure.rst
   * - fourth whole sign-off
     - routed database of 90d552e, unedited, to GDS (build folder flowT)
     - GDS, views, whole sign-off
     - -2.532 extracted
     - -185.7
     - -0.246 slow, -0.185 typical, -0.071 fast
     - none, 7.40 m of wire
     - routing and LVS clean, 1 npc.2 DRC error, 1,691 antenna nets
     - 59,168 placed cells, 53.8% utilization
     - signoff.rst
   * - repair stage, incremental global route with congestion allowed
     - 6435620 on the routed database of 90d552e (build folder flowV)
     - repair, incremental route, fill, final and GDS; sign-off of routing, drc, lvs, antenna, slack and electrical
     - -15.011 extracted (detoured guides of changed nets)
     - -621.4
     - met at slow and fast; -0.023 at tt_025C_1v80 (4 endpoints)
     - 1,113 on the incremental grid
     - routing, drc and lvs clean (npc.2 gone); 1,698 antenna nets; 928 slew and 90 capacitance misses
     - 2,188 nets routed again; route 8,042 s at 11 threads
     - closure.rst
   * - repair stage routing only named reset nets
     - flowV's edit with POST_ROUTE_RESET_WIRES=0 (build folder flowY)
     - incremental route, three tries stopped
     - not measured
     - not measured
     - not measured
     - not run
     - DRT-1231 at 3, 1 and 3 further RESET_B pins in tries 1 to 3
     - not measured
     - closure.rst
   * - antenna round on the routed block
     - routed database of 90d552e with ANTENNA_ROUNDS=1 (build folder flowX)
     - antenna repair and four router iterations; stopped
     - not measured
     - not measured
     - not measured
     - not run
     - 8,113 diodes for 1,691 nets; 86,704, 37,974, 33,723 and 28,043 violations after iterations 0 to 3
     - not measured
     - closure.rst
   * - repair stage, changed nets on their own guides
     - 26e271b on the routed database of 90d552e (build folder flowZ)
     - repair and incremental route to iteration 21, where OpenROAD stopped with signal 11 (39.3 GB peak)
     - -1.157 by sizing and cloning (estimate on extracted parasitics of the unedited route)
     - not measured
     - +0.050 after 145 hold buffers (estimate)
     - none (no global route)
     - 34,153, 7,879, 1,905, 411, 256 and 116 violations after iterations 0, 1, 7, 12, 14 and 18; 6.24 m of wire
     - 1,992 nets extended, 196 boxed
     - closure.rst
   * - repair stage, guides on the router's own grid
     - c10d522 on the routed database of 90d552e (build folder flowS)
     - repair, incremental route to the router's last iteration (63), fill and GDS
     - -1.291 (sign-off slack check, build folder signoff-S)
     - -59.5
     - +0.116 slow, +0.050 fast
     - none (no global route)
     - 1 (a met2 short of a new net across ROB lane 1's macro); 34,344, 1,522, 580, 66 and 9 violations after iterations 0, 9, 12, 22 and 46
     - 1,992 nets extended, 196 on spanning-tree strips
     - closure.rst
   * - as flowS, strips one gcell wider
     - c10d522 with POST_ROUTE_GUIDE_HALO=1 (build folder flowQ)
     - repair and ten router iterations; stopped
     - -1.157 by sizing and cloning (estimate on extracted parasitics of the unedited route)
     - not measured
     - +0.050 after 145 hold buffers (estimate)
     - none (no global route)
     - 36,794, 7,750 and 1,746 violations after iterations 0, 1 and 9 (flowS: 34,344, 8,393 and 1,522)
     - 1,992 nets extended, 196 on spanning-tree strips
     - closure.rst
   * - ECO of the last routing violations
     - 8b62eab on the repaired route of flowS (build folder flowSe)
     - ECO route of the short's net and the 318 reset nets, fill, GDS; fifth whole sign-off
     - -1.294 (fifth sign-off run)
     - -59.8
     - +0.113 slow, +0.002 tt, +0.032 fast (fifth sign-off run)
     - none (no global route)
     - 0; 7,647, 629, 420, 122, 60, 40, 40 and 0 violations after iterations 0 to 7, 22 minutes at 4 threads; 6.24 m of wire, 600,617 vias
     - 59,364 placed cells, 53.9% utilization
     - closure.rst, signoff.rst
   * - second round of the repair stage
     - 8b62eab on flowSe's final route (build folder flowS2)
     - repair, incremental route (0 violations), fill and GDS
     - -1.475 (stage estimate on extracted parasitics)
     - -60.8
     - +0.115 slow, +0.050 fast (estimate)
     - none (no global route)
     - 0
     - 13 resized, 6 buffers, 1 clone, 1 hold buffer; 111 nets routed again
     - closure.rst
   * - edit of 87a24ac routed
     - 87a24ac on the routed database of 90d552e (build folder flowR)
     - repair and four router iterations; stopped once flowSe had routed clean
     - not measured
     - not measured
     - not measured
     - none (no global route)
     - 34,271, 8,297, 7,017 and 4,023 violations after iterations 0 to 3
     - 1,992 nets extended, 196 on spanning-tree strips
     - closure.rst
   * - repeaters on the nets over the limits, spanning-tree guides
     - repeater step (flow/eco_repeaters.tcl) on flowSe's final route (build folder flowS3)
     - repair with 412 repeaters, five router iterations; stopped
     - not measured
     - not measured
     - not measured
     - none (no global route)
     - 33,147, 16,465, 15,523, 13,094 and 11,896 violations after iterations 0 to 4
     - 655 nets routed again, 420 on spanning-tree strips
     - closure.rst
   * - repeaters on the original nets' corridors
     - as flowS3, repeaters on the nets' guides (build folder flowS4)
     - repair with 412 repeaters, eleven router iterations; stopped
     - not measured
     - not measured
     - not measured
     - none (no global route)
     - 22,695, 6,432, 3,002 and 2,192 violations after iterations 0, 1, 5 and 10
     - 650 nets routed again, 642 extended
     - closure.rst
   * - setup ECO at 1.5 ns
     - ECO stage with setup buffers on flowSe's final route (build folder flowS5)
     - 2 buf_16, ECO route, fill and GDS; sign-off run signoff-S5
     - -1.251 (sign-off run)
     - -57.2
     - +0.122 slow, +0.050 fast (stage estimate)
     - none (no global route)
     - 0; 7,670, 534, 75, 6, 8, 1 and 0 violations after iterations 0, 1, 3, 6, 8, 11 and 13
     - 468 slew and 31 capacitance misses at ss_100C_1v60
     - closure.rst
   * - setup ECO at 1.3 ns
     - ECO stage with setup buffers on flowS5's final route (build folder flowS6)
     - 21 buf_16, ECO route, fill and GDS; sixth whole sign-off
     - -0.995 (sixth sign-off run)
     - -40.2
     - +0.113 slow, +0.002 tt, +0.032 fast (sixth sign-off run)
     - none (no global route)
     - 0; 8,501, 613, 276, 111, 81, 30, 30 and 0 violations after iterations 0 to 7; 6.24 m of wire, 600,847 vias
     - 59,387 placed cells, 53.9% utilization
     - closure.rst
   * - setup ECO at 1.0 ns
     - ECO stage with ECO_SETUP_SLEW=1.0 on flowS6's final route (build folder flowS7)
     - 42 buf_16, ECO route, fill and GDS; sign-off subset signoff-S7, then the seventh whole sign-off
     - -0.683 (seventh sign-off run)
     - -3.25
     - +0.119 slow, +0.005 tt, +0.031 fast (seventh sign-off run)
     - none (no global route)
     - 0; 8,959, 810, 216, 82, 5 and 0 violations after iterations 0, 1, 3, 7, 9 and 11
     - 462 slew and 30 capacitance misses at ss_100C_1v60
     - closure.rst
   * - repeaters on slow wires and limit nets
     - ECO stage on flowS7: setup buffers at 0.8 ns, repeaters on 18 slow wires and 121 nets over the limits (build folder flowS8)
     - 22 drivers, 136 nets given 519 buf_8, 673 nets routed again; stopped
     - not measured
     - not measured
     - not measured
     - none (no global route)
     - 23,294, 6,938, 3,540 and 2,918 violations after iterations 0, 1, 5 and 9
     - the same with diodes (flowS9) stopped at 13,197 after iteration 1
     - closure.rst
   * - repeaters on slow wires
     - ECO stage on flowS7: setup buffers at 0.8 ns, repeaters on the 18 slow wires only (build folder flowS10)
     - 9 buf_16 and 59 buf_8, ECO route, fill and GDS; sign-off subset signoff-S10
     - -1.525 (sign-off subset)
     - -10.92
     - +0.116 slow, +0.002 tt, +0.032 fast (sign-off subset)
     - none (no global route)
     - 0; 9,010, 808, 126, 35 and 0 violations after iterations 0, 1, 5, 13 and 16
     - repeaters stand beside the loads; the detoured wire stays before them
     - closure.rst
   * - diodes on the routed block
     - ECO stage on flowS7: a diode_2 beside each of 2,168 gate pins over the antenna ratio (build folder flowS11)
     - 1,713 nets routed again; stopped
     - not measured
     - not measured
     - not measured
     - none (no global route)
     - 39,481, 6,978, 2,075 and 176 after iteration 20
     - 7,828 um of displacement, 42.8 um at most
     - closure.rst
   * - slow wires on spanning-tree strips
     - ECO stage on flowS7: setup buffers at 0.8 ns, 18 slow wires routed anew on spanning-tree strips (build folder flowS12)
     - 9 buf_16, 36 nets routed again; stopped
     - not measured
     - not measured
     - not measured
     - none (no global route)
     - 9,560, 1,555, 804 and 136 after iteration 20
     - -
     - closure.rst
   * - limit nets on spanning-tree strips
     - ECO stage on flowS7: 136 slow or over-limit nets on spanning-tree strips (flowS13), then the 121 over-limit nets on strips widened by two gcells (flowS15)
     - stopped, both
     - not measured
     - not measured
     - not measured
     - none (no global route)
     - flowS13: 25,865, 13,120 and 11,864 after iterations 0 to 2; flowS15: 23,062, 8,630 and 4,555 after iteration 9
     - -
     - closure.rst
   * - setup, slow wires and diodes
     - ECO stage on flowS7: flowS12 and flowS11 together (build folder flowS14)
     - 1,742 nets routed again; stopped
     - not measured
     - not measured
     - not measured
     - none (no global route)
     - 41,223, 8,148, 3,215 and 464 after iteration 15
     - -
     - closure.rst
   * - resistance-aware global route, probes
     - 147fdff (RTL of d7e24da), clock tree built anew (build folders exp/e0, e1, e3): plain global route with no repair, without and with ``-resistance_aware``, and with adjustments 0.45, 0.35, 0.1, 0.1
     - global route, no repair
     - -3.735, -0.959 and -16.148
     - -174.5, -43.0 and -478.2
     - -0.122, +0.073 and -0.190 (fast)
     - none, none, and overflow after 50 rounds
     - not run
     - 7.36, 7.31 and 9.01 m of wire
     - closure.rst
   * - resistance-aware global route, whole stage
     - 147fdff (RTL of d7e24da), the same clock tree database (build folders exp/g0 and g1): two repair rounds and one antenna iteration, without and with ``-resistance_aware``
     - global route stage
     - -1.378 and -1.050
     - -101.5 and -7.3
     - -0.119 and +0.117 (fast)
     - none
     - not run
     - 208 and 202 antenna nets left
     - closure.rst
   * - global route stage, repaired RTL, variants
     - a4c5f09 RTL, flow of 86df204, clock tree database of build folder flow (exp/q0 to q3): antenna iteration alone; one round of setup repair then the antenna iteration; one round, no antenna iteration; no repair
     - global route stage (q2 stopped in its repair_timing after 7,224 s)
     - -12.060, -8.861, not reached, -1.145
     - -367.8, -39.5, not reached, -56.5
     - +0.080, +0.100, not reached, +0.079 (fast)
     - none
     - not run
     - 8,385 and 7,940 diodes in q0 and q1; 1,772 slew and 383 capacitance misses in q3
     - closure.rst
   * - repair round outside the incremental router
     - a4c5f09 RTL, probe on exp/q3's global routes (exp/p2)
     - global route, repaired, routed again
     - -0.456
     - -6.62
     - +0.091 (fast)
     - not measured
     - not run
     - 4,485 buffers, 924 cells resized; 86 slew and 23 capacitance misses
     - closure.rst
   * - detailed route of the repaired RTL's unrepaired global routes
     - a4c5f09 RTL, global route stage with no round (exp/q3), ``DETAIL_ROUTE_THREADS=14`` (build folder flowQ3)
     - detailed route, stopped in iteration 18 after 4 h 16 min
     - not measured
     - not measured
     - not measured
     - none
     - 483 after iteration 16, 1,284 after 17
     - 59,280 nets
     - closure.rst
   * - global route stage in sessions of its own per round
     - a4c5f09 RTL, flow of this record's commit, clock tree database of build folder flow (build folder flowG, 6 threads, 2,652 s)
     - global route stage, two rounds
     - -0.047
     - -0.078
     - +0.350 (slow), +0.094 (fast)
     - none, 7.82 m of wire
     - not run
     - 97,168 instances; 17 slew and 9 capacitance misses; 1,572 antenna nets
     - closure.rst
   * - detailed route of the stage's repaired global routes, first iterations
     - a4c5f09 RTL, build folder flowG's global route stage, ``DETAIL_ROUTE_THREADS=14`` (build folder flow)
     - detailed route, stopped in iteration 4
     - not measured
     - not measured
     - not measured
     - none
     - 82,547 after iteration 0, 22,851 after 3
     - 97,168 instances
     - closure.rst
   * - detailed route of the stage's repaired global routes, run again
     - a4c5f09 RTL, build folder flowG's global route stage, ``DETAIL_ROUTE_THREADS=14`` (build folder flow)
     - detailed route, ended with the machine in iteration 14
     - not measured
     - not measured
     - not measured
     - none
     - 2,581 after iteration 10, 985 after 13
     - 97,168 instances
     - closure.rst
   * - placement density 0.45
     - a4c5f09 RTL, ``PLACE_DENSITY=0.45`` from build folder flow's scan stage (build folder flowD45, 6 threads)
     - global route stage, two rounds; its detailed route ended with the machine before its first count
     - -0.151
     - not read
     - +0.391 (slow), +0.086 (fast)
     - none, 7.81 m before repair
     - not run
     - 39.2% of the dense area at the clock tree
     - closure.rst
   * - placement density 0.40
     - a4c5f09 RTL, ``PLACE_DENSITY=0.40`` from build folder flow's scan stage (build folder flowD40, 6 threads)
     - global route stage, two rounds
     - -2.974
     - not read
     - -0.064 (fast)
     - none, 8.50 m after round 2
     - not run
     - 36.2% of the dense area at the clock tree
     - closure.rst
   * - global route stage at density 0.50, on a new machine
     - a4c5f09 RTL, flow of commit 6870d86 (build folder flow, 6 threads, 3,710 s)
     - global route stage, two rounds
     - -0.558
     - not read
     - +0.517 (slow), +0.086 (fast)
     - none, 7.93 m of wire
     - not run
     - 98,202 instances; 14 slew and 10 capacitance misses; 43.5% of the dense area at the clock tree
     - closure.rst
   * - global route stage at density 0.45
     - a4c5f09 RTL, ``PLACE_DENSITY=0.45`` from the same scan-stage database (build folder flowD45, 6 threads, 3,231 s)
     - global route stage, two rounds
     - +0.035
     - not read
     - +0.458 (slow), +0.094 (fast)
     - none, 7.96 m of wire
     - not run
     - 97,355 instances; 21 slew and 8 capacitance misses; 39.3% of the dense area at the clock tree
     - closure.rst
   * - detailed route at density 0.45
     - a4c5f09 RTL, flowD45's global route stage, ``DETAIL_ROUTE_THREADS=14`` (build folder flowD45)
     - detailed route, ended by the landing in iteration 21
     - not measured
     - not measured
     - not measured
     - none
     - 1,259 after iteration 10, 333 after 14, 133 after 19, 123 after 20
     - 97,355 instances
     - closure.rst
   * - stream repeaters spread by the resize stage
     - a4c5f09 RTL, flowD45's stitched global placement, ``STREAM_REPEATER_SPREAD=250`` (build folder flowR, 6 threads, 3,479 s for the global route stage)
     - global route stage, two rounds
     - -0.464
     - not read
     - +0.526 (slow), +0.115 (fast)
     - none, 7.96 m of wire
     - not run
     - 97,463 instances; 17 slew and 7 capacitance misses; 59.0% cell area in the square at x 400 um, y 750 um (92.8% in flowD45)
     - closure.rst
   * - two sites of padding
     - a4c5f09 RTL, ``PLACE_PAD=2`` from flowD45's scan-stage database (build folder flowP2, 6 threads)
     - first global route, stopped in repair round 1
     - -9.348
     - not read
     - +0.032 (slow)
     - 9.13 m of wire
     - not run
     - 5.32 m HPWL; 33.7% of the dense area at the clock tree
     - closure.rst
   * - antenna repair after the rounds
     - a4c5f09 RTL, flow of commit 8ca2707, ``GRT_ANTENNA_ITERATIONS=5`` on flowR's last round (build folder flowA, 6 threads)
     - global route stage's antenna session; its detailed route stopped after iteration 2
     - -0.456
     - -0.595
     - +0.550 (slow), +0.118 (fast)
     - not measured
     - 123,693 after iteration 0, 81,557 after 2
     - 6,856 diodes and 1,425 jumpers; 76 slew and 5 capacitance misses; 0 nets over the antenna ratio on the global routes (1,544 before)
     - closure.rst
   * - larger global-route adjustments
     - a4c5f09 RTL, ``ROUTING_ADJUSTMENT="met1 0.45 met2 0.35 met3 0.1 met4 0"`` from flowR's clock-tree database (build folder flowJ, 6 threads)
     - first global route, stopped before repair round 1
     - -5.828
     - not read
     - -0.216 (slow), -0.224 (fast)
     - 7,668 gcell edges, 9.36 m of wire
     - not run
     - 3,542 slew and 596 capacitance misses before repair
     - closure.rst
   * - detailed route of the spread repeaters
     - a4c5f09 RTL, flowR's global route stage, ``DETAIL_ROUTE_THREADS=14`` (build folder flowR)
     - detailed route, stopped by the machine's shutdown in iteration 46 or later, no database
     - not measured
     - not measured
     - not measured
     - none
     - 942 after iteration 10, 361 after 13, 53 after 20, 10 after 29, 1 after 42 to 45
     - 97,463 instances
     - closure.rst
   * - detailed route ended after iteration 13
     - a4c5f09 RTL, flowR's global route stage, ``DETAIL_ROUTE_END_ITERATION=13`` (build folder flowRe)
     - detailed route, 2 h 8 min; fill; final stopped by the machine's shutdown
     - not measured
     - not measured
     - not measured
     - none
     - 361 after iteration 13, as flowR
     - 1,332 nets over the antenna ratio
     - closure.rst
   * - layout of the repaired RTL from a clean build folder
     - a4c5f09 RTL, flow of commit 3fe63fa from synthesis (build folder flowT, 6 threads, 2,953 s for the global route stage)
     - global route stage, two rounds
     - -0.043
     - -0.076
     - +0.340 (slow), +0.052 (fast)
     - none, 8.07 m of wire
     - not run
     - 97,814 instances; 14 slew and 14 capacitance misses
     - closure.rst
   * - detailed route ended after iteration 14, to GDS
     - flowT's global route stage, ``DETAIL_ROUTE_END_ITERATION=14``, 14 threads (build folder flowT)
     - detailed route (1 h 38 min), fill, final, GDS; eighth and ninth sign-off runs (slack on extracted parasitics)
     - -1.263
     - -58.07
     - -0.015 (ss), -0.049 (tt), -0.013 (ff)
     - none at global route; 6.68 m of wire
     - 87,386 after iteration 0, 1,215 after 10, 399 after 14
     - 1,384 antenna nets; 147 slew and 43 capacitance misses at ss_100C_1v60; stream_clk port skew 0.532 ns
     - closure.rst, signoff.rst
   * - detailed route run again on the stopped route
     - flowT's routed database, wires of the 169 marker nets and the reset nets removed (602 nets), 4 threads (build folder flowC)
     - detailed route, stopped by the end of the session in iteration 14
     - not measured
     - not measured
     - not measured
     - none
     - 11,664 after iteration 0, 793 after 10, 315 after 13
     - guides of the global route kept in the database (65,445 nets)
     - closure.rst
   * - flow from synthesis
     - bb8df72 (build folder flowV, 6 threads; detailed route 5 threads)
     - global route stage (42 min); detailed route stopped by the end of the session
     - -0.311
     - -1.678
     - +0.515 slow, +0.120 fast
     - none, 8.00 m of wire
     - 85,673 after iteration 0, 1,277 after 10, 831 after 11 (1 h 15 min)
     - 97,466 instances
     - closure.rst
   * - stream nets kept from repair at global route
     - 33d2575 on flowV's clock tree (build folder flowW, 6 threads; detailed route 5 threads)
     - global route stage; detailed route stopped by the end of the session
     - -0.124
     - -0.425
     - +0.570 slow, +0.122 fast
     - none, 8.05 m of wire
     - 84,476 after iteration 0, 974 after 10, 153 after 19, 96 after 24 (3 h 25 min)
     - 96,329 instances
     - closure.rst
   * - density 0.42
     - flowV's scan database, stream nets kept (build folder flowD42, 5 threads)
     - global route stage; detailed route stopped after iteration 0
     - -0.905
     - -6.698
     - -0.074 slow, +0.092 fast
     - 5 edges, 8.55 m of wire
     - 83,241 after iteration 0
     - 97,064 instances; 39.6% cell area in the dense band
     - closure.rst
   * - placement blockage strips over the dense band
     - flowV's scan database, strips of 10 um every 50 um over x 450 to 1,000 um, y 600 to 1,000 um (build folder flowB, 5 threads)
     - first global route, stopped
     - -9.606
     - -1,074.7
     - -0.607 slow
     - 135 edges, 8.82 m of wire
     - not run
     - detailed placement failed with the strips in place (DPL-0004 on 599 taps); run again with them removed after global placement
     - closure.rst
   * - stage-2 stream_clk leaves moved to the east branch
     - c5654ab clock tree stage on flowV's placement (build folders exp/cts_s2b, then flowX, 5 threads)
     - global route stage; detailed route stopped by the end of the session
     - -0.324
     - -2.395
     - +0.449 slow, +0.121 fast
     - none, 8.08 m of wire
     - 86,113 after iteration 0, 1,046 after 10, 761 after 11 (1 h 16 min)
     - 96,318 instances; stream_clk stage 1, 2 and 3 at 3.685, 3.876 and 3.810 ns on global-route parasitics
     - closure.rst

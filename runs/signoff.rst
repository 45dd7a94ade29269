First whole sign-off
====================

``make signoff FLOW_BUILD=build/flowPc SIGNOFF_ARGS='-j 8 --record'`` took the clock-tree database of commit 4171aa7 through the global route, detailed route, fill and final stages of commit 55caa47 to GDS and the hand-off views (LEF abstract, Liberty at the slow and fast corners, netlist, SPEF, SDC). It then ran the project's own checks on the final database and the whole sign-off. The design is not signed off, and every miss is listed in signoff/pending.

The first sign-off run found two faults of the configuration besides the layout's misses. Three outputs are constant and eleven inputs unread by design (``mem_axlock``, the top bit of the downstream IDs, the byte offset of ``reg_addr`` and the unused bits of ``reg_wdata``), and the synchronized core reset that clears the register port's core-ready flops had no crossing entry. Both now have entries with their reasons in signoff/tou.toml, and the pending rows of checks that passed were removed.

The second run, on the same build, left the gate-level bench failing from every start, on the synthesized netlist as well as on the final one. The memory model reported at cycle 9 that the ``mem_`` read and write requests had changed before their ready, and the simulation then stopped on an empty write job::

    ERROR cycle 9 (112625): mem_ AR changed or dropped before mem_arready
    ERROR cycle 9 (112625): mem_ W changed or dropped before mem_wready
    %Error: tb/tou_memory_model.sv:146: Null pointer dereferenced

The cause is in the bench. ``rst_n`` is low from time 0, so the first reset event of the bench top comes only at its release, and the models' state was never cleared. The gate-level runs fill every variable at random, so the memory model started from random state. The harness now resets the models when it is built (tb/tou_harness.sv), and all 24 gate-level runs pass. The third run, on the same build, is the one recorded in runs/signoff.csv::

    signoff run signoff/tou.toml -D results=build/flowPc/results -j 12 --record --out build/signoff-run3

It ended open, with every miss on the pending list::

    SIGNOFF OPEN tou (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - lock, size, design, bench, coverage, mutants, rtl, goals
     - pass
     - bench 17 of 17, 1.00 read and write beats per cycle, release latency 6 cycles
   * - structure, crossings, equiv
     - pass
     - after the entries above
   * - placement, macros, grid
     - pass
     -
   * - power, ir
     - pass
     - 134.2 mW at the workload, 0.035% drop with the supplies ideal at all 58 met5 pin shapes, which understates the drop from real bumps
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
     -
   * - slack
     - open
     - setup -1.939 ns at ss_100C_1v60 in func, 156 of 18,197 endpoints; hold met at every corner, worst +0.117 ns
   * - clocks
     - open
     - clock slew 223.7 ps against 150 ps at tt_025C_1v80, 197 of 8,660 pins
   * - electrical
     - open
     - 2,693 slew and 320 capacitance misses at ss_100C_1v60
   * - routing
     - open
     - 1,241 router violations, 277 shorts
   * - antenna
     - open
     - 252 nets
   * - drc
     - open
     - 182 m1.2, 69 m2.2, 4 m1.7, 2 m2.7
   * - lvs
     - open
     - 87 shorts
   * - gatesim
     - pass
     - 24 runs, on the synthesized and final netlists
   * - frozen, rebuilt, levels, faults
     - not applicable
     - nothing is frozen, no committed view is compared, no partition, no fault entry

Setup
-----

With extracted parasitics the worst setup path is 1.94 ns short, against -0.001 ns on the global-route estimate. It runs through a string of ten-load buffers that drive 200 to 640 fF each on the extracted parasitics::

    u_rob.beat_entry[1]$_DFFE_PN0P_/Q (sky130_fd_sc_hd__sdfrtp_1)            4.811
    _38550_/X (sky130_fd_sc_hd__buf_4)        fanout 10  241.6 fF   1.179    7.831
    _41334_/X (sky130_fd_sc_hd__buf_4)        fanout 11  246.3 fF   1.106   10.608
    wire14535/X (sky130_fd_sc_hd__buf_16)     fanout 5   643.1 fF   0.502   12.466
    _70015_/Y (sky130_fd_sc_hd__xnor2_1)                            2.006   14.472
    u_rob.g_lane[2].u_rob.u_macro/csb1                                      18.080
    slack (VIOLATED)                                                        -1.939

Hold is met at every corner. The worst slew, 2.99 ns at ``ANTENNA_3755/DIODE``, is on a net that carries a string of antenna diodes, of which the global route stage inserted 11,781.

Own checks
----------

The place check passes on the placed database and fails on its damaged copy. The scan shift simulation passes through all eight chains of the final netlist and catches a chain with one flop skipped. The four-state reset simulation finds no unknown control output on the final netlist and catches the dropped reset of ``ctl0_rlast``. The cell-list check passes on the database of every stage, the final one with 276,512 instances including fill. Insertion delay and skew at the port registers, from the final database with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Insertion (ns)
     - Skew (ns)
     - Offset from mean (ns)
   * - clk
     - slow
     - 1,671
     - 3.782 to 4.203
     - 0.421
     - 0.213
   * - clk
     - fast
     - 1,671
     - 1.346 to 1.508
     - 0.162
     - 0.083
   * - stream_clk
     - slow
     - 528
     - 1.254 to 1.303
     - 0.050
     - 0.026
   * - reg_clk
     - slow
     - 66
     - 0.804 to 0.827
     - 0.023
     - 0.012


Fourth whole sign-off
=====================

The final database of the flow run on the new machine was judged whole: stages to detailed route of commit 90d552e (one repair at global route, no antenna repair), the repair stage of commit 05886c5 with no edit and no antenna round, fill, final and GDS (build folder flowT, runs/closure.rst). Beside it, ``make views`` built the hand-off views and read them back (abstract of 2,134 pins with obstructions on the wells, li1 and met1 to met4; four timing models of 3,460 arc sets each, each linked under a wrapper), ``make gate-checks`` ran on the final netlist and ``make clock-report`` on the final database. The run, at 4 checks at a time, renewed runs/signoff.csv::

    signoff run signoff/tou.toml -D results=build/flowT/results -j 4 --record --out build/signoff-Tr

It ended open, with every miss on the pending list::

    signoff 1.6d: tou (block, sky130hd); logs in build/signoff-Tr
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  design       14 of 14 items passed, 117 s
    PASS  placement    4 of 4 items passed, 154 s
    PASS  equiv        6 of 6 items passed, 230 s
    PASS  crossings    7 of 7 items passed, 268 s
    PASS  grid         7 of 7 items passed, 300 s
    OPEN  antenna      0 of 1 items passed, 388 s
    PASS  bench        17 of 17 items passed, 443 s
    PASS  parasitics   3 of 3 items passed, 466 s
    OPEN  electrical   7 of 19 items passed, 467 s
    OPEN  slack        37 of 45 items passed, 469 s
    PASS  corners      12 of 12 items passed, 472 s
    PASS  macros       11 of 11 items passed, 510 s
    PASS  coverage     5 of 5 items passed, 578 s
    PASS  lvs          11 of 11 items passed, 1086 s
    PASS  power        5 of 5 items passed, 1104 s
    PASS  routing      6 of 6 items passed, 1139 s
    PASS  ir           2 of 2 items passed, 1269 s
    PASS  gatesim      24 of 24 items passed, 1324 s
    PASS  clocks       22 of 22 items passed, 1596 s
    PASS  exceptions   3 of 3 items passed, 1597 s
    PASS  constrained  19 of 19 items passed, 1597 s
    PASS  sdc          24 of 24 items passed, 1599 s
    PASS  rtl          7 of 7 items passed, 1630 s
    OPEN  drc          3 of 4 items passed, 1766 s
    PASS  mutants      2 of 2 items passed, 1897 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tou (not signed off): 25 passed; open: antenna, drc, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

An earlier run on the same database without ``--record`` (build folder signoff-Tw) gave the same checks and figures, and failed only the record check, since runs/signoff.csv still held the third run's figures (wire length 5.82 m, 52,506 timed endpoints).

Against the third run, routing (1,241 router violations before), lvs (87 shorts) and clocks (223.7 ps of clock slew) now pass. The open checks, each in signoff/pending:

- antenna: 1,691 nets over the ratio, for example ``_05440_`` on met3 at ``u_wdata.head_length[0]`` D (ratio 4,740 against 400);
- drc: one npc.2 error at (241.12, 607.66) um, an ``o21ai_0`` abutting an ``and2_0``;
- slack: setup -2.532 ns at ss_100C_1v60 in func, ``u_tracker.entry_valid[10]`` to ``u_regs.counter[88]``, 154 of 19,263 endpoints, 185.7 ns in all; the output ``mem_bready`` misses by 0.918 ns; hold -0.246 ns at ss_100C_1v60 (18 endpoints), -0.185 ns at tt_025C_1v80 (47) and -0.071 ns at ff_n40C_1v95 (36), into the reorder buffer's SRAM data and select pins; shift mode meets setup (+5.354 ns) and has the same hold misses;
- electrical: 2,619 slew and 422 capacitance misses at ss_100C_1v60 (worst ``din0[8]`` of replay half 1 at 7.44 ns, ``_55237_`` driving 737.9 fF against 353.4), 164 and 16 at tt_025C_1v80, 22 and 5 at ff_n40C_1v95.

Figures of the passing checks: 47,924 cells at synthesis (44,179 logic cells, 9,193 registers); 59,168 placed cells at 53.8% utilization; 6.23 m of wire and 595,117 vias, 0 router violations; 146.1 mW at the workload at tt_025C_1v80 (49.3 mW in the macros, from Liberty only); static IR drop 0.033% on VDD and 0.035% on VSS with ideal feeds at the met5 pin shapes; clock slew 111.2 ps at tt_025C_1v80; port-register skew at ss_100C_1v60 0.416 ns on ``clk``, 0.493 ns on ``stream_clk`` and 0.007 ns on ``reg_clk``; bench 17 of 17 runs, coverage 100% of lines and branches, mutants 93.3% (70% of control mutants), 24 of 24 gate-level runs.

Own checks on the final database: the scan shift simulation of the final netlist passes through all eight chains (1,389 flops on chains 0 and 3, 1,388 on chains 1, 2, 4 and 5, 792 on the stream_clk chain, 71 on the reg_clk chain; 1,613 cycles at 50 ns) and catches a chain with one flop skipped; the four-state reset simulation finds no unknown among 96 outputs at 1,209 samples and catches the dropped reset of ``ctl0_rlast``. Insertion delay at the port registers from ``make clock-report`` is in doc/integration.rst.

The release bars were then run on the same database, on the tree of commit f5b1b96 (``signoff run signoff/tou.toml -D results=build/flowT/results -j 4 --release --out build/signoff-Trel``; its last check ended after 1,978 s)::

    SIGNOFF FAIL tou (not signed off): 26 passed; failed: antenna, drc, slack, electrical; not applicable: frozen, rebuilt, levels, faults

The record check passes there against the figures written by the run above. Release 1.0 is not made.

Fifth whole sign-off
====================

The fifth run judged the repaired database: stages to detailed route of commit 90d552e, the repair stage of commit c10d522 on that route (sizing, cloning, design-rule buffers and hold buffers; build folder flowS, 8 threads), then the ECO stage of commit 8b62eab on flowS's route, which gave the one net left in a short new guides off the macros and routed it again with the reset nets, fill, final and GDS (build folder flowSe, runs/closure.rst). Beside it, ``make views`` built the hand-off views and read them back, ``make gate-checks`` ran on the final netlist and ``make clock-report`` on the final database. The pending row of drc was removed before the run, since the repaired route of flowS had shown no drc error. The run, at 11 checks at a time, renewed runs/signoff.csv::

    signoff run signoff/tou.toml -D results=build/flowSe/results -j 11 --record --out build/signoff-Se

It ended open, with every miss on the pending list::

    signoff 1.6d: tou (block, sky130hd); logs in /var/cache/tou/build/signoff-Se
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  design       14 of 14 items passed, 12 s
    PASS  structure    7 of 7 items passed, 32 s
    PASS  bench        17 of 17 items passed, 52 s
    PASS  crossings    7 of 7 items passed, 92 s
    PASS  equiv        6 of 6 items passed, 110 s
    OPEN  antenna      0 of 1 items passed, 113 s
    PASS  grid         7 of 7 items passed, 126 s
    PASS  parasitics   3 of 3 items passed, 131 s
    OPEN  electrical   7 of 19 items passed, 135 s
    OPEN  slack        43 of 45 items passed, 138 s
    PASS  corners      12 of 12 items passed, 151 s
    PASS  placement    4 of 4 items passed, 168 s
    PASS  macros       11 of 11 items passed, 194 s
    PASS  coverage     5 of 5 items passed, 194 s
    PASS  gatesim      24 of 24 items passed, 273 s
    PASS  power        5 of 5 items passed, 362 s
    PASS  routing      6 of 6 items passed, 396 s
    PASS  ir           2 of 2 items passed, 415 s
    PASS  mutants      2 of 2 items passed, 499 s
    PASS  clocks       22 of 22 items passed, 528 s
    PASS  constrained  19 of 19 items passed, 528 s
    PASS  exceptions   3 of 3 items passed, 528 s
    PASS  sdc          24 of 24 items passed, 529 s
    PASS  rtl          7 of 7 items passed, 590 s
    PASS  lvs          11 of 11 items passed, 760 s
    PASS  drc          3 of 3 items passed, 1319 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tou (not signed off): 26 passed; open: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

A first start of the same run, with the drc row still pending, was stopped after 7 minutes, before its drc check ended, so that the run would judge the present pending list.

Against the fourth run, drc (one npc.2 error before) now passes, and every hold item is met. The open checks, each in signoff/pending:

- antenna: 1,707 nets over the ratio (1,691 before), for example ``_05440_`` on met3 at ``u_wdata.head_length[0]`` D (ratio 1,635.5 against 400);
- slack: setup -1.294 ns at ss_100C_1v60 in func (-2.532 before), ``u_tracker.entry_valid[0]`` to ``u_scrub.countdown[5]``, 95 of 19,263 endpoints, 59.77 ns in all (185.7 before); the output ``mem_bready`` misses by 0.058 ns (0.918 before); hold +0.113 ns at ss_100C_1v60, +0.002 ns at tt_025C_1v80 and +0.032 ns at ff_n40C_1v95 (-0.246, -0.185 and -0.071 before); shift mode meets setup (+8.919 ns) and hold;
- electrical: 477 slew and 33 capacitance misses at ss_100C_1v60 (2,619 and 422 before; worst ``u_replay.half_write_row[0]`` D at 4.179 ns, ``_44114_`` driving 390.6 fF against 138.3), 67 and 4 at tt_025C_1v80 (164 and 16), 14 and 2 at ff_n40C_1v95 (22 and 5).

Figures of the passing checks: 47,924 cells at synthesis (44,179 logic cells); 59,364 placed cells (59,168 before) at 53.9% utilization; 6.24 m of wire and 600,617 vias, 0 router violations, 0 opens of 60,008 signal nets; 146.3 mW at the workload at tt_025C_1v80 (SRAM power from Liberty only); static IR drop 0.033% on VDD and 0.035% on VSS with ideal feeds at the met5 pin shapes; clock slew 114.7 ps at tt_025C_1v80; port-register skew at ss_100C_1v60 0.418 ns on ``clk``, 0.495 ns on ``stream_clk`` and 0.007 ns on ``reg_clk``; lvs compared 265,389 instances, 60,960 nets and 2,134 ports; bench 17 of 17 runs, coverage 100% of lines and branches, mutants 93.3% (28 of 30) and 70% of control mutants (14 of 20), 24 of 24 gate-level runs.

Own checks on the final database (``make gate-checks`` on build folder flowSe): the scan shift simulation of the final netlist passes through all eight chains, with the lengths of the fourth run, and catches a chain with one flop skipped; the four-state reset simulation passes and catches the dropped reset of ``ctl0_rlast``. Insertion delay at the port registers from ``make clock-report`` is in doc/integration.rst.

The release bars were then run on the same database, on the tree of commit f7548b5 (``signoff run signoff/tou.toml -D results=build/flowSe/results -j 6 --release --out build/signoff-Serel``; its last check ended after 1,643 s)::

    SIGNOFF FAIL tou (not signed off): 27 passed; failed: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults

The record check passes there (19 of 19 items) against the figures written by the run above. Release 1.0 is not made.

Sixth whole sign-off
====================

The sixth run judged the database of two further runs of the ECO stage on the fifth run's database, with the setup buffers of commit a970a02: at a slew threshold of 1.5 ns (build folder flowS5, two buf_16) and then at 1.3 ns on its result (build folder flowS6, 21 buf_16), each routed to 0 violations, then fill, final and GDS (runs/closure.rst). A whole sign-off run on flowS5 (build folder signoff-S5) had ended SIGNOFF OPEN with 26 passed and antenna, slack (setup -1.251 ns) and electrical open. Beside the run on flowS6, ``make views`` built the hand-off views and read them back, ``make gate-checks`` ran on the final netlist and ``make clock-report`` on the final database. The run, at 9 checks at a time, renewed runs/signoff.csv::

    signoff run signoff/tou.toml -D results=build/flowS6/results -j 9 --record --out build/signoff-S6

It ended open, with every miss on the pending list::

    signoff 1.6d: tou (block, sky130hd); logs in /var/cache/tou/build/signoff-S6
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 12 s
    PASS  design       14 of 14 items passed, 19 s
    PASS  structure    7 of 7 items passed, 43 s
    PASS  grid         7 of 7 items passed, 104 s
    PASS  bench        17 of 17 items passed, 113 s
    PASS  crossings    7 of 7 items passed, 113 s
    PASS  coverage     5 of 5 items passed, 139 s
    OPEN  antenna      0 of 1 items passed, 145 s
    PASS  equiv        6 of 6 items passed, 156 s
    PASS  placement    4 of 4 items passed, 171 s
    PASS  macros       11 of 11 items passed, 187 s
    PASS  parasitics   3 of 3 items passed, 193 s
    OPEN  electrical   7 of 19 items passed, 201 s
    OPEN  slack        43 of 45 items passed, 205 s
    PASS  corners      12 of 12 items passed, 227 s
    PASS  gatesim      24 of 24 items passed, 405 s
    PASS  power        5 of 5 items passed, 453 s
    PASS  routing      6 of 6 items passed, 466 s
    PASS  ir           2 of 2 items passed, 525 s
    PASS  clocks       22 of 22 items passed, 702 s
    PASS  constrained  19 of 19 items passed, 703 s
    PASS  exceptions   3 of 3 items passed, 703 s
    PASS  sdc          24 of 24 items passed, 706 s
    PASS  mutants      2 of 2 items passed, 744 s
    PASS  rtl          7 of 7 items passed, 764 s
    PASS  lvs          11 of 11 items passed, 975 s
    PASS  drc          3 of 3 items passed, 1646 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tou (not signed off): 26 passed; open: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Against the fifth run, setup improves from -1.294 to -0.995 ns and the failing endpoints from 95 to 60. The open checks, each in signoff/pending:

- antenna: 1,713 nets over the ratio (1,707 in the fifth run);
- slack: setup -0.995 ns at ss_100C_1v60 in func, ``u_tracker.entry_valid[8]`` to ``u_scrub.countdown[5]``, 60 of 19,263 endpoints, 40.2 ns in all; the output ``mem_bready`` misses by 0.063 ns; hold +0.113 ns at ss_100C_1v60, +0.002 ns at tt_025C_1v80 and +0.032 ns at ff_n40C_1v95; shift mode meets setup (+8.919 ns) and hold;
- electrical: 461 slew and 30 capacitance misses at ss_100C_1v60 (worst ``u_replay.half_write_row[0]`` D at 4.179 ns, ``_44114_`` driving 390.6 fF against 138.3), 65 and 4 at tt_025C_1v80, 14 and 2 at ff_n40C_1v95.

Figures of the passing checks: 47,924 cells at synthesis (44,179 logic cells); 59,387 placed cells at 53.9% utilization; 6.24 m of wire and 600,847 vias, 0 router violations, 0 opens of 60,031 signal nets; 146.3 mW at the workload at tt_025C_1v80 (SRAM power from Liberty only); static IR drop 0.033% on VDD and 0.035% on VSS with ideal feeds at the met5 pin shapes; clock slew 115.6 ps at tt_025C_1v80; port-register skew at ss_100C_1v60 0.419 ns on ``clk``, 0.494 ns on ``stream_clk`` and 0.007 ns on ``reg_clk``; lvs compared 265,375 instances, 60,983 nets and 2,134 ports; bench 17 of 17 runs, coverage 100% of lines and branches, mutants 93.3% (28 of 30) and 70% of control mutants (14 of 20), 24 of 24 gate-level runs.

Own checks on the final database (``make gate-checks`` on build folder flowS6): the scan shift simulation of the final netlist passes through all eight chains and catches a chain with one flop skipped; the four-state reset simulation passes and catches the dropped reset of ``ctl0_rlast``. The release bars were then run on the same database, on the tree of commit 7514867 (``signoff run signoff/tou.toml -D results=build/flowS6/results -j 10 --release --out build/signoff-S6rel``; its last check ended after 1,700 s)::

    SIGNOFF FAIL tou (not signed off): 27 passed; failed: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults

The record check passes there (19 of 19 items) against the figures written by the run above. Release 1.0 is not made.

Seventh whole sign-off
======================

The seventh run judged the database of a third run of the ECO stage of commit a970a02 on the sixth run's database, at a slew threshold of 1.0 ns (build folder flowS7: 42 buf_16 beside drivers on the failing setup paths, routed to 0 violations, then fill, final and GDS; runs/closure.rst). A sign-off subset on it (``--only slack,electrical,antenna,routing``, build folder signoff-S7) had read setup -0.683 ns. The run, at 10 checks at a time, renewed runs/signoff.csv::

    signoff run signoff/tou.toml -D results=build/flowS7/results -j 10 --record --out build/signoff-S7full

It ended open, with every miss on the pending list::

    signoff 1.6d: tou (block, sky130hd); logs in /var/cache/tou/build/signoff-S7full
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    7 of 7 items passed, 29 s
    PASS  grid         7 of 7 items passed, 60 s
    PASS  bench        17 of 17 items passed, 61 s
    PASS  crossings    7 of 7 items passed, 90 s
    PASS  equiv        6 of 6 items passed, 103 s
    OPEN  antenna      0 of 1 items passed, 106 s
    PASS  design       14 of 14 items passed, 109 s
    PASS  parasitics   3 of 3 items passed, 127 s
    PASS  macros       11 of 11 items passed, 127 s
    OPEN  electrical   7 of 19 items passed, 128 s
    OPEN  slack        43 of 45 items passed, 130 s
    PASS  corners      12 of 12 items passed, 140 s
    PASS  placement    4 of 4 items passed, 152 s
    PASS  coverage     5 of 5 items passed, 198 s
    PASS  gatesim      24 of 24 items passed, 260 s
    PASS  power        5 of 5 items passed, 305 s
    PASS  routing      6 of 6 items passed, 390 s
    PASS  ir           2 of 2 items passed, 410 s
    PASS  mutants      2 of 2 items passed, 532 s
    PASS  clocks       22 of 22 items passed, 539 s
    PASS  exceptions   3 of 3 items passed, 539 s
    PASS  constrained  19 of 19 items passed, 539 s
    PASS  sdc          24 of 24 items passed, 541 s
    PASS  rtl          7 of 7 items passed, 587 s
    PASS  lvs          11 of 11 items passed, 764 s
    PASS  drc          3 of 3 items passed, 1371 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tou (not signed off): 26 passed; open: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Against the sixth run, setup improves from -0.995 to -0.683 ns and the failing endpoints from 60 to 18. The open checks, each in signoff/pending:

- antenna: 1,713 nets over the ratio, as in the sixth run;
- slack: setup -0.683 ns at ss_100C_1v60 in func, ``u_alloc.alloc_id[0]`` to ``u_issue.g_read_queue[0].slot_ordered[1]``, 18 of 19,263 endpoints, 3.25 ns in all; the output ``mem_bready`` misses by 0.061 ns (from ``u_rob.init_count[10]``); hold +0.119 ns at ss_100C_1v60, +0.005 ns at tt_025C_1v80 and +0.031 ns at ff_n40C_1v95; shift mode meets setup (+6.114 ns) and hold;
- electrical: 462 slew and 30 capacitance misses at ss_100C_1v60 (worst ``u_replay.half_write_row[0]`` D at 4.18 ns, ``_44114_`` driving 390.6 fF against 138.3), 65 and 4 at tt_025C_1v80, 14 and 2 at ff_n40C_1v95.

Figures of the passing checks: 47,924 cells at synthesis (44,179 logic cells); 59,429 placed cells at 54.0% utilization; 6.24 m of wire and 601,294 vias, 0 router violations, 0 opens of 60,073 signal nets; 146.3 mW at the workload at tt_025C_1v80 (SRAM power from Liberty only); static IR drop 0.033% on VDD and 0.035% on VSS with ideal feeds at the met5 pin shapes; clock slew 115.1 ps at tt_025C_1v80; port-register skew at ss_100C_1v60 0.418 ns on ``clk``, 0.494 ns on ``stream_clk`` and 0.007 ns on ``reg_clk``; lvs compared 265,350 instances, 61,025 nets and 2,134 ports; bench 17 of 17 runs, coverage 100% of lines and branches, mutants 93.3% (28 of 30) and 70% of control mutants (14 of 20), 24 of 24 gate-level runs.

Own checks on the final database (``make gate-checks`` on build folder flowS7): the scan shift simulation of the final netlist passes through all eight chains and catches a chain with one flop skipped; the four-state reset simulation passes and catches the dropped reset of ``ctl0_rlast``. ``make views`` built the hand-off views of flowS7 and read them back, and ``make clock-report`` measured its clocks (doc/integration.rst). The release bars were then run on the same database, on the tree of commit 492408f (``signoff run signoff/tou.toml -D results=build/flowS7/results -j 6 --release --out build/signoff-S7rel``; its last check, drc, ended after 1,435 s)::

    SIGNOFF FAIL tou (not signed off): 27 passed; failed: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults

The record check passes there (19 of 19 items) against the figures written by the seventh run. Release 1.0 is not made.

Eighth whole sign-off
=====================

The eighth run judged the first layout of the RTL of commit a4c5f09 to reach GDS: the flow of commit 3fe63fa from synthesis in a new build folder (build folder flowT), its detailed route ended after iteration 14 by ``DETAIL_ROUTE_END_ITERATION=14`` with 399 router violations, then fill, final and GDS (runs/closure.rst). Before it, the pending list got rows for routing, drc and lvs, whose misses the stopped route leaves, and antenna, slack and electrical were rewritten for this database. Beside it, ``make views`` built the hand-off views and read them back (four timing models, each linked under a wrapper with 2,134 pins), ``make gate-checks`` ran on the final netlist and ``make clock-report`` on the final database. The run, at 8 checks at a time, renewed runs/signoff.csv::

    signoff run signoff/tou.toml -D results=build/flowT/results -j 8 --record --out build/signoff-T

It failed on one item that was not on the pending list::

    FAIL  clocks       21 of 22 items passed, 818 s
            fail port_skew/func/ss_100C_1v60/stream_clk: 0.53168 ns (at most 0.5), u_stream.stage1[81]$_DFF_P_/CLK at 5.272, mean 4.74; 37 of 528 port registers over
    ...
    SIGNOFF FAIL tou (not signed off): 22 passed; failed: clocks; open: routing, antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The open items:

- routing: 372 violations of the router's rules in sign-off's own check of the final database (226 met1, 40 met2 and 1 met3 shorts, 85 met1 and 18 met2 spacing and 2 mcon cut spacing) and 98 shorts by its net count, where the router counted 399 when it was stopped (352 of those in the dense band of tracker logic at x 500 to 950 um, y 650 to 950 um); 0 opens of 65,561 signal nets;
- drc: 101 errors, 72 m1.2 and 22 m2.2 spacing, 3 m1.1 width, 2 m1.7 area and 2 ct.2 mcon spacing, all at the router's markers;
- lvs: 46 shorts, the same wires; 266,310 instances, 66,477 nets and 2,134 ports compared, no open, and the GDS holds every shape and cell of the database;
- antenna: 1,384 nets over the ratio;
- slack: setup -1.263 ns at ss_100C_1v60 in func (``u_release.pick_valid`` to ``u_release.standby_id[3]``, 184 of 19,406 endpoints, 58.07 ns in all), the output ``mem_bready`` -0.196 ns (from ``u_rob.init_count[10]``), and hold -0.015 ns at ss_100C_1v60, -0.049 ns at tt_025C_1v80 and -0.013 ns at ff_n40C_1v95 on scan-data paths between stream stage-2 flops (``u_stream.stage2[8]`` to the SCD pin of ``u_stream.stage2[12]``; 2, 8 and 4 endpoints); shift mode meets setup (+5.334 ns at ss_100C_1v60) and misses hold on the same paths;
- electrical: 147 slew and 43 capacitance misses at ss_100C_1v60 (worst 5.2 ns at ``_64830_/B`` and ``_66621_/B``, ``_64829_`` driving 703.5 fF against 227.1), 7 and 4 at tt_025C_1v80, 3 and 3 at ff_n40C_1v95, among them the reorder buffer's ``dout1`` pins of lane 3.

Port-register skew at ss_100C_1v60 is 0.381 ns on ``clk``, 0.532 ns on ``stream_clk`` (the miss) and 0.010 ns on ``reg_clk``; at tt_025C_1v80 and ff_n40C_1v95 every port skew is met (0.277 and 0.164 ns on ``stream_clk``). Figures of the passing checks: 47,805 cells at synthesis (44,016 logic cells, 9,248 registers); 64,882 placed cells at 56.7% utilization; 6.68 m of wire and 627,855 vias; 153.6 mW at the workload at tt_025C_1v80 (49.3 mW in the macros, from Liberty only); static IR drop 0.033% on VDD and 0.035% on VSS with ideal feeds at the met5 pin shapes; clock slew 102.2 ps at tt_025C_1v80; bench 17 of 17 runs, coverage 100% of lines and branches, mutants 93.3% and 80% of control mutants, 24 of 24 gate-level runs; equivalence, structure, crossings, rtl, sdc, constrained and exceptions pass.

Own checks on the final database (build folder flowT): the placement check passes and fails on its damaged copy; the scan shift simulation of the final netlist passes through all eight chains (1,397 or 1,398 flops on each of the six clk chains) and catches a chain with one flop skipped; the four-state reset simulation passes and catches the dropped reset of ``ctl0_rlast``. ``make clock-report`` reads, over the port registers at the slow corner with extracted parasitics, a spread of 0.726 ns and an offset of 0.379 ns on ``clk`` and 0.905 and 0.482 ns on ``stream_clk``.

Ninth whole sign-off
====================

The skew miss of the eighth run was added to the pending list (row tou:clocks, with the arrivals that a reading of the stream_clk port registers on the slow extracted parasitics gave: stage-1 flops at the west edge at 5.16 ns on average, stage-3 flops at the east edge at 4.40 ns), and the same database was judged again, which renewed runs/signoff.csv with the same figures::

    signoff run signoff/tou.toml -D results=build/flowT/results -j 8 --record --out build/signoff-T9

Every item read as in the eighth run, and the run ended open, with every miss on the pending list::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  design       14 of 14 items passed, 16 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  bench        17 of 17 items passed, 81 s
    PASS  grid         7 of 7 items passed, 110 s
    OPEN  antenna      0 of 1 items passed, 143 s
    PASS  crossings    7 of 7 items passed, 145 s
    PASS  equiv        6 of 6 items passed, 159 s
    PASS  placement    4 of 4 items passed, 181 s
    PASS  coverage     5 of 5 items passed, 205 s
    PASS  parasitics   3 of 3 items passed, 211 s
    OPEN  electrical   7 of 19 items passed, 212 s
    OPEN  slack        37 of 45 items passed, 218 s
    PASS  macros       11 of 11 items passed, 224 s
    PASS  corners      12 of 12 items passed, 240 s
    OPEN  routing      4 of 11 items passed, 578 s
    PASS  gatesim      24 of 24 items passed, 579 s
    PASS  power        5 of 5 items passed, 633 s
    PASS  ir           2 of 2 items passed, 684 s
    PASS  exceptions   3 of 3 items passed, 717 s
    OPEN  clocks       21 of 22 items passed, 718 s
    PASS  constrained  19 of 19 items passed, 718 s
    PASS  sdc          24 of 24 items passed, 720 s
    PASS  mutants      2 of 2 items passed, 863 s
    PASS  rtl          7 of 7 items passed, 881 s
    OPEN  lvs          10 of 11 items passed, 1004 s
    OPEN  drc          3 of 8 items passed, 1758 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tou (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The figures of the eighth run above hold for this run: only the RTL simulation's time differs. After the run, the texts of the pending rows were rewritten with these figures; their names, which the verdict reads, did not change. The release bars were not run on this database, since seven checks are open. Release 1.0 is not made.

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

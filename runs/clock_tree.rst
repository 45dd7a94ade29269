Clock trees on the fenced-write rework
======================================

The RTL of commit 5cff35e was synthesized (51,977 cells, 58,243 once placed with scan flops and repair buffers), placed with setup repair, and taken through the clock tree stage (``make cts clock-report``). The stage builds the trees of ``clk``, ``stream_clk`` and ``reg_clk``, reads the SDC again with propagated clocks and repairs setup and hold at both corners with a 0.12 ns hold margin. It took about a minute at four threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - After the tree and repair
   * - setup slack, ss_100C_1v60
     - +0.011 ns
     - +0.025 ns, TNS 0
   * - hold slack, ss_100C_1v60
     - not judged
     - +0.514 ns
   * - hold slack, ff_n40C_1v95
     - not judged
     - +0.120 ns

Insertion delay at the registers on port paths, from ``scripts/clock_report.tcl`` with placement parasitics::

    clock       corner registers      min     mean      max     skew   offset
    clk         slow        1673    3.711    4.162    4.571    0.860    0.451
    reg_clk     slow          66    0.770    0.777    0.781    0.010    0.006
    stream_clk  slow         528    1.255    1.284    1.306    0.051    0.030
    clk         fast        1673    1.430    1.638    1.859    0.429    0.221

The ``clk`` port registers spread by 0.86 ns at the slow corner, and the farthest is 0.451 ns from the mean, above the 0.3 ns that sign-off allows a block without macros and within the 0.5 ns it allows one with them. An earlier run of the same stage on the placement of commit b934e18 gave a spread of 0.414 ns (offset 0.242 ns), so the spread depends on where placement puts the port registers. Neither tree has been extracted or timed by sign-off, because global routing does not yet pass (global_route.rst).

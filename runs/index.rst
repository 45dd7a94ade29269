Runs
====

Each row is one run of the flow in flow/ at ss_100C_1v60 with the func constraints (12.5 ns, 0.4 ns setup uncertainty, 5% derate, 10% on the SRAMs). Slack is from the placement estimate until routing. The record beside each row gives the cause and the fix.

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

First placements
================

Both runs went through synthesis, floorplan, power grid, scan replacement, timing-driven global placement, chain stitching and detailed placement with the flow in flow/.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
   * - depth 64
     - detailed placement
     - -3.99
     - -4,492
     - not run
     - not run
     - not run
     - 61,933 at synthesis
   * - depth 32
     - detailed placement
     - -4.00
     - -2,350
     - not run
     - not run
     - not run
     - 54,922 placed, utilization 51.1%

The worst path at depth 64 runs from the reorder-buffer capture flops through the SEC-DED syndrome and the uncorrectable decision into the rewind of the tracker's beats-released count, about 40 levels. Allocation, issue and the release candidate registers follow within 1 ns. The cause is logic depth in single cycles of the transaction core, so the fix is in RTL: a registered decode before the rewind, registered one-hot selects and snapshots of tracker state. Depth 32 was chosen because it comes nearest the planned 35,000 placed cells, although it still places 54,922. Global route and congestion were not run.

Placement after the core restructure
====================================

Both runs start from the same synthesis of the restructured transaction core at ``TRACKER_DEPTH`` 32 (49,638 cells after ORFS synthesis, flat, delay-mapped ABC script). The floorplan, power grid, scan replacement (8,280 flops), timing-driven global placement (12 minutes at 8 threads) and chain stitching are shared. The second run only adds setup repair to the resize stage.

Restructured core
-----------------

The decode-to-rewind path of the first placements is gone, and the worst paths now start at the replay store's registered reissue entry number. Its decode fans out to every tracker entry's received count and reissue flags. Slews above 1.2 ns on undersized gates make up most of the delay::

    u_replay.reissue_start_entry[4]$_DFF_PN0_/Q   0.742
    _46166_/Y (sky130_fd_sc_hd__nand2_2)          1.147   slew 1.298
    _46167_/Y (sky130_fd_sc_hd__inv_2)            1.589   slew 1.293
    ...
    u_tracker.entry_received[143]/D              12.413   slack -1.013

Setup repair at placement
-------------------------

The resize stage ran only ``repair_design``, which fixes slew and capacitance to the Liberty limits but leaves such gates at the smallest size that meets them. ``repair_timing -setup`` with a 0.1 ns margin now follows it. It resized six instances and inserted no buffers, and the worst path moved to the write-response retire into the tracker's head flags::

    u_bresp.write_retire_entry[4]$_DFF_PN0_/CLK
    u_tracker.entry_head[29]$_DFFE_PN0P_/D       11.694   slack 0.081

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Cells and taps
     - Utilization
   * - restructured core
     - -1.013
     - -32.244
     - 55,573 and 31,802
     - 51.0%
   * - setup repair at placement
     - +0.081
     - 0
     - 55,573 and 31,802
     - 51.0%

The placed database passes the floorplan and scan check (chains of 1,237 and 1,236 flops on ``clk``, 792 on ``stream_clk`` and 71 on ``reg_clk``), the scan shift and four-state reset simulations of its netlist, and the early sign-off checks. Hold, clock trees and routing were not part of these runs. The remaining paths on the reissue decode still pass through gates with slews above 1 ns, so the RTL registers that decode next.

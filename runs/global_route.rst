Global route of the first placements
====================================

The placement with setup repair (runs table, commit b934e18) was routed globally by ``make congestion``, which runs FastRoute on met1 to met4 with ten rounds of rip-up and keeps nothing. The later placements of this record change one setting each and start from the same synthesis and floorplan. The last two rows repeat the measurement on the RTL of commit 636dc94 (58,112 placed cells), first with the committed settings and then with the cells packed tighter. None routes without overflow, so detailed routing was not started.

.. list-table::
   :header-rows: 1

   * - Placement
     - Adjustment met1 to met4
     - Overflow
     - Wire length (m)
     - met1 / met2 / met3 / met4 use
   * - density 0.50, timing-driven
     - 0.45, 0.35, 0.1, 0.1
     - 64,821
     - 8.16
     - 68% / 63% / 62% / 28%
   * - same placement
     - 0.2, 0.2, 0.1, 0.1
     - 20,997
     - 8.16
     - 55% / 53% / 52% / 18%
   * - density 0.30
     - 0.45, 0.35, 0.1, 0.1
     - 78,537
     - 9.58
     - 87% / 74% / 68% / 34%
   * - density 0.50, routability-driven
     - 0.2, 0.2, 0.1, 0.1
     - 34,693
     - 9.74
     - 70% / 63% / 60% / 21%
   * - routability-driven, 100 um macro channels
     - 0.2, 0.2, 0.1, 0.1
     - 44,023
     - 10.30
     - 74% / 66% / 64% / 25%
   * - commit 636dc94, density 0.50, CI placement
     - 0.2, 0.2, 0.1, 0.1
     - 22,544
     - 8.54
     - 58% / 54% / 53% / 19%
   * - commit 636dc94, no padding, density 0.60
     - 0.2, 0.2, 0.1, 0.1
     - 46,087
     - 8.05
     - 52% / 50% / 49% / 23%

Cause
-----

Horizontal demand is the limit. The die is 1.6 times wider than tall, most long nets run east and west, and met1 and met3 carry 583,000 of the 954,000 tracks in demand in the second run while met4 stays below a third used. In the best run, 10,053 of the overflow sits in gcells that have capacity, almost all horizontal, in one area between x 800 and 1,200 um and y 600 and 1,000 um. That is the allocation logic and the tracker's entry tables in the stream channel. The nets named there are mostly the tracker's per-entry tables (``entry_length``, ``entry_sent``, ``entry_queued``, ``entry_issued``) and the enables of its clock gates, which fan out to release, issue, write responses and allocation. The remaining 10,454 lie over the macros, where capacity is zero, on nets that cross the upper and lower rows from the centre.

Spreading the cells, by a lower density or by routability-driven placement, lengthened the wiring by 17 to 26% and made the overflow worse, and so did wider macro channels. Packing them tighter, without padding at a density of 0.60, shortened the wiring by 6% but doubled the overflow in the same area. Lower adjustments on met1 and met2 gave the only gain and are kept for the next run (``ROUTING_ADJUSTMENT`` in flow/config.mk). Full FastRoute runs on the clock-tree database of the same placement (``flow/global_route.tcl`` and copies of it with other adjustments, 50 rounds of rip-up) show the same trend, and more rounds make it worse, because the router pushes nets over the SRAMs, which block met1 to met4:

.. list-table::
   :header-rows: 1

   * - Adjustment met1 to met4
     - Rounds
     - Overflow
   * - 0.45, 0.35, 0.1, 0.1
     - 5
     - 82,437
   * - 0.45, 0.35, 0.1, 0.1
     - 50
     - 180,267
   * - 0.3, 0.25, 0.1, 0.1
     - 50
     - 120,252
   * - 0.15, 0.1, 0, 0
     - 50
     - 38,549
   * - 0, 0, 0, 0
     - 50
     - 2,998

Even with no adjustment at all, 2,998 remain: 1,807 from 58 nets detoured over the SRAMs, 709 in the logic band between the macro rows, 221 in the north band and 116 in the south band. No adjustment also leaves the detailed router no margin, so it is not a setting to keep. Only 188 nets need to cross the upper macro row and 347 the lower one. Some SRAM pins face away from their logic, for example the address pins of ROB lane 1 sit on its west edge and are driven from the east channel, so macro orientation is a candidate besides the RTL.

What is left
------------

The overflow has to come out of the wiring the core asks for, not out of the placer settings. The candidates are the broadcast of the tracker's per-entry tables to four units, which could be replaced by per-unit copies of the few fields each unit reads, and the width of the entry-indexed selects in the release and write-response paths. The flow's clock tree stage was run on the repaired placement (60 s, slow-corner setup +0.038 ns, hold +0.386 ns, fast-corner hold +0.120 ns after hold repair), and stops there until global routing is clean.

Split macro rows
================

The global routes of the first placements overflowed by 20,000 or more, always in the stream channel between x 800 and 1,200 um and over the macros beside it (global_route.rst). This record finds the cause in the floorplan and follows four placements that change it. Each was judged by ``make congestion`` (FastRoute on met1 to met4, adjustments 0.2, 0.2, 0.1 and 0.1, ten rip-up rounds). The RTL is that of commit 636dc94 in every run.

Cause
-----

The macros block met1 to met4 and signals stop at met4, so east-west wires can only pass where no macro stands, and only on met1 and met3. In the plan's first floorplan both rows cover x 528 to 2,013 um, and there 679 um of the 1,572 um core height are left to east-west wiring. A count of the placed nets whose bounding box crosses a vertical line (CI placement of 636dc94) gives 2,359 at x 1,000 um, while the gcells there offer 16 to 21 horizontal tracks each, about 2,000 over the 679 um. The transaction core sat exactly there, centred between the two rows, and the horizontal cut was 3.5 m of the 5.0 m of half-perimeter wire.

Fix
---

Each row is split into a west and an east group, 40 um from the core edge: ROB lane 0 over replay half 0 in the west, lanes 1 and 2 over lanes 3 and 4 in the east (``MACRO_ROWS = split`` in flow/config.mk). The middle of the die, between x 1,070 and 1,530 um, is then free from the downstream to the upstream band, and from x 505 um to 1,530 um no upper macro stands. The placer moved the core there by itself. The first such run still overflowed at the west edge of the east groups, where the placer had spread allocation and register logic into the stream channel between the east pairs, and all of its wiring to the core then crossed under and over the pairs. A soft blockage over that part of the channel keeps it for the stream bus and the lanes. The last change is the synthesis script. ORFS's ABC script selected by ``ABC_AREA = 0`` gives 45,383 cells against 51,977, and the placed design kept its slack.

.. list-table::
   :header-rows: 1

   * - Run
     - Macro rows
     - ABC script
     - Placed cells
     - WNS (ns)
     - Overflow
     - Wire (m)
   * - CI placement, commit 636dc94
     - centred
     - ``ABC_AREA = 1``
     - 58,112
     - +0.052
     - 22,544
     - 8.54
   * - split rows
     - split
     - ``ABC_AREA = 1``
     - 58,214
     - +0.016
     - 4,140
     - 7.98
   * - split rows, smaller mapping
     - split
     - ``ABC_AREA = 0``
     - 52,695
     - +0.072
     - 2,043
     - 7.16
   * - split rows, channel blockage
     - split, blockage between the east pairs
     - ``ABC_AREA = 1``
     - 58,072
     - +0.069
     - 228
     - 7.63
   * - split rows, channel blockage, smaller mapping
     - split, blockage between the east pairs
     - ``ABC_AREA = 0``
     - 52,646
     - +0.017
     - 48
     - 6.67

The last run's report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            621527        279488           44.97%             2 /  0 / 13
    met2            602449        243555           40.43%             0 /  1 / 12
    met3            485545        183448           37.78%             1 /  0 / 22
    met4            327140         75573           23.10%             0 /  1 /  1
    Total          2036661        782064           38.40%             3 /  2 / 48

The remaining 48 lie in single gcells: beside the east edge of lane 0, in two columns of the core at the met4 straps (x 838 and 865 um), whose via stacks take met2 and met3 tracks, and in the gcells that hold the pins of the upper row's north face, which have no vertical capacity because the macro edge crosses them. Moving the upper row so that its top edge lies 1.3, 0.8 or 4.0 um above a gcell boundary, in place of 2.4 um, gave 67, 65 and 43 on the same placement, so the row's height was left as it is.

What changed in the plan
------------------------

The plan's first floorplan centres the upper row and leaves open columns of about 480 um at both ends for the control and DMA traffic. Its rows keep their order, orientation and contents, and only the channels between the groups changed width, as the plan allows where the congestion map shows the cause. The control and DMA traffic now turns south in the free middle. The check of the placed design (scripts/check_placement.tcl) holds every macro 40 um from the core edge and 60 um from its neighbours, and fails on a copy with lane 0 pushed to the edge. Placement picks the stream stages' locations by itself, and all three stand at the west edge.

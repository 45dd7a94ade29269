First route of the split-row placement
======================================

The placement of commit 327b374 (split macro rows, ``ABC_AREA = 0``, 52,652 cells, WNS -0.002 ns with placement parasitics) went through the clock tree stage and global routing at 8 threads. The clock tree stage repaired timing with placement parasitics to +0.004 ns setup at ss_100C_1v60 and +0.110 ns hold at ff_n40C_1v95.

Global route with adjustments of 0.2
------------------------------------

With the adjustments used until then (0.2, 0.2, 0.1 and 0.1 on met1 to met4), FastRoute reached zero overflow, but its global-route parasitics gave -3.193 ns setup before repair and -1.768 ns after it. The worst nets had been detoured to clear the last overflow. ``net1695`` spans 456 by 74 um with six pins, and its guides covered 3.8 mm, so a ``buf_2`` drove 0.444 pF with a 3.36 ns slew::

    gain1695/X (sky130_fd_sc_hd__buf_2)   fanout 5   cap 0.444   slew 3.363   delay 2.390
    u_scrub.state[1]$_DFFE_PN0P_/D                                         slack -1.768

Global route with adjustments of 0.1
------------------------------------

At 0.1 on met1 and met2 and 0.05 on met3 and met4 (commit fc6438b) the router needed 14 rounds instead of 50 and found shorter routes. Only three nets are longer than three times their half perimeter, and the guides sum to 5.28 m for 4.42 m of half-perimeter wire::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            691790        302545           43.73%             0 /  0 /  0
    met2            656969        236016           35.92%             0 /  0 /  0
    met3            490647        164287           33.48%             0 /  0 /  0
    met4            326861         65327           19.99%             0 /  0 /  0
    Total          2166267        768175           35.46%             0 /  0 /  0

Setup at the slow corner still read -2.730 ns before repair. ``repair_timing`` ended at +0.001 ns, but the detailed placement, the incremental route and five rounds of antenna repair after it (1,909 antenna violations down to 33 nets) left -1.239 ns setup and -0.255 ns hold at the fast corner. The worst path launches 0.38 ns later than it captures, and a 15-pin net driven by an ``inv_2`` carries 0.446 pF::

    u_alloc.alloc_entry[0]$_DFF_PN0_/CLK        clock network delay 3.710
    _37948_/Y (sky130_fd_sc_hd__inv_2)          fanout 14   cap 0.446   slew 3.177   delay 2.247
    u_issue.g_read_queue[0].slot_ordered[0]$_DFFE_PN0P_/CLK   clock network delay 3.331
    u_issue.g_read_queue[0].slot_ordered[0]$_DFFE_PN0P_/D     slack -1.239

With placement parasitics the same endpoint had +0.142 ns, and the clock reached the two flops at 4.110 and 3.645 ns. Over 400 nets of eight pins or more, the global-route estimate of wire capacitance is 6% above the placement estimate at the median, but four nets of the worst paths carry 2.3 to 2.9 times as much, among them ``_07841_`` (0.179 against 0.446 pF). These are the nets that the antenna repair and the incremental route had rerouted after timing repair.

Antenna repair ahead of timing repair
-------------------------------------

The global route stage now repairs antennas first, then repairs timing twice on the final global routes, and ends with two rounds of antenna repair for the few misses that timing repair brought back (commit 4171aa7, same placement with the scan chains restitched). Ten and four rounds took the antenna violations from 1,932 to 46 nets::

    slow corner: setup slack -2.663 ns, hold slack 0.252 ns          after antenna repair
    round 1, slow corner: setup slack -0.056 ns, hold slack 0.449 ns
    round 1, fast corner: setup slack 3.385 ns, hold slack 0.121 ns
    round 2, slow corner: setup slack 0.000 ns, hold slack 0.449 ns
    slow corner: setup slack -0.070 ns, hold slack 0.449 ns          after the last antenna rounds
    fast corner: setup slack 3.421 ns, hold slack 0.121 ns

.. list-table::
   :header-rows: 1

   * - Global route stage
     - Setup, slow (ns)
     - TNS (ns)
     - Hold, fast (ns)
     - Antenna nets left
   * - adjustments 0.2, repair before antennas
     - -1.768
     - -81.6
     - +0.127
     - 91
   * - adjustments 0.1, repair before antennas
     - -1.239
     - -25.1
     - -0.255
     - 33
   * - adjustments 0.1, antennas first, two repair rounds
     - -0.070
     - -0.168
     - +0.121
     - 46

Detailed routing
----------------

The first detailed route (adjustments 0.1, repair before antennas, 8 threads) was stopped after six iterations, at 23,407 violations, as it was converging too slowly to finish: 113,937 after the first iteration, then 90,650, 41,093 (fourth) and 28,806. Most were met1 shorts and spacing in the dense west part of the core (x 400 to 1,000 um, y 600 to 1,000 um), where cells fill 40 to 67% of each 100 um bin. Met1 carried 2.2 m of the 5.6 m of wire. Higher met1 and met2 adjustments would move wire to met3 but bring the overflow back: on the same placement, ten rip-up rounds gave 181 at 0.3 and 0.25, and 2,988 at 0.45 and 0.35.

The second detailed route starts from the antenna-first global route of commit 4171aa7, at 12 threads and bounded to 20 iterations (commit 89ee210). It was stopped in its tenth iteration, with its counts still falling:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - Violations
     - 116,384
     - 93,431
     - 89,058
     - 42,705
     - 29,758
     - 24,730
     - 22,082
     - 20,245
     - 17,340
     - 14,141

The ninth iteration took 16.5 minutes and left mostly met1 and met2 shorts::

    Viol/Layer        mcon   met1    via   met2   via2   met3   met4
    Cut Spacing         16      0      1      0      1      0      0
    Metal Spacing        0   1889      0   1045      0    170      0
    Short                0   7567      4   3139      2    244     63

Met1 carries 2.08 m of the 5.59 m of wire, and the run left no routed database.

Third route: guides and a bounded detailed route
------------------------------------------------

The second route's violations in its tenth iteration lie in one area, x 400 to 1,000 um and y 700 to 900 um, with up to 2,560 in a 100 um bin. Cells cover only 35 to 45% of that area, but its guides are full. Guide length per 100 um bin over the length of all tracks in it comes to about 70% on met1, 90 to 100% on met2, 85 to 96% on met3 and 50 to 82% on met4, against 0.1 adjustments on met1 and met2 that let the global router count on 90% of each. The nets named in the report are the tracker's select trees (``buf_4`` with ten loads) and the logic around them; the stream bus crosses the area as well but is not among them.

Guides from higher adjustments were tried on the clock-tree database of commit 4171aa7, global routing alone and then the first two iterations of the detailed router at 5 threads:

.. list-table::
   :header-rows: 1

   * - Global route
     - Overflow
     - Guide wire (m)
     - Violations, iterations 0 and 1
   * - 0.1, 0.1, 0.05, 0.05 with the stage's repairs (second route)
     - 0
     - 6.57
     - 116,384 and 93,431
   * - 0.3, 0.25, 0.1, 0.1, 50 rounds
     - 48
     - 7.45
     - 61,291 and 33,932
   * - 0.3, 0.25, 0.1, 0.1, with 0.5, 0.45 and 0.2 on met1 to met3 over x 400 to 1,100 and y 550 to 1,000 um
     - 88,305
     - 9.86
     - not run
   * - CUGR (``global_route -use_cugr``) at 0.45, 0.35, 0.1, 0.1
     - 150,622
     - 8.34
     - not run

The guides at 0.3 and 0.25 halve the router's first count. In the global route stage, though, they leave 71 gcells over capacity, and every incremental route after that spends its maze rounds on them: the first round of antenna repair had not ended after more than 20 minutes, in two tries, the second with the rip-up rounds of incremental routes cut to five (``grt::set_congestion_iterations``). The stage therefore uses 0.2, 0.2, 0.1 and 0.1, where the global route reaches zero overflow with 6.84 m of guides and the incremental routes end quickly. Two placement changes were tried and dropped. A partial blockage of 30% over the stream channel between the east pairs took only 5 to 13% of logic, and detailed placement then failed to legalize the cells in it (DPL-0036). Routability-driven global placement reverted its cell inflation at an estimated congestion of 1.25, above its target, and was stopped.

Global route stage at 0.2
-------------------------

The stage (813 s at 8 threads) repaired 1,880 antenna violations down to 70 nets in five rounds, with 1,859 jumpers and 11,781 diodes, then repaired timing twice::

    round 1, slow corner: setup slack -0.404 ns, hold slack 0.366 ns
    round 2, slow corner: setup slack 0.000 ns, hold slack 0.366 ns
    slow corner: setup slack -0.001 ns, hold slack 0.358 ns
    fast corner: setup slack 3.509 ns, hold slack 0.121 ns

Slew limits are missed after the stage: the address pins of ROB lane 0 see up to 1.88 ns against the SDC's 1.5 ns, and nets that carry a string of diodes see 1.62 to 1.65 ns::

    u_rob.g_lane[0].u_rob.u_macro/addr1[5]    1.50    1.88   -0.38 (VIOLATED)
    ANTENNA_11931/DIODE                       1.50    1.65   -0.15 (VIOLATED)

Detailed routing, ten iterations at 14 threads
----------------------------------------------

The third detailed route starts from that global route, with the router bounded to ``-droute_end_iter 10`` (eleven passes, 0 to 10) so that a full build to GDS and the whole sign-off fit in one working day. It took 50 minutes at 14 threads:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - Violations
     - 89,964
     - 64,952
     - 62,096
     - 21,378
     - 10,887
     - 6,969
     - 5,558
     - 4,213
     - 3,389
     - 2,574
     - 1,241

Against the second route, the guides at 0.2 cut the first count by a quarter and the fourth by half. The 1,241 violations left all lie in the same part of the core (x 400 to 1,000 um, y 600 to 1,000 um), 363 of them in one 100 um bin::

    Viol/Layer        met1   met2   met3
    Metal Spacing      259    107      0
    Short              630    240      5

Every net is routed, and 252 nets are over the antenna ratio. The antenna rounds after the route run only on a clean route, so none ran.

A second ``detailed_route`` call on the routed database, at 6 threads, was stopped after 45 minutes in its first pass, which had reached 640 violations at 70% of the design. The guides at 0.3 and 0.25 gave the better start, and using them needs an antenna repair whose incremental routes do not spend their rip-up rounds on the leftover overflow. Neither has been tried in a full run.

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

With placement parasitics the same endpoint had +0.142 ns, and the clock reached the two flops at 4.110 and 3.645 ns. Two causes are left open. First, the antenna repair reroutes nets after timing repair and its diodes load them. Second, the global-route parasitics are far heavier than the placement estimate on long nets. The next run repairs antennas before timing and repeats the repair on the final global routes, and the gap between the two estimates is measured net by net.

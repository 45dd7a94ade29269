Closure of the routed block
===========================

The third whole sign-off run left seven checks open on the routed database of the flow of commit 55caa47: routing (1,241 router violations), drc, lvs, antenna (252 nets), slack (-1.939 ns at ss_100C_1v60), electrical (2,693 slew and 320 capacitance misses at the slow corner) and clocks (223.7 ps of clock slew at tt_025C_1v80). This record gives the runs made against them, failed ones included.

Lower global density
--------------------

The hot area of the routed block (x 400 to 1,000 um, y 600 to 1,000 um) had its cells at 35 to 45% of the bin area while its guides filled 90 to 100% of met2 and met3. A placement of the frozen RTL at a density target of 0.40 instead of 0.50 (build folder flowD, clock tree at -0.101 ns setup) was routed globally with adjustments of 0.3, 0.3, 0.15 and 0.1 on met1 to met4::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            532602        326228           61.25%             3 /  0 / 70
    met2            507171        300254           59.20%             1 /  1 / 25
    met3            435166        237248           54.52%             4 /  0 / 215
    met4            326631        113465           34.74%             1 /  1 / 39
    Total          1801570        977195           54.24%             9 /  2 / 349
    Total wirelength: 8485730 um

The spread placement needs 8.49 m of wire against 7.64 m at 0.50 with the same adjustments on met1 and met2 (below), and its overflow moves to the bands under and over the macro rows. A lower global target was dropped, and the density stays at 0.50.

Global route with adjustments of 0.3
------------------------------------

The placement and clock tree of commit 55caa47 (density 0.50), routed globally with 0.3, 0.3, 0.1 and 0.1 (build folder flowE)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            532626        281513           52.85%             1 /  0 / 5
    met2            507171        259974           51.26%             0 /  2 / 8
    met3            484394        235275           48.57%             1 /  0 / 36
    met4            326631        107236           32.83%             1 /  1 / 16
    Total          1850822        883998           47.76%             3 /  3 / 65
    Total wirelength: 7636195 um

Antennas are now repaired in the global route stage only for nets over the ratio itself (no margin, one round). That inserted 4,364 diodes and 492 jumpers, against 11,781 diodes and 1,859 jumpers with a 30% margin and five rounds. The rest is repaired on the detailed routes, at a 10% margin, followed by an incremental detailed route.

Clock slew of the gated branches
--------------------------------

The worst clock pin of the sign-off run (223.7 ps at tt_025C_1v80) is ``u_tracker.g_entry[10].g_used.static_write``. Each tracker entry's static fields sit behind their own clock gate, and the tree builder gives such a branch two leaf buffers, whose sinks (one entry's fields, read by different units) spread over 311 by 288 um. The placement estimate at tt_025C_1v80 reproduces it (0.22 ns at that pin, 391 register clock pins over 0.12 ns). Smaller sink clusters (size 12, diameter 40 um) left the gated branches unchanged and made other leaves worse.

The clock tree stage now gives every leaf whose sinks span more than 200 um one ``clkbuf_8`` for each 50 um square of its sinks. On the same placement that took the worst register clock slew to 0.09 ns at tt_025C_1v80 in the placement estimate, with no pin over 0.12 ns, for 928 buffers. Insertion delay at tt_025C_1v80 rose from 2.52 to 2.71 ns at the latest register.

Timing at the cause
-------------------

In the sign-off run 138 endpoints failed setup at ss_100C_1v60. 132 of them start at ``u_rob.beat_entry``, the registered ID of an arriving read beat, which fed 64-way compares and selects in the tracker, the release logic and the reorder buffer through strings of ten-load buffers (7.6 ns of the worst path), and from there the chip selects and addresses of SRAMs up to 1.3 mm away. The RTL now registers a one-hot decode of the beat's ID and a copy of the ID for each consumer, and drives every SRAM control and address pin from a flop, with one copy for each macro group. The bench's release latency stays at six cycles.

Repair on the routed database
-----------------------------

A stage after detailed routing extracts the routed block, repairs design and timing (setup and hold, both corners, scan released) and routes the changed nets again. On the routed database of commit 55caa47 (build folder flowT) it read the sign-off figure, then repaired it::

    routed, slow corner: setup slack -1.934 ns, hold slack 0.376 ns
    routed, fast corner: setup slack 3.594 ns, hold slack 0.117 ns
    repair_design: 444 slew, 41 fanout and 59 capacitance violations; resized 301, inserted 94 buffers
    repair_timing: final WNS +0.003 ns

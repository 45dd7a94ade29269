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

Stream stages and scan stitching
--------------------------------

The first placement of the new RTL with the stream stages at their strips (1 to 1.5 mm apart) came out with 5.19 m of half-perimeter wire, and its global route with adjustments of 0.3, 0.3, 0.1 and 0.1 needed 9.71 m and overflowed on 20,066 gcell edges::

    met1            529893        370926           70.00%            11 /  1 / 6536
    met2            507171        332155           65.49%             2 / 12 / 7881
    met3            484394        263067           54.31%            19 /  2 / 3849
    met4            326631        122465           37.49%             1 /  1 / 1800
    Total          1848089       1088613           58.90%            33 / 20 / 20066

The cause was scan stitching. A flop whose output feeds only the data input of another flop of its domain is stitched right before it, so each bit of the stream became a run of three, stage 1 to stage 3, and every run returned from the east edge to the west edge for the next one: 264 extra wires of 2.5 mm across the middle of the die. Pairs are now joined only within 200 um, and the stream flops are stitched by location like any other. Half-perimeter wire at detailed placement fell to 4.57 m.

The clock tree of that placement added 869 leaf buffers, and after its repair setup is -0.727 ns at ss_100C_1v60 with placement parasitics, against +0.004 ns for the frozen RTL.

Global route of the new RTL
---------------------------

With stitching by location the same RTL and placement settings give, at adjustments of 0.3, 0.3, 0.1 and 0.1::

    met1            529780        288331           54.42%             5 /  1 / 159
    met2            507171        277794           54.77%             1 /  3 / 62
    met3            484394        239390           49.42%             5 /  1 / 196
    met4            326631        118183           36.18%             1 /  2 / 61
    Total          1847976        923698           49.98%            12 /  7 / 478
    Total wirelength: 8059876 um

That is 0.42 m more wire and 413 more overflowing edges than the frozen RTL's placement at the same adjustments (65). Before repair, global-route parasitics give -3.239 ns setup at ss_100C_1v60 and -0.153 ns hold at ff_n40C_1v95.

The worst paths after the clock tree (-0.727 ns, placement parasitics) start at ``mem_rid``. The new RTL forms the reorder buffer's write row at acceptance, ``{mem_rid, entry_received[mem_rid] + forward}``, so a 64-way select and an adder now follow an input that arrives 6.8 ns into the cycle, against the rule of the specification that ``mem_`` responses land in input registers::

    mem_rid[0] (in)                                   11.44   input external delay 6.80
    _43094_/Y (sky130_fd_sc_hd__mux2i_1)              12.68
    _43148_/Y (sky130_fd_sc_hd__o22ai_4)              16.26
    u_rob.group_write_row[3]$_DFF_PN0_/D              slack -0.68

The row must be formed one cycle later, from the registered one-hot select, with the beat written one cycle later as well; the release latency has one cycle of margin for it (six against seven).

The place check of the clean-clone run of commit 30c0b6f then failed: chain 6 ended on ``u_stream.stage1[4]``, whose output feeds a single data input, the pattern of a synchronizer's first stage. A chain whose domain has no flop with a reset now ends on a flop that drives a port. The place check passes on the placement of commit 1acbbf4 and fails on its damaged copy (build folder flowK), where the resize stage reached -0.601 ns at ss_100C_1v60 with placement parasitics, again at ``u_rob.beat_write_row``.

Port register on the ``mem_`` R channel
---------------------------------------

The write row is now formed from registered signals: a port register samples ``mem_rvalid``, ``mem_rready``, ``mem_rid``, ``mem_rdata``, ``mem_rresp`` and ``mem_rlast`` with no logic ahead of it, and a beat counts as accepted one cycle later (commit d7e24da). Sign-off's function checks on that commit: bench 17 of 17, coverage 5 of 5, mutants 28 of 30 and 14 of 20 with the same survivors as before, and a release latency of 7 cycles, the limit.

Global route of the new RTL in a clean clone
--------------------------------------------

A clean clone of commit d7e24da ran the CI target (passed, 36 minutes) and then ``make signoff``. Synthesis gave 47,931 cells, and after the clock tree setup was +0.009 ns at ss_100C_1v60 and hold +0.015 ns at ff_n40C_1v95 (placement parasitics). Its global route at 0.3, 0.3, 0.1 and 0.1, repeated alone on a copy of the clock-tree database::

    met1            529722        305512           57.67%             4 /  1 / 265
    met2            507258        284225           56.03%             1 /  1 / 282
    met3            484195        229225           47.34%             5 /  1 / 448
    met4            326685        115271           35.29%             1 /  2 / 171
    Total          1847860        934233           50.56%            11 /  5 / 1166
    Total wirelength: 8195702 um
    slow corner: setup slack -9.021 ns, hold slack -0.566 ns

The worst paths start at flops of the tracker and the allocator whose nets the router took far round the crowded area: ``alloc_id[1]`` has 0.399 pF of wire for pins 490 um apart, ``entry_valid[20]`` 0.441 pF for pins 560 um apart. The guide use per 100 um bin puts met3 at 86 to 109% of its tracks, and met2 at 80 to 93%, over x 300 to 1,000 um and y 600 to 1,000 um, the west half of the band between the macro rows; nets longer than 400 um make 26 to 80% of the met3 use there, most of them the stream bus from stage 1 at the west edge to stage 2 at x 1,520 um. The east part of the same band (x 1,600 to 2,500 um), kept free of core logic by its soft blockage, used 20 to 35% of met3 and 15 to 25% of met1. The whole run was stopped in the global route stage.

Three changes were judged at global route on that synthesis, each from its own placement where it needed one:

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow and wire at 0.3, 0.3, 0.1, 0.1
     - Overflow and wire at 0.3, 0.3, 0, 0
     - Setup at global route, 0.3, 0.3, 0, 0
   * - none (the placement above)
     - 1,166, 8.20 m
     - 89, 7.71 m
     - -9.519 ns
   * - density 0.60 instead of 0.50
     - 966, 8.12 m
     - none, 7.46 m
     - -7.488 ns
   * - the west part of the stream channel, beside the stage-2 strip and under ROB lane 1, open to core logic (``STREAM_CHANNEL_OPEN`` 415 um)
     - 196, 8.16 m
     - none, 7.36 m
     - -1.425 ns, TNS -110.3 ns, 289 endpoints

Met3 and met4 carry the stream bus across the core and are not where the detailed router's pin access is hard, so they now keep no reserve, while met1 and met2 keep 0.3. With the channel open the core spreads east, the detours go, and the guide use falls below the tracks everywhere. Both changes are in commit 0e23592.

Repeatability of global placement
---------------------------------

The flow run of commit 0e23592 starts from the clock-tree database of the channel run above (build folder exp/xA, placed at 6 threads). The CI run of the same commit in a clean clone, also at 6 threads, read byte-identical databases up to scan insertion, yet its global placement differed from the first iteration of the initial placement (half-perimeter wire 6,174,659,564 against 6,176,687,394 database units) and ended at 4,628,920 um after detailed placement against 4,630,235 um. Global placement of that same scan database, started four more times and stopped after its first initial-placement iterations, gave four different first figures, twice at 6 threads (6,174,551,024 and 6,174,659,564) and twice at 1 thread (6,175,029,974 and 6,173,575,714): the installed global placer does not repeat a run, whatever the thread count, so a clean ``make`` gives a placement close to, not equal to, the one routed here, and every later figure of this record belongs to the databases named in it.

Flow run of commit 0e23592
--------------------------

``make signoff`` in the working build, from the clock-tree database of the channel run (build folder exp/xA, copied with its earlier stages). The global route stage reproduced the figures of the lone global route (no overflow, -1.425 ns), then repaired 363 slew and 42 capacitance misses, 74 hold endpoints and setup, and rerouted incrementally::

    after repair, slow corner: setup slack -2.467 ns, hold slack -0.001 ns
    after repair, fast corner: setup slack 3.247 ns, hold slack -0.128 ns
    tns max -157.511

Setup came out worse after the incremental route than before the repair. Of its 141 failing endpoints, 122 start at ``u_tracker.entry_valid``; the worst, ``entry_valid[0]``, drives 0.514 pF after the reroute (3.69 ns of slew at its sdfrtp_2), a net that the repair had not seen that long. The repair stage on the extracted database is where such nets are meant to be mended.

Detailed routing, at 14 threads and to the router's own end, counted its violations after each iteration::

    iteration   violations
    0           81,175
    1           43,082
    2           41,263
    3           15,387
    4           7,812
    5           5,462
    6           3,840
    7           3,351
    8           2,538
    9           2,150
    10          1,110
    11          687
    12          524
    13          448
    14          443
    15          293
    16          255
    17          356
    18          162
    19          108
    20          82
    21          55
    22          39
    23          39
    24          32
    25          32
    26          32
    27          9
    28          9
    29          1
    30          1
    31          1
    32          0

After iteration 14 the 443 violations were 75 met1 and 37 met2 spacing, 11 met3 spacing, 257 met1 shorts, 60 met2 shorts, 2 met3 shorts and one via short, with 6.22 m of wire. Iterations 10 and 12 each spent most of their 20 to 35 minutes in a single worker, the machine's load at 1. The router's report after iteration 10 puts most of the remaining violations in x 400 to 900 um and y 700 to 900 um, 252 of them in the 50 um square at x 800 um, y 850 um. That square holds 111 cells covering 36% of its area (nand2_1, nor3_1, a21oi_1, a21boi_0 and the like) with 240 nets, so it is crowded in pins and wires, not in cell area.

After iteration 14 the count fell again and reached none at iteration 32, the router's own end, with every net routed and 6,217,999 um of wire; 1,607 nets were then over the antenna ratio, for the repair stage to mend. The whole detailed route took about three and a half hours at 14 threads.

The repair stage (flow/post_route.tcl) read the extracted parasitics of that database: setup -3.986 ns and hold -0.059 ns at the slow corner, hold -0.074 ns at the fast one, with scan_mode and scan_en free. After its repair, its incremental detailed route stopped on DRT-1010 (non-orthogonal wires, for example on ``net14398`` at x 47.38 to 50.14 um on met3, at the edge of a macro, and on the port net ``reg_rdata[26]``): some nets keep wires whose ends the repair moved without their wires being destroyed. No fill, final database, views or sign-off run followed. The routed database before repair is kept in the build folder.

Clock slew of the SRAM clock pins
---------------------------------

The global-route database of that run, timed at tt_025C_1v80 with global-route parasitics, has no register clock pin over 0.12 ns, but 10 SRAM clock pins are, worst ``u_rob.g_lane[0]`` clk0 at 0.70 ns and lane 1 clk0 at 0.60 ns. The macro tree put both of them, 1.5 mm apart, and a delay buffer on one leaf of a clkbuf_16 (0.415 pF of wire). The leaf-buffer rule of the clock tree stage skipped it, because it took only leaves of four sinks or more, and it placed a buffer at the centre of its sinks' cells, which for an SRAM is the middle of the macro. It now takes any leaf of two sinks or more that spans over 200 um, and places each buffer at its sinks' pins. On the same placement with placement parasitics at tt_025C_1v80 (build folder exp/ctsv)::

    rule                          leaf buffers   register and SRAM clock pins over 0.12 ns   setup, slow
    four sinks or more (routed)   909            11, worst 0.50 ns (ROB lane 1 clk0)         -0.009 ns
    two sinks or more             956            none                                         -0.060 ns
    two or more, buffers 100 um   862            none                                         -0.075 ns

The second rule is in the clock tree stage from the commit that adds this record; the routed database of this record was built with the first. A third variant, the tree builder's buffers every 100 um, gave no further gain and was dropped. The input pins of the roots of ``stream_clk`` and the register clock stay at 0.75 and 0.61 ns in every variant; they are driven from the ports.

Flow run of commit 90d552e on a new machine
-------------------------------------------

The build folder of the earlier runs was gone with the machine, so ``make detail-route`` started from an empty build folder at commit 90d552e, at 6 threads to detailed placement and 14 in detailed routing (build folder flow). Synthesis gave the same 47,931 cells. Detailed placement ended at 4,631,393 um of half-perimeter wire (4,630,235 um in the run of commit 0e23592: the placer does not repeat itself). The clock tree stage, with the leaf rule of commit 2d761ce, added 954 leaf buffers, and after its repair setup was +0.001 ns and hold +0.410 ns at ss_100C_1v60, hold +0.120 ns at ff_n40C_1v95 (placement parasitics).

Global route: no overflow on any layer, 7,399,566 um of wire, met1 to met4 at 47, 46, 48 and 30% of their resources. On global-route parasitics setup read -3.149 ns before repair; the repair mended 369 slew and 59 capacitance misses (216 buffers, 335 cells resized), repaired setup to -0.077 ns and hold, and after the incremental reroute setup read -1.678 ns, hold +0.047 ns at the slow corner and -0.066 ns at the fast one (TNS -61.84 ns). As in the run of commit 0e23592, the incremental reroute undoes most of the setup repair.

Detailed routing at 14 threads ended at iteration 32, the router's own end, with no violation, every net routed, 6,229,211 um of wire and 595,117 vias, in 2 hours 44 minutes (9,864 s)::

    iteration   0       1       2       3       4      5      6      7      8      9      10     11
    violations  81,698  44,450  41,434  16,462  8,573  5,335  4,384  3,783  2,915  2,604  1,463  958

    iteration   12   13   14   15   16   17   18   19   20  21 to 25  26  27  28  29  30  31  32
    violations  774  519  468  416  248  248  176  99   61  54        47  46  46  8   6   6   0

1,691 nets were over the antenna ratio after it (2,125 pins), for the repair stage. runs/route_detail.png is that routed database, drawn by flow/report_final.tcl at 1,000 pixels wide.

The repair stage on that database
---------------------------------

Extracted, the routed database reads setup -2.532 ns and hold -0.243 ns at the slow corner, hold -0.069 ns at the fast one, TNS -188.3 ns, with scan_mode and scan_en free; 514 slew and 63 capacitance misses. The worst slews are on flops' scan data and reset pins of the tracker (``read_issue_entry[4]`` SCD 4.19 ns against 1.5 ns).

The stage's first run repaired slew and capacitance (35 buffers, 410 cells resized), then setup from -1.888 to -1.157 ns with 165 cells sized up and 16 cloned, but with no buffer at all: every buffering move failed (RSZ-0075, makeBufferedNet failed, on ``entry_valid[0]``, ``wire13046`` and 200 more drivers). A separate session on the same database and parasitics (build folder exp/rb) stopped with RSZ-0074 ("Failed to build tree from global routes ... found route to 1 pins, expected 6"), with the incremental global route started before the repair, and also after a fresh ``global_route`` of the whole block; without the incremental global route the resizer crashed (signal 11). On this machine's OpenROAD the resizer cannot buffer a detail-routed net, so the repair stage can only size and clone. Hold repair inserted 145 buffers and reached +0.050 ns.

Its incremental detailed route then stopped on DRT-1010, "Unsupported non-orthogonal wire", on 115 nets, for example ``dma1_rdata[13]`` from (2147.97, 1599.7) to (2148.43, 1586.61) um on met2. A DEF of the edited block shows that net as one path, ``li1 ( 2152570 1586270 ) L1M1_PR_MR ( 2151190 * ) ( * 1586610 ) ( 2148430 * ) M1M2_PR ( 2147970 * ) ( * 1599700 0 )``: the router joined its last point, which carries an extension, to the point two places before it. 112 of the 115 nets have a point with an extension after two or more points of its path, and 1,177 nets of the block have one; the DEF of the routed database itself has none, since the router writes every segment as a path of its own. After the wire check of commits 59b6679 and c22a175 routed those 1,177 nets anew, the incremental route started with 894,504 violations and had 850,725 after its iteration 1 (409,977 met2 and 179,252 met1 shorts), on a block whose own route had ended with none, and it was stopped.

The cause is the extraction at the start of the stage: a session that only reads the routed database and extracts it at the slow corner leaves 1,344 nets in the chained form, against none before (build folder exp/rb). The router reads such paths back wrongly, the diagonal steps being only the ones it reports. The stage now extracts the routed database in a session of its own and reads the parasitics from its files, so the database that it repairs and routes keeps the router's own wires.

With extraction in a session of its own (commit b9817aa), the wire check found no net to route anew, and the stage's repair gave the same figures (setup -1.157 ns by sizing and cloning, 145 hold buffers). Its incremental route reached 55,220 violations a third of the way through iteration 0 and stopped on DRT-1231 at the RESET_B pins of three flops that the repair had not touched (``u_tracker.entry_successor_valid[11]``, ``u_release.g_master[1].u_output.store[37]``, ``u_dma_voter.mask_at_compare[0]``), with no access point. The retry in the same session began from the first try's markers (55,220 at its start, 110,440 a third of the way) and stopped again; the run was then stopped. The route now runs in sessions of its own from the edited database (flow/post_route_route.tcl, up to four tries), and a try that stops lists the nets of the pins and wires its log names for the next try to route anew. A route of the edited database with the wires of those three reset nets destroyed (build folder exp/rt, 14 threads) passed the point of the first stop, but iteration 0 jumped again by about 55,000 violations in each of two tenths of the block (55,241 at 30%, 111,350 at 60%) and stopped on DRT-1231 at another unchanged flop's RESET_B pin (``u_release.g_master[0].u_output.out_data[21]``). The reset nets are among the 1,982 nets whose pins the repair changed, since it buffered the reset trees for their slew (up to 4.19 ns against 1.5 ns at ``read_issue_entry[4]``), and the router then finds no access point at some of their unchanged sinks. That trial was stopped with the session.

So on this machine's OpenROAD the incremental route after a repair of the routed block has not yet run clean: it first misread wires that extraction had rewritten (fixed), then stopped at reset pins without access point, with tens of thousands of violations in the parts of the block that it had reached. The next attempt is to leave the routed block alone: repair setup, slew and hold with margin at global route (setup there read -0.077 ns during the repair and -1.678 ns after the incremental reroute, and the extracted block reads 0.85 ns worse again), repair the reset trees' slew before detailed routing, and keep the post-route stage for what cannot be done earlier.

The unedited routed database to GDS
-----------------------------------

The routed database of that run was taken on without any edit (build folder flowT): the repair stage of commit 05886c5 with ``POST_ROUTE_REPAIR = 0`` and no antenna round (``ANTENNA_ROUNDS=0`` on make's command line) extracted and reported it, and fill, final and GDS followed (stage times 176, 44, 115 and 15 s at 1 and 2 threads). A sign-off run of the layout, logic-structure and timing checks on it (``signoff run signoff/tou.toml -D results=build/flowT/results --only placement,macros,grid,routing,antenna,drc,lvs,corners,parasitics,slack,clocks,electrical,structure -j 2``, 2,550 s) gave:

- routing: 0 router violations, 0 opens of 59,812 signal nets, 0 shorts, no net above met4;
- lvs: 0 opens, 0 shorts, 265,391 instances, 60,764 nets and 2,134 ports compared;
- clocks: clock slew 111.2 ps at tt_025C_1v80 (at most 150), port-register skew 0.416 ns on ``clk`` and 0.493 ns on ``stream_clk`` at ss_100C_1v60 (at most 0.5);
- drc: one error, npc.2 at (241.12, 607.66) um, where an ``o21ai_0`` abuts an ``and2_0`` in the row at y 606.56 um;
- antenna: 1,691 nets over the ratio, as the router left them;
- slack: setup -2.532 ns at ss_100C_1v60 in func (154 of 19,263 endpoints), hold -0.246 ns at ss_100C_1v60, -0.185 ns at tt_025C_1v80 and -0.071 ns at ff_n40C_1v95 (``u_rob.beat_data[24]`` to ROB lane 3's ``din0[0]``);
- electrical: 2,619 pins over the 1.5 ns slew limit and 422 over their capacitance limit at ss_100C_1v60 (worst ``din0[8]`` of replay half 1 at 7.44 ns).

So the routing, lvs and clocks checks pass on a block that no stage edited after detailed routing; the checks that still fail are the ones that the repair stage was to mend, and antennas. The sign-off run reported the pending rows of routing, lvs and clocks as having nothing under them.

Antenna rounds on the routed block
----------------------------------

The first try of that stage ran its three antenna rounds (build folder flowT). One round of ``repair_antennas`` at a 10% margin inserted 8,113 diodes into the routed block without moving a placed cell (a separate session counted 0 moved instances), and the incremental route reached 20,502 violations at 30% of iteration 0 and stopped on DRT-1231 at the RESET_B pins of ``u_tracker.entry_successor_valid[11]`` and ``u_release.g_master[1].u_output.store[37]``, the same pins as after the timing repair. The stage's listing of the pins' nets read no pin from the log: OpenROAD writes its log file late, so the lines were not yet in it when the session read it. The listing now runs after the session, on the complete log (flow/stop_nets.py, with two cases in ``make wire-check-test``). Since diodes on the routed block stop the route just as the timing repair's edits did, the repair stage now runs no antenna round (commit cde2a71), and antennas are repaired at global route only.

Repair in rounds at global route
--------------------------------

The global route stage of commit f010911 repairs in rounds, each followed by the incremental reroute and judged on its routes: repair_design with 20% slew and capacitance margins and nets over 500 um buffered, then setup with a 0.3 ns margin and hold with 0.12 ns; up to three rounds, then ``repair_antennas`` at a 30% margin in five iterations. The cause it answers: after the single repair of the earlier stage, 85 nets were routed at over 2.5 times their half perimeter, round the dense bins (``net1730``, a buf_2 with a 479 um half perimeter, on about 2.4 mm of guides and 0.395 pF), and the slews on them reached 5.69 ns. From the clock tree database of that run (build folder flowA, 6 threads, 3,336 s)::

    after                      setup (ns)  TNS (ns)  hold slow  hold fast  slew  capacitance
    round 1 (4,184 buffers)    -0.177      -0.689    +0.039     -0.168     40    12
    round 2 (890 buffers)      -0.209      -2.698    +0.084     -0.146      4     5
    round 3 (332 buffers)      -0.381      -3.083    +0.084     -0.146     10     5
    antenna repair             -1.477      -176.3    -0.185     -0.328    430    57

The first round takes setup from -3.149 to -0.177 ns after the reroute (the single repair had ended at -1.678 ns); later rounds do not improve it. The antenna repair took 1,481 nets to 27 with 8,313 diodes (5,292, 1,738, 617, 350 and 316 in its five iterations), but strung up to eleven diodes on one net (``u_replay.result_scrub``, slew 6.57 ns) and added hold misses on scan paths whose capture clock arrives up to 0.75 ns after the launch at the fast corner (``u_bresp.match_entry[2]`` to ``[10]``), so the stage ends worse than its first round. A variant with 10% of nets marked critical in the incremental routes (build folder flowB) gave the same figures to the end of round 1 and was stopped.

Two orders were then tried from the same clock tree database at 3 threads. Antenna repair ahead of the timing repair, on the unrepaired routes at 30% and five iterations (build folder flowC), inserted 9,809, 5,575, 4,339 and 2,928 diodes in its first four iterations and was stopped. One antenna iteration at 10% after two repair rounds (build folder flowD) inserted 2,755 diodes and left setup at -0.762 ns, hold -0.113 ns slow and -0.230 ns fast, and 122 slew misses, before the last repair round that follows it in that variant.

Two rounds and one light antenna iteration at global route
----------------------------------------------------------

The global route stage of commit a8c7ffa runs two repair rounds and then one ``repair_antennas`` iteration at a 10% margin, and gives every ``and2_0`` a site of room on each side at each legalisation, for npc.2 (build folder flowE, from the clock tree database of the run on the new machine, 4 threads, 3,847 s)::

    after                      setup (ns)  TNS (ns)  hold slow  hold fast  slew  capacitance
    global route               -3.149      -145.4    -0.100     -0.179
    round 1                    -1.262      -48.39    -0.099     -0.204     55    18
    round 2                    -0.295      -6.292    -0.073     -0.202     11     9
    antenna repair             -2.130      -369.9    -0.761     -0.651    182    34

Round 1 made the same repair as in build folder flowA (4,184 buffers, 858 cells resized in repair_design; 117 buffers and 552 cells in repair_timing), and its legalisation moved cells 77 um more in all (28,089 against 28,012 um) for the new padding; after the reroute it read -1.262 ns where flowA had read -0.177 ns, so the incremental reroute is sensitive to small moves. Round 2 brought it to -0.295 ns. The antenna iteration found 1,488 nets over the ratio, inserted 482 jumpers on 431 nets and 2,816 diodes, and left 230 nets. After its reroute (a probe on the stage's database, build folder exp/e1):

- hold at the fast corner misses by 0.651 ns from ``u_tracker.entry_issued[18]`` to ``entry_issued[0]``: the capture clock passes ``clkbuf_6_2__f_clk_regs``, whose net now loads it with 0.732 pF, so the leaf buffer after it takes 0.929 ns, against 0.093 ns on the launch branch;
- setup at the slow corner misses by 2.130 ns from ``u_tracker.g_entry[5].g_used.static_write`` into ``u_regs.counter[92]``: the flop's Q net is now 0.519 pF with a 2.31 ns slew.

So the antenna repair at global route, light as it is, reroutes clock and data nets round the dense bins and costs more than the two rounds gained. 29 diodes went on 25 clock nets. The detailed route of this database ran on (see below).

A route of the routed block run again
-------------------------------------

To separate the router from the repair: the unedited routed database of the run on the new machine, with the wire of one two-pin net destroyed and nothing else changed, was routed again in a session of its own (build folder exp/e2, 4 threads). Iteration 0 stopped with DRT-1231 at the RESET_B pins of ``u_tracker.entry_successor_valid[11]``, ``u_release.g_master[1].u_output.store[37]`` and ``u_dma_voter.mask_at_compare[0]``, the same three pins as after the repair stage's edits, with 0 violations up to that point. With the wires of all 311 nets on RESET_B pins (7,706 pins) destroyed instead, iteration 0 ran to its end with no stop and 7,167 violations, iteration 1 ended with 733 and iteration 2 with 419; the trial was then stopped. The reset pins, not the edits, stop the route: the router finds no access point at some RESET_B pins whose own net's wire is kept. The repair stage of commit 96c1a04 therefore routes every net on a reset pin anew ahead of each incremental route.

The repair stage of commit b9817aa, run again on that database before this was known (build folder flowU, 4 threads), repeated the earlier figures exactly: the same repair (setup -1.157 ns by sizing and cloning, 145 hold buffers, 1,982 nets routed again), and tries 1 and 2 of its route stopped on DRT-1231 after 55,220 and 111,350 violations at 30% and 60% of iteration 0; it was stopped.

The repair stage with the reset nets routed anew
------------------------------------------------

The repair stage of commit 96c1a04 on the same database (build folder flowU2, ``POST_ROUTE_REPAIR=1 ANTENNA_ROUNDS=1`` on make's command line, 4 threads) made the same repair (setup -1.157 ns by sizing and cloning, 145 hold buffers; 855 cells legalised, 3,512 um of displacement in all) and routed 2,188 changed nets anew (the and2_0 cells now move for their padding); its route destroyed the wires of the 215 reset nets that the repair had left with a wire (of 318). Iteration 0 passed every point where the earlier tries had stopped, with no DRT-1231, but reached 56,463 violations at 30%, 113,220 at 60% and 166,828 at 80% of the block, against 1,836, 3,354 and 4,769 at the same points when only the reset nets are routed anew. A count on the edited database (build folder exp/e2) found 7,125 nets without a wire, against 2,188 destroyed on purpose: the stage's incremental route was rerouting about a tenth of the block. The run was stopped.

A session that repeated the stage's repair step by step on the routed database with its parasitics (build folder exp/e3) lost no wire in repair_design, in repair_timing for setup (sizing and cloning only; -1.16 ns, the same as with rebuffering allowed) or in hold repair; so the wires are lost in the legalisation or in the incremental global route that ends the edit (``global_route -end_incremental``), which reroutes nets beyond the changed ones. Repair of the routed block by sizing only (commit dca1d8a, build folder flowU3) made the identical repair, and the stage now reports 6,835 signal nets without a wire after the incremental global route.

The incremental global route with congestion allowed
----------------------------------------------------

OpenROAD's ``global_route -end_incremental`` routes the nets that the edit changed and then, while its grid still shows overflow, rips up and reroutes nets that cross the overflowed edges; every net that it reroutes loses its detailed wire. The routed block's grid has overflow from the start, so the repair stage's edit took about 4,600 unchanged nets with it (6,835 nets without a wire for 2,188 changed, build folder flowU3). With ``-allow_congestion`` the global router leaves out that loop (commit 6435620). The repair stage of that commit on the routed database of build folder flowT (build folder flowV, ``POST_ROUTE_REPAIR=1 ANTENNA_ROUNDS=0`` on make's command line, 11 threads):

- made the same repair as before: repair_design resized 410 cells and inserted 35 buffers for 514 slew and 63 capacitance misses; repair_timing took setup from -1.888 to -1.157 ns on the routed parasitics (165 cells resized, 16 cloned) and inserted 145 hold buffers; 855 cells were legalised;
- left 2,188 signal nets without a wire for 2,188 changed; the global router rerouted 698 of them, with a total overflow of 1,113 on its grid;
- routed them, and the 281 reset nets that had kept a wire, in 2 hours 10 minutes (5_3_post_route.odb, 8,042 s): 37,656 violations after iteration 0, 8,043 after 1, 1,077 after 8, 277 after 12, 120 after 15 to 17, 18, 9, 5, 2, and 0. Iterations 8 to 17 took 4 to 21 minutes each on one or two of the 11 threads;
- ended with 0 routing violations, every net routed and 1,698 nets over the antenna ratio; fill, final and GDS followed.

A sign-off run of routing, drc, lvs, antenna, slack and electrical on that database (``signoff run signoff/tou.toml -D results=build/flowV/results --only routing,drc,lvs,antenna,slack,electrical -j 4 --out build/signoff-V``) gave routing and lvs PASS; hold met at the slow and fast corners, with 4 endpoints missing by up to 0.023 ns at tt_025C_1v80 (``u_rob.group_write_row[15]`` into ``addr0[5]`` of ROB lane 4, a corner that the repair does not load); and setup at -15.011 ns, with 928 slew and 90 capacitance misses at ss_100C_1v60. The drc check found no error: the npc.2 error of build folder flowT, where an and2_0 abutted an o21ai_0, is gone with the and2_0 padding of the repair stage's legalisation (the check failed only on the pending row that now has nothing under it). Antennas: 1,698 nets.

The cause is in the guides that the incremental global route gave the changed nets. Probes on the two final databases (build folder exp/e3) read:

    net (driver)                 pins  guide boxes flowT  flowV   load on the extracted route
    _24600_ (_59529_/Y)          2     12                 178     0.518 pF (13.6 ns slew)
    _24583_ (_59512_/Y)          2     8                  175     0.491 pF
    _23985_ (_58892_/Y)          6     23                 82      0.405 pF
    net16711 (wire16720/X, new)  20    -                  390     1.484 pF

On the routed block's grid, where the unchanged nets' guides already fill the dense bins, the global router's maze stage took the changed nets round them, a two-pin net over about fifteen times its guides. So the incremental global route can neither keep the unchanged nets' wires (without ``-allow_congestion``) nor give the changed nets direct guides (with it).

Reset nets named by stopped tries only
--------------------------------------

The same edit (flowV's 5_3_edited.odb, build folder flowY, 8 threads) was routed with only the reset nets that a stopped try names routed anew (``POST_ROUTE_RESET_WIRES=0``), to spare the 281 reset nets and their 7,706 pins. Each try stopped on DRT-1231 at RESET_B pins of other flops: three in try 1 (the three of build folder exp/e2), one in try 2 (``u_release.g_master[0].u_output.out_data[21]``) and three in try 3 (``u_replay.u_pick.first_of_group[9]``, ``u_replay.u_log_queue.slot_data[27]``, ``u_issue.g_write_queue[0].slot_header[22]``). Try 4 was stopped. Routing every reset net anew, as the stage does by default, is kept.

An antenna round on the routed block
------------------------------------

One antenna round on the unedited routed database of build folder flowT (build folder flowX, ``POST_ROUTE_REPAIR=0 ANTENNA_ROUNDS=1``, 4 threads): check_antennas found 1,691 nets and 2,125 pins over the ratio, ``repair_antennas`` at a 10% margin inserted 8,113 diodes, and the incremental route, with the reset nets routed anew, read 86,704 violations after iteration 0, 37,974 after 1, 33,723 after 2 and 28,043 after 3, in 1 hour 50 minutes. It was stopped there; at that rate it would not have ended within the session.

Changed nets on their own guides
--------------------------------

The repair stage of commit 26e271b gives the changed nets no incremental global route: a changed net keeps its guides, and each of its pins gets a box on li1 to met4 from its own gcell to the nearest point of them; a net that the repair made, with no guides, gets the box of its pins (flow/eco_guides.tcl, ``POST_ROUTE_GUIDES = pins``). On the same routed database (build folder flowZ, 8 threads) it made the identical repair, extended 1,992 changed nets and boxed 196 new ones (54,010 guides added), and left 2,113 signal nets without a wire. The nets of the table above now have 22, 18, 53 and 5 guide boxes. The incremental detailed route read 34,153 violations after iteration 0, 7,879 after 1, 1,905 after 7, 411 after 12, 256 after 14 and 116 after 18, close to build folder flowV's course, with 6.24 m of wire after iteration 13 against 6.39 m there. In iteration 21, the router's "guides tiles" pass, at 101 violations, OpenROAD stopped with signal 11 in ``drt::FlexGridGraph::isExpandable`` (called from ``FlexDRWorker::routeNet``) after 7,377 s, with a peak of 39.3 GB against about 5 GB in flowV's route. No database of it was written. The likely cause is the one-box guides of the new nets, which span their pins' whole box on every layer (1.85 mm for the 20 pins of ``net16711``), so that a worker's grid graph grows with them; this was not confirmed. Giving such nets guides along their pins' spanning tree instead of one box is the next change.

Spanning-tree guides on the router's own grid
---------------------------------------------

A read of flowZ's edited database found guides outside the die: the stage snapped boxes to a 6.9 um pitch from the origin, while the global router's last gcell row runs from y 1,587.0 um to the die edge at 1,600.32 um, so the pin boxes of ``ctl1_rready`` and ``dma1_awaddr[2]`` on the north edge reached y 1,600.8 um on all five layers (10 guides). Whether this or the one-box guides of the new nets caused the signal 11 was not found. flow/eco_guides.tcl now snaps every box outward to the grid's own lines and the die edge, extends each pin of a changed net by an L-shaped strip one gcell wide (along x at the pin's row, then along y) to the nearest point of the net's guides, in place of the box of the two, and gives a new net such strips along the rectilinear minimum spanning tree of its pins, in place of their bounding box. On the routed database of build folder flowT (build folder flowS, 8 threads) the repair was the same as in flowZ; 1,992 changed nets were extended and 196 new nets given spanning-tree guides, 59,350 guides in all, with 2,113 signal nets left without a wire. The route's peak stayed near 5.5 GB. It read 34,344 violations after iteration 0, 8,393 after 1, 1,522 after 9, 580 after 12, 314 after 15, 304 after 16 and 755 after 17, slower than flowZ (116 after 18); after that the count fell again, to 66 after iteration 22, 28 after 29, 9 after 46, 3 after 53 and 1 after 59, and the route ended at the router's own last iteration (63) with one violation, after 4 hours 27 minutes: a met2 short of ``net16710``, 445 um long (x 1,778.1 um, y 1,004.3 to 1,449.5 um) across the macro of ROB lane 1. That net is new in the repair, so its spanning-tree strips cross the macro on every layer and give the router no way round it; strips that avoid the macros, or the other L of an edge where one crosses a macro, are the next change. Wire length is 6.24 m. On extracted parasitics of the repaired route the slow corner reads setup -1.289 ns (TNS -59.2 ns) and hold +0.116 ns, the fast corner hold +0.050 ns, against -2.532 ns (TNS -188.3 ns), -0.243 ns and -0.069 ns before the repair; the stage's report lists 462 slew and 33 capacitance violators at the corners it loads, against 2,617 and 422 in the same report before the repair, and check_antennas 1,708 nets over the ratio (1,691 before). The sign-off subset on its GDS (build folder signoff-S, excerpt in runs/signoff_flowS.txt) gave: routing FAIL on that one short; slack OPEN only on setup in func at ss_100C_1v60, -1.291 ns (``u_tracker.entry_valid[0]`` to ``u_scrub.countdown[5]``, 95 of 19,263 endpoints, -59.5 ns in all) and on the output ``mem_bready``, -0.060 ns, with every hold item met, tt_025C_1v80 included; electrical OPEN with 470 slew and 33 capacitance misses at ss_100C_1v60 (worst 4.174 ns at ``u_replay.half_write_row[0]``), 67 and 4 at tt_025C_1v80 and 14 and 2 at ff_n40C_1v95; antenna OPEN with 1,708 nets. The lvs check failed on the same short: the wire touches the macro's inner met2 at 463 points along x 1,778.13 um; its other items passed. The drc check found no error (it sees the SRAMs as black boxes, so not the short either) and failed only because its pending row, written for the npc.2 error of the final database, had nothing under it.

The stage now turns each L, for a pin strip or a spanning-tree edge, the way that runs least over the macros (commit after c10d522). Its edit alone, on the same routed database (build folder flowR, 8 threads, not routed), made the same repair and the same 59,350 guides; 11 strips cross a macro either way. In a read of the two edited databases, ``net16710`` has 5 of its 70 guides over a macro in flowS and none in flowR, and the guides of nets without a wire that overlap a macro fall from 338 to 263 (the rest are guides kept from the global route, which reach the macros' pins). Its route has not been run.

The same edited database routed at 6 threads (build folder flowS6), started as a second try in case of a crash, read exactly flowS's counts through iteration 13 and was stopped.

With the strips widened by one gcell on each side (``POST_ROUTE_GUIDE_HALO=1``, build folder flowQ, same repair and thread count), the route read 36,794, 7,750, 6,288, 4,023, 3,075, 2,570, 2,264, 2,089, 1,931 and 1,746 violations after iterations 0 to 9, against 34,344, 8,393, 6,903, 4,147, 3,058, 2,424, 2,083, 1,794, 1,652 and 1,522 in flowS: fewer in iterations 1 to 3 and more from 5 on. It was stopped after iteration 9, and the halo stays 0.

Not run
-------

No database of the present flow (commits a8c7ffa and after) has reached GDS from its own global route: the detailed route of build folder flowE stood at 5 violations from iteration 30 to 33 when a session's end stopped it. The repair stage has edited and routed the routed block of commit 90d552e once to GDS (build folder flowV), and its setup is worse there (-15.011 ns) for the reason given above; the route of the stage that replaces the incremental global route (build folder flowZ) stopped with signal 11 in iteration 21 at 101 violations. The same stage with guides on the router's own grid (build folder flowS) routed to one violation, a short across a macro, with setup at -1.289 ns; it is not the final database, since no whole sign-off has run on it. The final database of the fourth whole sign-off run therefore remains that of the flow of commit 90d552e with no edit after routing. The clean-checkout ``make signoff`` of release 1.0 has not been run.

Gardon-TOU integration
======================

Gardon-TOU is a flat hard block of 2,551.84 um by 1,600.32 um on sky130_fd_sc_hd, with seven SRAM macros inside. The top level sees it as the abstract ``tou`` with its pins on the die edge, two supply nets on met5 straps, and a timing model for each mode and corner. What the ports do is specified in the Gardon-TOU interface document.

The figures below come from the final database (stages to detailed route of commit 90d552e, then the repair stage of commit c10d522 on the routed block, the ECO stage of commit 8b62eab for its one short, three runs of the ECO stage's setup buffers of commit a970a02, fill, final and GDS; build folder flowS7) and from the seventh whole sign-off run on it (runs/signoff.rst). That database was built from the RTL of commit d7e24da, before the repairs of commit a4c5f09; its pins, supplies, clocks and budgets are those of the present RTL, whose ports did not change, but its timing, skew, power and stage figures are not measured on the present RTL. The one layout of the present RTL (build folder flowT) has a detailed route stopped with 399 violations; the ninth whole sign-off run judged it, and its figures are in the README and the sign-off records, not here. The block is not signed off, and the open items of the seventh run are listed at the end.

Pins
----

Signal pins lie on the die edge, each 1 um deep and as wide as its layer's minimum width, on a routing track of its layer. North and south pins are on met2, west and east pins on met3. They are placed by flow/pins.tcl, which spreads each group evenly over its span. Within a group the ports are in natural order, by name and then by index from the lowest bit, west to east or south to north.

.. list-table:: Pin map
   :header-rows: 1

   * - Edge
     - Layer
     - Span (um)
     - Pins, in order
   * - north
     - met2
     - x 11.20 to 1,274.82
     - control master, 642 pins: for each signal of ``ctl0_``, its three copies ``ctl0_``, ``ctl1_``, ``ctl2_`` side by side
   * - north
     - met2
     - x 1,276.66 to 2,540.28
     - DMA master, 642 pins, in the same order from ``dma0_``, ``dma1_``, ``dma2_``
   * - south
     - met2
     - x 66.40 to 257.76
     - scan, 18 pins: ``scan_en``, ``scan_in[0]`` to ``[7]``, ``scan_mode``, ``scan_out[0]`` to ``[7]``
   * - south
     - met2
     - x 855.76 to 1,695.72
     - downstream port, 222 pins, with ``clk`` (x 1,273.90) and ``rst_n`` (x 1,277.58) between its two halves
   * - south
     - met2
     - x 2,037.96 to 2,487.84
     - register port, 77 pins from ``reg_ack`` to ``reg_we``, with ``reg_clk`` at x 2,091.32 and ``reg_rst_n`` at x 2,292.34
   * - west
     - met3
     - y 598.59 to 1,001.15
     - ``stream_in[0]`` to ``[263]``, with ``stream_clk`` (y 799.87) between its two halves
   * - east
     - met3
     - y 598.59 to 1,001.15
     - ``stream_out[0]`` to ``[263]``

The stream pins lie within the height of the channel between the two macro rows, so that the stream bus crosses the block on met3 where no macro stands. The three copies of each upstream signal stand side by side, so that each majority gate inside the block sees three short inputs.

Supplies
--------

The block has two supply pins, ``VDD`` and ``VSS``, and they are its met5 straps. Each net has 58 straps of 1.6 um, running east to west over the core from x 10.12 um to 2,541.50 um, at a pitch of 27.2 um. The nets alternate every 13.6 um, with the lowest ``VSS`` strap at y 23.68 um and the highest ``VDD`` strap at y 1,587.68 um. Inside the block the straps feed met4 straps every 54.28 um and the met1 rails of the standard cells, and they cross every SRAM and join the met4 edges of its supply ring.

The top level connects on met5, either by running its own met5 straps on the block's strap positions across the block, or by carrying met5 from its grid into each strap end over the 10.12 um margin at the west and east edges. Every strap should be fed, and from both ends where the top grid allows.

The static IR drop of the block, fed ideally at all 58 met5 pin shapes of each net, is 0.033% of VDD on ``VDD`` (0.594 mV, at ROB lane 2) and 0.035% on ``VSS`` (0.63 mV, at ROB lane 3) in the seventh whole sign-off run. Against the limit of 3% per rail, that leaves 2.967% on ``VDD`` and 2.965% on ``VSS`` to the levels above. The figure is optimistic, because real feeds reach the straps through the top grid and the bumps, so the top level should analyse the drop at the block's straps with its own grid and count the block's share from there.

Obstructions and routing over the block
---------------------------------------

The abstract obstructs li1 and met1 to met4 over the whole block, and the wells as well. The top level may route over the block on met5 only, and there only between the supply straps. Signals in the block use met1 to met4, clock nets met3 and met4, and nothing but the power grid uses met5, so a top-level met5 wire between the straps meets nothing of the block. No keep-out is needed outside the die edge.

Inside the block the macros are fixed and obstruct met1 to met4. The placement keeps channels of 60 um between neighbouring macros and of 40 um from a macro to the core edge, with soft placement blockages in the channels between neighbours, 10 um clear of each macro (flow/macros.tcl). Another soft blockage keeps logic out of the stream channel between the east groups of macros east of x 1,995.42 um (the east edge of ROB lane 1 plus its halo); the channel's west part, beside the stage-2 strip, takes core logic. The macro power grid keeps a halo of 2 um around each SRAM (flow/pdn.tcl). These shapes concern the block's own placement and are not in the abstract.

Clocks
------

The block has three clocks, asynchronous to one another, each with its own tree inside the block. The table gives the insertion delay from the clock pin to the registers on port paths, midway between early and late arrival, as ``make clock-report`` measures it on the final database (build folder flowS7) with extracted parasitics, one corner loaded in each session. Skew is the spread over those registers, and offset the largest distance of one of them from the mean.

.. list-table:: Insertion delay at the port registers (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Minimum
     - Mean
     - Maximum
     - Skew
     - Offset
   * - ``clk``
     - ss_100C_1v60
     - 1,673
     - 4.775
     - 5.028
     - 5.487
     - 0.712
     - 0.459
   * - ``stream_clk``
     - ss_100C_1v60
     - 528
     - 5.085
     - 5.510
     - 5.952
     - 0.866
     - 0.441
   * - ``reg_clk``
     - ss_100C_1v60
     - 66
     - 0.857
     - 0.863
     - 0.868
     - 0.012
     - 0.007
   * - ``clk``
     - ff_n40C_1v95
     - 1,673
     - 1.680
     - 1.773
     - 1.924
     - 0.244
     - 0.151
   * - ``stream_clk``
     - ff_n40C_1v95
     - 528
     - 1.715
     - 1.852
     - 1.999
     - 0.284
     - 0.147
   * - ``reg_clk``
     - ff_n40C_1v95
     - 66
     - 0.327
     - 0.330
     - 0.332
     - 0.005
     - 0.003

Sign-off's clocks check, which loads one corner at a time and measures the port registers' spread about their mean arrival, reads 0.418 ns on ``clk`` and 0.494 ns on ``stream_clk`` at ss_100C_1v60 (limit 0.5 ns), 0.235 and 0.268 ns at tt_025C_1v80 and 0.143 and 0.162 ns at ff_n40C_1v95, with mean arrivals of 5.072, 5.464 and 0.864 ns on ``clk``, ``stream_clk`` and ``reg_clk`` at ss_100C_1v60 (seventh whole sign-off run). The project's script reads the wider spread of the table; the cause of the difference was not traced. Run with both corners in one session, as before, the script gave the same figures to the picosecond on the fifth run's database. The top level should take sign-off's figures and the table as the bounds.

The top level should balance each clock to the block's mean insertion delay, since the port budgets below are measured from it.

Port timing budgets
-------------------

Each SDC gives the outside world a share of the period at every port. Input delays are the time the top level may take after the clock edge before the input arrives, and output delays the time it needs after the output leaves. Both are measured from the clock's arrival at the block's port registers, through the register nearest the mean insertion delay, not from the clock pin. Minimum delays are 0 ns at every port, so the block holds its inputs and outputs against a top level that adds no delay of its own. Inputs are driven in the SDCs by a ``sky130_fd_sc_hd__buf_4`` and outputs load 0.020 pF.

.. list-table:: Maximum input and output delays (ns)
   :header-rows: 1

   * - Ports
     - Clock
     - func period
     - func in
     - func out
     - shift period
     - shift in and out
   * - ``ctl*``, ``dma*``
     - ``clk``
     - 12.5
     - 5.6
     - 5.0
     - 50
     - 20.0
   * - ``mem_*``
     - ``clk``
     - 12.5
     - 6.8
     - 6.8
     - 50
     - 20.0
   * - ``scan_in[0]`` to ``[5]``, ``scan_out[0]`` to ``[5]``
     - ``clk``
     - 12.5
     - 5.0
     - 5.0
     - 50
     - 20.0
   * - ``stream_in``, ``stream_out``
     - ``stream_clk``
     - 16.0
     - 8.0
     - 8.0
     - 50
     - 20.0
   * - ``scan_in[6]``, ``scan_out[6]``
     - ``stream_clk``
     - 16.0
     - 6.4
     - 6.4
     - 50
     - 20.0
   * - ``reg_*``, ``scan_in[7]``, ``scan_out[7]``
     - ``reg_clk``
     - 50
     - 20.0
     - 20.0
     - 50
     - 20.0

``rst_n`` and ``reg_rst_n`` carry no budget of their own. Inside the block their paths are bounded by a maximum delay of 12.5 ns, without a hold check. The crossings between ``reg_clk`` and ``clk`` are inside the block and bounded the same way. In func mode ``scan_mode`` and ``scan_en`` are held at 0 by case analysis, and in shift mode at 1.

Resets
------

``rst_n`` and ``reg_rst_n`` are active low, asserted asynchronously, and released through a two-flop synchronizer in their own domain, so each takes effect two edges of its clock after it rises. In shift the synchronizers are bypassed and the reset pins reach the flops directly. The stream stages have no reset.

.. list-table:: A reset of one domain, seen at the ports
   :header-rows: 1

   * - Reset
     - Core and ``mem_`` ports
     - Register port
     - Stream bus
   * - ``rst_n`` alone
     - no upstream ready, no upstream ``bvalid`` or ``rvalid``, no ``mem_`` valid and ``mem_rready`` low, from the fall of ``rst_n`` until store initialisation ends 1,024 cycles after the reset is released. Transactions in flight are lost, so the masters and the interconnect must be reset with it.
     - a transfer that the core performed before the reset can still be acknowledged at the first or second ``reg_clk`` edge after ``rst_n`` falls, with the data read before the reset. Every other transfer not yet acknowledged waits and is performed once after the core reset, and ``reg_ack`` does not rise while the core is in reset. An acknowledge already high stays high until ``reg_req`` falls.
     - unaffected
   * - ``reg_rst_n`` alone
     - unaffected
     - ``reg_ack`` and ``reg_rdata`` go to 0 and a transfer in progress is abandoned. A write the core has already taken stays written.
     - unaffected

The exact rules, including a register access during each reset and in the first cycle after it, are in the Gardon-TOU interface document, section Requests that meet.

Scan
----

Every flop of the block is a scan flop on one of eight chains. ``scan_mode`` high selects test mode, which bypasses the reset synchronizers and holds the SRAM chip selects inactive, and ``scan_en`` high shifts. Both are 0 in functional use, and the top level must tie or drive them so. The chains are stitched by flow/scan_stitch.tcl after global placement, and no chain mixes clocks, so no lockup latch is needed.

.. list-table:: Scan chains (scan shift simulation of the final netlist, build folder flowS7)
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0, 3
     - ``clk``
     - 1,389 each
   * - 1, 2, 4, 5
     - ``clk``
     - 1,388 each
   * - 6
     - ``stream_clk``
     - 792
   * - 7
     - ``reg_clk``
     - 71

Shift is timed at 50 ns on all three clocks (20 MHz). Capture is not timed as a mode of its own.

Stream bus
----------

The stream bus passes through three stages of 264 flops on ``stream_clk``, so ``stream_out`` equals ``stream_in`` three ``stream_clk`` cycles earlier. The stages are ``u_stream.stage1``, ``u_stream.stage2`` and ``u_stream.data_out`` in the netlist. They stand along the data's path across the die, stage 1 beside the west pins, stage 2 at the west end of the channel between the east macro groups and stage 3 beside the east pins, so that each stage drives about 1.2 to 1.5 mm of wire. The flow fixes each stage in a strip 60 um wide over the channel height during global placement, and the placement check holds every flop within 20 um of its strip.

.. list-table:: Stream stage positions in the final database (build folder flowS7; the repair and ECO stages legalise only the cells they add, so the stages stand as measured in build folder flowT; um, cell bounding boxes)
   :header-rows: 1

   * - Stage
     - x range
     - y range
   * - 1, ``u_stream.stage1``
     - 10.12 to 35.88
     - 587.52 to 968.32
   * - 2, ``u_stream.stage2``
     - 1,518.00 to 1,562.62
     - 598.40 to 962.88
   * - 3, ``u_stream.data_out``
     - 2,472.04 to 2,513.90
     - 598.40 to 960.16

In the routed database of the flow of commit 55caa47 (the third whole sign-off run) all three stages stood at the west end; the placement by data flow has held since.

SRAM estimates
--------------

The SRAM macros have a typical Liberty model only, at 25 C and 1.8 V, and the flow applies it at both corners with a 10% derate. Every figure that includes an SRAM path is therefore an estimate. Among them are the worst hold slacks of the seventh whole sign-off run, +0.119 ns at ss_100C_1v60 at the ``din0[3]`` pin of reorder-buffer lane 4 and +0.005 ns at tt_025C_1v80 at its ``addr0[3]`` pin, and the power at the workload, 146.3 mW at tt_025C_1v80 (the macros' share from their Liberty only), with the IR drop that follows from it. The worst setup path of that run, -0.683 ns from ``u_alloc.alloc_id[0]`` to ``u_issue.g_read_queue[0].slot_ordered[1]``, touches no SRAM.

Views
-----

``make views`` writes the hand-off views of the final database into the ``views`` folder of the flow's results, and then reads the abstract and each timing model back into a fresh OpenROAD session of its own (scripts/check_views.tcl), links them under a wrapper that instantiates ``tou``, and fails if they do not load or their pins disagree. Each timing model is written in a session with only its corner loaded, from a copy of its mode's SDC without ``set_driving_cell``, and with the extracted parasitics of its corner.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - layout, with fill, decap and tap cells and the SRAM layouts merged
     - ``tou.gds``
     - ``make gds``, linked by ``make views``
   * - abstract
     - ``tou.lef``
     - ``make views``
   * - timing models, func and shift at ss_100C_1v60 and ff_n40C_1v95
     - ``tou_func_slow.lib``, ``tou_func_fast.lib``, ``tou_shift_slow.lib``, ``tou_shift_fast.lib``
     - ``make views``
   * - netlist without fill, tap, decap and diode cells
     - ``tou.v``
     - ``make views``
   * - netlist with every cell and its supply pins
     - ``tou_physical.v``
     - ``make views``
   * - parasitics at maximum RC (slow) and minimum RC (fast)
     - ``tou_slow.spef``, ``tou_fast.spef``
     - ``make final``, linked by ``make views``
   * - constraints of each mode
     - ``tou_func.sdc``, ``tou_shift.sdc``
     - ``make views``

The parasitics name the antenna diodes, so they go with ``tou_physical.v``. The SDCs are the files the block was closed with. They take their port references from the sign-off tool's clock-arrival procedures, which the top level must load before reading them. The earlier result names ``tou.lef``, ``tou_slow.lib``, ``tou_fast.lib`` and ``tou.sdc`` remain in the results beside the folder, for the func mode.

Not signed off
--------------

The seventh whole sign-off run ended open with three checks, each listed with its cause in signoff/pending; routing, drc, lvs and clocks pass, and hold is met at every corner.

.. list-table::
   :header-rows: 1

   * - Check
     - Open item
   * - antenna
     - 1,713 nets over the antenna ratio: the flow repairs no antennas after detailed routing
   * - slack
     - setup -0.683 ns at ss_100C_1v60 in func on extracted parasitics, 18 of 19,263 endpoints, 3.25 ns in all; one output path to ``mem_bready`` misses by 0.061 ns
   * - electrical
     - 462 pins over the 1.5 ns slew limit and 30 over their capacitance limit at ss_100C_1v60 (worst ``u_replay.half_write_row[0]`` D at 4.18 ns); 65 and 4 at tt_025C_1v80, 14 and 2 at ff_n40C_1v95

The views describe this database as it stands. Their port timing is that of a block with the misses above: an output path to ``mem_bready`` that misses its budget by 0.061 ns at ss_100C_1v60.

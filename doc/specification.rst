Gardon-TOU specification
========================

Gardon-TOU is the transaction ordering unit of the payload processor. It sits between two triplicated masters (the control master and the DMA master) and the payload memory interconnect. Each master is a lockstep triplet on three AXI4 ports, voted 2 of 3 down to one logical master. Requests of both masters are tracked in a table of ``TRACKER_DEPTH`` entries, remapped onto 6-bit IDs and issued on one downstream AXI4 port. Every request header is kept in an ECC-protected replay store, and read data returns through an ECC-protected reorder buffer, so that each master receives its read beats in per-ID issue order and a beat that is uncorrectable on release can be fetched again. A 264-bit sample bus of a neighbouring pipeline crosses the block on its own clock.

The block is implemented flat on sky130_fd_sc_hd, restricted to the approved cell list, with seven SRAM macros. It runs at 80 MHz at ss_100C_1v60. What is visible at the ports and registers is specified in the Gardon-TOU interface document, and the microarchitecture of the transaction core in the Gardon-TOU microarchitecture document.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - voter
     - ``tou_voter`` (two)
     - 2-of-3 vote of every input of a triplet, disagreement flags, auto-mask and fence, register slice on AW, W and AR
   * - allocation
     - ``tou_alloc``
     - protocol check, class, one allocation a cycle over both masters' AR and AW, entry choice, header write, link behind the stream's tail
   * - tracker
     - ``tou_tracker``
     - ``TRACKER_DEPTH`` entries of transaction state and the stream table (head and tail of each of 64 streams)
   * - issue
     - ``tou_issue``
     - downstream AR and AW arbitration and the ``mem_`` request registers
   * - write data
     - ``tou_wdata``
     - per-master W FIFOs and W steering in downstream AW order
   * - write response
     - ``tou_bresp``
     - downstream B to the stream's head write entry and back upstream
   * - reorder buffer
     - ``tou_rob``
     - beat encode and write into five 1024x8 macros at {entry, beat}
   * - release
     - ``tou_release``
     - release scheduler and pipeline: read, decode, correct, send; reissue on an uncorrectable beat
   * - replay store
     - ``tou_replay``
     - 56-bit headers under SEC-DED in two 256x32 macros
   * - scrubber
     - ``tou_scrub``
     - background read, correct and write-back of both stores
   * - registers
     - ``tou_regs``, ``tou_reg_port``
     - configuration, counters, error log and injection; four-phase port on ``reg_clk`` and its crossing
   * - stream
     - ``tou_stream``
     - three stages of 264 flops on ``stream_clk``
   * - wrappers
     - ``tou_sram_1024x8``, ``tou_sram_256x32``, ``tou_clock_gate``, ``tou_sync``, ``tou_reset_sync``
     - macros, clock gates, two-flop synchronizers, reset synchronizers

Sizing
------

``TRACKER_DEPTH`` sets the size. The plan accepts 32 to 64 entries, and the block is built with 32, the default of the parameter. Each entry owns 16 beat rows of the reorder buffer (512 rows used at depth 32, all 1,024 at depth 64) and one row of the replay store. Entries 0 to 15 are kept for isochronous requests, so ``TRACKER_DEPTH`` - 16 entries serve general traffic, 16 as built. Two general entries are always left for reads.

Sustained throughput is one read beat per cycle when enough 16-beat bursts are outstanding to cover the round trip. A read entry is held from allocation until its last beat is released, which is the downstream latency L plus about 11 cycles of issue and release pipeline, plus 16 cycles of streaming. By Little's law, a full read rate needs (L + 27) / 16 entries in flight, so the general pool sustains full rate up to a downstream latency of

.. math::

   L_{max} = 16 (D - 16) - 27

cycles for depth D: 741 cycles at D = 64 and 229 at D = 32. Isochronous traffic adds its own 16 entries on top. Writes hold an entry from allocation to their B response, and share the general pool.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Contents
   * - ``clk``
     - 12.5 ns
     - 50 ns
     - everything but the two below
   * - ``stream_clk``
     - 16.0 ns
     - 50 ns
     - the three stream stages
   * - ``reg_clk``
     - 50 ns
     - 50 ns
     - the register port's handshake logic

The three clocks are asynchronous to one another. ``reg_clk`` and ``stream_clk`` may be stopped, or started after power-up, while their port is idle. The only crossings are between ``reg_clk`` and ``clk``: request and acknowledge as levels through two-flop synchronizers, and address, write data and read data held stable by the handshake. Every crossing is bounded by one core period (12.5 ns) in the constraints.

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released through a reset synchronizer in their own domain. In scan shift the synchronizers are bypassed, so that the test clock alone controls every flop. The stream stages have no reset.

Timing budget
-------------

At ss_100C_1v60 a core cycle of 12.5 ns loses 0.4 ns to setup uncertainty and about 0.6 ns to the 5% derate on cells and wires, which leaves about 11.5 ns of logic and wire, or 25 to 30 gate levels of the approved list. Upstream inputs arrive 5.6 ns into the cycle, so the vote and the register slice take them straight into flops. Upstream outputs must be valid 5.0 ns before the edge, so every output leaves a flop through a buffer. The ``mem_`` port has 6.8 ns each way, so its requests leave the issue registers and its responses land in port registers with no logic ahead of them.

The SRAM macros have typical Liberty only, so every figure on an SRAM path is an estimate, carries a 10% derate and is marked as such in the run records. Their read data follows the falling edge of the clock, which leaves about half a period from the macro's output to the capture flops beside each macro. Their 0.04 ns slew limit on address and mask pins is met by no cell of the library, so the flow reads a run-time copy of their Liberty without that limit, and the pins are listed as macro pins with that reason in the sign-off configuration.

Release latency
---------------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - downstream R signals sampled into the port register, with no logic ahead of it
   * - 1
     - beat accepted from the port register's valid and ready into the input register
   * - 2
     - encode, write address, reorder-buffer write; beats received updated
   * - 3
     - read address registered, from the candidate entry's counter or the idle bypass
   * - 4
     - reorder-buffer read; data follows the falling edge and is captured beside each macro
   * - 5
     - decode and correct, result registered
   * - 6
     - release decision, upstream R output register loaded
   * - 7
     - ``rvalid`` at the master's ports

The limit is seven cycles from the cycle in which the beat is accepted at ``mem_`` to the first cycle of ``rvalid``. The pipeline uses all seven: six for the reorder buffer and release, and one for the ``mem_`` R port register, which keeps logic off the 6.8 ns input. No 64-way selection lies between the tracker and the read address. A beat is never read in the cycle in which it is written.

Floorplan
---------

The outline is fixed. The die is 2,551.84 um by 1,600.32 um (4,083,760 um2), and the core 2,531.38 um by 1,577.6 um, inset 10.12 um and 10.88 um on the site and row grid. It was derived once, at RTL freeze, as a core of 1.6:1, east to west, for 46% utilization of the synthesized netlist (45,376 cells and about 0.44 mm2 of standard cells, with 1.398 mm2 of macros), and later RTL changes must fit in it. The die area is held to at most 4,090,000 um2. The seven macros cover 1.398 mm2: five ``sky130_sram_1kbyte_1rw1r_8x1024_8`` of 455.3 um by 446.46 um and two ``sky130_sram_1kbyte_1rw1r_32x256_8`` of 479.78 um by 397.5 um. Every macro face carries pins and the macros block met1 to met4, so every macro keeps a channel of 60 um to its neighbours and 40 um to the core edge. The upper row stands at y 1,003.68 um, three rows below the edge of the upstream band, so that its top edge lies 1.14 um into one of the global router's 6.9 um gcells rather than 2.4 um (flow/macros.tcl); the lower row stands at y 141.44 um.

The macros stand in two rows, and each row is split into a west and an east group, so that the middle of the die is free of macros from the downstream band to the upstream band. Signals are limited to met4, and only met1 and met3 run east to west, so east-west wiring can pass only where no macro stands. Where both rows stand, about 680 um of the 1,578 um core height are left for it, and where neither does, all of it. The transaction core (tracker, allocation, release and issue) is placed in the open middle, and both macro groups of a row lie towards the die's edges, where fewer nets cross.

.. list-table::
   :header-rows: 1

   * - Band, north to south
     - Contents
   * - upstream band
     - north pins, the voters under their pins (control west, DMA east), register slices, W FIFOs, release decode and the R output registers
   * - upper macro row
     - reorder-buffer lanes 0 to 2, R0; lane 0 at the west end, lanes 1 and 2 at the east end
   * - stream channel
     - the stream bus across the full width on met3; tracker, allocation and release scheduler in the open middle. Between the east groups the channel east of ROB lane 1 (x from 1,995.42 um) is kept free of logic by a soft placement blockage, since the rows leave only its height there for every east-west net; its west part, under lane 1, takes core logic, which relieved met3 in the west half of the channel (runs/closure.rst)
   * - lower macro row
     - replay halves 0 and 1 at the west end, mirrored so that the write face looks north to allocation; reorder-buffer lanes 3 and 4 at the east end under lanes 1 and 2, R0
   * - downstream band
     - ``mem_`` registers and issue queues, reissue read, register port and its crossing, south pins

The north edge holds the 1,284 upstream pins, control in the west half and DMA in the east half, with the three copies of each signal side by side so that each majority gate sees three short inputs. The stream bus enters on the west edge and leaves on the east edge within the stream channel. Its three stages are placed by the data flow. Ahead of global placement each stage's 264 flops are set, two to a row, in a strip 60 um wide over the channel height (597.9 um to 993.68 um): stage 1 against the west core edge (x from 10.12 um), stage 2 at the west end of the channel between the east macro groups (x from 1,520.42 um) and stage 3 against the east core edge (x up to 2,541.5 um). They are fixed during global placement and released afterwards, so that repair can size them and legalisation moves them by no more than 20 um. Each stage then drives about 1.2 mm of wire to the next one, within one 16 ns ``stream_clk`` cycle. The register port and ``mem_`` leave on the south edge, ``mem_`` in the middle and the register port to the east. Signals use met1 to met4. The power grid is met1 rails, met4 vertical straps and met5 horizontal straps, which cross the macros and join their met4 supply pins, and the block's supply pins are its met5 straps.

Test
----

Every flop is a scan flop on one of eight chains, which never mix clock domains, so no lockup latch is needed. A chain never ends on a synchronizer's first stage, and where its domain has flops with an asynchronous reset it ends on one, so that ``scan_out`` is known from reset in functional mode. Clock gates are opened by their test enable in shift. The SRAM chip selects are held inactive while ``scan_mode`` is high.

Gardon-TOU interface
====================

Gardon-TOU is seen by seven AXI4 ports on the core clock, a four-phase register port on its own clock, a 264-bit stream bus on its own clock, and the scan ports. This document states what is visible at those ports. The testbench and the reference model are written from it.

Ports
-----

Every upstream port (``ctl0_`` to ``ctl2_``, ``dma0_`` to ``dma2_``) is an AXI4 slave with 4-bit IDs, 32-bit address and data, and bursts of up to 16 beats. The downstream port ``mem_`` is the matching AXI4 master with 6-bit IDs. Region and user signals are absent.

.. list-table:: Upstream port signals (direction at the block)
   :header-rows: 1

   * - Channel
     - Inputs
     - Outputs
   * - AW
     - ``awid[3:0] awaddr[31:0] awlen[7:0] awsize[2:0] awburst[1:0] awlock awcache[3:0] awprot[2:0] awqos[3:0] awvalid``
     - ``awready``
   * - W
     - ``wdata[31:0] wstrb[3:0] wlast wvalid``
     - ``wready``
   * - B
     - ``bready``
     - ``bid[3:0] bresp[1:0] bvalid``
   * - AR
     - ``arid[3:0] araddr[31:0] arlen[7:0] arsize[2:0] arburst[1:0] arlock arcache[3:0] arprot[2:0] arqos[3:0] arvalid``
     - ``arready``
   * - R
     - ``rready``
     - ``rid[3:0] rdata[31:0] rresp[1:0] rlast rvalid``

.. list-table:: Other ports
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - core clock, 80 MHz
   * - ``rst_n``
     - in
     - asynchronous
     - core reset, active low
   * - ``mem_*``
     - in/out
     - ``clk``
     - downstream AXI4 master, 6-bit IDs
   * - ``reg_clk``
     - in
     -
     - register port clock, 20 MHz
   * - ``reg_rst_n``
     - in
     - asynchronous
     - register port reset, active low
   * - ``reg_req reg_we reg_addr[7:0] reg_wdata[31:0]``
     - in
     - ``reg_clk``
     - four-phase request
   * - ``reg_ack reg_rdata[31:0]``
     - out
     - ``reg_clk``
     - four-phase acknowledge and read data
   * - ``stream_clk``
     - in
     -
     - stream bus clock, 62.5 MHz
   * - ``stream_in[263:0]``, ``stream_out[263:0]``
     - in, out
     - ``stream_clk``
     - sample bus, three register stages
   * - ``scan_mode scan_en scan_in[7:0]``
     - in
     -
     - test mode, shift enable, chain inputs (0 in functional mode)
   * - ``scan_out[7:0]``
     - out
     -
     - chain outputs

Triplets and the vote
---------------------

The three copies of a master (``ctl0_`` to ``ctl2_`` for the control master, ``dma0_`` to ``dma2_`` for the DMA master) are driven in lockstep. Every input of a triplet is voted bit by bit, 2 of 3, and the voted master is what the rest of the block sees. Every output of a master is driven identically on its three copies.

A port disagrees when one of its inputs differs from the voted value. Valid inputs (``awvalid wvalid arvalid``) are compared in every cycle. A channel's payload is compared only while that channel's voted valid is high. ``bready`` and ``rready`` are compared only while the block drives ``bvalid`` or ``rvalid``.

* With no port masked, every disagreeing port is flagged in the VOTER register, and the cycle is counted and logged. With auto-mask on (CONTROL bit 0, reset 1), a port that disagrees alone is also masked from the second cycle after the disagreement. Its inputs are then ignored and the vote is taken from the two other ports. Ports that disagree together in one cycle are flagged and stay in the vote. A port is masked only while no other port is masked, so a second port that disagrees alone in the next cycle is only flagged.
* With one port masked, a disagreement between the two others fences the master (below). Voting continues on port-by-port AND of the two unmasked ports' valids and readies (``bready``, ``rready``) and the lower-numbered unmasked port's payload. The fencing disagreement is counted in VOTE_DISAGREEMENTS and logged with cause 5, and no port is flagged.
* A masked port stays masked until software writes 1 to its VOTER bit.

The fence takes effect in the second cycle after the disagreement and lasts until software writes 1 to the master's fence bit in VOTER. The fence lifts in the core cycle in which the VOTER write is performed, between the rise of ``reg_req`` and the rise of ``reg_ack``. The master's outstanding and later transactions are answered SLVERR (read data zero) in stream order. A request accepted from the vote before that cycle is answered as fenced, wherever it waits. Its ARs and AWs not presented on ``mem_`` by the third cycle after the disagreement are never sent, apart from a reissue already under way, whose data the block awaits before it frees the entry. Which read beats keep the data read is given under Requests that meet. A write whose B was accepted on ``mem_`` by the disagreement cycle is answered with that BRESP or with SLVERR, which is free, and one whose B arrives later with SLVERR. The other master is not affected.

Each burst of the fenced master whose AW is already presented on ``mem_`` is completed in downstream AW order. Its W beats taken from the vote before the disagreement cycle go out with their data, or with data zero and ``wstrb`` 0 where they are still in the W FIFO when the fence takes effect. The beat taken in the disagreement cycle and every later beat of the burst go out with data zero and ``wstrb`` 0, and ``wlast`` is on the beat that AWLEN gives. The block supplies the beats that the master has not sent yet. No new AW of the master is sent until the last beat of these bursts has left the W order queue, even when the fence is lifted earlier. The new AW may therefore be sent while those beats still wait in the ``mem_`` W registers.

The fenced master must still send every W beat of the bursts accepted from it. Beats that are not forwarded are taken at the rate of its W FIFO and drained. A burst is counted as AWLEN+1 beats, including those taken before the fence, and a rejected burst ends at ``wlast``. The master's later beats therefore belong to their own bursts when the fence is lifted. Each B of the master waits until the W beats of its burst have been drained.

Transactions
------------

A stream is one (master, direction, upstream ID). There are 64 streams. Reads of one stream return in AR acceptance order, and B responses of one stream in AW acceptance order. Nothing is ordered between streams, or between reads and writes: where a read and a write of the same address are both outstanding, the read may return either value.

Every accepted request takes one of ``TRACKER_DEPTH`` tracker entries (32 as built) until it retires. Entries 0 to 15 are kept for isochronous requests, whose AxQOS is at or above the threshold in CONTROL bits [11:8] (reset 12). An isochronous request takes an isochronous entry first, then a general one. Writes hold at most ``TRACKER_DEPTH`` - 18 general entries, so two are always free or held by reads. Free general entries go in turn to the AR and AW channels of both masters that wait for one, so a write that waits below that limit, with room in its queues, takes at most the fourth general entry released after it reaches the allocator. A request that finds no entry waits in the register slice behind the vote, which holds two requests of each channel. A port therefore holds at most two accepted requests without an entry, and its ready stays low until an entry is free. One request is allocated per cycle over AR and AW of both masters, and one channel at most every second cycle.

Reads are issued downstream with ``mem_arid`` equal to the entry index. Writes are issued with ``mem_awid`` equal to the stream number {0, master, AWID}, where master is 0 for control and 1 for DMA, so that the interconnect keeps a stream's writes and their B responses in order. ``mem_axlock`` is always 0. Other request fields pass unchanged. Each master's AWs are issued in its own acceptance order. Between the two masters the older waiting AW goes first, unless one master's queue holds an isochronous AW, which then wins. Isochronous reads are issued before general reads, and reissues before new reads of their class.

A read is ordered when it is a Device read (AxCACHE[1] = 0) or when it may overlap an earlier read of its stream still in the tracker. Overlap is judged on the 64-byte block number (address bits [11:6]) of the first and the last byte of each burst, so it can report an overlap that is not real but never misses one. An ordered read is issued only after every earlier read of its stream has retired, that is, has released its last beat towards the master. This rule takes precedence over class priority.

W beats are sent downstream in ``mem_`` AW issue order. Each master has a W FIFO of four beats behind its vote.

Read data returns out of order on ``mem_`` and is stored in the reorder buffer. ``mem_rready`` is high outside reset and store initialisation. Beats are released to the master in stream order, one beat per cycle over both masters. A next-in-order beat without contention reaches the master's ``rvalid`` at most 7 cycles after the cycle in which ``mem_`` accepted it (7 as built: the port register takes one of them). A master must accept R and B without waiting for other responses, as AXI4 requires. A master that holds ``bready`` low holds back the other master's B responses once the two-entry downstream B queue is full.

Responses
---------

.. list-table:: Response codes
   :header-rows: 1

   * - Case
     - Upstream response
   * - normal read beat
     - OKAY, data as read downstream (after correction of a single-bit error in the reorder buffer)
   * - downstream beat with SLVERR or DECERR
     - the first error code received for the burst over all its attempts, on every beat of the burst that had an error, with the data as read downstream
   * - beat uncorrectable after two reissues
     - SLVERR with data zero, that beat only; later beats continue
   * - Device read with an uncorrectable beat
     - SLVERR with data zero, at once and never reissued
   * - AxLEN above 15 or AxSIZE above 2
     - SLVERR, never forwarded: AxLEN+1 read beats with data zero, or one B after the write's W beats have been drained
   * - fenced master
     - SLVERR from the fence on, read data zero
   * - write
     - the downstream BRESP
   * - exclusive access (AxLOCK = 1)
     - forwarded as a normal access and answered OKAY, so the exclusive access fails

Error correction and replay
---------------------------

Each request header is kept in the replay store, 56 bits under a SEC-DED code with 7 check bits. Each read beat is kept in the reorder buffer as 32 data bits and a poison bit (the beat had an error response) under a SEC-DED code with 7 check bits. A single-bit error is corrected on every read and counted. A beat found uncorrectable on release has its read issued again from the replay store, at most twice, with the same downstream ID. Release then resumes at the failed beat, so the master sees the burst once and in order. A header found uncorrectable when it is read for a reissue ends the burst's remaining beats with SLVERR.

After a core reset both stores are written with the all-zero codeword for 1,024 cycles, and STATUS bit 0 is set when this ends. Counting the cycle that begins at the ``clk`` edge at which the core leaves reset as cycle 1, ``mem_rready`` and the AR, AW and W readies of every upstream port rise in cycle 1,026, the first cycle in which an upstream port can be ready.

The scrubber reads one row of each store in idle port slots, corrects a single-bit error by writing the row back, and counts uncorrectable rows without writing them. Where it meets the normal path on a row, the outcome is given under Requests that meet. A full pass covers the 1,024 rows of the reorder buffer and the ``TRACKER_DEPTH`` rows of the replay store in use. CONTROL bits [23:16] give the number of idle cycles between two scrub steps. On an idle block each row takes about five cycles plus that interval (5,312 cycles a pass at interval 0 and depth 32). A pass has no bound under a full read load, because scrub reads use only idle port slots.

Register port
-------------

A transfer is four-phase. The requester sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and then raises ``reg_req``. The block performs the access and raises ``reg_ack``, with ``reg_rdata`` valid for a read. The requester then lowers ``reg_req``, and the block lowers ``reg_ack``. The request signals must stay stable while ``reg_req`` is high, and ``reg_rdata`` stays stable from the rise of ``reg_ack`` until the next request or a register-port reset. Addresses are byte addresses of 32-bit registers. Bits [1:0] are ignored. An address not in the map reads zero and ignores writes. Bits outside the listed fields read 0 and ignore writes. LOG_POP reads 0.

A register access during either reset, or in the first cycle after it, is given under Requests that meet.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - RO
     - 0x544F5501
     - block identifier
   * - 0x04
     - CONTROL
     - RW
     - 0x00000C03
     - [0] auto-mask, [1] scrub enable, [11:8] isochronous QoS threshold, [23:16] scrub interval in idle cycles
   * - 0x08
     - VOTER
     - RO, W1C
     - 0
     - [2:0] control ports masked, [3] control fenced, [6:4] DMA ports masked, [7] DMA fenced, [10:8] control ports flagged, [14:12] DMA ports flagged; writing 1 clears a bit, which unmasks the port or lifts the fence
   * - 0x0C
     - STATUS
     - RO
     - 0x00200000
     - [0] store initialisation done, [15:8] tracker entries in use, [23:16] ``TRACKER_DEPTH`` (32 as built)
   * - 0x10
     - ROB_CORRECTED
     - RO, write clears
     - 0
     - single-bit errors corrected on release
   * - 0x14
     - ROB_UNCORRECTABLE
     - RO, write clears
     - 0
     - beats uncorrectable on release
   * - 0x18
     - REISSUES
     - RO, write clears
     - 0
     - reads issued again
   * - 0x1C
     - REPLAY_CORRECTED
     - RO, write clears
     - 0
     - single-bit errors corrected in headers read for reissue
   * - 0x20
     - REPLAY_UNCORRECTABLE
     - RO, write clears
     - 0
     - headers uncorrectable when read for reissue
   * - 0x24
     - SCRUB_CORRECTED
     - RO, write clears
     - 0
     - rows written back by the scrubber
   * - 0x28
     - SCRUB_UNCORRECTABLE
     - RO, write clears
     - 0
     - rows found uncorrectable by the scrubber
   * - 0x2C
     - VOTE_DISAGREEMENTS
     - RO, write clears
     - 0
     - cycles in which some port disagreed
   * - 0x30
     - PROTOCOL_ERRORS
     - RO, write clears
     - 0
     - requests answered SLVERR for AxLEN or AxSIZE
   * - 0x34
     - SCRUB_PASSES
     - RO, write clears
     - 0
     - full scrub passes over both stores
   * - 0x40
     - INJECT
     - RW
     - 0
     - [5:0] first bit, [13:8] second bit, [16] first bit enabled, [17] second bit enabled, [20] store (0 reorder buffer, 1 replay), [31] armed
   * - 0x48
     - LOG_STATUS
     - RO, W1C
     - 0
     - [3:0] entries held (0 to 8), [8] overflow; writing 1 to bit 8 clears it, unless an event is dropped in the same cycle
   * - 0x4C
     - LOG_INFO
     - RO
     - 0
     - oldest entry: [3:0] cause, [4] master, [5] direction (1 write), [9:6] upstream ID, [15:10] tracker entry, [19:16] beat, [22:20] voter ports that disagreed
   * - 0x50
     - LOG_ADDRESS
     - RO
     - 0
     - oldest entry's request address, or 0 where the cause has none
   * - 0x54
     - LOG_POP
     - WO
     -
     - any write removes the oldest entry

Counters are 16 bits wide in bits [15:0], saturate at 0xFFFF, and are cleared by any write. A counter event in the same cycle as the clearing write is lost.

Error injection flips the chosen bits of the next write of a request header (store 1) or of a read beat (store 0) made by the normal path, not by initialisation or the scrubber. Bit numbers count within the stored word: for a beat, [31:0] data, [38:32] check bits, [39] poison; for a header, [55:0] header, [62:56] check bits, [63] zero. Numbers beyond the word flip nothing. A bit given as both first and second bit is flipped once. Bit 63 of a header word is stored but not checked, so its flip is never detected or counted. The armed bit clears when the injection has been applied.

.. list-table:: Error log causes
   :header-rows: 1

   * - Cause
     - Event
     - Fields filled
   * - 1
     - reorder-buffer beat uncorrectable on release, read issued again, or uncorrectable in the cycle in which its master's fence takes effect, with no reissue
     - master, ID, entry, beat, address (0 when the header is uncorrectable)
   * - 2
     - beat released SLVERR: uncorrectable after two reissues, or in a Device read
     - master, ID, entry, beat, address (0 when the header is uncorrectable)
   * - 3
     - header uncorrectable when read for reissue
     - master, ID, entry, beat
   * - 4
     - voter disagreement with no port masked (port flagged)
     - master, ports
   * - 5
     - master fenced
     - master
   * - 6
     - protocol error (AxLEN above 15 or AxSIZE above 2)
     - master, direction, ID, entry, address
   * - 7
     - scrubber found an uncorrectable row
     - the row in entry and beat: reorder-buffer row {entry, beat}, or replay row e as entry e and beat 0, which logs like reorder-buffer row {e, 0}

Every field that a cause does not fill reads 0. The log holds eight entries and takes one event a cycle. Events of one cycle are logged in cause order, lowest first. An event that finds the log full, or arrives while an earlier event of the same source still waits to be logged, is dropped and sets the overflow bit. An event that waits to be logged when the log becomes full is kept and logged after the next LOG_POP.

Resets
------

``rst_n`` resets the core domain alone: all traffic state, configuration, counters and the log. It must be asserted together with the reset of both master triplets and of the downstream interconnect, because AXI4 cannot cancel transfers in flight. While it is low, and during store initialisation after it, no upstream port is ready, no ``mem_`` valid is high and ``mem_rready`` is low.

``reg_rst_n`` resets the register port alone, which drives ``reg_ack`` and ``reg_rdata`` to 0. Each reset is released through a synchronizer of two flops on its own clock, so the core leaves reset at the second ``clk`` edge after ``rst_n`` rises and the register port at the second ``reg_clk`` edge after ``reg_rst_n`` rises. The stream stages have no reset and run through both resets.

Requests that meet
------------------

Where two requests meet on one address or one resource, the block gives the outcome below. Where the table says the order is free, a bench must accept either outcome.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - requests of both masters presented in one cycle
     - One is allocated in that cycle and the other later. Which goes first is free.
   * - reads and writes of the two masters to one address
     - The block does not order them. Each follows the rules of its own stream, and the two masters' AWs leave on ``mem_`` in the order given under Transactions, but the interconnect may complete writes of different streams in either order. Which value two such writes leave, and whether a read sees a write of the other master outstanding at the same time, is free.
   * - a read and a write of one master with the same ID
     - They belong to two streams and are not ordered. Where they meet on one address the read returns either value.
   * - writes of one stream to one address
     - They leave on ``mem_`` in acceptance order with one ``mem_awid``, so an interconnect that keeps the AXI4 order of one ID leaves the last accepted write in memory. Their B responses return in acceptance order.
   * - a fence in the middle of a write burst
     - As given under Triplets and the vote, which covers the beats taken before and after the disagreement and those the master has not yet sent.
   * - a fence in the middle of a read burst
     - A beat keeps the data read if it is launched towards the R channel no later than the cycle in which the fence takes effect, which needs its acceptance on ``mem_`` by the disagreement cycle. From the first beat not so launched, the burst is answered SLVERR with data zero up to ``rlast``, which is on the beat that ARLEN gives.
   * - an uncorrectable beat at the fence
     - A beat found uncorrectable by the release decision in the cycle in which its master's fence takes effect is logged with cause 1, but no reissue is made and REISSUES does not count it. A beat still on its way to release when the fence takes effect, and found uncorrectable later, is logged with cause 2 and not reissued. Both beats and the rest of their bursts are answered SLVERR with data zero, and ROB_UNCORRECTABLE counts each failed beat.
   * - a reissue and the younger beats of its stream
     - While a read waits for its reissue, no later beat of its stream is released, also where later reads of the stream already hold their beats. Beats of the stream already on their way to release are withdrawn and released again, in order, after the reissued read. Beats of other streams continue.
   * - a reissue and the data of its first attempt
     - The reissue is issued only after the last beat of the previous attempt has arrived. The beats from the failed one on are released from the reissue's data, which is what memory holds when the reissue is issued, so a write of another stream in between can show in them. Beats released before the failure keep the first attempt's data.
   * - a scrub read and a write of the normal path
     - The normal path goes first. A scrub read in a cycle in which a beat of the same tracker entry is written to the reorder buffer, or the same row of the replay store is written, is dropped and made again. The reads of the release path, and the log and reissue reads of the replay store, also go before a scrub read.
   * - a scrub write-back and an access to the same row
     - A row that the normal path writes after the scrub read is not written back and not counted in SCRUB_CORRECTED, so the row keeps the newer data. A write-back waits while the normal path reads or writes the row. An uncorrectable row is counted and logged in either case, since it is never written back.
   * - a register access while ``rst_n`` is low
     - The register port takes the core reset through a synchronizer. A transfer that the core had already performed when ``rst_n`` falls can still be acknowledged at the first or second ``reg_clk`` edge after the fall (the third, where ``rst_n`` falls within about 1 ns of the first). A read then returns the value read before the reset, and the transfer is not performed again. From the next edge on, ``reg_ack`` does not rise while the core is in reset. Every other transfer not yet acknowledged when ``rst_n`` falls, or started while it is low, is performed exactly once after the core has left reset, so a read returns the value after the reset and a write takes effect on the reset registers. A ``reg_ack`` already high when ``rst_n`` falls stays high until ``reg_req`` falls.
   * - a register access in the first ``reg_clk`` cycle after ``rst_n`` rises
     - The transfer starts at once and is performed once the core has left reset. ``reg_ack`` rises no earlier than the second ``reg_clk`` edge after the core leaves reset. The access sees the registers at their reset values, with STATUS showing initialisation not done and no entry in use, and a write takes effect.
   * - a register access while ``reg_rst_n`` is low
     - No transfer starts. A transfer in progress when ``reg_rst_n`` falls is abandoned. If it is a write that had reached the core, the write is performed and stays written, and otherwise it is lost. Which of the two happens to a write in its first cycles is free. A ``reg_req`` still high when the port leaves reset starts the transfer again, as in the next row.
   * - a register access in the first ``reg_clk`` cycle after ``reg_rst_n`` rises
     - A ``reg_req`` that is high then, or was held high through the reset, starts a transfer at the third ``reg_clk`` edge after ``reg_rst_n`` rises, and the transfer completes normally.
   * - a write and a hardware update of one register
     - A VOTER bit that the block sets again within a cycle of the write that clears it may stay set, and which of the two comes last is free. A write to INJECT in the cycle in which the armed injection is applied replaces the settings and leaves the armed bit as written, and the injection just applied still takes effect. LOG_POP on an empty log does nothing. Counters and the overflow bit are given under Register port.

Stream bus
----------

``stream_out`` equals ``stream_in`` three ``stream_clk`` cycles earlier, in every mode but shift.

Scan
----

In shift mode ``scan_mode`` and ``scan_en`` are 1, every flop is on one of eight chains from ``scan_in[i]`` to ``scan_out[i]``, each chain on one clock, and the three clocks run at 20 MHz. In functional mode both are 0.

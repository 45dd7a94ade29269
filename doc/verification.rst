Gardon-TOU verification
=======================

The top-level testbench ``tou_tb`` drives the block only at its ports and compares every response with a reference model written from the Gardon-TOU interface document. It instantiates ``tou`` as ``dut`` with its default ``TRACKER_DEPTH`` and runs under Verilator (``--binary --timing``), once per test, on RTL and on netlists alike.

Testbench
---------

The bench drives every core-domain input a fifth of a core period after the rising edge, changes ``rst_n`` at 0.45 of the period and reads every output at seven tenths, so that a zero-delay netlist sees the same stimulus as the RTL. Register-port inputs and ``reg_rst_n`` change 10 ns after the ``reg_clk`` edge and are read at 35 ns. The three clocks start at unrelated phases: ``clk`` from ``+period_ns`` (12.5 ns), ``stream_clk`` at 16.0 ns and ``reg_clk`` at 50.0 ns. ``scan_mode``, ``scan_en`` and ``scan_in`` are held at 0.

The models and tests are classes, which compute every input value. The top module copies those values onto the pins at the fixed phases above, because under Verilator a write made from a class through a virtual interface does not reliably wake the combinational logic that reads it.

.. list-table:: Testbench files
   :header-rows: 1

   * - File
     - Contents
   * - ``model/tou_model.sv``
     - reference model: register map and reset values, transaction records, and the scoreboard that holds each stream's order, the expected response and data of every beat, and the rules for ordered reads, AW order, W steering and fences
   * - ``tb/tou_master_model.sv``
     - bus functional model of one voted master: AR, AW and W queues with gaps, random ``rready`` and ``bready``, optional limits on outstanding requests
   * - ``tb/tou_memory_model.sv``
     - AXI4 downstream memory: random ready, latency and return order across IDs, in order within an ID, beat interleaving, R beats only in cycles that are a multiple of a given period, and holds on chosen addresses
   * - ``tb/tou_harness.sv``
     - per-cycle work, copy and reset checks, disagreement injection, the four-phase register requester, resets and helpers
   * - ``tb/tou_tests.sv``
     - the eighteen tests
   * - ``tb/tou_stream_check.sv``
     - random data on ``stream_in`` at every ``stream_clk`` edge and comparison of ``stream_out``
   * - ``tb/tou_bench_if.sv``
     - the block outputs, as the classes read them
   * - ``tb/tou_tb.sv``
     - clocks, pin copies, the block and the verdict

Each master model drives the same value on its three ports. A test makes one port disagree by inverting chosen inputs of that copy for a given number of cycles in which its channel is active, or by driving random values on a masked copy.

The memory model takes a snapshot of the read data when it accepts an AR and commits a write when it returns its B. Writes of different IDs therefore take effect in a random order, as an interconnect may apply them, and a read returns what memory held when the block issued it. The address space is divided as follows.

.. list-table:: Memory model regions
   :header-rows: 1

   * - Address bits [31:28]
     - Behaviour
   * - 0x1, 0x2, 0x3
     - memory, with a hashed value in each word never written
   * - 0xE
     - reads answer SLVERR on words 2, 6, 10 and 14 and DECERR on words 5 and 13 of each 64-byte block, writes answer SLVERR (or DECERR with bit 8 set)
   * - 0xF
     - FIFO: each beat read returns the next count of its word address in bits [15:0]

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - upstream read data
     - each beat of a stream belongs to the oldest unanswered read of that stream, carries ``rlast`` on its last beat, and has the data and response that the memory model returned for that beat, with the first error code of the burst on every beat that had an error (data of such beats is not compared)
   * - upstream write responses
     - each B belongs to the oldest unanswered write of its stream and carries the downstream BRESP, never before the downstream B arrived
   * - EXOKAY
     - never returned
   * - downstream AR
     - matches an accepted read field for field with ``mem_arlock`` 0, uses an ID that no outstanding read holds, gives a general read an ID of 16 or more, and for a Device read, or a read that overlaps an earlier read of its stream, leaves only after every such earlier read has all its beats on ``mem_``
   * - reissue
     - the same ID and fields as the original, only after the last beat of the previous attempt, never for a Device read, at most twice, and only where a test injected an error
   * - downstream AW and W
     - ``mem_awid`` equals {0, master, AWID}; each master's AWs leave in acceptance order; W beats follow the ``mem_`` AW order with the master's data and strobes and ``wlast`` on the beat that AWLEN gives
   * - AXI4 stability
     - no valid drops and no payload changes before its ready, on ``mem_`` and on every upstream R and B
   * - copies
     - the three copies of every output of a master are equal (payload while its valid is high)
   * - reset and initialisation
     - while ``rst_n`` is low and for 1,024 cycles after it rises, no upstream ready and no ``mem_`` valid; ``mem_rready`` low until initialisation ends, rising between 1,024 and 1,064 cycles after ``rst_n`` rises, and high from then on
   * - register port
     - ``reg_ack`` rises only with ``reg_req``, falls only after ``reg_req`` falls, is low while either reset is low, and ``reg_rdata`` holds from the rise of ``reg_ack`` to the next request
   * - stream bus
     - ``stream_out`` equals ``stream_in`` three ``stream_clk`` cycles earlier, in every cycle of every run, through both resets
   * - end of a test
     - every request answered, the memory model idle, and STATUS shows initialisation done, no entry in use and the depth read at the start of the run

Runs
----

A run is selected with ``+test=NAME``, or with several names separated by commas, which run in turn after one reset. The bench has twelve runs, so six tests run after another one: ``fence_b`` after ``voter``, ``fence_burst`` after ``latency``, ``fence_slice`` after ``iso``, ``fence_order`` after ``protocol``, and ``starve`` and then ``reuse`` after ``tail``. Each of these sets the model settings it needs, so it does not depend on the test before it. Every run first holds ``rst_n`` and ``reg_rst_n`` low for eight core cycles, waits for store initialisation and reads the depth from STATUS. Entry counts in the table are those at depth 64, and the bench derives them from the depth it reads.

.. list-table::
   :header-rows: 1
   :widths: 10 40 40 10

   * - Run
     - Drives
     - Checks
     - Review cases
   * - ``workload``
     - 96 16-beat reads and 96 16-beat writes per master, six of each outstanding per master, fixed downstream latency (16 cycles for reads, 8 for B) and full readiness
     - all responses and memory contents; at least 0.99 upstream R beats and 0.99 ``mem_`` W beats a cycle over 2,000 cycles from the 300th cycle of traffic, printed as ``FIGURE read_beats_per_cycle`` and ``FIGURE write_beats_per_cycle``; serves as the power workload
     - R8
   * - ``latency``
     - 40 reads of 1, 4 and 16 beats, one at a time, alternating masters and class, with streaming and gapped downstream beats
     - every beat reaches ``rvalid`` at most 7 cycles after the cycle in which ``mem_`` accepted it; prints ``FIGURE release_latency_cycles`` (the worst)
     - R11
   * - ``order``
     - 120 random reads and writes on six IDs per master (lengths 1 to 16, narrow, FIXED and WRAP bursts, exclusive, Device and isochronous requests), random downstream latency, ready and return order with interleaving, random ``rready`` and ``bready``; reads and writes in the error region; eight Device reads of one FIFO address on one ID with alternating class; three same-ID writes to one address; two overlapping same-ID reads with a write of the other master between them; for each size, a burst from an unaligned address that ends on the last byte of its 64-byte block and one that ends in the first bytes of the next block, each behind a held read of that next block; in each class, as many pairs of 16-beat reads of the two masters as the class has entries, the beats of each pair interleaved with random gaps, so that every entry is left for the other read of its pair and resumed, twice
     - stream order, data and responses (SLVERR and DECERR beats, BRESP); the FIFO counts arrive in AR order; the last of the same-ID writes is left in memory; the overlapping isochronous read is not issued while the earlier read is outstanding and returns the new data while the earlier one returns the old; the burst ending in its own block is issued within 60 cycles, the one reaching into the held block not before the held read retires; R and B held for 150 cycles by ``rready`` and ``bready`` low, then drained in order; each read of a pair returns its 16 beats once, in order
     - R2, S1, S2
   * - ``iso``
     - general reads until no entry is left, then isochronous reads; isochronous reads before general ones; general and isochronous reads with ``mem_arready`` stalled; an isochronous AW behind a general AW of the same master with ``mem_awready`` stalled, beside older DMA writes; 54 writes whose W data the master holds back, an isochronous write and two reads, then the W data with B returned out of order; 68 isochronous writes whose W data is held back, and a read; 80 isochronous reads of random length beside six held ones, so that isochronous entries are freed and taken again
     - 48 general reads and then 16 isochronous reads take entries (STATUS shows 48 and 64), and each port then holds its ready low; 20 isochronous reads accepted with exactly 16 in isochronous entries, then 44 general ones take entries; 30 cycles after the last request the stall ends and no isochronous read follows a general one; AWs leave in the order the rule gives (the control master, holding an isochronous AW, before the older DMA AW) and the bursts complete; 46 writes take entries while their W data waits (STATUS), the isochronous write is accepted and both reads complete; 62 isochronous writes take entries (16 isochronous, 46 general) and the read still completes
     - R1, S4
   * - ``voter``
     - one-cycle disagreements on AR, AW and W payload, ``bready``, ``rready``, ``arvalid``, ``awvalid`` and ``wvalid`` with auto-mask off; changes on idle channels; a three-cycle and a four-cycle disagreement; random values on a masked copy under traffic; for each master in turn, a W payload disagreement in the middle of a 16-beat write with one copy masked, beside traffic of the other master, with a read outstanding, two reads ordered behind it and two isochronous writes behind a stalled ``mem_awready``; a 4-beat read of the DMA master held downstream in every entry when it is fenced, released 100 cycles later; eight writes taken while the DMA master is fenced, the fence lifted and eight more writes taken before any of their W data is sent
     - VOTER flag and mask bits, VOTE_DISAGREEMENTS (1 per cycle, none for idle channels, 2 for four cycles with auto-mask on), one log entry of cause 4 with the port, unmask and flag clear by writing 1; after the fence the burst's beats from the disagreeing one on carry ``wstrb`` 0 and leave memory unchanged, every response of the fenced master after the fence window is SLVERR with data zero, a later AW of it never reaches ``mem_``, VOTER bit 3 or 7 and a log entry of cause 5; the other master's data and responses are unaffected; after the fence is lifted the master is answered OKAY again; each held read answered with four SLVERR beats of data zero and no more; the writes taken while fenced never reach ``mem_`` and the later writes get their own data
     - R5, S3
   * - ``fence_b``
     - four times, the DMA master with one copy masked issues writes on ``mem_``, sends none or 3 of the first write's W beats, is fenced by a disagreement of the two other copies, and holds its remaining beats back for 1,000 cycles before sending them; an 8-beat and a 4-beat write on different AWIDs in the first case and on the same AWID in the next two, and in the last an 8-beat write followed by seven 4-beat writes, two on each of AWIDs 7, 0, 9 and 14, so that B responses taken ahead of a fenced head are counted on four streams; throughout, the control master offers a 4-beat write every 12 cycles on AWIDs 0 to 3, with B latency 4 downstream
     - every control B within 64 cycles of its last W beat, or of the fence taking effect where that beat came first, printed as ``FIGURE fence_control_b_wait_cycles`` (the worst); the fenced writes not answered before their W beats are sent, then answered SLVERR, never OKAY; the beats of the first fenced write from the fence on, and every beat of the others, leave memory unchanged; VOTER bit 7 and a log entry of cause 5; the control writes' data in memory
     -
   * - ``ecc``
     - injected single-bit errors in a data, a check and the poison bit; bits beyond the beat; double-bit errors on beat 5 reissued once, on beat 15 twice, on beat 7 and on beat 15 three times, and a Device read with a double-bit error, each with 0 to 30 held reads in the entries before it and 0 to 7 after it; single-bit and double-bit errors in the header of a read that is then reissued; a double-bit error on the last beat of a read whose successor in the stream already holds its beats; a one-beat read with a double-bit error in each tracker entry, twice per entry with the failing beat released an even and an odd number of cycles after the issue
     - data corrected and ROB_CORRECTED, the armed bit cleared, the number of ``mem_`` attempts, REISSUES, ROB_UNCORRECTABLE, no reissue of any other read, the failing beat SLVERR with data zero when reissues are exhausted or the read is Device, log entries of cause 1 and 2 with master, ID, entry, beat and request address; REPLAY_CORRECTED and a correct reissue, or REPLAY_UNCORRECTABLE, no reissue, SLVERR from the failing beat on and a log entry of cause 3; two attempts for every read reissued once, with a log entry of cause 1 naming its entry
     - R4
   * - ``scrub``
     - 160 random requests with the scrubber at interval 0 (the reset value); then two header single-bit errors held outstanding and three beat single-bit errors held behind the earlier read of their stream, while 120 16-beat reads of other streams keep the release port busy; later a header double-bit error held outstanding; a single-bit error in each of the seven check bits of beats held behind a held read; twice, a single-bit error left in the first row of every entry with the scrubber off, then a 16-beat read in every entry streamed into the reorder buffer without a gap while ``rready`` is low, with the scrubber on; from the end of a pass, 260 16-beat reads whose beats arrive on ``mem_`` in every second cycle only, each released at once, so that release reads take every second cycle of the reorder buffer's read port
     - data and memory after traffic; scrub counters 0 after the traffic; SCRUB_CORRECTED reaches exactly 5 (the injected errors) over at least one full pass, with SCRUB_UNCORRECTABLE 0; after release ROB_CORRECTED and REPLAY_CORRECTED stay 0 and the log is empty; SCRUB_UNCORRECTABLE and a log entry of cause 7 for the double-bit header, with SCRUB_CORRECTED unchanged; SCRUB_CORRECTED rises by exactly seven for the check bits and no further over two more passes, and their release counts nothing in ROB_CORRECTED; the streamed reads return their own data and count nothing in ROB_CORRECTED; beside the release reads a full pass ends within 7,500 cycles (6,308 in simulation), before the reads end, and the scrub counters do not change
     - R7, R9
   * - ``regs``
     - every register after reset, unmapped addresses, byte addresses, writes to every register, protocol errors and disagreements for the counters, ten protocol errors for the log, a core reset while a read waits for ``reg_ack`` (twice, at different delays), a read in the first ``reg_clk`` cycle after a core reset
     - reset values and access types, CONTROL and INJECT unchanged by writes to every other address, counters count and clear on any write, log order with fields and address, overflow kept until bit 8 is written, pop of an empty log; the read across the reset returns the reset value unless it was acknowledged before the reset; the first read after the reset starts within one ``reg_clk`` cycle and returns STATUS with initialisation not done and no entry in use
     - R6
   * - ``resets``
     - random traffic, then a core reset in the middle of it with reads presented in the first cycle after it and a register read started in the first ``reg_clk`` cycle after it; more traffic, then a register reset after an acknowledged write and one during an unacknowledged write; a single-bit error left in the first row of every entry with the scrubber off, then a core reset with no traffic
     - the reset and initialisation rules; the reads presented at once complete; configuration, counters, VOTER and log cleared by the core reset; traffic unaffected by the register reset; the acknowledged write stays written, the abandoned one is either written or not; the first read after the register reset starts within one ``reg_clk`` cycle; the first scrub pass after the core reset finds no error, so SCRUB_CORRECTED and SCRUB_UNCORRECTABLE stay 0 and the log stays empty
     - R6
   * - ``protocol``
     - reads with AxLEN 16 and 255 and AxSIZE 3 and 7 between valid reads of the same stream, the first of them held downstream; writes with AxLEN 20 and 31 and AxSIZE 3 between valid writes of the same stream, one master sending its AWs before any W beat; a rejected write of each master as its first write after reset and again alone after the other writes, followed by a valid write; rejected writes between valid writes while ``bready`` is low
     - nothing rejected reaches ``mem_``; AxLEN+1 beats of SLVERR with data zero, or one SLVERR B after the last W beat, in stream order; the valid writes' data intact in memory; PROTOCOL_ERRORS and one log entry of cause 6 per rejected request, in acceptance order, with address
     - R1
   * - ``stream``
     - random data on ``stream_in`` through a reset of both domains
     - the stream check over at least 500 ``stream_clk`` cycles
     -
   * - ``tail``
     - a one- or four-beat read held downstream, released 3 cycles before to 12 cycles after a same-ID read is presented; the same with a write whose B is held; twelve back-to-back same-ID reads and writes with immediate answers
     - every linked request completes in order, over link times that span the tail's retire
     - R3
   * - ``fence_slice``
     - with one DMA copy masked, the control master holds every general entry with one-beat reads held downstream, or every general entry but the two kept for reads with writes whose B is held; a two-beat DMA read (ARADDR 0x000F8000, ARID 6), or write, then waits in its register slice, accepted 5 cycles before the fence or 4 cycles after it; the fence is lifted 50 cycles later and the control requests are released 50 cycles after that
     - STATUS shows the DMA request without an entry; the read is answered with two SLVERR beats of data zero and ``rlast`` on the second, the write with SLVERR after its last W beat; neither reaches ``mem_`` and memory is unchanged
     -
   * - ``fence_burst``
     - with one DMA copy masked, a 16-beat DMA read held downstream before its first beat, or before its fifth after a 30-cycle pause, then returned one beat a cycle, with a fencing disagreement 0 to 3 cycles after that beat is accepted on ``mem_``; the same with a beat every third cycle, and with ``rready`` high half the time
     - every beat accepted on ``mem_`` after the disagreement cycle is released SLVERR with data zero, no data beat follows a SLVERR beat of the burst, and ``rlast`` is on the 16th beat
     -
   * - ``starve``
     - the DMA master reads sequential 64-byte blocks in 16-beat bursts on IDs 0 to 15 in turn, with four ARs always waiting and no limit on reads outstanding, at a read latency of 20 cycles; beside it the control master offers six one-beat writes on AWID 9, one at a time; then the same with the DMA master fenced, so that the block answers its reads
     - every control write answered within 200 cycles of being offered
     -
   * - ``fence_order``
     - with one DMA copy masked and every W beat held back, four DMA writes on AWID 5 of 2, 21, 1 and 4 beats, the second rejected for its AWLEN and the others on ``mem_``, then the fence, and the W beats once the block has completed the three bursts and their downstream B responses have arrived; two writes on AWID 5 taken while the master is fenced, the fence lifted, a third sent on ``mem_``, the master fenced again, and the W beats after the third burst's downstream B
     - every write answered SLVERR, in stream order and after its last W beat; nothing taken while fenced reaches ``mem_``; memory unchanged
     -
   * - ``reuse``
     - for each general entry in turn, a one-beat control read rejected for its ARSIZE 3, then as many one-beat writes of the same master and ID as there are general entries less one, and then a two-beat read, each step started once the one before has been answered, at a downstream latency of 2 cycles; free entries are taken in the order they were freed, so the valid read is given the entry that the rejected read left
     - the rejected read answered SLVERR, and the valid read answered with its data within 200 cycles; the valid reads use all 48 general entries on ``mem_``; the writes' data in memory
     -

Readings of the interface document
----------------------------------

Where the interface document leaves a choice, the bench takes the reading below and accepts nothing else.

* "Accepted" in the transaction rules means taken by the allocator. How many requests a port may hold ahead of the tracker is not stated, so a port may accept several requests in one cycle and a few beyond the free entries. Entry counts are checked exactly through STATUS, and a port must hold its ready low once the entries are taken.
* Writes waiting for their W data are limited only by the rule that keeps two general entries for reads. A write whose W beats queue behind such writes on ``mem_`` need only be accepted.
* A read becomes eligible for issue within 30 cycles of its acceptance, so that class priority is judged on reads that have all been allocated.
* The sustained rate of one read beat and one write beat a cycle is not in the interface document, but the workload run holds the block to it (0.99) as it holds the release latency to 7 cycles.
* The data of a read beat that carries an error response is not compared, since only the response is specified.
* A fenced burst must carry ``wstrb`` 0 from the beat on which the disagreement occurred. Earlier beats of the burst may carry their data or ``wstrb`` 0.
* "The other master is not affected" by a fence is read as a bound on its write responses: a healthy block answers a control write within 64 cycles of its last W beat, or of the fence taking effect where that beat came first, whatever the fenced master does with its W beats. The bound is twice the 30 cycles that a control burst can take behind the 12 beats supplied for the fenced bursts and one earlier control burst, through the W path, the memory model's B latency and the B path, rounded up to 64.
* Responses of the fenced master within 12 cycles of the disagreement may still be normal. Later ones must be SLVERR with data zero. The scoreboard lets a read accepted while the master is fenced reach ``mem_``, but the ``fence_slice`` run checks that no request accepted before the fence is lifted reaches it, wherever it waited.
* LOG_ADDRESS of causes 1, 2 and 6 is the request address (AxADDR), not the address of the failing beat. LOG_ADDRESS of causes 3, 4, 5 and 7, and the entry and beat fields of causes 4 to 7, are not compared.
* A header found uncorrectable for a reissue may log cause 1 before cause 3, and REISSUES does not count it.
* Bits of CONTROL and INJECT outside their fields are not compared.
* The first issue of a read takes its fields from the request, not from the replay store, so an injected header error is seen only by a reissue or by the scrubber.
* A register read still waiting for ``reg_ack`` when ``rst_n`` falls, and not yet performed by the core, is performed after the reset and returns the reset value.
* When both masters hold an isochronous AW, the older AW goes first.
* The issue order within a class is not stated, so a read that is not ordered may wait behind an ordered read of its class. A read with no ordered read ahead of it, whose blocks meet none of an earlier outstanding read of its stream, leaves within 60 cycles while that earlier read is held downstream.
* The scrubber counts and logs a row that it finds uncorrectable again in each pass until the row is written.
* How long a scrub pass takes beside release reads is not stated. The scrub run requires a full pass at interval 0 within 7,500 cycles while release reads take every second cycle of the reorder buffer's read port, which leaves the scrubber half the cycles.
* A control write offered beside a DMA read stream is due within 200 cycles. Reads retire at most one every 16 cycles, so a write given one of the next three entries to free waits 48 cycles for it, and about 30 more through issue, W, the memory model's B latency and the B path. The limit is twice that, rounded up.
* The W FIFO depth and the number of log entries made by a disagreement that lasts several cycles are not observed.

Not checked
-----------

Counter saturation at 0xFFFF needs 65,536 events and is not run. Skew between the core reset's paths inside the register port is not modelled, since the unit bench delays only the port's reset input and the register file's. The order of one request accepted per cycle over both masters is not observable at the ports once a register slice stands in front of the allocator. A counter event in the cycle of a clearing write, two log events in one cycle and an event dropped because its source is still waiting are not produced. Reissues ahead of new reads of their class, the scrub interval other than 0 and the exact time a port is masked (other than through the disagreement count) are not observed. Scan is not exercised.

Known weaknesses
----------------

The runs pass, but the cases below are covered thinly or rest on a property of the design that no run checks. Each stays listed until a run closes it.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Weakness
     - Case
     - Reason
   * - fenced bursts dropped by count
     - The W beats of a fenced master's bursts, those queued when the fence takes effect and those accepted while it lasts, are dropped by counting AWLEN+1 beats a burst, not up to ``wlast``.
     - Counting keeps the master's later beats on their own bursts when the fence is lifted, but a faulty master whose beat count disagrees with its AWLEN shifts every later burst. The ``voter`` and ``fence_b`` runs always send AWLEN+1 beats, so the shift is never seen.
   * - beat of the disagreement cycle
     - The W beat taken from the vote in the disagreement cycle must go out with ``wstrb`` 0. The write path finds it two cycles later from the register slice's handshakes, assuming that the vote's ready is low exactly while the slice holds a skid beat.
     - Beats carry no mark of the cycle in which they were taken, so a change in the slice's ready behaviour would move the zeroed beat. The ``voter`` run makes one such disagreement per master, in the middle of one burst, so only the slice states met there are covered.
   * - log cause 1 for a beat failing at the fence
     - A beat found uncorrectable by the release decision in the cycle in which its master's fence takes effect is logged with cause 1, though no reissue follows and the beat is answered SLVERR.
     - The cause is chosen before the fence reaches the decision stage, and the tracker then drops the reissue request. No run injects an error into a fenced master's read, so neither the log entry nor the SLVERR beat is checked.
   * - scrub collision
     - The scrub run leaves a single-bit error in the first row of every entry and then streams a 16-beat read into every entry with ``rready`` low and the scrubber at interval 0, so that the scrubber reads a row before its new beat is written and must cancel the write-back.
     - Whether any row is read before its beat and due for write-back after it depends on where the scrubber stands when the reads start, which follows from the cycles the run took before. The run checks only that ROB_CORRECTED stays 0 and the data is right, so it can pass without the cancel ever happening.
   * - watchdog margin at depth 64
     - Built with ``BENCH_DEPTH=64``, the ``ecc`` run takes 44,853 cycles and the ``scrub`` run 56,269, against the 80,000-cycle watchdog of the harness.
     - Both runs visit every tracker entry, so their length grows with the depth. A slower block or a few more cases would fire the watchdog, which reports a run still going rather than the check that failed.
   * - acknowledge during a core reset
     - The harness flags any ``reg_ack`` while ``rst_n`` is low, but the interface document lets an acknowledge that is already high stay high until ``reg_req`` falls, and lets a transfer that the core performed before the reset be acknowledged at the first or second ``reg_clk`` edge after ``rst_n`` falls.
     - The check is stricter than the document in these windows, which no run of the top-level bench reaches, so a run that reached them would fail a correct block. The unit bench of the register port's reset checks the windows themselves.
   * - release latency at its limit
     - The ``latency`` run measures 7 cycles from the ``mem_`` handshake to ``rvalid``, the limit of the interface document, since the port register takes one cycle.
     - Any further stage on the read path would fail the run; the figure has no margin left.
   * - fence window of the scoreboard
     - The scoreboard accepts a beat with data up to 12 cycles after a fence takes effect and expects SLVERR after that. A beat launched before the fence keeps its data by rule, but with ``rready`` held low it can reach the master 13 or more cycles after the disagreement.
     - A run that fences a master while it holds ``rready`` low would fail a correct block. No run of the bench does; the ``fence_burst`` test checks the release of a fenced burst with its own checks at the ports.
   * - fenced reads in the scoreboard
     - The scoreboard does not fail a read accepted while its master is fenced that is still sent on ``mem_``.
     - The ``fence_slice`` test checks that such reads and writes are never sent, with its own checks; other runs rely on the scoreboard alone.
   * - placements that do not repeat
     - The installed global placer gives a different placement on each run of a byte-identical database, at 1 and at 6 threads (runs/closure.rst), so the netlists of the placed-design simulations in CI differ from run to run in their buffers and scan order.
     - The scan, reset and gate-level checks run on whichever placement CI makes; a fault that only one placement shows would come and go between runs.
   * - estimated and extracted parasitics
     - Until the repair stage on the routed database was added, timing was repaired on estimated parasitics only. On four nets of the worst paths the global-route estimate of wire capacitance was 2.3 to 2.9 times the placement estimate (global route of commit 55caa47, runs/routing.rst), and the worst setup slack went from -0.001 ns on the global-route estimate to -1.939 ns on extracted parasitics (third whole sign-off run, runs/signoff.rst).
     - Long nets rerouted after timing repair carry much more wire than the estimate that repair saw. The repair stage now reads the extracted parasitics of the routed block (on the routed database of commit 55caa47 it repaired -1.934 ns to +0.003 ns before its incremental route, runs/closure.rst), but on this machine's OpenROAD its incremental route does not yet finish (runs/closure.rst), so the final database of the fourth whole sign-off run has no edit after routing and reads -2.532 ns extracted, against -1.678 ns on the global-route estimate after that flow's repair and reroute. Open.

Surviving mutants
-----------------

The mutants below survive the sign-off mutant check with the drawing of the current RTL. None of them changes what the interface document lets the ports show, so no run is written for them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Reason it survives
   * - ``tou_wdata.sv``: bit 5 of the DMA master's queued descriptors plus the one pushed, at a fence event
     - Every descriptor belongs to a write that holds a tracker entry, and writes never hold the two general entries kept for reads. At the built depth of 32 the sum is at most 30, so bit 5 is always 0. Only a build with more than 33 entries can reach it.
   * - ``tou_tracker.sv``: ``entry_issued`` never reset
     - Allocation clears the bit, and every use of it is for an allocated entry: the head of a stream, an entry in the pick or the candidate's successor. After a reset no entry is allocated, so a value left from before the reset is never read.
   * - ``tou_tracker.sv``: ``entry_received`` never reset
     - Allocation clears the count, and it is read only for allocated entries and for the entry of a downstream R beat, which is allocated because the downstream interconnect is reset together with the core.
   * - ``tou_release.sv``: ``standby_chained`` never reset
     - It is used only while ``standby_valid`` is set, which the reset clears, and every fill of the standby loads it.
   * - ``tou_sram_256x32.sv``: the read port of the upper replay half selected in every cycle
     - A read does not change the array, and the replay store captures the read port only in the cycle after a read that it asked for, so the extra reads reach no output.
   * - ``tou_reset_sync.sv``: the scan-mode input of the register-port reset synchronizer stuck at 0
     - It acts only while ``scan_mode`` is 1. The interface holds ``scan_mode`` at 0 in functional mode, and the scan chains exist only after scan insertion, so no RTL run can show it.

Unit benches
------------

``make unit`` builds a bench for each of four modules and runs it once. A bench passes when it prints ``UNIT PASS`` and no ``ERROR`` line.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bench
     - Contents
   * - ``tou_voter_tb``
     - the voter with its register slices
   * - ``tou_regs_tb``
     - the register file
   * - ``tou_reg_port_tb``
     - the register port with ordinary traffic and both resets in mid-transfer, at a ``reg_clk`` slightly off 20 MHz so that its phase sweeps against ``clk``
   * - ``tou_reg_port_reset_tb``
     - the register port with delays on the two leaves of the core reset, its own and the register file's, which clears ``access_rdata`` and CONTROL as ``tou_regs`` does. Each trial writes CONTROL, reads ID or CONTROL and writes CONTROL again, with ``rst_n`` falling in 0.1 ns steps from 3 ns before to 1 ns after the ``reg_clk`` edge at which the read completes without a reset, for the register file's leaf 0.5 ns ahead of the port's, both together and the port's 0.5 ns ahead, and then in 2.5 ns steps over the whole read. The read must be acknowledged before the reset, or at the edges after the fall that the interface document allows with the value read before the reset and no further access, or after the core leaves reset with the reset value and exactly one access. The following CONTROL write must be performed exactly once after the reset, with no access after it. The sweep must reach both outcomes.

Running
-------

``make bench`` builds the bench into ``build/bench/`` and runs every test, printing each verdict, time and figure. ``make bench-one TEST=name`` runs one. A run passes when its last line is ``BENCH PASS``. Known misses are listed in ``signoff/pending``, one row each.

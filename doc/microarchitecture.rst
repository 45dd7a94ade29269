Gardon-TOU microarchitecture
============================

The transaction core sits between the two voters and the ``mem_`` port. It accepts one request a cycle from the voted AR and AW channels of both masters, gives each request a tracker entry, keeps its header in the replay store, issues it downstream, and returns read data through the reorder buffer in stream order. All of it runs on ``clk`` and is reset by the synchronized core reset.

.. list-table:: Units of the transaction core
   :header-rows: 1

   * - Module
     - Function
   * - ``tou_alloc``
     - protocol check, class, request arbitration, entry choice, second request stage (link, queue pushes, header write)
   * - ``tou_tracker``
     - per-entry state, stream table, overlap check of new reads
   * - ``tou_issue``
     - read and write issue queues, downstream arbitration, ``mem_`` AR and AW registers
   * - ``tou_wdata``
     - W FIFOs, burst descriptors, W steering in downstream AW order, ``mem_`` W registers
   * - ``tou_bresp``
     - downstream B to the stream head, B made by the block, upstream B registers
   * - ``tou_rob``
     - ``mem_`` R input register, beat encode, reorder-buffer macros, store initialisation
   * - ``tou_release``
     - release scheduler, release pipeline and upstream R registers
   * - ``tou_replay``
     - replay-store macros, header encode, reissue reads and log reads
   * - ``tou_scrub``
     - background scrub of both stores
   * - ``tou_free_list``
     - ring of free entries of one pool
   * - ``tou_queue``, ``tou_output_queue``
     - small FIFO, FIFO with an output register
   * - ``tou_pick_first``, ``tou_pick_staged``
     - first-one pick, and the same pick in two registered steps
   * - ``tou_decode``, ``tou_secded_encode``, ``tou_secded_decode``
     - 6-to-64 decoder, SEC-DED encoder and decoder

Request path
------------

Allocation chooses a request one cycle ahead, grants it, and completes it in a second stage. In the choice cycle each of the four requesters (control AR, control AW, DMA AR, DMA AW) is checked on the request at its register slice output, and a round-robin arbiter chooses one of them. The choice is registered as the grant, which is the voter's ready, so the granted request leaves the slice in the grant cycle. A requester granted in the current cycle is left out of the next choice, because its slice shows the old request until the grant has taken it. One channel is therefore granted at most every second cycle.

A requester can be chosen when store initialisation is done, an entry of the right pool is offered, and its queues have room. Entries and queue room are judged as they will be after the grant of the current cycle and the pushes of the second stage. Retires and queue pops of the current cycle are not counted, which can only delay a grant.

* Reads take the offered isochronous entry when they are isochronous and one is free, otherwise the offered general entry when one is free and it is their turn.
* Writes take the offered isochronous entry in the same way, otherwise the offered general entry when one is free, it is their turn, and writes hold fewer than ``TRACKER_DEPTH`` - 18 general entries. The count of general entries held by writes goes up at the grant and down at a write's retire.
* The turn at a general entry goes round-robin over the requesters that want one, by a pointer of its own that only general grants move. A requester wants one when it could be chosen but for a free general entry and cannot take an isochronous entry. It is found before the round-robin choice over all four requesters, which it only narrows.
* A read that passes the protocol check needs room in the read queue of its class, and such a write needs room in its master's write queue. Every write, rejected and fenced ones included, needs room in its master's descriptor queue. A fenced request needs room in the issue queues as well, although it is never pushed there, because the fence is applied only at the grant.

Requests held in the voter's AR and AW register slices carry a fence mark. It is set for entries held when the fence event comes and for entries accepted while the master is fenced, and it stays with the entry until the grant takes it. A request is fenced when its mark is set or its master is fenced in the grant cycle, so a request accepted before the lift is answered as fenced wherever it waits.

The free entries of each pool (0 to 15, and the rest) wait in a ring, which holds every entry of the pool after reset. The ring's head is offered, and taken in the grant cycle when the grant uses that pool. A retiring entry is returned at the tail, up to two a cycle (one read and one write). The number of free general entries is the ring's count, so no 64-way search lies on the allocation path.

In the grant cycle the tail of each requester's stream is looked up in the stream table by its ID, and the granted request's tail is registered with it. When the request in the second stage belongs to the same stream, it is taken as the tail instead, because the table does not show it yet.

The second stage holds the granted request in registers. In this cycle the tracker entry is written, the header is written into the replay store at the entry's row, the entry is linked behind the registered tail, a read is compared with the earlier reads of its stream, and the request is pushed into its issue queue and, for a write, into its master's descriptor queue. When the tail has retired since the lookup, or retires in this cycle, the new entry becomes head of its stream. A request with AxLEN above 15 or AxSIZE above 2 is logged here with its address and counted. A fence event in this cycle marks the new entry synthetic as well.

A request is synthetic when it fails the protocol check, when its master is fenced in the grant cycle, or when its register-slice entry carries the fence mark. It takes an entry and a place in its stream like any other, but is never queued for issue, and the block answers it itself.

Tracker
-------

Every entry holds the state below. The request fields are written only at allocation, behind one clock gate per entry.

.. list-table:: Tracker entry
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - valid, head
     - 2
     - entry in use, and entry at the head of its stream
   * - write, master, iso, id
     - 7
     - stream and class, written at allocation
   * - device, length
     - 9
     - AxCACHE[1] = 0, and AxLEN
   * - block, spans
     - 7
     - 64-byte block number of the first byte, and whether the burst reaches the next block
   * - successor, successor valid
     - 7
     - next entry of the stream
   * - queued, issued
     - 2
     - waiting in an issue queue, and request on ``mem_`` with its response outstanding
   * - synthetic, wdone
     - 2
     - answered by the block, and every W beat of the write taken from its master's FIFO
   * - received
     - 5
     - beats of the current attempt written into the reorder buffer
   * - sent, all sent
     - 9
     - beats launched into the release pipeline and not cancelled, and last beat launched
   * - reissues, reissue pending
     - 3
     - reissues started, and reissue requested
   * - resp
     - 2
     - first error code of the burst

The stream table holds, for each of the 64 streams {write, master, ID}, its tail entry, a busy bit and its head entry. It is written in one block, which handles the link of a new entry and the retire of up to one read and one write entry in the same cycle. Each retire carries its stream number, so the table is indexed without reading the retiring entry. A retiring entry hands the head to its successor. When the retiring entry is the tail and a new entry of the same stream is linked in that cycle, the new entry becomes head directly.

A read is ordered when it is a Device read or when an earlier read of its stream may overlap it. The second-stage request is compared with every valid read entry of the same stream. Each burst covers its first block and, when ``spans`` is set, the next one, so two bursts may overlap when one of three block numbers match. Only INCR bursts can span two blocks, because a burst carries at most 64 bytes and a WRAP or FIXED burst stays inside its own aligned region.

Issue
-----

Reads wait in two queues of two entries, one for each class, in allocation order. Each cycle the issue logic takes, in this order, an isochronous reissue, the isochronous queue head, a general reissue, and the general queue head. Each queue slot is marked at a fence event of its master, which is the only way a queued entry becomes synthetic, and a marked head is removed without being sent. An ordered head waits until its entry is the head of its stream, judged from a copy of the head bit kept in the slot one cycle old, and holds its queue while it waits. The AR carries the entry index as ID. The tracker records an issue one cycle after the choice.

The read queues are short, so an isochronous read can still be on its way from the voter while general reads wait at their queue. General reads and reissues are therefore held while an isochronous read that has an entry is in the second allocation stage or waits at the allocator, unless the isochronous queue head is itself held by the ordering rule. This keeps the class order independent of the queue depth, and cannot hold general reads for longer than the isochronous queue moves.

Writes wait in one queue of two entries per master, in that master's upstream order. When both heads can go, the master whose queue holds an isochronous write goes first, and otherwise the older head, by a 7-bit allocation sequence number. The AW carries {0, master, AWID} as ID.

The choice of the next AR and AW is made without the downstream ready, which only gates the load of the single ``mem_`` request register. A request is therefore committed only when it can be seen on ``mem_`` in the next cycle, and a later isochronous request still overtakes every request not yet on the port. The W registers of ``mem_`` are a two-entry queue with an output register, because the W order is fixed.

Write data
----------

Each master has a W FIFO behind its voter and a descriptor queue in upstream AW order. Every write accepted from the master pushes one descriptor, which holds its tracker entry and a drain bit set for a rejected write. The descriptor queues and the W order queue hold ``TRACKER_DEPTH`` bursts, so that every write in the tracker can wait for its W data. The W order queue holds {master, AWLEN} for every AW in downstream order, pushed in the cycle after the AW handshake. Its head master's beats are sent when that master's descriptor head is a forward descriptor, and ``wlast`` is placed by count on the beat that AWLEN gives. W therefore never reaches ``mem_`` before its AW. A drain descriptor pops W beats until the one with ``wlast`` and sends none of them.

A descriptor leaves its queue with the last W beat of its burst, whether that beat is forwarded, drained or dropped, and the pop sets the wdone bit of its entry. The tracker has one wdone port for each master, so both masters can finish a burst in the same cycle. The wdone bit is cleared at allocation and set only here.

A fence event does not empty the master's W FIFO or descriptor queue. Instead, a count per master is loaded with the number of descriptors queued at the event, goes up for each descriptor of a fenced write granted later, which carries a fenced flag from the allocator, and goes down as they leave. These fenced descriptors are at the front of the queue and are never forwarded. Each one drops AWLEN+1 beats of its burst, including beats taken before the fence, so the master's later beats stay with their own bursts when the fence is lifted. AWLEN is read from the tracker at the head entry and registered, so a fenced descriptor starts dropping one cycle after it reaches the head. A rejected write among them is still drained to ``wlast``. The fenced master's ``wready`` follows the room in its FIFO, as for any master.

Bursts of the fenced master still in the W order queue, or whose AW is in the ``mem_`` register, are completed by the block with data zero and ``wstrb`` 0. This goes on after the fence is lifted until the last of them has left the W order queue, and no new AW of the master is sent before. Its last beats may then still wait in the ``mem_`` W registers.

Write responses
---------------

A downstream B belongs to the head entry of its stream, because a stream's writes are issued and answered in order and entries answered by the block are never issued. Downstream B responses wait in a two-entry queue until the head of their stream is an issued write, and ``mem_bready`` falls while the queue is full. An empty queue slot loads the B channel in every cycle, so ``mem_bvalid`` only sets the slot's valid flag. The head entry's state is registered before the match is used. An entry that is fenced, or whose master has a fence event in the match cycle, is answered SLVERR when its wdone bit is set. Any other entry is answered with the downstream BRESP.

A fenced entry whose wdone bit is still clear cannot be answered at the match, because its master has not yet sent every W beat of the burst. Its downstream B is removed from the queue without an upstream response, and the entry's issued bit clears one cycle later. The entry is then answered like a synthetic write, and the queue is not held for the fenced master.

Synthetic writes at the head of their stream that are not issued are found by a two-step pick and answered SLVERR once their wdone bit is set. One response a cycle goes to the masters' B registers, each a two-entry queue with an output register, and a downstream B goes before a B made by the block. The entry retires in the tracker one cycle later, from a register. It still looks ready in the two cycles after its answer, so it is left out of both matches in them, and one stream receives at most one B every three cycles.

The downstream B queue is shared by both masters, so a fenced master must not leave a B in it. A synthetic write that is not on ``mem_``, because it was never sent or its B was taken early, stays head of its stream until its beats are drained. Any downstream B of the stream that arrives while such a head's wdone bit is clear belongs to an issued fenced write behind it, because the master's later writes send no W beat before the head's beats are drained. Such a B is removed from the queue without an upstream response and added to its stream's count, a six-bit count kept for each of the 32 write streams. A count goes only to an issued write, and otherwise stays for the next issued write of the stream. When a write retires while its stream's count is above zero, the new head is looked up in the stream table in the next cycle. An issued head takes one count and is treated as a fenced write whose B was taken early, so its issued bit clears one cycle later and it is answered SLVERR once its wdone bit is set. No downstream B or B made by the block is taken in that cycle. The other master's B responses therefore never wait for a fenced master's beats. With the DMA master fenced and holding its W beats for 1,000 cycles behind two issued writes with the same ID, no control B waits more than 24 cycles after its last W beat in simulation.

Reorder buffer
--------------

The reorder buffer is five ``tou_sram_1024x8`` lanes. Row {entry, beat} holds one beat as a 40-bit word: data in bits 31 to 0 (lanes 0 to 3), the check bits in bits 38 to 32 and the poison bit in bit 39 (lane 4). The poison bit is set when the downstream beat had an error response.

The ``mem_`` R port register samples the port's valid, ready, ID, data, response and last in every cycle, with no logic ahead of it. A beat counts as accepted in the next cycle, when the registered valid and ready are both high, and the input register takes it. In the cycle after that the beat is encoded and written on port 0 at its entry's received count, and the count is advanced. Port 0 also carries the scrub write-back when no beat is written. Port 1 is read by the release pipeline, and by the scrubber in cycles without a release read.

The control and address pins of both ports are driven straight from registers, which are loaded one cycle ahead of the macro access; only the scan-mode gate of the chip selects lies between them and the macros. The port-0 row of a beat is formed at acceptance from the registered ID and the entry's received count, plus one when the beat written in that cycle belongs to the same entry. A response is accepted at the earliest three cycles after its issue (the port register adds one), so the count is never cleared in the cycle of an acceptance. The port-1 enable already includes the drop of a scrub read, which is decided from the accepted ID. Lane 0 in the west and lanes 1 to 4 in the east each have their own copy of the port registers, and the halves of the replay store likewise, so no register drives macros on both sides of the block. The input register keeps separate copies of the beat's entry for the tracker, the release unit and the reorder buffer, the first two as a one-hot decode of the ID made at acceptance, so that the per-entry updates and the bypass selects need no decoder on the beat's path. The copies are kept apart in synthesis.

SEC-DED code
------------

Both stores use the same Hsiao code with seven check bits. Data bit *i* is covered by the *i*-th column of odd weight, taking the weight-3 columns first in ascending order and then the weight-5 columns, and check bit *c* is the parity of the data bits whose column has bit *c* set. A syndrome equal to a column corrects that data bit, a syndrome of weight one is a check-bit error, and any other nonzero syndrome is uncorrectable. The all-zero word is a codeword. The beat code covers 33 bits (data and poison) and the header code 56 bits.

Release
-------

Only the head entry of a stream may return data, so the release scheduler keeps a small set of entries whose beats are next in order, and one beat a cycle enters the release pipeline from one of them.

* The candidate is the entry whose beats are being launched. It holds its own copies of the sent and received counts and launches its next beat whenever that beat has been written, or is written in the current cycle.
* The standby is the next entry. It is loaded from the pick or, while the pick is empty, from the candidate's successor, which is looked up one cycle ahead. A successor loaded this way may launch only after the candidate has launched its last beat, which keeps the stream's beats in order before the candidate retires.
* The pick is a round-robin choice among head read entries with a beat to launch and room at their master. It is made in two registered steps, first within groups of eight entries and then among the groups, so it is two cycles old when used and never sits between the tracker and the read address. A pick that meanwhile became the candidate or the standby is dropped, and a standby loaded from a pick whose beat is not there is replaced by the next pick.
* The bypass launches a beat arriving at a head entry whose earlier beats have all been launched. Only that entry's state is looked up.

When the candidate cannot launch, the standby launches and becomes the candidate, or else the bypass. A launched beat carries its entry, beat, stream and last flag down the pipeline.

.. list-table:: Release pipeline
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - ``mem_`` R signals sampled into the port register
   * - 1
     - beat accepted from the port register's valid and ready into the input register
   * - 2
     - encode and reorder-buffer write, and the candidate launch or bypass loads the read address register
   * - 3
     - read address at port 1, sampled at the end of the cycle, and the launched beat counted in the tracker
   * - 4
     - array read after the falling edge, captured beside the macros at the end of the cycle
   * - 5
     - decode and correct, result registered
   * - 6
     - release decision, commit into the master's R queue, which loads its R register, and the entry retired after its last beat
   * - 7
     - ``rvalid`` at the master's ports

A beat is read at the earliest one cycle after it is written, because the read address register is loaded in the cycle of the write. The decode result is registered before the release decision, so that the syndrome never reaches the rewind and the tracker in the cycle in which it is formed. Each master has an R queue of seven beats, the first of which is the R register. A beat is launched only when, one cycle earlier, the master's free queue slots were at least its beats in the pipeline plus two, so ``rready`` only moves the R queue. The check looks one launch ahead from registered state, which costs the queue one slot.

Beats of a synthetic entry are launched without a reorder-buffer read and leave decode as SLVERR with data zero. The last one waits until the entry has no downstream burst outstanding.

Uncorrectable beats and reissue
-------------------------------

A beat that decodes uncorrectable in a Device read, in an entry that has used two reissues, or in an entry that has become synthetic is committed as SLVERR with data zero and logged with cause 2. A fence event of the master while the beat is in the read or decode stage counts as synthetic and requests no reissue, because the entry's synthetic bit is sampled in the read stage and a reissue requested after the fence would never start. Any other uncorrectable beat cancels itself and every younger beat of its stream in the address, read and decode stages, suppresses the launch of that cycle, and drops the candidate, standby and pick of the stream. The failing entry's sent count is set back to the failed beat, the sent counts of the other cancelled entries to zero, and a reissue is requested. The event is logged with cause 1.

The entry waits until the last beat of the previous attempt has been written into the reorder buffer, which clears its issued bit. Only then can the replay unit pick it, by a two-step pick, read its header on port 1 of the replay store, and clear its received count in the same cycle as the header read starts. The count is therefore cleared at the earliest three cycles after the last old beat is written, and no beat of the old attempt can be counted against the new one. The pick is registered both as an entry number, which addresses the header read, and in decoded form, which starts the reissue in the tracker entry without a decoder on that path. A header that decodes uncorrectable makes the entry synthetic, so its remaining beats are released SLVERR, and is logged with cause 3. A good header goes to the issue unit with the entry's class and is sent with the same ID. REISSUES counts it in the cycle after it is loaded into the ``mem_`` AR register. The new attempt rewrites every beat, and release resumes at the failed beat when it arrives.

Replay store
------------

The replay store is two ``tou_sram_256x32`` halves. Row *e* holds the 64-bit word of entry *e*, bits 31 to 0 in half 0.

.. list-table:: Replay word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - AxADDR
   * - 39:32
     - AxLEN
   * - 42:40
     - AxSIZE
   * - 44:43
     - AxBURST
   * - 48:45
     - AxCACHE
   * - 51:49
     - AxPROT
   * - 55:52
     - AxQOS
   * - 62:56
     - check bits
   * - 63
     - zero

Port 0 writes the header in the cycle after the second allocation stage, and the scrub write-back. Port 1 serves, in this order of priority, the log reads, the reissue reads and the scrub reads. A log read fetches the request address of a release error (causes 1 and 2), and the event is logged two cycles after the read. The address is zero when the header itself is uncorrectable.

Scrubber
--------

The scrubber walks reorder-buffer rows 0 to 1,023, and each reorder-buffer row below ``TRACKER_DEPTH`` is followed by the replay row of the same number. Every row is followed by a wait of the number of cycles in CONTROL bits [23:16]. A pass ends after reorder-buffer row 1,023.

A scrub read waits for a free port-1 cycle. It is dropped and repeated when port 0 writes the same replay row, or any reorder-buffer row of the same entry, in the read cycle. A row with a single-bit error is written back on port 0 in the cycle after the write-back is granted. The grant waits while a beat or header is written in that cycle or the next, and while port 1 is about to read that row in the next cycle. A port-0 write to the row after the read cycle cancels the write-back. Uncorrectable rows are counted and logged with cause 7, the entry and beat fields giving the row, and are not written.

Initialisation, injection and events
------------------------------------

After the core reset a counter writes the all-zero codeword into reorder-buffer rows 0 to 1,023 and replay rows 0 to 255 on port 0 (1,024 cycles). ``mem_rready`` is registered from the counter's done flag, and in the first cycle of that flag the allocator gives the empty register slices a ready pulse, so ``mem_rready`` and the upstream readies rise together one cycle after the flag is set.

An armed injection is applied to the next beat write (store 0) or header write (store 1) of the normal path, and ``inject_done`` is raised in that cycle.

.. list-table:: Log sources
   :header-rows: 1

   * - Source
     - Unit
     - Cause
   * - 0
     - release, after the log read of the header
     - 1 or 2
   * - 1
     - reissue header read
     - 3
   * - 2, 3
     - control and DMA voter flag
     - 4
   * - 4, 5
     - control and DMA fence
     - 5
   * - 6
     - second allocation stage
     - 6
   * - 7
     - scrubber
     - 7

Fence
-----

A fence event marks every entry of the master synthetic and clears its pending reissue. Its queued reads and writes are removed from the issue queues without being sent. The queue slots are marked at the end of the event cycle, so a request chosen in that cycle is still presented on ``mem_`` in the next one, the third cycle after the disagreement, and sent. Reads on ``mem_`` release their remaining beats as SLVERR and retire when their downstream burst completes, and writes on ``mem_`` not yet answered are answered SLVERR once their B has arrived and their W beats have been drained. A reissue whose header read has already started is still sent, and its entry retires only after that burst has completed. Requests waiting in the register slices are made synthetic at the grant by their fence mark.

A beat launched into the release pipeline no later than the event cycle is delivered as read. A candidate or standby loaded in the event cycle of its master is dropped, because its copy of the synthetic bit is taken before the tracker sets it, and the pick finds the entry again. From the first beat not launched by the event cycle, the burst is therefore released SLVERR with data zero up to ``rlast``, and no data beat follows a SLVERR beat.

Test
----

The clock gates of the tracker entries are opened by ``scan_en``, so they follow their enables during capture. ``scan_mode`` holds the SRAM chip selects inactive and bypasses the reset synchronizer. ``scan_out`` is tied to zero in the RTL and the chains are stitched by the flow.

Sizes
-----

.. list-table:: Queues
   :header-rows: 1

   * - Queue
     - Depth
   * - read issue queue, each class
     - 2
   * - write issue queue, each master
     - 2
   * - ``mem_`` AR and AW registers
     - 1
   * - W FIFO, each master
     - 4
   * - descriptor queue, each master
     - ``TRACKER_DEPTH``
   * - W order queue
     - ``TRACKER_DEPTH``
   * - ``mem_`` W registers
     - 2
   * - downstream B queue
     - 2
   * - B queue, each master
     - 2
   * - R queue, each master
     - 7
   * - release log reads
     - 2

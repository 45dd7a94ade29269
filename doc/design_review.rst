Design review
=============

The plan was reviewed before design work by working concrete cases through
it: area and pins against the floorplan, timing budgets, and the block's own
ordering and error hazards. Each finding below is a fault shown by a failing
case, and the plan was changed as stated. Rows R1 to R11 come from the review
of the plan. Rows S1 to S4 come from the review of the ordering rules that
followed, and each was reproduced by the protocol models. Rows S5 and S6 come
from directed bench cases, and S6 was then reproduced by the message model.

Bench runs are named by their ``test`` argument. Model runs are those of
``make model`` described in the Ordering protocol chapter.

.. list-table::
   :header-rows: 1
   :widths: 5 7 34 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Control presents a general 16-beat AW and then an isochronous AW while
       ``mem_awready`` is low. Issuing the isochronous AW first makes the
       interconnect wait for its W data, while AXI4 makes the master send the
       general burst's data first, and with two beats of W storage both sides
       stop. A rejected AW (AxLEN 31) would likewise have its W beats sent as
       the next burst's data.
     - Each master's AWs leave in its acceptance order, and class priority
       only chooses between the two masters' oldest AWs. W beats are steered
       by a queue of AWs in downstream order, and beats of rejected or fenced
       bursts are drained.
     - ``test=iso`` (isochronous write behind a general write of the same
       master, ``mem_awready`` stalled), ``test=protocol`` (rejected write
       followed by a valid one), model case ``case-r1``
   * - R2
     - high
     - Control reads a peripheral FIFO twice on ARID 4, general and then
       isochronous. The isochronous read is issued first and the two words
       arrive swapped. Two same-ID writes to one address with different
       downstream IDs can be reordered by the interconnect.
     - Writes use the stream number {0, master, AWID} as downstream ID. A
       Device read waits until no earlier read of its stream is outstanding
       downstream, and is never reissued. S1 made the wait stricter.
     - ``test=order`` (same-ID Device reads of mixed class with a reordering
       downstream model, same-ID writes to one address), model run
       ``messages-reads``
   * - R3
     - high
     - A stream holds only entry E. E releases its last beat and retires in
       the cycle in which allocation links entry N behind it. N never becomes
       head, and the stream hangs.
     - One stream table holds head and tail and is written in one place. A
       link behind a tail that retires in the same cycle makes the new entry
       head.
     - ``test=tail`` (same-ID requests timed to meet the tail's retire),
       model runs ``release-short`` and ``release-long``, case ``case-r3``
   * - R4
     - high
     - Beat 5 of an entry decodes uncorrectable after beats 6 and 7 have been
       launched. Either 6 and 7 reach the master before the reissued 5, or
       they are dropped and lost when release resumes at 8. If beat 15 fails,
       the entry may already have retired and its replay row been reused.
     - An uncorrectable beat cancels the younger beats of its stream in the
       pipe and rewinds every entry with a cancelled beat. An entry retires
       only after its last beat leaves decode correctable.
     - ``test=ecc`` (double-bit error injected on a middle and on the last
       beat of a burst), model runs ``release-short`` and ``release-long``,
       cases ``case-r4-cancel``, ``case-r4-retire``, ``case-rewind`` and
       ``case-candidate``
   * - R5
     - high
     - Control port 2 is masked, and ports 0 and 1 disagree at beat 4 of an
       issued 16-beat write. If W stops, the downstream burst never ends and
       DMA's writes hang behind it. If W goes on, data nobody agreed on is
       written and answered OKAY.
     - The master is fenced. The block completes its issued bursts with
       ``wstrb`` 0, drains its W beats and answers its transactions SLVERR
       until software clears the fence. S3 completed the rule.
     - ``test=voter`` (second disagreement mid-burst with one port masked
       while DMA keeps writing), model run ``messages-writes``
   * - R6
     - medium
     - The core's acknowledge of a register read is in the ``reg_clk``
       synchronizer when ``rst_n`` falls. ``reg_ack`` rises a cycle later
       while the core is in reset, with half-cleared read data.
     - The core reset reaches the ``reg_clk`` domain only through a
       core-live level, cleared by the core reset and set again once the port
       has seen it low, synchronized by two flops that only the port reset
       clears. The port withdraws its request while the core is not live, the
       core copies the read data into a register without reset one cycle
       ahead of its acknowledge, and a transfer not yet performed completes
       once after the reset.
     - ``test=resets`` (core reset in mid-handshake, access in the first
       cycle after reset), ``test=regs``, unit bench
       ``tou_reg_port_reset_tb`` (delays on the reset's leaves, ``rst_n``
       swept against ``reg_clk``)
   * - R7
     - medium
     - The scrubber reads replay row 9 on port 1 in the cycle in which
       allocation writes row 9 on port 0. The read data is undefined, and a
       write-back can overwrite the new header. At full rate this happens
       about once every 512 cycles, and the reorder buffer is exposed alike.
     - The scrubber never reads the row that port 0 writes in that cycle,
       and a write to the row between the read and the write-back cancels
       the write-back.
     - ``test=scrub`` (scrubber at its highest rate under full traffic, with
       its counters checked)
   * - R8
     - medium
     - Back-to-back 16-beat writes present AW and the first W beat together.
       With two beats of W storage the beats wait for the AW issue, and 16
       beats take 17 or 18 cycles (0.94 or 0.89 beats per cycle), below the
       0.99 goal.
     - A W FIFO of at least four beats per master lies between the voter
       slice and the W steering.
     - ``test=workload`` (``write_beats_per_cycle``)
   * - R9
     - medium
     - After power-up no row has been written, but the scrubber walks every
       row. About 68% of random 40-bit words decode uncorrectable, so a clean
       system logs hundreds of false errors per pass, and gate simulation
       starts from random memories.
     - After a core reset both stores are written with the all-zero codeword
       (1,024 cycles), and no upstream port is ready until that ends.
     - ``test=scrub`` (scrub counters zero after a clean run, on RTL and on
       the netlist from random memory contents), ``test=resets``
   * - R10
     - medium
     - The 300 um stream channel gives 441 met3 tracks, about 331 of them
       usable past the power grid's via stacks, while the stream bus (264)
       and the voted requests running along the channel (about 120) need
       385.
     - Voted requests run east and west in the upstream band and turn south
       through the gaps between reorder buffer lanes. The outer bands shrink
       to about 130 um, the channel grows to about 380 um, and the via stacks
       are counted in its track budget.
     - Global-route congestion map of the first placement, with the
       channel's overflow and track use recorded
   * - R11
     - medium
     - The release read address came from a 64-way pick in cycle 2. Flop,
       compare, prefix pick, beat-index select and 1.5 mm of wire to five
       lanes estimate 12.2 ns (12.8 ns with OCV) against 12.5 ns, which uses
       up the spare latency cycle.
     - The pick works one cycle ahead on registered state. A candidate entry
       streams from its own counter, its successor is the next candidate,
       and an idle-pipe bypass checks only the arriving beat's entry.
     - Placed timing of the release path at ss_100C_1v60, ``test=latency``
       (``release_latency_cycles``), ``test=workload`` (one beat per cycle
       on back-to-back bursts of one stream)
   * - S1
     - high
     - Two same-ID Device reads are accepted, and the second one is issued
       before the first because the first is not yet outstanding downstream
       (for example an isochronous read behind a general one). The peripheral serves them in the
       wrong order.
     - Ordered reads, which include every Device read, are issued only as the
       head entry of their stream, after every earlier read of the stream has
       retired. This stands above class priority.
     - ``test=order`` (same-ID Device reads of mixed class), model run
       ``messages-reads``, case ``case-s1``
   * - S2
     - high
     - Two same-ID reads of one address are both issued. The interconnect
       serves the second before a write to the address and the first after
       it, or the first is reissued after the write. The master sees the new
       value and then the old one.
     - A read that may overlap an earlier read of its stream still in the
       tracker (64-byte block numbers of the first and last bytes) is an
       ordered read.
     - ``test=order`` (same-ID overlapping reads with a write of the other
       master between them), model run ``messages-reads``, case ``case-s2``
   * - S3
     - high
     - A fenced master's issued AWs are left without W data, so the
       interconnect waits for them, and the other master's next W beats are
       taken as the fenced master's burst data.
     - For every issued AW of the fenced master, the block sends the
       remaining W beats in downstream AW order with ``wstrb`` 0 and
       ``wlast`` on the beat given by AWLEN. Bursts not yet issued are never
       sent.
     - ``test=voter`` (fence in the middle of an issued burst while the
       other master writes), model run ``messages-writes``, cases
       ``case-s3``, ``case-fenced-read`` and ``case-fenced-write``
   * - S4
     - high
     - A DMA master presents a read and then writes whose W data come from
       that read. The writes take every general entry, the read gets none,
       and the block stops.
     - Writes hold at most ``TRACKER_DEPTH`` - 18 general entries, so two are
       always free or held by reads, which need no write to complete. An
       isochronous write may also take a free isochronous entry. S6 changed
       the rule from three free general entries to this limit.
     - ``test=iso`` (writes held without their W data fill the general
       entries, and reads of both masters still complete), model runs
       ``messages-reserve`` and ``messages-turn``, cases ``case-s4`` and
       ``case-turn-limit``
   * - S5
     - high
     - The DMA master is fenced with two issued writes on one AWID and holds
       back the W beats of the first for 1,000 cycles. The first write's B
       is taken early, but the write stays head of its stream, so the second
       write's B cannot match and waits in the downstream B queue. Control B
       responses wait behind it until the DMA beats are drained, up to 1,018
       cycles after their last W beat (``test=voter,fence_b``).
     - A downstream B that arrives while its stream's head is a fenced write
       with its B taken early and its beats not yet drained is removed from
       the queue and counted against its stream. When the head retires, one
       counted B is given to the next head, which is answered SLVERR once
       its beats are drained.
     - ``test=voter,fence_b`` (fenced writes on two AWIDs and on one AWID,
       with none and with three of eight W beats sent): fenced writes are
       answered SLVERR after their beats, and the worst control B wait is 32
       cycles (``fence_control_b_wait_cycles``)
   * - S6
     - high
     - The DMA master streams 16-beat reads with four always waiting at its AR
       port, at a downstream latency of 20 cycles, and the control master sends
       one single-beat write at a time. Reads take every general entry as it
       frees, the count of free entries never reaches the three a write needed,
       and no write is answered in 40,000 cycles. The same happens with the
       DMA master fenced, its reads answered SLVERR by the block.
     - Free general entries go round-robin over the requesters that want one,
       so a request is passed at most once by each other requester. A write
       wants one only below the write limit of S4, so while it waits at least
       three general entries are held by reads and the turn never stalls the
       reads it may depend on. A write waits for at most four general entry
       releases.
     - ``test=starve`` (control writes beside streaming DMA reads, with the
       DMA master unfenced and fenced), model runs ``messages-reserve`` and
       ``messages-turn``, cases ``case-write-wait`` and ``case-turn-limit``

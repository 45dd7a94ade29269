Ordering protocol
=================

The block keeps one ordering protocol between the two voted masters and the
downstream port. Every request is held in a tracker entry from acceptance
until its response has been returned upstream. A stream is one master,
direction and upstream ID (64 streams). Reads of a stream return data in AR
acceptance order and writes of a stream return B in AW acceptance order.
Nothing is ordered between streams, or between the reads and writes of one
master. Two Murphi models check the rules below.

Streams and entries
-------------------

Each entry belongs to one stream while it is valid. The stream table holds
the head and tail entry of every stream, and each entry holds its successor.
Allocation links a new entry behind the stream's tail. Only the head entry of
a stream returns data or a response upstream, and it retires when its last
beat or its B has been returned.

The stream table is written in one place. When the tail entry retires in the
cycle in which a new entry is linked behind it, the new entry becomes head and
tail of the stream.

Allocation
----------

A request is isochronous when AxQOS is at or above the threshold in CONTROL
(reset value 12). Entries 0 to 15 are kept for isochronous requests.

.. list-table:: Entry choice
   :header-rows: 1

   * - Request
     - Entries it may take
   * - isochronous read
     - a free isochronous entry, else a free general entry
   * - general read
     - a free general entry
   * - isochronous write
     - a free isochronous entry, else a free general entry while writes hold
       fewer than ``TRACKER_DEPTH`` - 18 general entries
   * - general write
     - a free general entry while writes hold fewer than ``TRACKER_DEPTH`` - 18
       general entries

Writes therefore never hold more than ``TRACKER_DEPTH`` - 18 general entries
(14 at depth 32, 46 at depth 64), and two general entries are always free or
held by reads. This read-only reserve exists because a master may hold back
the W data of an accepted write until one of its own reads returns. A read
needs no write to complete, so a read that waits for a general entry is served
as the reads in the reserve retire, whatever the writes wait for.

Free general entries go round-robin over the four requesters (control AR,
control AW, DMA AR, DMA AW) that want one. A requester wants a general entry
when its request is at the allocator, its issue and descriptor queues have
room, it cannot take an isochronous entry, and, for a write, writes hold fewer
than ``TRACKER_DEPTH`` - 18 general entries. The turn passes to the requester
after the one served, and only a general grant moves it. A request that wants a
general entry is therefore passed at most once by each of the three other
requesters, and is allocated with the fourth general entry granted after it
starts to want one at the latest. While it waits and no general entry is free,
the write limit leaves at least three general entries to reads, which retire
without waiting for W data, so the turn never holds a read back for a write
that cannot be served.

A write that wants an entry thus waits for at most four general entry
releases. When the release port streams 16-beat general reads at one beat a
cycle, a general entry is released at least every 16 cycles, so such a write is
granted within 4 × 16 + 2 = 66 cycles of reaching the allocator, the two cycles
being the registered free count and the grant register. A write held at the
write limit waits instead for one of the writes to retire, which depends on
those writes' W data and B responses, not on reads.

AR and AW wait on their own channels. A read is held back by a write only for
the write's turn at a free general entry, never by a write held at the write
limit or for queue room.

A read is ordered when it is a Device read (AxCACHE[1] = 0) or when it may
overlap an earlier read of its stream that is still in the tracker. The
overlap compare takes the 64-byte block numbers (address bits [11:6]) of the
first and last byte of both bursts. It is made at allocation against the
entries of the stream that were valid before the new entry, so an entry is
never compared with itself.

Read issue
----------

A read leaves on ``mem_`` with the entry index as its ID. Eligible reads are
issued in this order of groups: isochronous reissues, new isochronous reads,
general reissues, new general reads. The order within a group is free, and
the models check every choice.

An ordered read is eligible only as the head entry of its stream, which means
every earlier read of the stream has retired. This rule stands above class
priority. A Device read is never reissued.

A read is reissued only once the last beat of the previous attempt has been
written into the reorder buffer, not merely accepted at ``mem_``. The reissue
clears the entry's beats-received count, rewrites the whole burst, and release
resumes at the first beat not yet released.

Write issue and write data
--------------------------

A write leaves with the stream number {0, master, AWID} as its ID, so the
interconnect keeps the writes of a stream and their B responses in order.
Each master's AWs leave in that master's acceptance order. Class priority
only chooses between the two masters' oldest waiting AWs, and a master whose
queue holds an isochronous AW wins.

W beats leave in downstream AW order. A queue of issued AWs takes each burst's
beats from its own master's W FIFO.

A downstream B belongs to the head write entry of its stream. A B that
arrives while that entry still holds an earlier B not yet returned upstream
waits in the block, and ``mem_bready`` falls when no place is left. The
message model gives the block no place, so such a B waits on ``mem_`` and
holds back every B behind it.

Release and errors
------------------

Every read beat is checked by SEC-DED as it leaves the reorder buffer.

.. list-table:: Response to a read beat
   :header-rows: 1

   * - Beat
     - Response
   * - correctable, downstream OKAY
     - OKAY with the corrected data
   * - correctable, downstream error
     - the first error code of the burst, for every poisoned beat
   * - uncorrectable, Normal read, fewer than two reissues used
     - not returned, the younger beats of the stream are cancelled and the
       read is reissued
   * - uncorrectable, Normal read, two reissues used
     - SLVERR with data zero and logged, and later beats continue normally
   * - uncorrectable, Device read
     - SLVERR with data zero at once, logged
   * - AxLEN above 15 or AxSIZE above 2
     - AxLEN+1 beats of SLVERR with data zero, in stream order, never
       forwarded

B carries the downstream BRESP. A write with AxLEN above 15 or AxSIZE above 2
is answered with one B SLVERR after its W beats have been drained, in stream
order, and is never forwarded.

EXOKAY is never returned. AxLOCK is forwarded as 0, so an exclusive access is
answered OKAY, which tells the master that it failed.

Fence
-----

With one port of a triplet masked, a disagreement between the other two
fences the master until software clears the fence in VOTER.

.. list-table:: Transactions of a fenced master
   :header-rows: 1

   * - Transaction
     - Handling
   * - read already issued
     - SLVERR beats with data zero. The entry retires only when the read's
       downstream burst has completed, so the entry and its downstream ID
       stay owned until the data is in. A pending reissue is dropped.
   * - read not issued, or accepted after the fence
     - never issued, AxLEN+1 SLVERR beats when it is head of its stream
   * - write already issued
     - remaining W beats sent by the block in downstream AW order with
       ``wstrb`` 0 and ``wlast`` on the beat given by AWLEN, then B SLVERR
   * - write not issued, or accepted after the fence
     - never issued, B SLVERR when head of its stream
   * - W beats from the master
     - drained, counted against the master's bursts in acceptance order

Later requests of a fenced master are allocated as usual, which keeps their
responses in stream order. Every B of a fenced master waits until the
master's W beats for that burst have been drained, so that B never precedes
the burst's last W beat.

Read release pipeline
---------------------

The release pipeline launches one beat per cycle over both masters, reads it
from the reorder buffer, decodes it and loads it into the master's R
register. Its registers and timing are given in Gardon-TOU
microarchitecture, section Release. The rules below are the ones it must keep
for ordering, and each one is checked by the release pipeline model.

* A beat is launched only for the head entry of its stream, or for the
  successor of the entry that is launching, once that entry has launched its
  last beat. A successor's beats may therefore follow its predecessor before
  the predecessor retires, which keeps one beat per cycle across back-to-back
  bursts of one stream.
* A beat is launched only after it has been written into the reorder buffer,
  and is never read in the cycle in which it is written.
* The idle bypass takes an arriving beat only for a head entry whose earlier
  beats have all been launched and which is not waiting for a reissue.

When a beat decodes uncorrectable and is to be reissued, in the same cycle:

* every younger beat of its stream in the pipe is cancelled, and a beat of
  the stream is not launched,
* the failing entry's beats-released count is set back to the failed beat,
  and every other entry with a cancelled beat back to its oldest cancelled
  beat (zero, since such an entry is a successor that has not yet had a beat
  decoded),
* every register that would launch an entry of the stream in a later cycle
  (candidate, standby or pick) is cleared,
* the entry is marked as waiting for its reissue, which blocks its release.

The reissue clears the entry's beats-received count only after the last beat
of the previous attempt has been written into the reorder buffer. A beat of
the old attempt still in the input register would otherwise be counted
against the new attempt.

An entry retires when its last beat leaves decode correctable or is released
SLVERR, not when the beat is launched, so the entry and its replay row stay
owned while the beat can still fail.

Models
------

Two Murphi models check the protocol with Rumur. ``make model`` generates the
verifier of each run, compiles it with ``-O2 -mcx16``, runs it on four
threads and prints the states and time of each run. It fails when rumur is
missing, when a run finds an error or leaves a cover unreached, or when a case
run no longer fails as its case describes. The verifiers, their logs and the
traces are kept in ``build/proto``.

Both models use rumur's check for states without an enabled rule. Every
property below is checked in every state or at the step named.

.. list-table:: Properties
   :header-rows: 1

   * - Class
     - Message model
     - Release pipeline model
   * - ownership
     - an entry and its request point at each other, a downstream read ID in
       use belongs to a valid entry of that request, a read ID is never issued
       twice, general requests never hold an isochronous entry, writes never
       hold more general entries than the reserve allows
     - the candidate never names a free entry, a decoded beat belongs to a
       valid entry, every valid entry is listed once in its stream
   * - data
     - each OKAY beat comes from its own request's latest attempt, a master
       never sees location X go backwards on one ID, Device reads of one ID
       are served in release order and a Device read is served once, every W
       beat downstream belongs to the burst at the head of the AW order
     - each OKAY beat carries the tag written by its request's latest attempt,
       a beat is written only for the entry's current attempt and in order
   * - order
     - R beats and B responses reach the master in stream order and beat
       order, a fenced master sees only SLVERR, B never precedes the burst's
       last W beat, a request that wants a general entry is passed by each
       other requester at most once
     - beats reach the master in stream order, none twice and none lost
   * - deadlock
     - a state with an open request and no enabled rule is an error
     - while the oldest open burst of a stream has a received beat to launch,
       no two cycles in a row pass without a launch

Every rule of the message model moves a request forward or uses up a budget
(a fence, an uncorrectable beat, an outside write), except one idle rule that
is enabled only when no request is open. Its state graph therefore has no
cycles outside that rule. A state without an enabled rule is then the only way a run can
stop short, and the absence of such states means every request completes from
every reachable state. The release pipeline model runs a clock and always has
an enabled step. Its deadlock check is the bound on launch, together with the
reissue, which starts as soon as the previous attempt is written, and the
fixed depth of the pipe.

Covers name situations that a run must reach, such as a write held back by
the reserve, a fence in the middle of an issued burst, a link behind a tail
that retires in the same cycle, and a beat of a successor cancelled. A cover
that a run does not reach fails the run. In a run without the feature a cover
holds trivially.

Message model
~~~~~~~~~~~~~

The message model holds two masters with one AXI ID each, four entries of
which entry 0 is isochronous, the write limit that keeps two general entries
from writes, the turn at a general entry and at most two reissues. Its masters present requests freely within a
budget. The interconnect serves a read when it returns it, in any order
across IDs, and keeps B in order per ID. Memory has a normal location X whose
value counts the writes to it, a normal location Y in another 64-byte block,
and two Device blocks A and B of one peripheral that serves reads in
sequence. A write may hold back its W data until the master's latest open
read has returned.

The model runs in four sizes, each of which finishes on its own.

.. list-table:: Message model runs
   :header-rows: 1

   * - Run
     - Traffic
     - States
     - Time (s)
   * - ``messages-reads``
     - control 2 reads, DMA 1 read, up to 2 beats, any class and location,
       3 uncorrectable beats, 1 write to X by another master
     - 7,523,468
     - 102
   * - ``messages-writes``
     - control 2 requests, DMA 1, single-beat Normal reads, writes up to
       2 beats, W data that waits for a read, 1 fence
     - 1,791,047
     - 24
   * - ``messages-reserve``
     - DMA alone, 4 single-beat Normal requests, W data that waits for a read
     - 992,534
     - 14
   * - ``messages-turn``
     - control 3 requests, DMA 1, single-beat Normal requests, W data that
       waits for a read
     - 3,088,277
     - 43

A state is 658 bits. Times are wall clock on four threads of the build
machine (15 cores, 2.6 GHz). The runs together take about 180 s.

The message model leaves out protocol errors (AxLEN above 15), downstream
error responses, the scrubber, the register port and the clearing of a fence.
A fence is an event of the model, not the result of a vote. Each location
stands for one 64-byte block, so the overlap compare becomes equality of
locations. A read's beats return together, which the release pipeline model
covers beat by beat. The W FIFO holds two beats instead of four. A larger
mix of traffic (two requests of each master with writes, or three of one
master) reached 35 million states or more and ran past five minutes, so it
was cut down to the runs above.

Release pipeline model
~~~~~~~~~~~~~~~~~~~~~~

The release pipeline model steps one clock cycle per rule and follows the
cycle table of the plan.

.. list-table:: Modelled pipeline
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - downstream R beat in the input register
   * - 1
     - reorder buffer write, beats received updated
   * - 2
     - read address registered from the candidate entry's beats-released count
   * - 3
     - reorder buffer read and capture
   * - 4
     - decode and correct, cancel and rewind, retire after the last beat
   * - 5
     - R output register loaded
   * - 6
     - beat at the master, checked

The port register ahead of the input register is not modelled: it delays every downstream beat by one cycle, which the environment's free choice of the cycle in which it accepts a beat covers.

It holds the stream table, each entry's successor, beats arrived, beats
received, beats released, reissues used and the reissue wait, the candidate
register, the input register, the address, capture, decode and output stages
with their cancel bits, and the reorder buffer tags. The candidate for the
next cycle is, in this order, the current candidate while it has a received
beat left (counting its beat in the input register), its successor when it
has launched its last beat and the successor has a received beat, the pick
among head entries with a received beat in the registered state, or the idle
bypass. The pick chooses among all eligible entries, so every pick policy is
covered.

In each cycle the environment may accept one downstream beat of any entry
with beats outstanding, allocate one entry to either of two streams, and make
the beat in decode uncorrectable. A new entry counts as issued at once, and
its beats may arrive any number of cycles later.

The RTL refines this pipeline. It launches in cycle 1, holds a standby entry
beside the candidate, makes a two-step round-robin pick that is two cycles
old when used, launches only while the master's R queue has room, and
suppresses the launch of the failing cycle instead of marking it cancelled.
It also registers the decode result and makes the release decision, with its
cancel, rewind and retire, one cycle later, together with the load of the R
register, so that the cancel covers the address, read and decode stages.
These refinements are not in the model.

.. list-table:: Release pipeline model runs
   :header-rows: 1

   * - Run
     - Size
     - States
     - Time (s)
   * - ``release-short``
     - 3 entries, 3 bursts of 1 or 2 beats, 3 uncorrectable beats
     - 1,644,075
     - 19
   * - ``release-long``
     - 2 entries, 3 bursts of 1 to 3 beats, 3 uncorrectable beats
     - 7,226,843
     - 75

A state is 230 bits. Three entries with bursts of up to 3 beats, or four
bursts of up to 2 beats, ran past five minutes (18.7 and 40.7 million states),
so the model runs in the two sizes above.

The model leaves out ``rready`` back pressure, the issue of reads, Device
reads (their SLVERR follows the path of a beat out of reissues), downstream
error responses and the scrubber's use of the read port. It does not measure
latency, which the testbench reports.

Findings
--------

Each counterexample is kept as a case run that switches one rule off and must
fail. The cases and their directed bench runs are listed in the Protocol
model cases list.

.. list-table::
   :header-rows: 1

   * - Case
     - Rule switched off
     - Failure found
     - States
   * - ``case-s1``
     - ordered Device reads wait to be head
     - Device reads of one ID returned out of order
     - 788,690
   * - ``case-s2``
     - overlap-ordered reads
     - location went backwards for one ID
     - 1,017,236
   * - ``case-s3``
     - the block completes a fenced master's issued bursts
     - W beat carries another burst's data
     - 284,077
   * - ``case-s4``
     - write limit and the turn at a general entry
     - deadlock
     - 249,119
   * - ``case-write-wait``
     - the turn passes on after a general grant
     - request passed twice by one requester
     - 570
   * - ``case-turn-limit``
     - a write at the write limit does not take the turn
     - deadlock
     - 431,578
   * - ``case-r1``
     - per-master AW order
     - master W beat steered to another burst
     - 95,665
   * - ``case-fenced-read``
     - a fenced master's issued read retires only after its data
     - downstream read ID owned by its entry
     - 7,454
   * - ``case-fenced-write``
     - a fenced master's B waits for its W beats
     - B before the last W beat
     - 4,637
   * - ``case-r3``
     - stream table written in one place
     - stream table lists every entry of its stream
     - 4,120
   * - ``case-r4-cancel``
     - cancel of younger beats
     - retire of an entry that is not head
     - 14,003
   * - ``case-r4-retire``
     - retire at decode
     - decoded beat of a retired entry
     - 4,303
   * - ``case-rewind``
     - rewind of every entry with a cancelled beat
     - beat released twice or lost
     - 536,081
   * - ``case-candidate``
     - candidate cleared on cancel
     - retire of an entry that is not head
     - 69,995
   * - ``case-reissue``
     - reissue after the last old beat is written
     - beat written for a stale attempt
     - 41,585

Cases S1 to S4, S6, R1, R3 and R4 repeat findings of the design review. The
other five are rules that the plan left open and the models settled: the
rewind of a successor's cancelled beats, the clearing of the candidate, the
start of a reissue, and the two waits of a fenced master. Case runs use one
thread, so that their traces repeat exactly.

With every rule in place, no run found an error.

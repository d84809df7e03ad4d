=========================
Achillea-HPU design plan
=========================

Achillea-HPU is the key-value hash probe and update unit of the DIMM buffer. It
serves GET, PUT and DELETE requests against a cuckoo hash table held in the
DIMM's DRAM, split into one sub-table for each of four rank-subchannels. Every
key lives in one of two buckets of its own sub-table, and a bucket is 1024
bits: eight slots of a 64-bit key and a 64-bit value.

The block is built in ASAP7 for 900 MHz as a top level with five hardened
partitions: four copies of one probe lane and one insertion engine. What you
can see at the ports and registers is given in Achillea-HPU interface, and
this plan specifies the implementation behind it. Figures marked as estimates
come from the planning sizes and are replaced by the run that measures them.

Levels and names
================

.. list-table:: Levels
   :header-rows: 1
   :widths: 20 28 20 32

   * - Level
     - Instances
     - Cells (estimate)
     - Macros
   * - ``achillea_hpu``
     - top
     - 16,000 of its own
     - none of its own
   * - ``probe_lane``
     - ``u_lane0`` to ``u_lane3``
     - 19,500 each
     - 4 fakeram7_64x256, 3 fakeram_32x46
   * - ``insert_engine``
     - ``u_insert``
     - 18,500
     - 1 fakeram_256x128, 1 fakeram7_256x34

That makes 54,000 unique cells, 112,500 placed cells and 30 SRAMs. Each
partition is signed off on its own and instantiated with no parameter
override. The synthesis run of each level records its real cell count.

The top has one sizing parameter, ``LOCK_DEPTH``, the number of lock-table
entries. It is planned at 32 and may be chosen between 30 and 48 after the
first synthesis of the top (see `Sustained rate`_). Lock entry ids are 6 bits
wide everywhere. The synthesis run records the chosen depth.

Clocks and modes
================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 24 60

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 1.111 ns (func), 10 ns (shift)
     - Everything except the register port's own side
   * - ``mgmt_clk``
     - 10 ns, asynchronous to ``clk``
     - Register port handshake

There are two modes. In ``func`` both ``scan_en`` and ``test_mode`` are 0 by
case analysis. In ``shift`` both clocks run at 10 ns and only ``test_mode`` is
held (at 1). ``scan_en`` stays free in ``shift`` and is timed against the 10 ns
clock, so that its fall before capture is checked. The two clocks are
asynchronous in both modes.

The only crossing between the clocks is the register port. ``reg_req`` enters
``clk`` and the core's acknowledge enters ``mgmt_clk`` through the two-flop
wrapper ``hpu_sync``. The address, write data and read data are held stable by
the handshake while they are captured, so they cross without a synchronizer.
Each reset enters its clock through ``hpu_reset_sync``.

Resets
======

Reset synchronizer
------------------

``hpu_reset_sync`` has two flops with an asynchronous reset, asserted at once
and released on the second edge, followed by two plain flops in the
destination clock. Its output is the synchronous reset used by logic. The two
plain flops make the assertion synchronous as well as the release. Without
them an assertion that fell just before an edge could reach some flops of a
port register at that edge and others one edge later, and split a DRAM write.
There are three instances, all fed from the raw pins.

.. list-table:: Reset signals
   :header-rows: 1
   :widths: 24 20 56

   * - Signal
     - Clock
     - Made from
   * - ``core_rst_n``
     - ``clk``
     - ``rst_n``
   * - ``mgmt_rst_n`` in ``clk``
     - ``clk``
     - ``mgmt_rst_n``
   * - ``mgmt_rst_n`` in ``mgmt_clk``
     - ``mgmt_clk``
     - ``mgmt_rst_n``
   * - ``block_rst_n``
     - ``clk``
     - ``core_rst_n | mgmt_rst_n`` in ``clk``, registered, so asserted only
       while both are

Every functional flop uses a synchronous active-low reset, because ASAP7 has no
scan flop with an asynchronous reset. The partitions receive ``core_rst_n`` as
their input ``rst_n`` and register it at their edge. The engine also receives
``block_rst_n``.

What each reset clears
----------------------

.. list-table:: Reset of each flop group
   :header-rows: 1
   :widths: 50 50

   * - Flops
     - Reset
   * - Core logic, lanes, lock table, counters, request queues, credits
     - ``core_rst_n``
   * - Register port, core-side handshake (request edge detection,
       acknowledge, held read data)
     - ``mgmt_rst_n`` in ``clk``
   * - Register port, ``mgmt_clk`` side
     - ``mgmt_rst_n`` in ``mgmt_clk``
   * - Configuration (CONTROL, seeds, TABLE_BITS)
     - ``block_rst_n``
   * - Rank arbiter, outstanding-beat count and rank port request registers
     - ``block_rst_n``
   * - Engine, chain state and stack pointers
     - ``block_rst_n``
   * - Pass-through stages
     - none

A core reset alone therefore keeps the configuration, the register access in
progress, every request already granted to a rank port and the record of open
chains. After it ends, the engine undoes every open chain without a response,
each rank arbiter drops the beats that were outstanding, and
``host_req_ready`` stays low until both are done. A management reset alone
clears the register port and nothing else. A block reset clears everything,
and the DRAM controllers must be reset with it.

Minimum lengths
---------------

An assertion reaches the deepest flop after at most five ``clk`` edges: up to
one cycle until the first edge, the two retiming flops, the partition input
register or the ``block_rst_n`` register, and the edge at which the flop
itself resets. The credit and valid paths between a partition and the top are
registered at both ends, so a pulse sent just before the reset can sit in two
registers. Three more edges with the whole domain in reset clear those. That
gives 8 ``clk`` cycles for ``rst_n``.

On the management side the assertion reaches the ``mgmt_clk`` flops after at
most four ``mgmt_clk`` edges (arrival, two retiming flops, the flop's own
edge). Its copy in ``clk`` clears the core side of the handshake within one
``mgmt_clk`` cycle, so the whole register port is in reset after five. The
same three cycles of margin as on the core side give 8 ``mgmt_clk`` cycles for
``mgmt_rst_n``. A block reset needs both asserted together for at least 8
``mgmt_clk`` cycles, which covers the ``clk`` side many times over.

Pipeline
========

Front end
---------

The front end sits at the west edge, next to the host port. A request passes
these stages:

1. Host port register, a two-entry skid buffer with a registered
   ``host_req_ready``.
2. Hash stage. ``hpu_crc32c`` computes both buckets and the rank from the key
   and the configured seeds and table size, and the result is registered.
3. Lock stage, which checks both buckets and sets two lock entries in one
   cycle.
4. Dispatch queue of the key's lane, two entries for each lane.
5. North spine pipeline registers, then the lane.

A request with key 0 or opcode 3 skips the lock stage and goes directly to the
response arbiter as a sixth source. When that path is full the hash stage
stalls.

Lock stage
----------

The lock table has ``LOCK_DEPTH`` entries of {valid, rank, bucket}. It makes
one check and set a cycle. The candidates, in priority order, are the engine's
chain port request, the oldest ready wait-buffer entry and the new request from
the hash stage. Every candidate compares against the flops of this cycle, so a
request in cycle t sees every entry set or cleared in cycle t-1.

* A dispatch sets two entries and is made only with at least 6 entries free
  before it, so that 4 stay free for chains.
* A chain request sets one entry and needs one free entry. It is refused if
  its bucket matches any valid entry, the chain's own included. The answer
  (granted with the entry id, or refused) is given in the cycle of the check.
* A new request goes to the four-entry wait buffer if either bucket matches a
  valid entry or a bucket of any wait-buffer entry, if its lane's dispatch
  queue is full, or if fewer than 6 entries are free. When the wait buffer is
  full the hash stage stalls, and so ``host_req_ready`` falls.
* A wait-buffer entry is ready when none of its buckets matches a valid entry,
  no older wait-buffer entry uses either of its buckets, its lane's dispatch
  queue has room and 6 entries are free.

Each wait-buffer entry records, as a ``LOCK_DEPTH``-bit mask, the entries that
block it: those that matched when it was sent there, and any entry later set
on one of its buckets by a chain or by an older wait-buffer entry. It is
unblocked when all of them are cleared. Any implementation that gives exactly
the rule above is acceptable.

Entries are cleared by two release channels from each lane (``rel_read`` and
``rel_done``, each with two ids) and by the engine's release mask. All clears
of a cycle take effect together.

Dispatch
--------

The top holds 32 dispatch credits for each lane, one for each context, and a
lane returns a credit when it frees a context. A dispatched request carries its
key, value, opcode, tag, both buckets and both lock ids.

Probe lane
----------

A lane serves one rank. It takes a dispatched request into one of 32 contexts,
which are allocated and retired in order because its rank port is in order.
The context payload {tag[9:0], value, key} (138 bits) is split over the three
32x46 macros at the context index. The opcode, the high tag bits, the buckets
and the lock ids are kept in flops.

The lane reads bucket A and then bucket B of each context. It issues the reads
only when a place in its eight-entry output queue (results and hand-offs) is
reserved for that context, because ``mem_rd`` has no ready and the returning
data can never be held up.

Each ``mem_req_credit`` pulse means that the arbiter granted the lane's oldest
outstanding request. A GET releases its entries (``rel_read``) when its read B
is granted. A PUT or DELETE releases them (``rel_done``) when its slot write is
granted, and a DELETE that misses releases them when it finishes. A PUT handed
to the engine releases nothing, because its entries go with it. A PUT or DELETE
result leaves the lane only after its slot write has been granted.

Returning beats are staged in four 64x256 macros. Macro b holds beat b of each
bucket at address ``{context[4:0], way}``, so one read of all four at one
address gives a whole bucket. The macros are single-port and a beat arrives in
every cycle at full rate, so no cycle is free to read all four at once.
Instead, in the cycle in which beat 3 is written into macro 3, macros 0 to 2
are read at that address, and the next cycle compares their read data and beat
3 from a register. The key of the context at the head of the return order is
prefetched from the context macros before its first compare.

The compare matches the key against the eight slot keys, finds the first empty
slot (key 0), counts the non-empty slots and selects the value of the match.
Bucket A's result waits in flops until bucket B has been compared. The lane
then finishes the request:

* GET answers HIT (bucket A first, then B) or MISS.
* PUT writes the new value over a matching slot (UPDATED with the old value),
  else into the first empty slot of A, then of B (INSERTED), else hands the
  request to the engine.
* DELETE writes key 0 and value 0 into the matching slot (DELETED with the old
  value), else answers MISS.

Results and hand-offs leave in the order the data returned. A context is freed
when its result or hand-off has left the lane. The lane finishes one probe
every 8 cycles, set by the eight beats of its two buckets.

Insertion engine
----------------

The engine runs up to 16 displacement chains of at most 16 kicks each. Its
stack holds a 16-entry segment for each chain at address ``{chain[3:0],
step[3:0]}``. The 256x128 macro holds the displaced pair {value, key} and the
256x34 macro holds {rank, bucket, slot, flags} of the step, the flags telling a
placement from a displacement and marking the entry valid.

A chain starts with the PUT's two lock entries. Each kick runs as follows:

1. Read the current bucket (bucket A of the PUT for the first kick).
2. Choose the victim slot, the step number modulo 8.
3. Log the step (location and victim pair) before issuing the write.
4. Write the incoming pair over the victim.
5. Hash the victim with the configured seeds and table size. Its alternate
   bucket is the one of its two that is not the current bucket, in the same
   rank.
6. Request the lock of the alternate bucket on the chain port. A refusal ends
   the chain with an undo and BUSY.
7. Read the alternate bucket. With an empty slot, log the placement, write the
   victim there and answer INSERTED, with the victim slot of step 0 and the
   number of displacements. With no empty slot, undo and answer FULL after 16
   kicks, else make the victim the pair to place and start the next kick in
   this bucket.

Sixteen displacements and the placement after them make seventeen writes, one
more than a segment holds. The placement of a sixteen-kick chain is logged in
the chain's own state, which is on the block reset like the stack pointers.

An undo rewrites every logged step in reverse order: a displacement puts the
logged pair back in its slot, and a placement writes key 0 and value 0 back. A
chain closes only when every one of its writes has been granted. It then sends
its response, and releases all its lock entries with one mask once the credit
for that response has come back from the response arbiter.

After a core reset alone, every chain that had not closed is undone, with no
response and no release, because the lock table was cleared. The undo is
correct whether or not each logged write reached the DRAM, because it writes
the logged content back in either case. ``engine_idle`` stays low until it is
done.

The engine keeps at most one bucket read in flight over all ranks, so that its
shared read bus never has to hold a rank's ``rd_ready`` low. A kick takes about
25 cycles (estimate), which is ample for the rate at which PUTs find both
buckets full.

Rank arbiters
-------------

One arbiter for each rank sits in the south strip directly below its lane. It
registers every rank port signal at the pin, with a two-entry skid buffer for
``req_ready``. It has a lane FIFO of depth 4 and an engine FIFO of depth 2,
each returning credits to its requester. The top decodes the rank of the
engine's request bus and passes each arbiter only requests for its rank.

* The lane is granted first, and a waiting engine request is granted at least
  once in 16 grants. Reads and writes leave in grant order.
* An owner queue of depth 32 records for each granted read whether the lane or
  the engine owns its four beats. A read is not granted while the owner queue
  is full.
* The 128-bit slot of a write is placed in both halves of ``req_wdata``, with
  the requester's ``req_wstrb``.
* The outstanding-beat count adds four for every granted read and subtracts one
  for every beat received.

The rank port request registers and the count are on the block reset, so a
granted request always reaches the DRAM controller, also across a core reset.
After a core reset the arbiter drops returning beats until the count reaches
zero, and grants no read until then (writes may go). ``stale_drain`` is high
meanwhile. ``rd_ready`` is low only while the core is in reset.

Responses
---------

The response arbiter next to the host port has six sources: the four lanes
(FIFOs of depth 4), the engine (depth 2) and the REJECT path. It serves ready
sources in round robin, and a bypass lets an uncontended lane result through in
exactly one stage. It adds the rank (lane index) to lane results, and value 0,
way 0 and occupancy 8 to engine results. The host port register holds a
response until ``host_rsp_ready``, and the response counters count at that
transfer.

A lane hit reaches the host port in eight register stages after the last beat
of its bucket B is on the rank port:

.. list-table:: Hit path
   :header-rows: 1
   :widths: 8 30 62

   * - Stage
     - Register
     - Place
   * - 1
     - Rank port register
     - South strip, at the pin
   * - 2
     - Lane input register
     - Lane, south edge
   * - 3
     - Staging macro read
     - Lane, staging cluster
   * - 4
     - Slot compare
     - Lane, central channel
   * - 5
     - Lane output register
     - Lane, north edge
   * - 6
     - Spine register
     - North spine
   * - 7
     - Response arbiter register
     - Front end
   * - 8
     - Host port register
     - West edge

Stages may move, but the total must stay at eight.

Register port
-------------

The register port is a four-phase handshake. ``reg_req`` is synchronized into
``clk``, and the core makes the access once it is out of core reset. Read data
is captured in a core register, and the core raises its acknowledge flop. The
acknowledge is synchronized back into ``mgmt_clk``, where it qualifies the
capture of the read data into a ``mgmt_clk`` register, and ``reg_ack`` rises
one ``mgmt_clk`` cycle after that capture. When the host drops ``reg_req`` the
core drops its acknowledge and ``reg_ack`` falls.

Configuration and counters are core registers. The engine receives the seeds
and table size directly as ``cfg_`` inputs, which are static while a chain is
open because configuration changes only while the block is idle.

Pass-through
------------

The pass-through has two register stages of ``valid`` and 576 data bits, with
no reset. The data flops are clock-gated by ``valid`` through
``hpu_clock_gate``. Stage one sits at the east edge and stage two near the
north-west corner, so that both the A0 and the B0 output sides are short, and
``pt_out`` is stage two. The latency is exactly two cycles, and the stages keep
forwarding through every reset, because ``pt_in`` has no ready and host read
data must not be lost.

Memories
========

All 30 SRAMs are single-port kit macros behind the wrappers in the RTL. Each
has a registered output, valid in the cycle after an enabled read, and makes
one access a cycle. A write returns no data that can be relied on.

.. list-table:: SRAMs
   :header-rows: 1
   :widths: 18 18 8 28 28

   * - Wrapper
     - Macro
     - Count
     - Content
     - Address
   * - ``hpu_sram_64x256``
     - fakeram7_64x256
     - 16 (4 in each lane)
     - Beat b of each staged bucket (macro b)
     - ``{context[4:0], way}``
   * - ``hpu_sram_32x46``
     - fakeram_32x46
     - 12 (3 in each lane)
     - Context payload {tag[9:0], value, key}, 46 bits in each
     - ``context[4:0]``
   * - ``hpu_sram_256x128``
     - fakeram_256x128
     - 1 (engine)
     - Displaced pair {value, key} of each step
     - ``{chain[3:0], step[3:0]}``
   * - ``hpu_sram_256x34``
     - fakeram7_256x34
     - 1 (engine)
     - {rank, bucket, slot, flags} of each step
     - ``{chain[3:0], step[3:0]}``

Locking and ordering
====================

These rules keep the table consistent and give the ordering outcomes stated in
Achillea-HPU interface, Ordering. The protocol models described under
`Verification`_ check them.

1. Every request checks both buckets against every valid entry and against the
   buckets of the wait buffer. If either matches, it moves to the wait buffer.
   Otherwise it sets two entries in the same cycle. A request in cycle t sees
   every entry set or cleared in cycle t-1.
2. A GET releases its entries once its read B is granted, because the rank
   port is in order from there. A PUT or DELETE releases them once its slot
   write is granted, and answers only after that. A granted request always
   reaches the DRAM controller, also across a core reset.
3. The table makes one check and set a cycle. A chain's request has priority,
   then the oldest ready wait-buffer entry, then the new request. A wait-buffer
   entry is ready only if its buckets are unlocked and no older wait-buffer
   entry uses either of them, so a waiting request cannot be overtaken for ever
   by younger requests on its buckets, and requests on one bucket keep their
   order.
4. A PUT handed to the engine passes its two entries with it. The chain locks
   each further bucket through the chain port and holds every entry until it
   ends, because an undo rewrites every bucket it has touched.
5. Dispatch sets entries only while at least 4 stay free. A chain never waits:
   if its next bucket is locked (by itself included) or no entry is free, it is
   undone and the PUT is answered BUSY. An undo needs no new entry, so chains
   cannot deadlock with each other or with dispatch. Under full load a chain
   therefore reaches about four kicks, and FULL is reached only where the table
   has room for a whole chain. The high-fill run records the BUSY and FULL
   rates.
6. A lane returns its results in the order its data returned, and one lane
   serves each rank, so lane responses on one key leave in request order. A
   chain closes only when all its writes are granted, and releases its entries
   only when its response has left the engine FIFO of the response arbiter, so
   a later response on the same key cannot overtake it.

Sustained rate
==============

Each lane needs two buckets of four beats for a probe, so it finishes one probe
every 8 cycles and four lanes give one probe every 2 cycles. At that rate every
rank port returns a beat in every cycle, which leaves nothing for idle cycles
on any rank.

The lock table bounds the rate as well. By Little's law the entries in use are
twice the probe rate times the mean time an entry is held. From the stage
counts (estimates), a GET holds its entries about 11 cycles, from the lock
stage to the grant of read B. A PUT or DELETE holds them about 25 cycles plus
the rank read latency, up to the grant of its write. With a read latency of 16
cycles and a mix of 60% GET, 30% PUT and 10% DELETE:

.. list-table:: Lock entries at one probe every 2 cycles
   :header-rows: 1
   :widths: 40 20 20 20

   * - Request
     - Share
     - Hold (cycles)
     - Entries
   * - GET
     - 0.6
     - 11
     - 6.6
   * - PUT or DELETE
     - 0.4
     - 41
     - 16.4
   * - Total
     -
     -
     - 23.0

At ``LOCK_DEPTH`` 32 dispatch may use 28 entries, because 4 are kept for
chains. The mean of 23 leaves 5 entries for the fluctuation of the occupancy.
At a depth of 24 only 20 are usable and the target fails. Below a depth of
about 30 the margin is too small, so a trial synthesis that argues for less
corrects the planned size instead. The workload run records the occupancy
(``STATUS`` lock entries in use) at the chosen depth.

The measured workload rotates its requests through ranks 0 to 3 in turn, with
the 60/30/10 mix spread evenly over the ranks and random keys within each rank.
With ranks drawn at random, the number of requests for one rank in a window
drifts from its mean like a random walk. With all four ports at full load that
walk has no drift back, so no finite queue in front of the lanes keeps every
port busy, and 2.0 cycles a probe cannot be reached. The fully random figure is
therefore reported by a separate run with no limit. The bench's DRAM model uses
the figures above: a read latency of 16 cycles and a table filled to half,
where chains are rare. A second run at high fill measures chains, BUSY and
FULL.

Floorplan
=========

Size
----

The die is about 508 by 232 um, 2.2 to 1 with the long side east-west. The
partitions are sized by their cells and macros at the starting utilization,
and the top regions by pins, wires and pipeline registers.

.. list-table:: Partition sizes (estimates)
   :header-rows: 1
   :widths: 18 26 22 18 16

   * - Partition
     - Cells
     - SRAM
     - Outline
     - Utilization
   * - ``probe_lane``
     - 19,500 (about 2,900 um2)
     - 6,430 um2
     - 98 by 208 um
     - 46%
   * - ``insert_engine``
     - 18,500 (about 2,800 um2)
     - 1,780 um2
     - 44 by 208 um
     - 50%

A lane has 4 x 1,556 um2 of staging macros (33.25 by 46.8 um) and 3 x 68 um2
of context macros (6.08 by 11.2 um), 6,430 um2 in all. With 2,900 um2 of cells
that is 9,330 um2, and 98 by 208 um (20,384 um2) gives 46%. The engine has
1,405 um2 (16.72 by 84 um) and 375 um2 (8.93 by 42 um) of macros. With 2,800
um2 of cells that is 4,580 um2, and 44 by 208 um (9,152 um2) gives 50%. The top
keeps about 2,400 um2 of cells in the 27,170 um2 left outside the partitions,
about 9%.

The outline is fixed at RTL freeze from the measured cell area at these
utilizations, keeping the ratio and the channel limit. The floorplan run
records it.

Columns and strips
------------------

.. list-table:: Columns, west to east
   :header-rows: 1
   :widths: 30 20 50

   * - Region
     - Width (um)
     - Content
   * - Front end
     - 32
     - Host and register ports, hash, lock stage, response arbiter
   * - ``u_lane0``
     - 98
     - Rank 0 lane
   * - Channel
     - 8
     -
   * - ``u_lane1``
     - 98
     - Rank 1 lane
   * - Channel
     - 8
     -
   * - ``u_insert``
     - 44
     - Insertion engine
   * - Channel
     - 8
     -
   * - ``u_lane2``
     - 98
     - Rank 2 lane
   * - Channel
     - 8
     -
   * - ``u_lane3``
     - 98
     - Rank 3 lane
   * - East strip
     - 8
     - Pass-through stage one

The widths add up to 508 um. A 12 um south strip below the partitions holds the
rank arbiters and port registers, and a 12 um north spine above them carries
the east-west buses (dispatch, results, engine traffic, pass-through) with
their pipeline registers. The partitions are 208 um tall, and 12 + 208 + 12
gives the 232 um height. No channel between partitions is wider than 12 um.

Macro placement
---------------

The kit macros have their pins on one vertical edge, on M4, and block M1 to M4.

* In a lane the four staging macros form a 2 by 2 cluster in the south half
  (66.5 by 93.6 um of macro). The west column is mirrored so that every pin
  edge faces a central channel of about 20 um, where the beat write data and
  the slot comparators sit. That is 86.5 um of the lane's 98 um width. The
  three context macros sit at the north end of that channel, beside the
  dispatch input.
* The engine stacks its two macros in one column on its west side, 126 of its
  208 um, mirrored so that their pins face east into a channel of about 25 um.
  That is 16.72 + 25 = 41.7 um of its 44 um width. Two macros side by side
  around a 20 um channel would need 45.65 um.

Pins
----

.. list-table:: Pin placement
   :header-rows: 1
   :widths: 30 22 48

   * - Pins
     - Edge
     - Layers
   * - Lane memory port
     - lane south
     - M3 and M5
   * - Other lane and engine pins
     - partition north
     - M3 and M5
   * - ``rankN_`` (547 each, 2,188 in all)
     - top south, below lane N
     - M5 and M7
   * - ``host_``, ``reg_``, clocks, resets
     - top west
     - M4 and M6
   * - ``pt_out_`` (A0)
     - top west
     - M4 and M6
   * - ``pt_in_``
     - top east
     - M4 and M6
   * - ``scan_``, ``test_mode``
     - top north, east half
     - M5 and M7

The west 160 um of the north edge carries no pin in A0 and keeps its tracks
free for the B0 ``pt_out_`` pins. At a spacing of five M5 tracks (0.24 um) the
577 pins take about 139 um of it.

Routing
-------

Partitions route on M1 to M5 and the top on M1 to M7. Top wires pass over the
partitions on M6 and M7. The busiest cut is between ``u_lane1`` and
``u_insert``, with about 1,720 wires (estimate): 577 pass-through, 200
dispatch, 200 result, 256 engine read, 160 engine write, 200 hand-off and 130
engine response and lock wires. M6 has 3,625 tracks over 232 um at its 64 nm
pitch, about 3,100 after straps and about 2,330 after the router's 25% derate,
so that cut is near 75%. The engine's rank buses run on M6 over the lanes,
since the south strip has only about 440 horizontal tracks on M4 and M6. The
top global route records the congestion of each cut.

Timing budgets
==============

.. list-table:: Top port budgets (input and output delay)
   :header-rows: 1
   :widths: 30 30 40

   * - Ports
     - Clock
     - Budget
   * - ``host_``
     - ``clk``
     - 500 ps
   * - ``rankN_``
     - ``clk``
     - 445 ps (A0), 555 ps (B0)
   * - ``pt_in_``, ``pt_out_``
     - ``clk``
     - 390 ps
   * - ``reg_``
     - ``mgmt_clk``
     - half the period
   * - scan ports
     - both
     - half the period, every mode

Input and output drivers are BUFx4_ASAP7_75t_R with 5 fF loads. Every top port
is registered at the pin. The rank port registers are closed against 555 ps
from the first run, so that B0 needs no new flops, while sign-off of A0 judges
them at 445 ps.

Every partition port is driven from a flop and captured in a flop within two
cells of the pin. Each side of a boundary therefore gets half a cycle (555 ps),
and the top route between them gets the other half. Any top wire longer than
about 250 um gets a pipeline register in the spine, the strip or a channel,
which keeps a buffered M6 segment at about 160 ps at SS (estimate).

The pass-through's middle segment, about 480 um from the east strip to the
north-west corner, is the exception, because its latency is fixed at two
cycles. Buffered on M6 it takes about 300 ps at SS (estimate), within one
cycle.

The two single-cycle loops most likely to bind are the lock stage (compare of
both buckets with every entry and with the wait buffer, then allocation and
set) and the lane's staged-bucket compare (SRAM read with 218 ps clock to
output, 64-bit compare over eight slots, hit select). Both are fixed in the
RTL before the first placement. No multicycle or false path inside one clock
is planned.

Timing is closed at SS (0.63 V, 100 C) with 5% OCV, 33 ps setup and 8 ps hold
uncertainty, and hold also at FF. SLVT cells are at most 35% of each level.

Clock, scan and power
=====================

Clock
-----

The ``clk`` trunk enters at the middle of the west edge and runs along the
north spine on M6 and M7 with a double-width, double-spacing rule. It taps down
to each partition's ``clk`` pin at the middle of its north edge. Each partition
builds its own tree. The top's own sinks are balanced to the partitions'
insertion delay taken from their timing views, and SRAM clock pins hang on the
register tree, not behind a clock gate. ``mgmt_clk`` has a small tree of its
own at the west edge. Clock gates are ``hpu_clock_gate``, which holds an
ICGx1_ASAP7_75t_R with its SE pin on ``test_mode``.

Scan
----

Every flop is on a scan chain except the first stages of ``hpu_sync`` and the
flops of ``hpu_reset_sync``. Flops are swapped to SDFH cells after synthesis and
chains are stitched by location. Each chain stays inside one clock domain, so
no lockup latch is needed.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Clock
     - Flops
   * - 0, 1
     - ``clk``
     - ``u_lane0``
   * - 2, 3
     - ``clk``
     - ``u_lane1``
   * - 4, 5
     - ``clk``
     - ``u_insert``
   * - 6, 7
     - ``clk``
     - ``u_lane2``
   * - 8, 9
     - ``clk``
     - ``u_lane3``
   * - 10 to 14
     - ``clk``
     - Top
   * - 15
     - ``mgmt_clk``
     - Top register port side

Each level declares ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` in
its RTL, with two chains in each partition. The scan insertion run records the
length of each chain.

Power
-----

Partitions carry M1 and M2 rails and M3 and M5 straps, with their supply pins
on M5. The top adds M6 and M7 straps over the whole die, with its supply pins
on M7. Static IR drop is shared out as 2% to the partitions and 1% to the top,
so that the sum stays within 3% per rail. The SRAM powers are estimates: 2.0
mW for each 64x256, 0.4 mW for each 32x46, 2.5 mW for the 256x128 and 1.0 mW
for the 256x34. The workload run gives the activity for the cells.

B0 revision
===========

B0 is an ECO on the routed A0 top database, pending the DRAM controller owner's
approval. It makes two changes:

* The rank ports' input and output delays rise to 555 ps, because the
  controller's write-CRC stage moves into its input path. The port registers
  already meet 555 ps, so no flop is added.
* ``pt_out_`` moves to the west 160 um of the north edge, which A0 left free.
  Its entry, its latency and all other pins stay. Stage two already sits near
  the north-west corner, so only the output wires and their buffers change.

The clock tree is frozen: no clock buffer is added, removed, resized or moved.
Partition outlines and macro placement stay, at most 3,000 instances are added
or moved, and any new flop joins an existing clock leaf and scan chain. The
frozen A0 RTL and scripts stay as they are, and B0 is a script on the A0
database with its own sign-off configuration, the same limits, a frozen table
and its own port entries. B0 meets every target with the new budgets.

Verification
============

A Python reference model follows Achillea-HPU interface. Two Murphi models
check the lock protocol at the smallest size at which requests collide: one of
the messages among dispatch, lanes, engine and arbiters, and one of the lock
stage cycle by cycle with its tables. The self-checking top testbench is written
from Achillea-HPU interface. Its workload run prints ``FIGURE
cycles_per_probe`` over a steady window, and a separate uncontended run prints
``FIGURE hit_latency_cycles``. Each finding of Achillea-HPU design review has a
test or run of its own. The partitions are tested where they stand, by the top
testbench.

===========================
Achillea-HPU design review
===========================

Before any design work, reviewers who had no part in the plan were given only
the requirements and the plan. They worked concrete cases through it (area and
pin counts against the floorplan, budgets across boundaries and corners, clock
and power plans, and the design's own hazards) and reported only faults that
they could show with a failing case. A second reading of the plan found C1 to
C6, and C7 to C9 were found while the specification was written. Every fix
below is part of Achillea-HPU design plan and Achillea-HPU interface. A row
stays open until its test or run has passed.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - R1
     - A GET that held its lock entries until its response was queued kept
       them about 40 cycles, and 32 entries then allowed only one probe every
       2.5 cycles.
     - serious
     - A GET releases at the grant of its read B. Only a chain holds its
       entries until its response has left. One lane serves each rank and
       answers in data order, so responses on one key stay in order.
     - PUT then GET and GET then PUT on one key at the smallest spacing.
       Workload run.
     - open
   * - R2
     - The chain port locked bucket X in the same cycle as a dispatch with
       bucket X checked the previous cycle's entries. Both wrote the same empty
       slot and one pair was lost.
     - serious
     - One check and set a cycle, with the chain port first.
     - Lock-stage protocol model. Chain lock and dispatch on one bucket in
       adjacent cycles.
     - open
   * - R3
     - The staging macros are single-port and a beat arrives in every cycle,
       so reading a whole bucket after its last beat cost two cycles a probe
       (one probe every 2.5 cycles).
     - serious
     - A bucket is compared in the cycle its last beat is written, from macros
       0 to 2 and the input register. Bucket A's result waits in flops.
     - Workload run (8 cycles a probe in each lane). Latency run.
     - open
   * - R4
     - Sixteen chains holding their handed-over entries filled all 32 entries,
       dispatch starved, and a 16-kick chain needed 18 entries.
     - serious
     - Dispatch keeps 4 entries free. A chain never waits but is undone and
       answered BUSY.
     - Message protocol model (no lost or duplicated key, no deadlock).
       High-fill run with 16 chains open, reporting BUSY and FULL.
     - open
   * - R5
     - A PUT followed by a GET on one key held the single lock stage for about
       40 cycles and stalled all four lanes. At 2% key reuse the block fell to
       2.8 cycles a probe.
     - serious
     - A four-entry wait buffer takes a blocked request. Requests on its
       buckets wait behind it, others pass.
     - Reuse run measuring cycles a probe. Lock-stage model with the buffer.
     - open
   * - R6
     - Engine reads on two ranks returning at once made one arbiter hold
       ``rd_ready`` low and stalled that lane's beats.
     - minor
     - The engine keeps one bucket read in flight. ``rd_ready`` falls only in
       core reset.
     - Testbench assertion that ``rd_ready`` is high outside reset.
     - open
   * - R7
     - The engine's two macros facing a 20 um channel need 45.65 um, more than
       its 44 um width.
     - minor
     - Both macros are stacked in one column on the engine's west side.
     - Engine floorplan and the floorplan check in CI.
     - open
   * - R8
     - A core reset between the core's acknowledge and the fall of the request
       cleared the read data, so the port returned 0 and the core repeated the
       access.
     - serious
     - The core-side handshake flops are on the management reset synchronized
       into ``clk``. An access during a core reset waits until it ends.
     - Core reset in each cycle of a register transfer, then a read in the
       first cycle after reset.
     - open
   * - R9
     - A core reset during a host read on the pass-through bus dropped beats,
       and ``pt_in`` has no ready.
     - serious
     - The pass-through stages have no reset and keep forwarding.
     - Pass-through run across a core reset, checking the two-cycle latency of
       every beat.
     - open
   * - R10
     - After a core reset, beats of reads issued before it returned into new
       contexts and answered from the wrong bucket.
     - serious
     - ``rd_ready`` is low in core reset. Each arbiter counts its outstanding
       beats and drops that many after a core reset. The count is on the block
       reset (C4), and a block reset needs the DRAM controllers reset too.
     - Core reset in mid-traffic with reads outstanding, then an access in the
       first cycle after reset.
     - open
   * - R11
     - With ``scan_en`` held by case analysis in both modes, its fall before
       capture was never timed, which the constraint checks reject.
     - serious
     - ``func`` holds ``scan_en`` and ``test_mode`` at 0, ``shift`` holds only
       ``test_mode``. ``scan_en`` is timed in ``shift`` at half of 10 ns.
     - Sign-off timing in both modes. Scan shift simulation through every
       chain.
     - open
   * - R12
     - A table of one bucket gave A = B = 0, and B became bucket 1, outside the
       table.
     - minor
     - The smallest table is two buckets a rank. Smaller sizes are refused.
     - Writes of the smallest and of a refused table size.
     - open
   * - R13
     - The M6 count left out the engine's buses and used raw tracks. With
       straps and the router's derate the busiest cut is near 75%.
     - minor
     - Recounted per cut. Engine write data is one 128-bit slot, and the
       engine's buses run on M6 over the lanes.
     - Top global route with its congestion map.
     - open
   * - R14
     - The plan gave the top regions about 50% utilization, but 2,400 um2 of
       cells in about 27,000 um2 is about 9%.
     - minor
     - Corrected. The top regions are sized by pins, wires and pipeline
       registers.
     - Floorplan utilization of each region.
     - open
   * - R15
     - The pass-through's 480 um middle segment broke the 250 um pipelining
       rule.
     - minor
     - Stated as an exception, because its latency is fixed (about 300 ps
       buffered at SS).
     - Placed timing of the pass-through at SS.
     - open
   * - R16
     - At ``LOCK_DEPTH`` 24 the table runs at 96% occupancy and misses the
       throughput target.
     - minor
     - Depths below about 30 are not used. A cell count that argues for less
       corrects the planned size.
     - Workload run at the chosen depth.
     - open
   * - C1
     - CRC is affine, so ``crc32c(key, seed_a)`` XOR ``crc32c(key, seed_b)``
       is the same for every key. Both buckets of every key then differ by one
       constant, and every chain moves between the same two buckets.
     - serious
     - Bucket B hashes the key after the PRESENT S-box is applied to each of
       its nibbles.
     - High-fill run with a directed chain through a third bucket.
     - open
   * - C2
     - A core reset in the middle of a displacement chain left a displaced
       pair in no slot, and that pair had been stored by an answered request.
     - serious
     - Chain state and stack pointers are on the block reset. Every write is
       logged before it is issued. Open chains are undone after a core reset
       before ``host_req_ready`` rises.
     - Core-reset run.
     - open
   * - C3
     - The asynchronous assertion of a reset reached flops with a synchronous
       reset at different edges and could split a DRAM write between its
       valid and its data.
     - serious
     - Every reset synchronizer output passes two further plain flops in the
       destination clock. The minimum reset lengths include them.
     - Resets at minimum length. Timing of the reset paths.
     - open
   * - C4
     - A management reset alone cleared the outstanding-beat count. A core reset
       after it under traffic then let stale beats into new contexts.
     - serious
     - The count is cleared only by the block reset.
     - Management-reset run followed by a core reset under traffic.
     - open
   * - C5
     - A request in the wait buffer could be overtaken for ever by younger
       requests on its buckets.
     - serious
     - A wait-buffer entry is ready only if its buckets are unlocked and no
       older wait-buffer entry uses either of them.
     - Reuse run with two polled keys. Lock-stage protocol model.
     - open
   * - C6
     - The throughput run drew ranks at random, and with random ranks no
       finite queue keeps all four rank ports busy, so 2.0 cycles a probe
       cannot be reached.
     - serious
     - The measured run sends requests to the four ranks in turn, with the
       60/30/10 mix spread evenly and random keys within each rank. The fully
       random figure is reported separately with no limit.
     - Workload run and random run.
     - open
   * - C7
     - A PUT was answered while its slot write still waited in the rank
       arbiter or the port register. A core reset then cleared the write, and
       the answered pair was lost.
     - serious
     - A PUT or DELETE is answered only after its write is granted, and a chain
       closes only when all its writes are granted. The rank port request
       registers are on the block reset, so a granted request always reaches
       the DRAM controller.
     - Core-reset run with ``rankN_req_ready`` held low while a PUT is
       answered, then a GET of its key.
     - open
   * - C8
     - With ``host_rsp_ready`` held low, a chain's response waited in the
       response arbiter after its entries were released. A later GET on the
       same key then finished, and round robin could send its response first.
     - serious
     - A chain releases its entries only when the response arbiter returns
       the credit for its response.
     - High-fill run with ``host_rsp_ready`` held low while a chain's PUT and
       a GET of the same key complete.
     - open
   * - C9
     - Sixteen displacements and a placement make seventeen writes, one more
       than a chain's 16-entry stack segment. An unlogged placement left a
       duplicate key after a core reset undid the chain.
     - serious
     - The placement of a sixteen-kick chain is logged in the chain's own
       state, on the block reset.
     - Core reset during the placement of a sixteen-kick chain in the
       high-fill run.
     - open

Placement of the top level
==========================

The top is synthesized with the partitions as black boxes, placed on the floorplan built from the partitions'
views and timed at the slow corner with scan flops and clock gates in place, 5% OCV, 33 ps setup uncertainty,
placement parasitics and ideal clocks, in the functional mode and in scan shift. The place stage key names each
run's folder under ``build/flow/achillea_hpu/``, where ``reports/`` holds the slack, the long paths and a picture of
the placement. Up to run cc7b37ec the partitions' views were written from their placed databases. Later runs read
the views of the routed partitions.

.. list-table:: Top placements (6 threads)
   :header-rows: 1

   * - Run (place key)
     - Floorplan and RTL
     - Worst setup slack, func
     - TNS, func
     - Worst setup slack, shift
     - Placed cells, buffers
     - Cell area (um2)
   * - 4b0aca06
     - 12 um strips, units unfenced, lock stage compared in its deciding cycle (before 00789c5)
     - -580.1 ps
     - -207,349 ps
     - +3,468.0 ps
     -
     -
   * - 013508e4
     - as 4b0aca06, RTL of 00789c5
     - -283.1 ps
     - -40,526 ps
     - +3,735.5 ps
     - 56,686, 14,681
     - 8,576
   * - 8a6cf0ea
     - as 4b0aca06, RTL of 4a94edf (release decode, response pick and hand-off merge restructured, response port
       spare register)
     - -1,302.2 ps
     - -678,529 ps
     - +3,056.7 ps
     - 69,891, 28,237
     - 11,699
   * - 34c6920a
     - as 4b0aca06, RTL of f21b9a7 (00789c5 with the spare register only)
     - -2,197.0 ps
     - -695,192 ps
     - +3,239.2 ps
     - 71,057, 28,785
     - 11,741
   * - f500afaf
     - 20 um strips, 36 um front end, every unit fenced, RTL of f99d976 (that of 00789c5, with the assertions
       armed by a reset)
     - -117.5 ps
     - -2,179 ps
     - -452.1 ps
     - 55,782, 14,529
     - 9,688
   * - af1fa26f
     - as f500afaf, with the RTL fixes below
     - +1.2 ps
     - 0
     - -720.9 ps
     - 56,923, 14,403
     - 9,724
   * - cc7b37ec
     - as af1fa26f, with the reset synchronizer's last stage kept and the test inputs timed at the shift budget
     - +3.1 ps
     - 0
     - +5.6 ps
     - 57,232, 14,423
     - 9,697
   * - 4f6e69f2
     - as cc7b37ec, with the insertion engine's view from its routed database and the test inputs' bound into the
       management clock taken apart
     - +8.5 ps
     - 0
     - +5.6 ps
     - 57,232, 14,423
     - 9,697
   * - bfa7d5ce
     - as 4f6e69f2, with the lanes' view from their routed database too
     - +8.5 ps
     - 0
     - +5.6 ps
     - 57,221, 14,412
     - 9,699
   * - e8d3b434
     - as bfa7d5ce, with the top's M3 to M5 vias split (the stages after placement start here)
     - +8.5 ps
     - 0
     - +5.6 ps
     - 57,221, 14,412
     - 9,699
   * - b7376b77
     - as bfa7d5ce, with the releases counted from the release ports again in their first cycle (not kept)
     - -10.3 ps
     - -35 ps
     - +35.1 ps
     - 55,654, 14,319
     - 9,648

Unfenced floorplan
------------------

The first placement missed by 580 ps, all in the lock stage, and the lock stage then compared each candidate a
cycle ahead (00789c5). Run 013508e4 placed at -283 ps on the 12 um strips. The top's own cells (8,600 um2 after
repair, against the plan's 2,400) had no region of their own: the response arbiter's queues and grant sat by the
engine, 250 um from its output register at the host port, and the lock table spread into the channel between the
first two lanes. Two RTL restructures aimed at the worst paths moved whole units across the die and placed at
-1,302 and -2,197 ps (runs 8a6cf0ea and 34c6920a), so the RTL was taken back to 00789c5.

Floorplan and fences
--------------------

Run f500afaf keeps the partitions as they are and makes the south strip and the north spine 20 um tall and the
front end 36 um wide. The die is 549.9 by 250.6 um, 2.19 to 1, and the channels stay at 8.2 um. The top's
synthesized cells were measured by unit before the fences were drawn (fan-in cones of each unit's registers, from
the synthesized netlist):

.. list-table:: Fences of run f500afaf (synthesized cell area)
   :header-rows: 1

   * - Fence
     - Units
     - Box (um)
     - Filled
   * - Front end
     - host port, hash, lock table, dispatch credits and bus register, response arbiter, configuration, register
       port, result registers of lanes 0 and 1
     - 35.0 x 248.4
     - 46%
   * - Rank arbiter N
     - ``u_rank_arbiterN``, under its lane
     - 106.7 x 19.4
     - 30 to 31%
   * - Engine strip
     - engine memory bus, under the engine
     - 60.5 x 19.4
     - 22%
   * - Engine spine
     - hand-off merge and the dispatch bus repeater, over the engine
     - 60.5 x 19.4
     - 21%
   * - Spine stations 2 and 3
     - result, credit and release registers of lanes 2 and 3, halfway between each lane's result pins and the
       front end (x 167 and 225)
     - 30.0 x 19.4
     - 8%
   * - Pass-through stages
     - stage one in the east strip, stage two in the north-west corner
     - 6.9 x 248.4, 41.1 x 19.4
     - 15%, 38%

Every register and clock gate is put in the fence of its unit by name, and the logic of its fan-in cone follows it.
The placer then runs inside the fences by wire length alone. Its timing-driven mode stops on nets that reach into a
fence (RSZ-2008), and with only virtual repair its first repair of the unbuffered netlist had not ended after 30
minutes. The fences are removed before repair, so that buffers can go where the nets need them.

The placement flow also read ``scan_en`` and ``test_mode`` at the functional period. Their fan-out was the worst of
the design (-1,029 ps and over 3,000 endpoints in run 013508e4 under the flow's constraints), so repair spent
its effort there. From run f500afaf on, the flow's own constraints time both inputs over several functional
cycles (see below).

The worst slack moved from -283 ps (run 013508e4) to -118 ps (run f500afaf). What remained was logic depth and
the reset tree::

    slack_ps  levels startpoint                                         endpoint
    -117.5    22     gen_spine[3].u_spine.release_lock_b[9]$_DFF_P_/QN  u_lock_table.clear_count_q[4]$_SDFF_PN0_/D
    -112.4    14     u_core_reset_sync.sync_rst_n$_DFF_P_/QN            u_rank_arbiter2.owner_write_q[4]$_SDFFE_PN0P_/D
    -64.3     17     u_lock_table.wait_valid_q[2]$_SDFFE_PN0P_/QN       u_lock_table.wait_after_b_q[2][1]$_SDFFCE_PN0P_/D
    -63.4     18     u_rank_arbiter3.engine_rd_valid$_SDFF_PN0_/QN      u_rank_arbiter3.lane_rd_valid$_SDFF_PN0_/D
    -18.4     19     u_lock_table.req_on_low_q$_DFF_P_/QN               u_dispatch.gen_credit[0].room_q$_SDFF_PN1_/D
    -11.0     9      host_rsp_ready                                     u_response_arbiter.gen_lane[3].u_queue.count_q[0]$_SDFF_PN0_/D

The far-lane results, the host port's ready and the hand-off merge, which bound the earlier runs, were no longer
among the worst paths. The hand-off merge had +167 ps in run f500afaf with one merge over the engine, so it was
not split into one merge on each side of the engine.

Logic fixes
-----------

Run af1fa26f adds these RTL changes, each aimed at one path above:

- Every top unit that the core reset clears holds its own copy of the reset synchronizer's last stage and is given
  the stage before. The reset no longer crosses the die from one flop through a dozen buffers, and every
  unit still leaves reset on the synchronizer's edge. A first version registered the reset once more in each unit,
  and the bench's core-reset runs failed (a rank port offered a request during the reset), so the copies replace
  the last stage instead of following it.
- The lock table decodes the releases in one cycle and counts them in the next, because the release ports come
  over the longest wires of the top. A release now takes effect one cycle later.
- The wait buffer's age and bucket rows and its blocking mask are written into the first free slot in every cycle,
  whether or not the request enters. A free slot's rows are never read, and the write no longer waits for the
  dispatch decision.
- The rank arbiter reads the owner of the next beat for both pointer values and lets the beat just taken pick one,
  instead of adding to the pointer in front of a 32-entry multiplexer.
- The dispatch credit counters and the response queues form their next count for both outcomes, and the late push
  or take only picks one.

With them the functional mode met at placement (+1.2 ps, run af1fa26f). Scan shift then showed -721 ps (-452 ps in
run f500afaf). The flow's constraints had given the test inputs nine functional cycles, which leave 9.4 ns after
the input delay where scan shift leaves 5 ns, and without timing pressure the placer's repair strung the
``scan_en`` fan-out into a chain of 67 buffers. Five cycles leave the same 5 ns as scan shift. Repair then shortens
the chain to 48 levels, and shift meets (+5.6 ps, run cc7b37ec). The netlist of run af1fa26f also
showed that synthesis had merged the reset synchronizer's last stage into the engine bus's copy of it, so the
partitions' reset came from the engine strip. The synchronizer's retiming stages are now kept, and run cc7b37ec
has the stage in ``u_core_reset_sync`` again. The five cycles first applied to the test inputs' paths into the
management clock as well, where they moved the hold check by 33 ns in a trial of the clock tree stage. Those paths
now have a bound of their own, the input delay and 5 ns with no hold check, as the register port's crossings have
(run 4f6e69f2). The worst paths of run cc7b37ec::

    slack_ps  levels startpoint                                         endpoint
    3.1       17     u_insert/rsp_valid                                 u_response_arbiter.gen_lane[2].u_queue.write_index_q$_SDFFE_PN0P_/D
    7.1       16     u_insert/rsp_valid                                 u_response_arbiter.out_data[94]$_DFF_P_/D
    8.5       6      gen_spine[0].u_spine.rsp_data[69]$_DFF_P_/QN       scan_out[11]

The bench passes with every change (``signoff run signoff/achillea_hpu.toml --only design,bench``). The extra
release cycle, however, slowed the bench's reuse run from 2.748 to 2.896 cycles a probe and raised the BUSY answers
of the high-fill run from 60.9% to 62.2%, while the workload run stayed at 2.011. Counting the free entries a cycle
late instead, with the releases applied in their first cycle, was slower still (2.977 in the reuse run, 2.021 in
the workload run). Run b7376b77 therefore applies the releases in their first cycle again and takes their count from
the release ports instead of the decoded mask: two entries for every lane release, whose two buckets always differ,
and the bits of the engine's mask. The lock table's check that the free count equals the free entries held through
the whole bench, and its figures are those of the RTL before these changes (2.011, reuse 2.748, 60.9% BUSY). The
count of the engine's mask, behind its 270 um from the engine, is then the worst path, and the change was not kept:
the RTL was frozen with the extra release cycle and its reuse figure of 2.896. Run b7376b77's paths::

    slack_ps  levels startpoint                                         endpoint
    -10.3     16     u_insert/lock_release_mask[3]                      u_lock_table.clear_count_q[4]$_SDFF_PN0_/D
    1.0       17     u_insert/rsp_valid                                 u_response_arbiter.gen_lane[3].u_queue.credit$_SDFF_PN0_/D
    2.1       17     u_insert/rsp_valid                                 u_response_arbiter.out_data[65]$_DFF_P_/D

Stability
---------

Between runs af1fa26f and cc7b37ec, whose netlists differ in the reset synchronizer and in repair, the 11,808
registers that both runs hold moved 8.4 um on average, 26.6 um at the 95th percentile and 53.1 um at most. Between
runs f500afaf and af1fa26f, with the RTL fixes, they moved 9.3, 29.2 and 77.3 um. In run cc7b37ec 9 of the 11,809
fenced registers stand outside their fence's box, by 1.5 um at most, and the floorplan check finds none of the
4,500 rank arbiter flops outside the strip below its lane (60 to 335 of each arbiter's flops were outside in run
013508e4).

Congestion
----------

A global route of three passes on the placed database, with the flow's 25% derating of M2 to M7, gave these
overflows (not a sign-off figure; the route stage runs its own):

.. list-table:: Global routing overflow after placement
   :header-rows: 1

   * - Run
     - M2
     - M4
     - M6
     - Total
     - M6 usage
   * - 013508e4
     - 75,482
     - 85,512
     - 251,274
     - 432,007
     - 89%
   * - f500afaf
     - 38,853
     - 78,003
     - 121,518
     - 244,484
     - 68%
   * - cc7b37ec
     - 40,851
     - 81,030
     - 126,551
     - 251,479
     - 69%

The overflow is horizontal. Over the partitions only M6 runs east to west, and the dispatch bus, the lane results,
the hand-offs and the pass-through all end at pins on the partitions' north edges or in the north spine. M7 is
used to 10%.

Later stages
------------

The top's clock tree, global route and detailed route are recorded in the run records' Back end. They start from run
e8d3b434, which is run bfa7d5ce with the top's power grid vias split as in the partitions (+8.5 ps func, +5.6 ps
shift).

Trial placement of the top level
================================

The top was synthesized with the partitions as black boxes, placed on the floorplan built from the partitions'
views (546.0 x 233.3 um, 2.34:1) and timed at the slow corner with the flow's constraints, placement parasitics and
ideal clocks.

.. list-table:: Top placements (same flow, 6 threads)
   :header-rows: 1

   * - Run (place stage key)
     - RTL
     - Worst setup slack
     - TNS
     - Placed cells, buffers
     - Cell area (um2)
   * - 4b0aca06
     - lock stage compared in its deciding cycle (before 00789c5)
     - -580.1 ps
     - -207,349 ps
     -
     -
   * - 013508e4
     - 00789c5 (the RTL of the present commit)
     - -283.1 ps
     - -40,526 ps
     - 56,686, 14,681
     - 8,576
   * - 8a6cf0ea
     - 4a94edf (release decode, response pick and hand-off merge
       restructured, response port spare register)
     - -1,302.2 ps
     - -678,529 ps
     - 69,891, 28,237
     - 11,699
   * - 34c6920a
     - f21b9a7 (00789c5 with the response port spare register only)
     - -2,197.0 ps
     - -695,192 ps
     - 71,057, 28,785
     - 11,741

The first placement missed by 580 ps, all in the lock stage: from the hash-stage register through the compare of
both buckets against every entry into the wait-buffer masks, 28 levels. The lock stage now compares each candidate a
cycle ahead and corrects the registered hits in the deciding cycle (commit 00789c5), and the top then placed at
-283 ps. Its worst paths::

    slack_ps  levels startpoint                                  endpoint
    -283.1    11     host_rsp_ready                              u_response_arbiter.gen_lane[0].u_queue.credit/D
    -256.9    19     gen_spine[1].u_spine.rsp_valid/QN           u_response_arbiter.out_data[25]/D
    -199      13     u_lock_table.cand_rank_q/QN                 u_lock_table.chain_hit_q/D
    -167      22     u_lock_table.req_on_low_q/QN                u_dispatch room flops
    -143      11     u_core_reset_sync.sync_rst_n                u_lock_table
    -120      2      lock-table flop                             scan_out[10]

Two later changes aimed at these paths: a restructure of the release decode, the response arbiter's pick and the
hand-off merge, and a spare register at the response port so that ``host_rsp_ready`` reaches only the port's load
enables. Each made the placement far worse (runs 8a6cf0ea and 34c6920a). The worst paths became long wires with
logic at both ends, and repair filled the thin top regions with buffers (28,000 against 14,700)::

    slack_ps  levels startpoint                                      endpoint
    -2197.0   43     gen_spine[2].u_spine.release_valid[0]/QN        u_lock_table.clear_count_q[4]/D
    -1417.2   34     gen_spine[3].u_spine.release_lock_a[5]/QN       u_lock_table.clear_q[9]/D
    -1334.0   28     gen_spine[1].u_spine.rsp_valid/QN               u_response_arbiter.out_data[15]/D
    -1308.5   34     u_handoff_merge.pending_q[2]/QN                 u_handoff_merge.out_data[125]/D

The swing of 1.9 ns for 97 added flops shows that the top's placement is unstable: the top's own cells (about
8,600 um2 before repair, against the plan's 2,400) fill the 12 um strips, so their registers spread along the strips
and no path keeps to the 250 um rule. Both changes were taken back, and the RTL is again that of 00789c5. The next
changes start from the floorplan: taller strips (which also bring the outline from 2.34:1 toward 2.2:1), fenced
spine pipeline registers about every 250 um for releases, engine results and hand-offs, and a hand-off merge on each
side of the engine. The logic fixes above are then judged on a stable placement.

Not run at this stage: clock trees, hold, routing. The rank arbiters also spill out of the south strip under their
lanes (60 to 335 of about 1,120 flops each), which the floorplan check reports.

.. image:: achillea_hpu_place.png
   :width: 100%

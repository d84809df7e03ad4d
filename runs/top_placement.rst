Trial placement of the top level
================================

The top was synthesized with the partitions as black boxes, placed on the floorplan built from the partitions'
views (546.0 x 233.3 um, 2.34:1) and timed at the slow corner with the flow's constraints, placement parasitics and
ideal clocks.

.. list-table:: Top placements
   :header-rows: 1

   * - Run (place stage key)
     - RTL
     - Worst setup slack
     - TNS
     - Placed cells, buffers
     - Cell area (um2)
   * - 4b0aca06
     - lock stage compared in its deciding cycle
     - -580.1 ps
     - -207,349 ps
     -
     -
   * - 8a6cf0ea
     - commit 4a94edf
     - -1,302.2 ps
     - -678,529 ps
     - 69,891, 28,237
     - 11,699

The first placement missed by 580 ps, all in the lock stage: from the hash-stage register through the compare of
both buckets against every entry into the wait-buffer masks, 28 levels. The lock stage now compares each candidate a
cycle ahead and corrects the registered hits in the deciding cycle (commit 00789c5). A run on an uncommitted state
between the two gave -283 ps, with ``host_rsp_ready`` feeding the response arbiter's pick as its worst path; that
input now reaches only the port's load enables (commit 4a94edf).

On commit 4a94edf the top misses by 1.3 ns. The worst paths are no longer deep logic but long wires with logic at
both ends, and repair fills the thin top regions with buffers (28,237 of 69,891 cells)::

    slack_ps  levels startpoint                                      endpoint
    -1302.2   32     u_handoff_merge.chosen_q[1]$_SDFF_PN0_/QN       u_handoff_merge.out_data[182]$_DFF_P_/D
    -1298.9   25     u_lock_table.release_lock_a_q[8]$_DFF_P_/QN     u_lock_table.clear_q[7]$_SDFF_PN0_/D
    -1261.8   31     u_response_arbiter.gen_lane[2].u_queue.stored_q u_response_arbiter.out_data[69]$_DFF_P_/D
    -1250.7   28     u_insert/rsp_valid                              u_response_arbiter.out_data[25]$_DFF_P_/D

The hand-off merge selects among the four lanes' hand-off ports, which lie up to 450 um apart, in one cycle. The
response arbiter sits at the west edge and takes the engine's and the far lanes' results over 250 to 450 um. The
release ids of the far lanes cross the die into the lock table's decode. The cause is the floorplan as much as the
logic: the top's own cells (about 8,600 um2 before repair, against the plan's 2,400) fill the 12 um strips, so their
registers spread along the strips and no path keeps to the 250 um rule. The next changes are a split hand-off merge
on each side of the engine, fenced pipeline registers in the spine at about 250 um spacing for releases, engine
results and hand-offs, and taller strips, which also bring the outline toward 2.2:1.

Not run at this stage: clock trees, hold, routing. The rank arbiters also spill out of the south strip under their
lanes (60 to 335 of about 1,120 flops each), which the floorplan check reports.

.. image:: achillea_hpu_place.png
   :width: 100%

Trial placement of the partitions
=================================

Each partition was taken from ORFS synthesis through the project's own stages (floorplan, macros, pins, taps, power
grid, scan flop swap and stitching, global placement with repair) and timed at the slow corner with the flow's
constraints: scan flops and clock gates in place, 5% OCV on cells and nets, 33 ps setup uncertainty and ideal
clocks. The staging and stack macros have only a typical Liberty view, so they carry a 10% derate and their figures
are estimates.

.. list-table:: Placed partitions
   :header-rows: 1

   * - Level
     - Run (place stage key)
     - Synthesized cells
     - Placed cells, taps
     - Flops
     - Outline (um)
     - Worst setup slack
     - TNS
   * - ``probe_lane``
     - ea932fea9b973f21
     - 21,006
     - 22,612, 2,656
     - 5,638
     - 106.7 x 207.4
     - +1.0 ps
     - 0
   * - ``insert_engine``
     - 17d5dbc173cb0372
     - 17,255
     - 17,806, 1,738
     - 2,908
     - 43.6 x 207.4
     - +54.3 ps
     - 0

Both outlines come from the synthesized area at the starting utilization (46% in the lane, 50% in the engine). No
cell is SLVT yet. In shift mode (10 ns) both partitions have more than 4.4 ns of slack.

The lane's worst path runs from the staging read register through the slot compare into the match value register,
20 logic levels::

    slack_ps  levels startpoint                                 endpoint
    1.0       20     u_staging.stage_entry[1]$_DFFE_PP_/QN      u_match.b_value[52]$_DFFE_PP_/D
    1.4       20     u_staging.stage_entry[1]$_DFFE_PP_/QN      u_match.a_value[52]$_DFFE_PP_/D

The engine's runs from the sequencer's chain index into the chain records' bucket fields::

    slack_ps  levels startpoint                                 endpoint
    54.3      18     u_sequencer.chain[0]$_DFFE_PP_/QN          u_chains.chain_bucket[341]$_DFFE_PP_/D

The engine's first placement missed by 465 ps: the bit-serial CRC description of the hash unit mapped to a chain of
30 to 37 gates from the seed registers to the bucket registers. Each CRC bit is now one balanced parity tree of the
data and seed bits that reach it, and the path left the list of the worst.

.. list-table:: insert_engine hash path
   :header-rows: 1

   * - CRC form
     - Worst setup slack
   * - bit-serial loop
     - -465.4 ps
   * - parity tree per bit
     - +71.2 ps (first RTL), +54.3 ps (present RTL)

Not checked at this stage: hold (no clock tree), routing, and the final Liberty of the macros.

.. image:: probe_lane_place.png
   :width: 30%

.. image:: insert_engine_place.png
   :width: 15%

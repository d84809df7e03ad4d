Runs
====

One row for each run that reached a stage and decided something. Slack is setup slack at the slow corner with
5% OCV and 33 ps uncertainty in the functional mode, from placement parasitics and ideal clocks for a place run and
from extracted parasitics and the built tree for a final run. Hold, overflow and DRC are not measured before clock
tree synthesis and routing. The stage key names the run's folder under ``build/flow/LEVEL/``. The main figures of
every full sign-off run are written to ``signoff.csv`` by ``signoff run --record``.

Up to commit e58459e a stage key chained from the RTL; from commit 52252c6 on it chains from the synthesized
netlist. That commit changed only assertions, and synthesis gave the same netlists at every level, so the routed
runs were not rebuilt: on this machine their folders were linked under the new keys, which ``make`` then found
up to date. The runs keep their old names below.

.. list-table:: Keys of the routed runs before and after commit 52252c6
   :header-rows: 1

   * - Level
     - Keys up to commit e58459e
     - Keys from commit 52252c6
   * - probe_lane
     - route 52895ec3, final 79ad39f8, views 82f55513
     - route d3fe6d17, final 4bcb72e3, views 6c3f088a
   * - insert_engine
     - route c9b78365, final 7acedd99, views e36ec804
     - route 4d54f2a0, final 20c2a4a3, views 57fdbc30
   * - achillea_hpu
     - grt 9cff0306, route 9c35f13c, final 2f9754e3
     - grt 12ceb9b3, route f951d921, final e5ebbe2f

.. list-table::
   :header-rows: 1

   * - Level
     - Run (stage key)
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Std-cell area (um2)
     - Record
   * - insert_engine
     - place 026db091 (first RTL)
     - before 8bb1f45
     - global placement
     - -465.4
     - -13,460
     - not run
     - not run
     - not run
     - 2,760
     - Trial placement of the partitions
   * - insert_engine
     - place 17d5dbc1
     - ddda6d9 (engine RTL unchanged since)
     - global placement
     - 0 (worst +54.3)
     - 0
     - not run
     - not run
     - not run
     - 2,561
     - Trial placement of the partitions
   * - probe_lane
     - place ea932fea
     - 96c8d7e (lane RTL unchanged since)
     - global placement
     - 0 (worst +1.0)
     - 0
     - not run
     - not run
     - not run
     - 3,588
     - Trial placement of the partitions
   * - achillea_hpu
     - place 4b0aca06
     - before 00789c5
     - global placement
     - -580.1
     - -207,349
     - not run
     - not run
     - not run
     -
     - Placement of the top level
   * - achillea_hpu
     - place 8a6cf0ea
     - 4a94edf
     - global placement
     - -1,302.2
     - -678,529
     - not run
     - not run
     - not run
     - 11,699
     - Placement of the top level
   * - achillea_hpu
     - place 34c6920a
     - f21b9a7
     - global placement
     - -2,197.0
     - -695,192
     - not run
     - not run
     - not run
     - 11,741
     - Placement of the top level
   * - achillea_hpu
     - place 013508e4
     - 6e60c8f (RTL of 00789c5)
     - global placement
     - -283.1
     - -40,526
     - not run
     - not run
     - not run
     - 8,576
     - Placement of the top level
   * - achillea_hpu
     - place f500afaf
     - f99d976, 20 um strips and fenced units
     - global placement
     - -117.5
     - -2,179
     - not run
     - not run
     - not run
     - 9,688
     - Placement of the top level
   * - achillea_hpu
     - place cc7b37ec
     - 21fb638
     - global placement
     - 0 (worst +3.1; shift +5.6)
     - 0
     - not run
     - not run
     - not run
     - 9,697
     - Placement of the top level
   * - insert_engine
     - final 69bb2939
     - before a20736a
     - GDS
     - -4.5 (routed, extracted)
     - -7.6
     - +1.2 ps at FF
     - not read
     - 24 markers (M4.W.2)
     - 2,759
     - Back end
   * - insert_engine
     - final 7acedd99
     - a20736a
     - GDS, SIGNOFF PASS
     - 0 (worst +2.8)
     - 0
     - +8.5 ps at FF
     - not read
     - 0
     - 2,831
     - Back end
   * - probe_lane
     - final 5aa85d7d
     - before a20736a
     - GDS
     - 0 (worst +2.7)
     - 0
     - -2.5 ps at FF, 6 endpoints
     - not read
     - 0
     - 4,084
     - Back end
   * - probe_lane
     - place 44af0e44
     - a20736a
     - global placement
     - 0 (worst +1.8)
     - 0
     - not run
     - not run
     - not run
     -
     - Back end
   * - insert_engine
     - place 5be9af96
     - a20736a
     - global placement
     - 0 (worst +1.4)
     - 0
     - not run
     - not run
     - not run
     -
     - Back end
   * - probe_lane
     - final 79ad39f8
     - a20736a
     - GDS, SIGNOFF PASS
     - 0 (worst +4.1)
     - 0
     - +1.9 ps at FF
     - not read
     - 0
     - 4,366
     - Back end
   * - achillea_hpu
     - cts aabeee26
     - 15b4ebc
     - clock tree (placement parasitics)
     - -1.5 (TNS -2)
     - -2
     - +9.6 ps at FF
     - not run
     - not run
     - 11,107
     - Back end
   * - achillea_hpu
     - grt 81464777
     - 401e3e7
     - global route (global-route parasitics)
     - -178.3
     - -26,703
     - -21.8 ps at FF
     - 10,074 cells
     - not run
     - 11,300
     - Back end
   * - achillea_hpu
     - route 3b91f2ff
     - 938c540
     - detailed route, first pass only
     - -241.9
     - -51,183
     - -46.9 ps at FF
     - 10,074 cells at global route
     - 64,784 router markers
     - 11,300
     - Back end
   * - achillea_hpu
     - final b705d881
     - 938c540
     - GDS, no sign-off run
     - -241.9
     - -51,183
     - -46.9 ps at FF
     - 10,074 cells at global route
     - 64,784 router markers
     - 11,300
     - Back end
   * - achillea_hpu
     - grt 9cff0306 (pdn 5b48f15b, place aab6832f, cts d14bf007)
     - 22ea58a
     - global route (global-route parasitics), second build: core grid beside the partitions, M6 tracks at 68 nm,
       scan_en tree
     - -155.4
     - -22,980
     - -19.0 ps at FF
     - 10,747 cells
     - not run
     - 11,320
     - Back end
   * - achillea_hpu
     - route 9c35f13c
     - 22ea58a
     - detailed route, first pass and one repair pass
     - -226.8
     - -38,092
     - -30.2 ps at FF
     - 10,747 cells at global route
     - 41,997 router markers
     - 11,320
     - Back end
   * - achillea_hpu
     - final 2f9754e3
     - 22ea58a
     - GDS
     - -226.8
     - -38,092
     - -30.2 ps at FF
     - 10,747 cells at global route
     - 41,997 router markers
     - 11,320
     - Back end
   * - achillea_hpu
     - eco fd27fc6b (on route 9c35f13c, named route f951d921 under the netlist keys)
     - 0a54af3
     - hold repair on the routed database, then the whole die routed again (first pass and one repair pass)
     - -227.6
     - -38,129
     - +6.9 ps at FF
     - 10,747 cells at global route
     - 42,317 router markers
     - 11,523
     - Back end
   * - achillea_hpu
     - final efb0f1ae
     - 0a54af3
     - GDS; full sign-off OPEN, 22 checks pass
     - -227.6
     - -38,129
     - +6.7 ps at TT (sign-off)
     - 10,747 cells at global route
     - 8,888 DRC markers, 1,903 LVS shorts
     - 11,523
     - Back end
   * - achillea_hpu
     - grt 1152bb84
     - 0c9af88
     - global route, merged RTL, input-lead tree
     - -181.1
     - -10,222
     - -3.2 ps at FF
     - 1,387 cells
     - not run
     - 11,284
     - Back end, Top clock tree and hold repair
   * - achillea_hpu
     - grt ec013137
     - flow between commits f6297b3 and 6573863, with the front end's cones walked last
     - global route, merged RTL
     - -206.4
     - -2,014
     - -35.4 ps at FF
     - 135 cells
     - not run
     - 11,803
     - Back end
   * - achillea_hpu
     - grt 49de6f5c
     - flow between commits f6297b3 and 6573863, before registers joined their clock gate's fence
     - global route, merged RTL
     - -263.0
     - -5,143
     - -31.0 ps at FF
     - 140 cells
     - not run
     - 11,769
     - Back end, Demand across the partition cuts of the top
   * - achillea_hpu
     - grt d9018a10
     - 6573863 (ten congestion passes)
     - global route, merged RTL
     - -39.9
     - -261
     - -2.2 ps at FF
     - 55 cells
     - not run
     - 11,612
     - Back end, Demand across the partition cuts of the top
   * - achillea_hpu
     - route 0bf790b9
     - ccd0395 (20 passes at 12 threads)
     - detailed route, merged RTL, before the eco stage
     - -122.1
     - -11,875
     - -34.9 ps at FF
     - 55 cells (its global route)
     - 233 router markers
     - not read
     - Back end, Detailed route of the merged top
   * - achillea_hpu
     - eco 9e18145d, final 2569e520
     - 0cc4b3e (clean-up step alone, 12 threads)
     - trunk at double spacing, route markers' nets routed again; no timing repair
     - -116.8
     - -9,876
     - -28.9 ps at FF
     - 55 cells (its global route)
     - 187 router markers, 0 Rect Only
     - 11,612
     - Back end, Eco stage on the merged top
   * - probe_lane, insert_engine
     - final a314e295 and the engine's final of the same commit
     - 817a113
     - final stage again on the same routes: the SRAM supply vias' M4 drawn 72 nm; views byte-identical
     - +4.1, +2.8
     - 0
     - +1.9, +8.5 ps at FF
     - 0
     - 0 on the sampled windows; SIGNOFF PASS, 28 checks each
     - 4,366, 2,831
     - Back end, SRAM supply vias and M4.W.3
   * - achillea_hpu
     - final 0554c2b9 (eco 9e18145d)
     - 817a113
     - final stage with the partitions' new GDS; ``signoff run --record`` in full: SIGNOFF OPEN, 23 checks pass
     - -116.8
     - -9,624
     - -28.9 ps at FF
     - 55 cells (its global route)
     - M3.S.6 30, M2.S.6 13, M4.S.2 4; M4.W.3 none; 193 router markers
     - 11,612
     - Back end, SRAM supply vias and M4.W.3
   * - achillea_hpu
     - cts ea6ff993, grt a5853606
     - abe984a (grt at 8 threads)
     - global route with the trunk's spacing-only rule kept, and slew, setup and hold repaired again on its parasitics
     - -28.6
     - -61
     - +3.4 ps at FF
     - 53 cells
     - not run
     - not read
     - Back end, Timing of route 0bf790b9 against its global route
   * - achillea_hpu
     - route 314913aa
     - abe984a (20 passes at 12 threads)
     - detailed route over grt a5853606, 4 h 53 min in the router; stage reports on its extracted wires
     - -66.8
     - -2,505
     - -2.4 ps at FF, -16.6 ps at SS
     - 53 cells (its global route)
     - 26 router markers, none Rect Only
     - not read
     - Back end, Route 314913aa
   * - achillea_hpu
     - eco 5a142eba
     - abe984a
     - clean-up step alone: the route's 30 marker nets routed again with every other net held; worse than the route, not used
     - -66.7
     - not read
     - -2.4 ps at FF
     - 53 cells (its global route)
     - 176 router markers
     - not read
     - Back end, Eco stage on route 314913aa
   * - achillea_hpu
     - eco ffe20121, final 251d2c9d
     - b817a96
     - the route's wires kept; 776 cells swapped to LVT and 2 to RVT, no wire changed; stage reports
     - -29.7 (two scan_out ports)
     - -37
     - met in both modes (+5.0 ps at FF, +8.0 ps at SS)
     - 53 cells (its global route)
     - 26 router markers
     - 11,760
     - Back end, Eco stage on route 314913aa
   * - achillea_hpu
     - final 251d2c9d (eco ffe20121)
     - b817a96
     - ``signoff run --record`` in full: SIGNOFF FAIL in ``slack`` alone (two pending rows with nothing left under them); ``--only slack`` with them removed: OPEN
     - -28.4 (two scan_out ports; register endpoints met)
     - -35
     - +3.1 ps (met at SS, TT and FF)
     - 53 cells (its global route)
     - M4.S.2 4, V4.S.1-2-3 1; 26 router markers; 9 shorts
     - 11,760
     - Back end, Full sign-off of final 251d2c9d
   * - achillea_hpu_b0
     - eco bfbe2289, route ce4c1664
     - b817a96 (route at 12 threads)
     - B0 ECO on final 251d2c9d (503 added, 577 pins moved), then every net routed again from its guides; stopped after pass 3 (97,286 / 62,703 / 60,115 / 47,083 markers), too slow to end in the session; its first start was stopped by the machine's memory beside a sign-off run
     - not read
     - not read
     - not read
     - about 53 cells, as A0's (its global route of the changed nets)
     - not read
     - not read
     - Back end, B0 route from every net's guides
   * - probe_lane, insert_engine
     - views d7b8aaca, views 3a59b4d1
     - 5d2c1d3
     - views with ``max_transition`` 320 ps on every input pin (473 and 553 pins), written from the signed-off finals; Liberty otherwise unchanged, LEF unchanged
     - as signed off
     - as signed off
     - as signed off
     - as signed off
     - as signed off
     - as signed off
     - Back end, Slew limits on the partitions' inputs
   * - achillea_hpu
     - probe on final 251d2c9d with those views
     - 5d2c1d3 (views)
     - slew read at SS with the flow constraints and final 251d2c9d's SPEF: 768 pins over 0.32 ns, 551 of them partition inputs (worst ``u_lane3/rst_n`` 1.706 ns)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - Back end, Slew limits on the partitions' inputs
   * - achillea_hpu
     - place ca65264b, cts cfbe628e, grt 60035f9f
     - 5d2c1d3
     - global route with the new views: placement repair 6,216 buffers in 2,204 nets; 29 slew lines at SS, one a partition pin
     - -27.0
     - -38
     - met in both modes (func +6.3 ps, shift +2.6 ps at FF)
     - 57 cells
     - not routed
     - not read
     - Back end, Slew limits on the partitions' inputs
   * - achillea_hpu_b0
     - eco 7502f53e, route 42762109
     - 8480ec2 with the repeater band (12 threads)
     - B0 ECO on final 251d2c9d with 503 repeaters in the north channel's top rows, then every net routed from its guides; stopped at 40% of pass 1 (88,087 after pass 0, 71,987 then)
     - not read
     - not read
     - not read
     - about 53 cells, as A0's
     - not read
     - not read
     - Back end, B0 exit repeaters in the north channel's top rows
   * - achillea_hpu_b0
     - eco 0785993c, eco c19065eb
     - 5d2c1d3's script before two comments were reworded; the next commit's
     - B0 ECO on final 251d2c9d with the exit pins at x 2 to 62 um: none added, moved or resized, 577 pins moved, 593 nets listed for routing (577 with every net recorded, eco c19065eb); not routed
     - -29.7 (stage report, scan_out)
     - -37
     - met (stage report)
     - not read
     - not read
     - not read
     - Back end, B0 exit pins at the west end of the span
   * - achillea_hpu_b0
     - route b3bfe134 over eco c19065eb
     - bb9ff41 with ``B0_ROUTE_FULL = 0`` (3 threads)
     - the 577 exit nets routed with every A0 wire held, six passes and one round: 9,912 markers after pass 0, 4,525 at the end (1,966 at A0's cluster of ``pt_out`` output buffers, x 20 to 30 um, y 210 to 220 um); pass-through exit +118.5 ps setup, +88.9 ps hold
     - -43.3
     - -52
     - -4.6 ps at FF (func)
     - as A0's
     - 4,525 router markers
     - not read
     - Back end, B0 exit pins at the west end of the span
   * - achillea_hpu_b0
     - route 8ee592f8 (rounds from route b3bfe134's result)
     - bb9ff41 with ``B0_ROUTE_FULL = 0``, ``B0_ROUTE_ROUNDS = 4`` (3 threads)
     - a second round over the 1,427 nets that the markers name: 18,227 after its first pass, 15,141 after its second; stopped
     - not read
     - not read
     - not read
     - as A0's
     - not read
     - not read
     - Back end, B0 exit pins at the west end of the span
   * - achillea_hpu
     - place 88040e3f, cts cc116357, grt df7eab9e (probe, not kept)
     - 5d2c1d3 with a fence for the 1,154 exit cells in the north-west corner's top 10 um (3 threads)
     - global route; the fence moved the north-west congestion into x 50 to 60 um
     - -43.8
     - -73
     - met in both modes
     - 142 cells
     - not routed
     - not read
     - Back end, B0 exit pins at the west end of the span
   * - achillea_hpu
     - place, cts 2921f619, grt 59b13947 (probe, not kept)
     - e26c91a with ``PASS_WEST_REACH = 80`` (3 threads)
     - global route; stage two's spine box reaching 80 um east spread the congestion along the north channel
     - -110.1
     - -1,238
     - -35.1 ps func, -49.3 ps shift at FF
     - 308 cells
     - not routed
     - not read
     - Back end, B0 exit pins at the west end of the span
   * - achillea_hpu
     - route 9cd887c6, eco 0f704128, final 9708e0a4, views 144c0bf7
     - 5d2c1d3 (stage keys unchanged to 19a878a), 12 threads
     - routed (20 passes, 5 h 01 min): 285 markers; eco: clean-up left 1,438 so the route's wires stand, 706 cells to LVT; final and views
     - -8.8 (eco stage report; route stage -44.0)
     - -20 (route stage -1,526)
     - met at SS and FF in both modes
     - 57 cells (grt 60035f9f)
     - signoff: 218 router markers, 47 shorts; DRC 31 on 286 windows; LVS 39 shorts
     - 11,922.5
     - Back end, Route 9cd887c6 and full sign-off of final 9708e0a4
   * - achillea_hpu
     - signoff on final 9708e0a4 (``--record``)
     - stage keys of 19a878a
     - SIGNOFF OPEN, 23 checks pass; output setup -7.8 ps (3 ``scan_out`` ports); slew 144 / 29 / 26 pins at SS / TT / FF with the partitions' inputs counted; IR 1.97% / 1.20%; 178.3 mW
     - met on register endpoints
     - 0 on register endpoints
     - met (+2.8 ps)
     - as grt 60035f9f
     - M4.S.2 20, M5.S.2 4, M6.S.2 2, V4.S.1-2-3 4, V5.S.1-2-3 1
     - 11,922.5
     - Back end, Route 9cd887c6 and full sign-off of final 9708e0a4
   * - achillea_hpu
     - pdn 77a9cc0d, place 802d63f7, cts b4fac14b, grt 5ac6ab77 (probe, not kept)
     - 19a878a with ``PDN_STACK_PITCH = 2.16`` (3 threads)
     - global route; one M3 to M5 cut stack every 2.16 um instead of 0.54 um (7,344 to 1,836 M4 pads in the spine's rows)
     - -46.1
     - -144
     - -1.0 ps shift at FF
     - 50 cells (47 at the north-west corner)
     - not routed
     - not read
     - Back end, Strap stacks' M4 pads in the north spine
   * - achillea_hpu
     - place 5b2f6b8f, cts 19c6d614, grt 84b3f980
     - 19a878a with ``PASS_WEST_REACH = 6`` (4 threads), kept in the flow from the next commit
     - global route; stage two in the front end's north corner, out of the spine; not yet routed
     - -72.7 (``scan_out[10]``; registers -7.5)
     - -117
     - +3.7 ps func, -0.2 ps shift at FF
     - 3 cells (overflow 2)
     - not routed
     - 11,940.8
     - Back end, Stage two in the north-west corner
   * - achillea_hpu
     - place 43d142f3, cts a83aa591, grt 9247db43
     - 4e0260b (empty build folder; partitions rebuilt at views 5a22334a and e05ae2cf)
     - global route; each scan chain ends at the flop of its clock nearest its port; route 48caca7d started
     - -3.3 (``scan_out[1]`` from ``u_lane0``)
     - -3
     - +7.1 ps func, +6.8 ps shift at FF
     - 0 cells
     - not routed
     - 11,901.3
     - Back end, Scan chain terminals beside their ports
   * - probe_lane
     - route 8d47d348, final b205bc69, views f6859a3a
     - 3b7d315 (empty build folder; shift constraints with ``test_mode`` free), 6 threads
     - final and views; ``signoff run --record`` in full: SIGNOFF PASS, 27 checks pass; IR 0.42% / 0.40%; 34.0 mW
     - +4.1
     - 0
     - +1.9 ps at FF in both modes
     - 0
     - 0 on the sampled windows; LVS clean
     - 4,365.8
     - Back end, Partitions rebuilt with the repairs
   * - insert_engine
     - route 41ab6c07, final 8cb3d127, views ee8886b7
     - 3b7d315 (empty build folder; RTL with the undo mend's second form), 6 threads
     - final and views; ``signoff run --record`` in full: SIGNOFF PASS, 27 checks pass; IR 0.34% / 0.28%; 14.8 mW
     - +8.1
     - 0
     - +6.5 ps at FF in both modes
     - 0
     - 0 on the sampled windows; LVS clean
     - 2,826.2
     - Back end, Partitions rebuilt with the repairs
   * - achillea_hpu
     - place c787cdf5, cts 31984475, grt cc0ef169; route ff5eb019 started
     - 3b7d315 (empty build folder; the register port, idle and undo mends, ``LOCK_DEPTH`` 42; partitions' views f6859a3a and ee8886b7)
     - global route; detailed route running, 14 threads
     - -15.5 (``scan_out[0]`` from ``u_lane0``)
     - -16
     - +6.7 ps at FF in both modes
     - 3 cells (overflow 1)
     - not routed
     - 12,289.3
     - Back end, Top rebuilt with the repairs
   * - achillea_hpu
     - grt cc0ef169 (again), route_init a3a467e7; route 49fd5cdf started
     - 0217d96 (empty build folder on a new machine; partitions' views f6859a3a and ee8886b7 rebuilt at the same keys)
     - route_init, the router's passes 0 to 4 (14 threads): 69,987 / 25,498 / 20,754 / 5,776 / 3,552 markers, no
       unrouted net; the route stage from its wires ran when the session ended
     - -15.5 at grt (``scan_out[0]``)
     - -16
     - +6.7 ps at FF in both modes (grt)
     - 3 cells (overflow 1)
     - 3,552 router markers after pass 4
     - 12,289.3
     - Back end, Rebuilt on a new machine, and the route in two stages
   * - achillea_hpu
     - grt cc0ef169 (again); route_init de9509e5 started
     - cfb751a (empty build folder on a new machine; partitions rebuilt at the same keys, SIGNOFF PASS again under signoff 1.6d on commit e950732)
     - route_init to the router's pass 2 (14 threads): pass 0 69,987 markers in 56 min; stopped in pass 1 for the session's end, no database
     - -15.5 at grt (``scan_out[0]``)
     - -16
     - +6.7 ps at FF in both modes (grt)
     - 3 cells (overflow 1)
     - not routed
     - 12,289.3
     - Back end, Rebuilt a second time, and route_init to pass 2
   * - achillea_hpu
     - grt cc0ef169 (again); route_init de9509e5 started again
     - 8e2e603 (empty build folder on a new machine; partitions rebuilt at the same keys)
     - route_init to the router's pass 2 (14 threads, nothing beside it): pass 0 69,987 markers in 61 min; stopped 80% into pass 1 for the session's end, no database
     - -15.5 at grt (``scan_out[0]``)
     - -16
     - +6.7 ps at FF in both modes (grt)
     - 3 cells (overflow 1)
     - not routed
     - 12,289.3
     - Back end, Rebuilt a third time, and local cell fill

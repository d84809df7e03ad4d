Back end
========

Both partitions run from their placed databases through the clock tree, global route, detailed route and a final
stage that fills the rows, writes the database, DEF, netlist and SPEF, and streams the GDS with the platform's layer
map. Views for the top are then written from the routed database with extracted parasitics, one session for each
corner. The stages read the slow and fast Liberty together, time both modes, and save a database each. Stage keys
follow from the committed flow at ``NUM_CORES=6 ROUTE_CORES=4``.

The clock tree stage takes the SRAM clock pins off the net before the tree is built and then feeds each SRAM from
a buffer of its own, two tree levels above the nearest register leaf, so that the SRAMs are clocked about 40 ps
early at FF. That cut the lane's hold buffers from 5,173 to 3,322 at the same margin, against write paths with at
least 197 ps of setup to spare. Global route runs without critical-net weighting, because the timing-driven lane
route had not finished after 45 minutes, and ends with no overflow at either level. Slack from the flow's own
extraction matched the sign-off command's within 0.1 ps on every version compared.

.. list-table:: Slack by stage, func setup at SS / hold at FF (ps)
   :header-rows: 1

   * - Level
     - cts
     - grt
     - route
   * - probe_lane
     - +23.8 / +9.9
     - +14.2 / +10.0
     - +4.1 / +1.9
   * - insert_engine
     - +24.3 / +9.7
     - +20.2 / +10.1
     - +2.8 / +8.5

Detailed routing took 61 minutes for the lane and 20 for the engine on 4 threads of a shared machine. The tree
builder's dummy loads stay in the database (592 in the lane, 225 in the engine), and the gated branches arrive
about 40 ps apart from the free ones at FF, which costs hold buffers. The lane's hold margin at FF is only 1.9 ps,
and flat timing, which has not been run on routed data, may read it a few ps worse.

insert_engine
-------------

The first routed pass (final run 69bb2939) missed setup by 4.5 ps on two endpoints, and the sign-off DRC deck
found 24 markers of M4.W.2 on every M3 and M5 strap pair. M3 and M5 straps lie on one another, and the stacked
vias between them merged into continuous vertical M4 shapes. The straps now drop through single vias every 0.54 um,
which leaves separate M4 landings. Extraction then put eight pins on long nets that cross the partition from a port
up to 24% over the 320 ps slew limit that the placement estimate had met, so global route now repairs long wires
with repeaters every 60 um and a 25% slew margin.

.. list-table:: insert_engine, routed (final run 7acedd99, commit a20736a)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS, func and shift
     - +2.8 ps and +4,474 ps
   * - Hold slack, FF, func and shift
     - +8.5 ps and +8.5 ps
   * - Clock latency and skew (SS)
     - 226 ps, 30 ps
   * - Router and DRC markers
     - 0 and 0 (11,735 markers in rules that stock blocks also break, not judged)
   * - Power, workload at 1.111 ns
     - 14.8 mW, of which 8.6 mW is the SRAMs' estimate
   * - Static IR drop
     - 0.27% (1.9 mV)
   * - Cells placed, SLVT share
     - 20,150 with 4,522 buffers, 0% SLVT
   * - Die and utilization
     - 44.1 x 207.4 um, 54.2% at the end (49.6% at the start)

``signoff run signoff/insert_engine.toml`` in full gives SIGNOFF PASS, with 27 checks passed and frozen, antenna,
rebuilt, levels, goals, faults and record not applicable. Detailed routing took 17 minutes on 4 threads.

.. image:: insert_engine_layout.png
   :width: 20%

.. image:: insert_engine_congestion.png
   :width: 20%

probe_lane
----------

The first routed pass of the lane (final run 5aa85d7d) met setup (+2.7 ps) and missed hold by 2.5 ps at FF on six
scan-input endpoints, and nine output-port pins had slew of up to 341 ps against 320 ps. DRC, LVS, IR drop
(0.42%), gate-level simulation and equivalence passed. The repeaters on long wires at global route, added for the
engine, cleared the slew, and the lane's global route keeps a 15% track reserve in place of the stock 25%, because
it left cells congested between the staging macro rows while the layers were less than half used.

.. list-table:: probe_lane, routed (final run 79ad39f8, commit a20736a)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS, func and shift
     - +4.1 ps and +4,482 ps
   * - Hold slack, FF, func and shift
     - +1.9 ps and +1.9 ps
   * - Clock latency and skew (SS)
     - 250 ps, 36 ps
   * - Router and DRC markers
     - 0 and 0 (16,719 markers in rules that stock blocks also break, not judged)
   * - Power, workload at 1.111 ns
     - 34.1 mW, of which 27.5 mW is the SRAMs' estimate
   * - Static IR drop
     - 0.42% (3.0 mV)
   * - Cells placed, SLVT share
     - 30,821 with 11,049 buffers, 0% SLVT
   * - Die and utilization
     - 106.7 x 207.4 um, 50.7% at the end (46.0% at the start)

``signoff run signoff/probe_lane.toml`` in full gives SIGNOFF PASS, with 27 checks passed and the same checks
not applicable as for the engine.

.. image:: probe_lane_layout.png
   :width: 40%

.. image:: probe_lane_congestion.png
   :width: 40%

Top level
---------

The top runs from its placement (place e8d3b434, the partitions' routed views, +8.5 ps func and +5.6 ps shift)
through the clock tree, global route, detailed route and the final stage. Its late stages read the partitions'
fast views beside their slow ones, and pin their own thread counts (6 for the tree, 8 for global route and 12 for
detailed route and the final stage).

Clock tree
~~~~~~~~~~

A first tree built by the tree builder over all of the top's registers clocked them between 410 and 984 ps at SS
(trial on place bfa7d5ce). The registers stand in a ring of strips around the partitions, and one tree over the
whole die drew long wires and buffers that legalization moved up to 53 um. Hold repair then inserted 11,959
buffers and still left -20 ps. Three changes followed, each judged on the same placement:

.. list-table:: Top clock tree trials (SS arrivals of the top's own registers; endpoints failing hold at FF before
   repair, counted by the repair command for the first tree and by a report of the estimated tree for the others)
   :header-rows: 1

   * - Tree
     - Arrivals
     - Delay buffers
     - Endpoints failing hold
   * - One tree, trunk to the partitions
     - 410 to 984 ps
     - 76
     - 5,742
   * - A tree for each region, one branch for each clock gate, trunk as a chain along both strips
     - 722 to 767 ps
     - 2,034
     - 4,978
   * - The same regions under a trunk of equal branches (flow)
     - 112 branches, means 786 to 805 ps
     - 516
     - 2,987

The tree builder does not balance a gated branch against the registers beside it, and a clock gate with 576
registers behind it (the pass-through stages) was clocked some 450 ps after its neighbours, so each clock gate is
now a branch of its own. Balancing a chain trunk by delay cells held at SS but not at FF: the wire-heavy far
branches came late at FF, and hold failed on the near ones. The flow's trunk therefore gives every region the same
wires and buffers, and the remaining balance is cell against cell. The management clock, which a list of nets
leaves out, is named in the list (cts aabeee26).

.. list-table:: Clock tree stage, cts aabeee26 (placement parasitics)
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at FF
   * - func
     - -1.5 ps
     - +9.6 ps
   * - shift
     - +19.9 ps
     - +8.6 ps

Hold repair inserted 8,070 buffers, and the cell area rose to 11,107 um2.

Global route
~~~~~~~~~~~~

Over a partition only M6 runs east to west, and the global router counts about a third of its tracks there (a
capacity of 3 in a 0.57 um cell, where M7 keeps nearly all of its tracks), so the top's horizontal wires overflow
over the partitions and in the strips. Three things kept the stage's time bounded. Twenty congestion passes on
the clock tree's database had not ended after 50 minutes, and with the double-width rules of the trunk and the
tree roots three passes had not ended after 20. Without those rules three passes took under 3 minutes, so the
top's global route lifts the rules, routes with three congestion passes, and gives the rules back for the
detailed router. The reserve is 15% on M2 to M5 and 5% on M6 and M7, each layer set on its own, because a
setting for the whole range overrode the single layers.

Repair also had to move. With global-route parasitics each repeater that repair_design inserted rerouted its net
and the congested cells around it, and the repair had not ended after 25 minutes. Made after the route with
placement parasitics, the incremental update crashed in detailed placement (signal 11 in the router's dirty-net
callback). The top's stage therefore repairs slew, capacitance, setup and hold on placement parasitics first and
then routes once (grt 81464777):

.. list-table:: Global route stage, grt 81464777 (global-route parasitics)
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at FF
   * - func
     - -178.3 ps (TNS -26.7 ns)
     - -21.8 ps
   * - shift
     - -963.2 ps
     - -9.4 ps

10,074 global-route cells are left over capacity, for the detailed router. The top has 74,131 cells of its own
there (30,751 buffers, 11,542 taps), 11,300 um2. The worst functional paths run inside the hand-off merge over
the engine (``u_handoff_merge.pending_q`` to ``out_data``), where the route detours around the congestion. The
worst shift path is ``scan_en``: repair has strung its fan-out to every scan flop into a chain of some sixty
BUFx24 repeaters, 5.7 ns long against the 5 ns that scan shift gives it.

.. figure:: achillea_hpu_congestion.png
   :width: 60%

   Global-route congestion of the second build (grt 9cff0306).

Detailed route
~~~~~~~~~~~~~~

The router's first pass over the top takes about 25 minutes at 12 threads and ends with 182,139 markers, most of
them where the global route left cells over capacity, above the partitions and in the strips. Its first repair
pass went at about 5 minutes for each tenth of the die, some 50 minutes a pass, so the top's route stage stops
after the first pass (a bound of one pass still ran a repair pass). The markers stay in the route report and in
sign-off. Clearing them needs the global route's overflow solved first: more horizontal room in the strips, or
the missing M6 capacity over the partitions explained.

.. list-table:: Route stage, route 3b91f2ff (extracted parasitics, every net has wires)
   :header-rows: 1

   * - Mode
     - Setup at SS (TNS)
     - Hold at FF (TNS)
   * - func
     - -241.9 ps (-51.2 ns)
     - -46.9 ps (-8.2 ns)
   * - shift
     - -1,308.3 ps (-392.4 ns)
     - -25.1 ps (-0.15 ns)

The router's report of the pass lists 64,784 markers (it counted 182,139 violations in its own log before
merging them).

The final stage (final b705d881) fills the rows, writes the database, netlist, DEF and SPEF, and streams a GDS of
244 MB with both partitions' layouts merged. Its timing is that of the route stage above. ``make
achillea_hpu-views`` writes the top's hand-off views from it.

Full sign-off of final b705d881
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/achillea_hpu.toml`` ran in full on final b705d881 (flow of commit 938c540, partitions
timed by their views) in 34 minutes: SIGNOFF FAIL, 19 checks passed. A second full run with ``-j 6 --record``
(74 minutes, beside other runs) followed once the unread address bits were listed and the misses written as
pending rows: 20 checks passed, gatesim, slack, electrical, clocks, ir, routing, drc and lvs open under their rows,
and record failed only on the row that had stood for the missing record, which is now removed. Its figures went to
``runs/signoff.csv``. The figures of both runs:

.. list-table:: Top sign-off, final b705d881
   :header-rows: 1

   * - Check
     - Result
     - Figure and cause
   * - lock, size, placement, grid, crossings, equiv, bench, design, coverage, macros, parasitics, power,
       corners, mutants, rtl, exceptions, constrained, sdc, levels
     - pass
     - power 181.1 mW at the sign-off workload; 3 mutant survivors, each analysed in ``doc/plan.rst``
   * - structure
     - fail
     - ``reg_addr[1:0]`` unread; the interface gives a byte address whose two low bits are ignored, and the
       configuration now lists them under ``[[allow]]``
   * - gatesim
     - fail, 12 of 24
     - every test fails in the power-up variants with random seeds 1 and 2 (all-ones and seed 3 pass): the
       engine's configuration check fires at 3.0 ns; the likely cause is the unreset retiming stages of the core
       reset synchronizer (see the pending row)
   * - slack
     - fail, 10 of 36 items
     - func setup -241.9 ps at SS (769 of 26,029 endpoints), output setup -81.0 ps, hold -46.9 ps at FF (464
       endpoints), -34.3 at TT, -18.9 at SS; shift setup -1,306.6 ps on ``scan_en``
   * - electrical
     - fail
     - slew: 1,114 pins over 0.32 ns at SS (worst 0.538 ns), 80 at TT, 32 at FF
   * - clocks
     - fail
     - port register skew 85.7 ps at SS against 55.6 ps (``gen_spine[2].u_spine.rsp_data[32]``, 2 of 3,335
       port registers)
   * - ir
     - fail
     - VDD 3.34% (23.4 mV, at the partitions' supply terminals), VSS 5.48% (38.3 mV at the clock tap above
       ``u_lane0``, whose row rail had no via to the core grid's straps)
   * - routing, drc, lvs
     - fail
     - 45 of 49 router rule items, 25 of 28 DRC rules (M4.S.2 4,772 markers, M4.S.1 2,950), 2,483 traced
       shorts: the route stopped after the router's first pass
   * - goals
     - open
     - 2.01 cycles per probe, the pending row of every level
   * - record
     - error, then written
     - the first run was made without ``--record``; the second wrote the top's row

The project's own checks on the same data (``make scan-sim``, ``make xprop-sim``, ``make reports`` on signoff's
netlists and parasitics of final b705d881):

* ``scan-sim achillea_hpu``: PASS, 16 chains, all 37,223 scan flops of the routed top and partition netlists.
* ``xprop-sim``: PASS, 3,725 cycles, no unknown control output.
* flat timing: func setup -241.9 ps at SS (TNS -67.4 ns), hold -46.9 ps at FF; shift setup -1,338.0 ps; the
  same worst paths as sign-off, with 217,595 cells linked and every loaded net annotated.
* floorplan: channels 8.208 um (limit 12), SLVT 0% at every level, starting utilization 45.8% and 49.6%.
* IR drop summed across levels: VDD 88.67 mV (12.7%) and VSS 99.33 mV (14.2%) at ``u_insert`` against 3%,
  with the script's vectorless power of 299.3 mW for the top, above signoff's 181.1 mW; 72.0 and 82.5 mV of it
  at the engine's terminals in the top's grid.
* clock slew: at most 214.2 ps at SS on the top's 17,648 clock pins (``wire11025/A``), 82.0 ps in the engine and
  54.6 ps in the lane; the SDC sets no clock path limit, so these are reports.
* port registers: the top's 3,860 port registers of ``clk`` are clocked between 534.2 and 833.7 ps at SS (mean
  737.3 ps).
* pass-through: 577 bits through exactly 2 stages. B0 rank ports at 555 ps (report only, on this A0 layout):
  input setup slack -8.2, -28.9, -51.4 and -35.1 ps on ranks 0 to 3, outputs +208.6 ps or more.

.. figure:: achillea_hpu_layout.png
   :width: 60%

   Layout of the second build's final stage (final 2f9754e3).

Second build of the top
~~~~~~~~~~~~~~~~~~~~~~~

Three causes found on final b705d881 and its stages were changed in the flow, and the top was built again from its
power grid on (pdn 5b48f15b, place aab6832f, cts d14bf007, grt 9cff0306):

* **Core grid beside the partitions.** The core grid's M3 and M5 straps stopped at the 1.08 um keep-out, which is
  the centre line of the VSS rail of the first row above and below each partition. That rail got no via and was
  fed from the channels, about 100 um away, and sign-off read its worst VSS drop there (38.3 mV). The straps now
  stop 0.54 um from the partitions' north and south edges, and every such rail has its vias (read in the pdn
  database). East and west the whole keep-out stays: with half of it, a strap ran along the west edge of
  ``u_lane3`` inside its outline, and detailed placement's checks failed.
* **M6 capacity over the partitions.** The global router halves a layer's capacity wherever the layer below it is
  obstructed, if the layer's default via is wider than 0.8 of its track pitch. M6's default via is 54 nm wide, so
  at the platform's 64 nm pitch M6 counts as such a layer, and over each partition, whose abstract blocks M5, it
  kept about a third of its tracks. Three global routes of the tree stage's database without congestion passes
  compared: M6 resources over the die of 2.01 million as built, 3.35 million with M5 left out of the partitions'
  abstracts (a test only), and 3.15 million with M6 tracks at 68 nm, with overflow of 83,377, 23,898 and 32,852
  units. The global-route stage then laid M6 tracks at 68 nm, which keeps 36 nm between M6 wires. That setting was
  later replaced: M6 is back on the kit's 64 nm tracks with the router's rule kept off M6 (``runs/m6_capacity.rst``).
* **scan_en.** The global-route stage first replaces the repeater chain on ``scan_en`` by a buffer tree
  (``flow/scripts/scan_enable_tree.tcl``: 487 buffers, leaf clusters of at most 32 loads, trunk wires turned
  through the channels, a repeater at least every 100 um).

Placement and the clock tree came out as before (place +8.5 ps, cts -1.5 / +9.6 ps). At global route (grt
9cff0306, global-route parasitics):

.. list-table:: Global route stage, grt 9cff0306 against grt 81464777
   :header-rows: 1

   * - Figure
     - grt 81464777
     - grt 9cff0306
   * - func setup at SS (TNS)
     - -178.3 ps (-26.7 ns)
     - -155.4 ps (-23.0 ns)
   * - func hold at FF
     - -21.8 ps
     - -19.0 ps (TNS -1.6 ns)
   * - shift setup at SS
     - -963.2 ps
     - +3,597.8 ps
   * - shift hold at FF
     - -9.4 ps
     - -12.8 ps
   * - cells over capacity (overflow units)
     - 10,074 (19,330)
     - 10,747 (19,229)
   * - top cells (buffers)
     - 74,131 (30,751)
     - 74,349 (30,969)

The M6 change moved congestion but did not remove it: over the partition row the horizontally congested cells fell
from 7,386 to 4,477, while those in the north and south strips rose from 1,634 and 980 to 3,039 and 2,484, and
746 cells over the row are now vertically congested. The total overflow is unchanged. The top's east-west demand,
from the front end at the west edge to every partition, exceeds what the strips and M6 over the row carry, and
clearing it needs a floorplan change (the front end nearer the middle of the row, or taller strips), not a
router setting. A global route with 30 congestion passes on grt ee2cc652 (M6 change alone) was stopped after 21
passes and 40 minutes without a result.

The route stage now runs the router's first pass and one repair pass (route 9c35f13c, 12 threads, about 55
minutes beside other runs). The first pass ended with 106,305 violations, against 182,139 in the previous build,
and the repair pass with 69,535.

.. list-table:: Route stage, route 9c35f13c against route 3b91f2ff (extracted parasitics, every net has wires)
   :header-rows: 1

   * - Figure
     - route 3b91f2ff
     - route 9c35f13c
   * - func setup at SS (TNS)
     - -241.9 ps (-51.2 ns)
     - -226.8 ps (-38.1 ns)
   * - func hold at FF (TNS)
     - -46.9 ps (-8.2 ns)
     - -30.2 ps (-0.71 ns)
   * - shift setup at SS
     - -1,308.3 ps
     - +3,642.8 ps
   * - shift hold at FF (TNS)
     - -25.1 ps (-0.15 ns)
     - -15.5 ps (-0.96 ns)
   * - router markers in the report
     - 64,784 (first pass)
     - 41,997 (one repair pass)

Full sign-off of final 2f9754e3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/achillea_hpu.toml -j 10 --record`` ran in full on final 2f9754e3 (flow of commit 22ea58a)
and wrote its figures to ``runs/signoff.csv``. Against final b705d881:

.. list-table:: Top sign-off, final 2f9754e3 against final b705d881
   :header-rows: 1

   * - Check
     - final b705d881
     - final 2f9754e3
   * - slack, func setup at SS
     - -241.9 ps, 769 endpoints
     - -226.8 ps, 333 endpoints (37.9 ns in all)
   * - slack, hold at FF / TT / SS
     - -46.9 / -34.3 / -18.9 ps, 464 endpoints at FF
     - -30.2 / -21.0 / -16.7 ps, 206 endpoints at FF
   * - slack, shift setup at SS
     - -1,306.6 ps
     - passes
   * - slack, output setup
     - -81.0 ps
     - -79.8 ps (``u_lane0/scan_out[0]``)
   * - electrical, slew over 0.32 ns at SS / TT / FF
     - 1,114 / 80 / 32 pins
     - 880 / 48 / 4 pins
   * - clocks, port register skew at SS
     - 85.7 ps against 55.6 ps
     - passes
   * - ir, VDD / VSS
     - 3.34% / 5.48%
     - 3.34% / 3.83%, both at the engine's supply terminal
   * - routing, router rule items failing
     - 45 of 49
     - 40 of 44
   * - lvs, traced shorts
     - 2,483
     - 1,619
   * - drc
     - 25 of 28 rules fail, 14,630 markers
     - 19 of 22 rules fail, 8,566 markers; V6.S.1-2-3 rose from 370 to 1,187 while every other rule fell (the
       68 nm M6 tracks may cause it; not analysed)
   * - gatesim
     - 12 of 24
     - 12 of 24: a partition's check at 3.0 ns in two power-up variants (seeds 1 and 3)

The other checks pass, power included. The run's verdict was SIGNOFF FAIL, because two pending rows that had
stood for final b705d881 (shift setup and port skew) had nothing left under them; the rows were rewritten for
final 2f9754e3, and ``signoff run signoff/achillea_hpu.toml --only slack,clocks --out
build/signoff/achillea_hpu-rows`` then gave slack OPEN (28 of 36 items pass, every miss under its row) and clocks
PASS (16 of 16 items); the clocks row is removed.

The project's own checks on final 2f9754e3: the top's scan simulation passes (16 chains, 37,223 flops); flat
timing reads func setup -226.8 ps at SS and hold -30.2 ps at FF, and shift setup +3,626.9 ps; clock slew at
most 129.7 ps; the top's own IR drop fell from 66.9 to 24.3 mV on VSS, while the sum at ``u_insert`` stays at
88.7 mV on VDD and 99.3 mV on VSS, since the engine's terminals read the same 72.0 and 82.5 mV as before; the
top's port registers are clocked between 509.8 and 761.9 ps; the B0 rank inputs read +12.1, +2.0, +7.0 and
-1.6 ps at 555 ps (a report on the A0 layout).

Hold repair on the routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grt stage repairs hold on placement estimates. Global-route and extracted wires then moved the clock arrivals
of far-apart registers: the worst path, from a rank arbiter's engine FIFO to a scan input in the next arbiter, had
85 ps of skew at global route and 97 ps after the route, and its slack went from +10 ps in the repair's own view to
-19.0 ps at global route and -30.2 ps after the route. The flow's report and sign-off agreed on the routed figure.

The eco stage (``flow/scripts/top_eco.tcl``) now follows the route at the top. It reads the route stage's
extracted wires at both corners and the flow constraints, repairs hold alone with a 15 ps margin, places only the
new cells with every other cell locked, and routes again. The repair reported 702 hold buffers at 2,435 endpoints
within the margin; the netlist gained 2,785 BUFx2 cells named ``hold*``, and no other cell changed. The first try
ran the detailed router with only its first pass: started on a database read from disk, the router rerouted the
whole die (3 minutes for the first 10% of the die, as in the route stage, and 15,062 violations at 20%), and the
try was stopped. The stage therefore runs
the route stage's first pass and one repair pass (43 minutes at 12 threads).

.. list-table:: Route stage against eco stage (flow reports, extracted parasitics)
   :header-rows: 1

   * - Figure
     - route 9c35f13c
     - eco fd27fc6b
   * - func setup at SS (TNS)
     - -226.8 ps (-38.1 ns)
     - -227.6 ps (-38.1 ns)
   * - func hold at FF / SS
     - -30.2 / -16.7 ps
     - +6.9 / +8.0 ps
   * - shift hold at FF / SS
     - -15.5 ps / not listed
     - +12.8 / +39.3 ps
   * - router markers (first pass, after the repair pass)
     - 106,305, 41,997
     - about 83,900, 42,317
   * - cells
     - 74,349
     - 77,134

Full sign-off of final efb0f1ae
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/achillea_hpu.toml -j 8 --record`` ran in full on final efb0f1ae (commit 0a54af3, the RTL of
commit 52252c6) and gave SIGNOFF OPEN: 22 checks pass, and routing, ir, drc, lvs, slack, electrical and goals are
open, every miss under its row in ``signoff/pending``.

.. list-table:: Top sign-off, final efb0f1ae against final 2f9754e3
   :header-rows: 1

   * - Check
     - final 2f9754e3
     - final efb0f1ae
   * - slack, func setup at SS
     - -226.8 ps, 333 endpoints
     - -227.6 ps, 345 endpoints (37.9 ns in all)
   * - slack, hold at FF / TT / SS
     - -30.2 / -21.0 / -16.7 ps
     - +6.9 / +6.7 / +8.0 ps, in both modes
   * - slack, output setup at SS
     - -79.8 ps
     - -81.7 ps, 4 endpoints
   * - electrical, slew over 0.32 ns at SS / TT / FF
     - 880 / 48 / 4 pins
     - 878 / 48 / 4 pins
   * - gatesim
     - 12 of 24
     - 24 of 24
   * - ir, VDD / VSS
     - 3.34% / 3.83%
     - 3.34% / 3.83%, at ``u_insert``
   * - routing, router rule items failing
     - 40 of 44
     - 39 of 43
   * - drc
     - 19 of 22 rules, 8,566 markers
     - 19 of 22 rules, 8,888 markers
   * - lvs, traced shorts
     - 1,619
     - 1,903
   * - power
     - 180.7 mW
     - 180.9 mW

The V6 spacing markers (1,188) lie on signal vias in the congested strips. Their positions, taken from the deck's
output, do not repeat with the 10.8 um pitch of the M6 and M7 straps, so the grid's via arrays do not cause them.

The project's own checks on final efb0f1ae: the top's scan simulation passes (16 chains, 37,223 flops); flat
timing reads func setup -227.6 ps at SS (TNS -44.3 ns) and hold +2.5 ps at FF in both modes, and shift setup
+3,626.1 ps; clock slew at most 129.7 ps; the top's port registers are clocked between 510.4 and 764.5 ps; the
summed IR drop at ``u_insert`` stays at 88.7 mV on VDD and 99.3 mV on VSS; the B0 rank inputs read +13.3, +3.3,
-8.5 and -0.2 ps at 555 ps (a report on the A0 layout).

IR drop at the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~

Both rails read their worst drop at ``u_insert``'s supply terminal, at the engine's centre. A solve of the same
layout in OpenROAD's own analyzer, with only ``u_insert`` drawing its 14.8 mW and the top's pins as the source,
read the same 23.4 mV. Its branch currents show the engine's whole current drawn on the nodes of its M5 supply
straps along the one row at y = 125.28 um: each strap segment between that row and the M6 straps 2.6 um below
carries about 2 mA. In the layout the engine's current is spread over its whole outline, so the figure measures
the lumped model rather than the top's grid.

East-west demand at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nets of final efb0f1ae with pins on both sides of vertical cuts through the die, each traced back through repair
buffers to the register or partition pin that drives it:

.. list-table:: Nets crossing each cut
   :header-rows: 1

   * - Cut (x)
     - Nets
     - Main sources
   * - 60 um (front end to ``u_lane0``)
     - 2,333
     - lane outputs 482, pass-through stage two 318, spine stations 234, engine 99
   * - 150 um (``u_lane0`` to ``u_lane1``)
     - 2,613
     - pass-through stage one 577, lane outputs 322, spine stations 234, engine 99
   * - 250 um (``u_lane1`` to ``u_insert``)
     - 3,056
     - lane outputs 624, pass-through 577, engine 99, rank 1 read data 61
   * - 330 um (``u_insert`` to ``u_lane2``)
     - 2,308
     - pass-through 577, lane outputs 524
   * - 430 um (``u_lane2`` to ``u_lane3``)
     - 1,675
     - pass-through 577, lane outputs 324

The plan put the busiest cut at about 1,720 wires against some 2,330 M6 tracks after the router's reserve. The
built design carries 3,056 there, and the pass-through alone takes 577 of them at every cut. Lowering the demand
needs a change of the plan (where the pass-through stages stand, and where lane outputs and the engine's buses
merge), not of the router.

Third build of the top: lane pair merges
----------------------------------------

The RTL of commit 0732537 merges the buses of neighbouring lanes before they cross a partition (Achillea-HPU design
plan, Lane pair merges). The flow changed with it: M6 is back on the kit's 64 nm tracks with the global router's
transition-layer rule kept off M6 (``runs/m6_capacity.rst``), the M6 straps are 0.288 um at 7.2 um for the IR budget
(``runs/ir_drop.rst``), the merges stand in spine stations beside the pins of the lane nearer their destination,
and the eco stage repairs slew, capacitance and setup before hold. Four placements of the merged top reached
global route (five global routes), each at 6 threads and its global route at 8.

.. list-table:: Global routes of the merged top (func mode, global-route parasitics, SS setup and FF hold)
   :header-rows: 1

   * - Run
     - What changed
     - Congested cells
     - Setup WNS / TNS
     - Hold at FF
     - Cells
   * - grt 12ceb9b3 (before the merges)
     - second build, M6 tracks at 68 nm
     - 10,747
     - -155.4 ps
     - -19.0 ps
     - 74,349
   * - grt 1152bb84
     - merges, 64 nm M6, new straps, the tree that clocks input registers ahead (``runs/clock_tree.rst``)
     - 1,387
     - -181.1 ps / -10.2 ns
     - -3.2 ps
     - 73,878
   * - grt ec013137
     - stage two also in the front end's north 40 um, ten congestion passes, the earlier tree, front end's cones
       walked last
     - 135
     - -206.4 ps / -2.0 ns
     - -35.4 ps
     - 79,434
   * - grt 49de6f5c
     - the spine stations' cones walked first instead
     - 140
     - -263.0 ps / -5.1 ns
     - -31.0 ps
     - 78,985
   * - grt d9018a10
     - registers fenced with their clock gate, no gate cloning in repair
     - 55
     - -39.9 ps / -0.26 ns
     - -2.2 ps
     - 78,329

In grt 1152bb84 the congestion sat in the north spine over ``u_lane0`` and ``u_lane1``: 1,025 of the 1,387 cells
lie there, among the pass-through's nets into stage two, the near dispatch bus and lane 0's hand-off. Stage two's
577 inputs converged on the 19 um east edge of its fence in the spine. With the front end's north end added to its
fence, its inputs spread over a taller edge, and ten congestion passes cleared the rest down to 135 cells, 92 of
them still at the spine's west end.

The same build showed two causes of setup misses that were not the route's. The tree that clocks input-port
registers ahead spread the top's register latencies over 213 ps, so the flow went back to the earlier tree. And in
the next two builds the host port's 64 registers that synthesis leaves without their unit's name sat at x 250 to
300 um, in the engine's spine station: the last pass of the fence script had given them the fence of a station
logic cell that drives them. Placement repair also cloned the host port's head clock gate, and the clone's
registers got no tree (560 ps of clock slew). The paths from ``host_req_data`` through them into the hash stage
missed by up to 263 ps. Registers now take the fence of their clock gate, and repair clones no gate.

With both fixed (place d3a70e4a, cts c3bdb578, grt d9018a10; commit 6573863 with ten congestion passes), the tree
stage reads func setup -37.8 ps and hold +6.3 ps at FF after 14,339 hold cells, and the global route leaves 55
congested cells, func setup -39.9 ps (TNS -261 ps over 20 endpoints) and hold -2.2 ps at FF. Shift mode meets
setup. The worst paths are the end of scan chain 11 at stage two into ``scan_out[11]`` (-39.9 ps), the release
slots of ``u_release_east`` into the lock stage (-23.8 ps, about 285 um in one cycle) and one seed register into
the hash stage (-20.8 ps).

::

    congested_cells 55
    setup_slow_worst_slack_ps -39.9
    setup_slow_tns_ps -261.3
    hold_fast_worst_slack_ps -2.2
    cells 78329   flops 12529   buffers 32251   clock_buffers 1566   taps 11542   slvt_pct 0.0

.. list-table:: Nets across the cuts, final efb0f1ae (before) and grt d9018a10 (after), from ``make reports``
   :header-rows: 1

   * - Cut
     - Before
     - After
     - Horizontal tracks, free of supply shapes (after)
   * - front end to ``u_lane0``
     - 1,497
     - 1,377
     - 5,367
   * - ``u_lane0`` to ``u_lane1``
     - 2,609
     - 2,239
     - 5,361
   * - ``u_lane1`` to ``u_insert``
     - 2,680
     - 2,074
     - 5,361
   * - ``u_insert`` to ``u_lane2``
     - 2,275
     - 1,605
     - 5,361
   * - ``u_lane2`` to ``u_lane3``
     - 1,676
     - 1,569
     - 5,361

The router keeps 15% of M2 and M4 and 5% of M6 in reserve, which leaves about 4,900 of the free tracks at each cut.
The busiest cut now takes 2,239 of them (46%), against the target of at most 60%. The largest classes there are
the pass-through's stage one (577), the near dispatch bus (411 nets from 207 sources, since repair buffers it as
one chain with loads hung on its far end), the engine's memory request (320) and rank 0's read data (258).

Detailed route of the merged top
--------------------------------

The detailed route of grt d9018a10 (route 0bf790b9, the flow of commit ccd0395, up to 20 passes at 12 threads)
ran for 5 hours 11 minutes, 5 hours 4 minutes of them in the detailed router. The markers fell quickly over the first five passes and slowly after, while each pass
took longer on fewer cores: from pass 11 on the router spent most of each pass on a few workers, at about two
cores' worth of CPU time.

.. list-table:: Markers after each pass of route 0bf790b9 (from the stage's log)
   :header-rows: 1

   * - Pass
     - Markers
     - Minutes
   * - 0
     - 64,953
     - 28.7
   * - 1
     - 21,038
     - 35.2
   * - 2
     - 17,515
     - 24.5
   * - 3
     - 4,931
     - 19.0
   * - 4
     - 3,072
     - 12.9
   * - 5
     - 2,384
     - 9.3
   * - 6
     - 2,037
     - 10.1
   * - 7
     - 1,720
     - 8.2
   * - 8
     - 1,640
     - 7.8
   * - 9
     - 1,404
     - 8.3
   * - 10
     - 1,004
     - 9.9
   * - 11
     - 758
     - 12.8
   * - 12
     - 648
     - 15.6
   * - 13
     - 598
     - 20.6
   * - 14
     - 524
     - 20.0
   * - 15
     - 408
     - 18.7
   * - 16
     - 281
     - 11.7
   * - 17
     - 398
     - 11.1
   * - 18
     - 295
     - 6.2
   * - 19
     - 246
     - 4.9
   * - final check
     - 233
     - 8.8

No net is left open. Of the 233 markers, 199 are Rect Only on M4 and M5, and 200 lie in the strips north and south
of the partition row, where the port pins and their registers stand (``scripts/reports/marker_regions.tcl`` on the
stage's report). The busiest 10 um bins are at x 180 to 210 um in the south strip (54 markers), below ``u_lane1``'s
rank port. In the first build's route (f951d921) the same script put 20,881 of 41,997 markers in the south strip and
15,034 in the north strip.

::

    markers 233
    north strip     85  M2 2, M4 28, M5 51, M6 4
    south strip    115  M1 4, M2 14, M4 14, M5 81, M6 1, V3 1
    front end        9  M5 9
    channels        15  M4 12, M5 3
    over partitions  9  M5 9

Timing on the route's extracted wires, before the eco stage's repair: func setup -122.1 ps at SS (TNS -11.9 ns) and
hold -34.9 ps at FF (TNS -3.2 ns), shift setup met and shift hold -30.9 ps at FF. The worst setup path runs from
``u_handoff_west.pending_q[1]`` to ``u_config.idle_q``, and its capture clock arrives 177 ps before its launch
clock (694.6 against 872.1 ps). The stage's electrical report lists 676 pins over the 320 ps slew limit at SS, worst 574.9 ps
at ``_49368_/B1``; the eco stage repairs slew before setup and hold.

The first eco run on this route (eco ab4ccd42, commit a7c5db1) repaired 836 slew misses (226 cells resized, 860
buffers in 730 nets) and brought func setup from -122.1 to -52.0 ps at SS (TNS -10.3 ns, 302 cells resized, 16
buffers), the worst endpoint then ``scan_out[10]``. Its hold repair found 3,215 endpoints within its 15 ps margin
and stopped the stage with RSZ-0060 at its limit of 2,722 buffers (3%), with hold at -8.5 ps. The stage now goes on
from that limit with the buffers placed, at 5% and a 10 ps margin (commit 532a9b4), and the misses left stay in its
reports.

The second eco run (eco of commit 532a9b4) needed only 760 hold buffers for 884 endpoints at the 10 ps margin, and
its repair ended at func setup -52.0 ps (endpoint TNS -72 ps) with hold met at FF. Its held-wire route of the
changed nets then left 29,650 markers after its first pass (Short on M2 5,375, M4 2,704 and M3 2,532), where a
route of every net begins from some 65,000. The new and resized cells stand under held wires of neighbouring nets,
which the router may not move, so their pins short to them. The run was stopped there. Releasing the wires of
every net that crosses a changed cell's outline, and routing those nets with the changed ones, is the next step.

The eco stage used to start the detailed router on every net of the routed database read from disk: on the
first build it began from 83,891 markers and took 43 minutes for two passes, as long as a route. It now holds
every wire that its repair leaves alone as fixed metal and routes the changed nets alone, as B0's route does
(``flow/scripts/hold_wires.tcl``). The markers that the route stage leaves therefore stay, and the route stage's
passes are the only repair of them. The pass-through's wires are not laid as a planned band on M6: OpenROAD has
no per-net layer range, and a band held by region adjustments left 107,123 units of overflow in a trial
(``runs/m6_capacity.rst``).

Eco stage on the merged top: clean-up, repair and held-wire routes
------------------------------------------------------------------

Runs of this section: the eco stage on route 0bf790b9, commits 4f2966e to the head of this record. Each detailed
route ran at 12 threads.

**Rect Only markers come from the trunk's wide wires.** Of route 0bf790b9's 233 markers, 202 are Rect Only on M4
to M6, and every one is on a clock trunk or tap net (``clock_trunk_*``, ``clock_tap_*``), which carried a rule of
double width and spacing. Read from the database at ``clock_trunk_north_leaf0_out`` (62.98, 250.05 um): a 48 nm
M5 wire ends at y 250.040 um on a VIA56 whose 46 nm landing reaches to 250.037 um, and at ``clock_tap_u_lane3_out``
a 24 nm pin-access segment of M5 joins the 48 nm wire. Either union of shapes is no rectangle, which the kit forbids
on those layers. The tree's other rules (double spacing at the default width) left none.

**Clean-up step** (``flow/scripts/top_eco_clean.tcl``): the 28 trunk and tap nets get a rule of double spacing at
the default width, and they and the nets that the route's markers name (64 nets in all) are routed again with
every other net held as fixed metal (81,402 nets, 2.18 million shapes). Markers after each of the seven passes:
1,719, 691, 396, 285, 223, 207, 187; 15 minutes in the detailed router. No Rect Only marker is left; the 187 are
Short (M2 26, M4 22, M6 14, M3 12, M5 2), Metal Spacing (M6 26, M2 21, M4 20, M3 9, M5 6, M7 2), end-of-line rules
on M2 to M5 (27) and one cut spacing on V4, where the routed nets meet held ones. Timing on the step's extracted
wires, before any repair: func setup -116.8 ps at SS (TNS -9.9 ns), hold -28.9 ps at FF (TNS -2.4 ns); on the route
stage's wires the same figures were -122.1 ps and -34.9 ps, so the trunk's narrower wires cost no slack.

**Freeing more nets made the held-wire route worse**, in every form tried:

.. list-table:: Held-wire routes of the eco stage on route 0bf790b9
   :header-rows: 1

   * - Nets routed again
     - Nets
     - Markers after the first pass
     - Markers at the end
   * - the clean-up step: trunk and the route's marker nets
     - 64
     - 1,719
     - 187 after 7 passes
   * - the same, and every net within 1 um of a route marker (stopped)
     - about 5,400
     - 31,951 (17,966 after the second pass, 11 minutes a pass)
     - stopped
   * - a second round: every net within 0.3 um of the 187 markers (stopped)
     - 2,016
     - 18,211
     - stopped
   * - a second round: the nets that the 187 markers name (stopped)
     - 160
     - 3,099
     - 897 after 6 passes, against 187 before
   * - the repair's changed nets and the nets whose M1/M2 wires pass over a changed cell (stopped)
     - 10,338
     - 116,089 (20 minutes)
     - stopped

Most markers lie where a routed net meets a held one, and the router may move only the first. Routing again the
held neighbours of a marker moves the conflict outward rather than removing it: in the congested strips every
net freed is routed among held wires too. The eco stage therefore runs one route after each step, and a round
that leaves no fewer markers than the one before stands down (``route_rounds`` in
``flow/scripts/hold_wires.tcl``).

**Repair step** (``flow/scripts/top_eco_repair.tcl``, on the clean-up step's wires): 837 slew misses repaired
(226 cells resized, 709 buffers in 731 nets), setup from -116.8 to -13.5 ps at SS on placement estimates of the
changed nets (247 resized, 11 buffers, 20 removed; the one endpoint left is ``scan_out[10]``), and hold met with
856 buffers over 1,044 endpoints at a 10 ps margin. The detailed placer placed the 2,524 new and resized cells, every other cell locked. Its held-wire
route then began with 116,089 markers (table above), so the repair step is off (``ECO_REPAIR = 0`` in
``flow/achillea_hpu/config.mk``) and the eco stage is the clean-up step alone; the route's setup, hold and slew
misses stay open.

**Final 2569e520 and its sign-off** (eco 9e18145d, the clean-up step alone; ``signoff run`` in full at -j 6 on
commit 0cc4b3e, 79 minutes): SIGNOFF FAIL, 21 checks pass. The figures:

::

    routing   193 markers, 23 of 27 rule items fail (Corner Spacing M3 37, M2 16; EOL keep-out M3 15, M2 12)
    drc       4 of 7 items fail on 286 of 1,430 windows: M4.W.3 1,480, M3.S.6 30, M2.S.6 13, M4.S.2 4
    lvs       22 shorts, 0 of 81,484 nets open
    setup     func -116.8 ps at SS, 320 of 27,555 endpoints, 9.6 ns in all; output setup -69.6 ps (scan_out[11])
    hold      -33.6 ps at SS, -24.0 ps at TT, -28.9 ps at FF, both modes (26 / 111 / 134 endpoints)
    slew      674 pins over 0.32 ns at SS, 29 at TT, 15 at FF
    ir        VDD 13.8 mV (1.97%), VSS 8.4 mV (1.20%), against 2.0%: pass
    power     177.9 mW
    cells     78,329 at the top (22,268 LVT, 56,061 RVT, no SLVT), 135,678 fill

The checks that failed beyond the pending rows were slack (hold had no row), ir (its two rows of final efb0f1ae
still stood though the drop now passes), levels (the partitions' sign-off runs predate RTL edits of the merges,
though their layouts are unchanged) and record (its figures were recorded on final efb0f1ae). The pending rows
now give this run's figures. The partitions' full runs that followed (commit 3570fe7) passed 27 checks each and
failed only record, on the bench's moved figures; ``--only bench --record`` at each level, and ``--only
bench,design,size,parasitics,slack --record`` at the top, wrote the new figures into ``runs/signoff.csv``. The
top's timed endpoints and wire length are not recorded again. The layout picture is ``runs/achillea_hpu_layout.png``.

Tool behaviour met on the way, each with its cure in the scripts:

- A second ``detailed_route`` in one OpenROAD session rejected restored guides of nets that it had held the first
  time (DRT-0218, guide not connected to design); a new session reading the same database accepted them. Every
  detailed route of the eco stage and of B0 now runs in a session of its own.
- The held-wire route clears the pins' access points and writes back only those of the pins that it routes. On its
  database the resizer's global-route parasitics missed over 1,000 pins (EST-0026) and stopped (RSZ-0074); with the
  access points made again by ``pin_access``, setup repair crashed (signal 11) in its first move; with placement
  estimates, the incremental global route stopped (GRT-0703). The changed nets now get their global routes with
  every routed net held (``route_free_nets_globally``), as B0's route does.
- Held nets keep their guides through the detailed route, in their order (a new guide goes to the head of the list).

SRAM supply vias and M4.W.3
---------------------------

Runs of this section: final stages a314e295 (probe_lane), the insert_engine final of the same commit and 0554c2b9
(top, over eco 9e18145d), commit 817a113.

The 1,480 M4.W.3 markers of final 2569e520's sign-off all lie inside the partitions (x about 39, 44, 170, 175,
396 to 407, 436 and 452 um), two at each via. Read from the top's GDS at (39.2, 101.2) um: the shape is the M4 of
``VIA45_1_2_58_58``, a via of two cuts that pdngen draws between the SRAMs' M4 supply pins and the M5 straps, 120 by
96 nm. The kit's rule M4.W.3 forbids an M4 width that is an even multiple of the 24 nm minimum, and the SRAM models
have no layout with which the via's M4 could merge. The same via stands in each partition's own GDS (3,102 in
``probe_lane``, 877 in ``insert_engine``); the partitions' own sign-off runs passed DRC because their sampled
windows held none of them, while the top's 1,430 windows held some of the 13,285 in the die.

The final stage (``flow/scripts/final.tcl``) now narrows the M4 landing of every via whose M4 height is an even
multiple of 24 nm by 12 nm on each side: 96 to 72 nm, inside the pin, the cuts where they were. Only the via's
definition changes. The partitions' LEF and Liberty views came out byte-identical to the ones before, so the
top's stages up to the eco stage kept their keys; the top's final key now reads the partitions' GDS, which it had
not. Both partitions then passed ``signoff run`` in full again (SIGNOFF PASS, 28 checks each; setup +4.1 / +2.8 ps,
hold +1.9 / +8.5 ps, unchanged).

Timing of route 0bf790b9 against its global route
-------------------------------------------------

Runs of this section: grt d9018a10 (global-route parasitics) and route 0bf790b9 (its extracted SPEF), read with
OpenSTA in the flow's two-corner session, func constraints; ``scripts/diag/clock_arrivals.tcl`` and
``scripts/diag/compare_arrivals.py`` on commit 817a113 and after.

Setup at SS fell from -39.9 to -122.1 ps and hold at FF from -2.2 to -34.9 ps between the global route and the
route. Endpoint by endpoint:

- Hold: 136 endpoints miss after the route, 119 of them scan inputs (SI), 93 in ``u_response_arbiter`` and 18 in
  ``u_dispatch``. Each lost 11 to 42 ps (median 35 ps) against its global-route slack. At the global route, 21
  endpoints stood below 0 ps, 689 below 10 ps and 8,299 below 20 ps; a 20 ps margin there would have padded 8,299
  endpoints to reach 131 of the 136.
- Setup: 351 endpoints miss after the route, 194 in ``u_dispatch`` and 107 in ``u_lock_table``; the 216 of them
  that stood within 30 ps at the global route lost 65 ps at the median, the worst ``u_config.idle_q`` (-1.4 to
  -122.1 ps).
- Clock arrival at the registers, route against global route, mean per unit: -45 ps in ``u_rank_arbiter1``,
  -30 to -42 ps in the other rank arbiters, ``u_result_east``, ``u_engine_bus``, ``u_config``, ``u_host_port``,
  ``u_lock_table`` and ``u_pass_through``; about 0 in ``u_dispatch`` and ``u_handoff_merge``; +12 to +14 ps in
  ``u_response_arbiter``, ``u_release_west`` and ``u_result_west``. So the registers of the north-west branches
  were clocked some 45 ps after the rest, where the global route had them together.
- Traced stage by stage: the trunk down to ``clock_trunk_north_west`` and ``clock_trunk_south_west`` was about
  20 ps faster on the route's wires (the double-width rule halved the trunk's resistance, which the global route,
  run without the rule, did not count). From ``clock_trunk_north_west`` to the leaves of the north-west corner the
  route was 13 to 15 ps slower per stage: the router led the double-spaced trunk round the congested corner, where
  the global route's 55 congested cells lie (x 40 to 60 um, y 220 to 250 um, with the pass-through's second stage).

What changed for the next route (``flow/scripts/top_cts.tcl``, ``flow/scripts/top_global_route.tcl``): the tree
gives the trunk the spacing-only rule from the start, so its routed resistance is the default width's, as the
global route counts it; the global route keeps that rule on the trunk's 28 nets, so that it takes the detour
itself; and after the global route, slew, setup and hold are repaired again on the global route's parasitics
(written to a SPEF and read back), at a hold margin of 10 ps, inside an incremental route.

Not run
-------

A clean detailed route of the top, and with it a top that passes routing, DRC and LVS.

# Achillea-HPU

Achillea-HPU is the key-value hash probe and update unit of a near-memory DIMM buffer. It answers GET, PUT and
DELETE requests against a cuckoo hash table kept in the DIMM's own DRAM, split into one sub-table for each of four
rank-subchannels. A front end hashes each key with two CRC-32C indices and checks both buckets against a lock table,
four hardened `probe_lane` partitions read and compare the buckets on their own rank ports, and one hardened
`insert_engine` partition runs the displacement chains of PUTs that find both buckets full. The block is built in
ASAP7 for 900 MHz: a top level `achillea_hpu` with the five partitions and 30 SRAMs. B0 is an interface revision of
the top, made as an ECO on the routed A0 database.

![Final A0 top (final 9708e0a4 over route 9cd887c6): front end at the west, the five partitions in one row under the top's M6 and M7 wiring](runs/achillea_hpu_layout_small.png)

Signed off: the partitions `probe_lane` and `insert_engine`, SIGNOFF PASS with 28 checks each in full runs on commit
817a113, after the SRAM supply vias' M4 was narrowed. Not signed off: the top in either revision. The A0 top is now
built with partition views that hold every partition input to the 0.32 ns slew limit (final 9708e0a4 over eco
0f704128 and route 9cd887c6, stage keys of commit 19a878a), and `signoff run --record` in full on it gives SIGNOFF
OPEN: 23 checks pass, and every miss is a pending row. Setup on every register endpoint and hold at SS, TT and FF
pass in both modes. What misses: 218 router markers with 47 shorts (LVS traces 39), DRC 31 markers in five spacing
rules, nearly all in one square of the north spine at x 53 to 70 um, y 229 to 245 um, where the pass-through's 577
`east_data` wires reach its second stage; three `scan_out` ports by up to 7.8 ps; 144 pins over the slew limit at SS
(29 at TT, 26 at FF), the partitions' inputs now counted; and the rate goal. The project's own flat timing across
the partitions now misses func setup by 7.5 ps at SS (8 endpoints), where the top built with the earlier views
missed by 161.0 ps on the core reset's slow edge. That earlier top (final 251d2c9d, 26 router markers, 9 LVS shorts)
had 551 partition pins over the slew limit, unseen by its sign-off. B0 (exit pins at x 2 to 62 um of the north edge,
no instance added or moved) was routed in part on final 9708e0a4 and is not signed off and has no views. The flow
now holds the pass-through's second stage in the front end's north corner, out of that square, and ends each scan
chain at the flop nearest its port: built from an empty build folder at commit 4e0260b, that top's global route
(grt 9247db43) has no congested cell, func setup -3.3 ps at SS on one endpoint and hold +7.1 / +6.8 ps at FF; its
detailed route (route 48caca7d) read 65,558 / 23,473 / 20,037 markers after passes 0 to 2 (route 9cd887c6:
67,073 / 23,056 / 19,761) and has no result in this commit. Release 1.0 has not been made.
Figures below come from the runs that they name: this README's A0 top sign-off figures from final 9708e0a4 (stage
keys of commit 19a878a, scripts of commit 5d2c1d3), its newest global route from commit 4e0260b, the partitions'
from commit 817a113 (rebuilt at the same keys from an empty build folder with commit 4e0260b: the same view sizes
and SIGNOFF PASS again).

## Targets and results

| Target | Specification | A0 | B0 | Run |
|---|---|---|---|---|
| Sustained rate, requests rotated over the four ranks | at most 2.0 cycles per probe | 2.010, open (ports busy 99 to 100% of the cycles; see the run records, Lock table depth) | same RTL as A0 | bench `+test=workload`, seed 1, commit f6297b3 (same figure on 21fb638) |
| Hit latency, last beat to response | at most 8 cycles | 8 | same RTL as A0 | bench `+test=latency`, commit f6297b3 |
| Cells of the top (own, buffers and ties aside) | limit 46,000 (locked, with the size check's allowance) | 49,259 in flow synthesis with the merges (46,228 before); 78,329 cells at global route with buffers, hold cells and 11,542 taps | A0's netlist with repeaters | flow synthesis and grt d9018a10, commit 6573863 |
| Coverage, lines and branches (top, lane, engine) | at least 90% | 99.86/99.51%, 100/100%, 99.5/98.6% | same RTL as A0 | sign-off runs on commits 0732537 (top) and 52252c6 |
| Mutants caught, all and control (top, lane, engine) | 26 of 30 and 14 of 20 | 29 and 19, 27 and 19, 26 and 19 | same RTL as A0 | `--only mutants` on commit f6297b3 (top), 52252c6 |
| Routed timing of the partitions at SS and FF, both modes | setup and hold met | lane setup +4.1 ps, hold +1.9 ps; engine setup +2.8 ps, hold +8.5 ps | the same partitions | final runs a314e295 and the engine's of the same commit (routes of commit a20736a), `signoff run` in full on commit 817a113 |
| Sign-off of the partitions | SIGNOFF PASS | both SIGNOFF PASS (28 passed each), DRC 0 on their sampled windows, LVS clean; IR drop 0.42% and 0.27% against 1.0%; 34.1 and 14.8 mW | the same partitions | same runs |
| Starting utilization (lane, engine) and outline | 46%, 50%, about 2.2:1; die at most 137,800 um2 | 46.0%, 49.6%; die 549.9 x 250.6 um (137,790 um2), 2.19:1 | same outline | floorplan stages |
| Lock table depth | 30 to 48 | 36 | same RTL as A0 | run records, Lock table depth |
| SLVT share | at most 35% of cells | 0% at every level (final 9708e0a4: 22,936 LVT, 57,346 RVT, no SLVT; the flow loads no SLVT library) | no SLVT cell added | final stage cell counts; `make reports` |
| Top global route | no overflow | grt 9247db43 (commit 4e0260b: stage two in the front end's north corner, each scan chain ending beside its port; route started): 0 congested cells; func setup -3.3 ps on `scan_out[1]` from `u_lane0` (TNS -3.3 ps), hold +7.1 / +6.8 ps at FF in func / shift, 26 slew lines at SS. grt 84b3f980 (stage two moved, chains not): 3 congested cells, overflow 2; func setup -72.7 ps on `scan_out[10]`. grt 60035f9f (the top with the partitions' input slew limits, commit 5d2c1d3, signed off below): 57 congested cells, 42 of them at the north-west corner; func setup -27.0 ps (TNS -0.04 ns), hold +6.3 / +2.6 ps at FF in func / shift, 29 slew lines at SS (one a partition pin). Earlier views: grt a5853606, 53 cells, -28.6 ps. Busiest cut 2,239 nets (u_lane0 to u_lane1) on 5,361 free horizontal tracks after the supply shapes. Before the merges: 10,747 cells, -155.4 ps, 2,680 nets (grt 12ceb9b3) | A0's, with B0's changed nets routed globally over the held A0 wires | run records, Back end, Slew limits on the partitions' inputs; `make reports` on final 9708e0a4 |
| Top detailed route | routed clean | route 9cd887c6 (20 passes, 5 h 01 min, 12 threads): 285 router markers, 215 of them in the 10 um square at x 50 to 60 um, y 230 to 240 um, where the pass-through's `east_data` nets reach its second stage; sign-off's routing check reads 218 markers and 47 shorts (26 of 30 items fail). The eco stage's held-wire clean-up left 1,438, so the route's wires stand. The top built with the earlier views (route 314913aa) had 26 | full route of every net from its guides on final 9708e0a4 (eco 58299ce6, exit pins at x 2 to 62 um): 74,087 markers after pass 0 and 4,779 after pass 11 (A0's route 67,073 / 756), lost with its build folder when the machine was replaced. Earlier ECOs with 503 repeaters were stopped (47,083 after four passes; 88,087 after one) | route 9cd887c6 and eco 0f704128 (stage keys of commit 19a878a); run records, Back end, Route 9cd887c6 and full sign-off of final 9708e0a4 |
| Top timing after the route, SS setup and FF hold | met in both modes | func setup met at SS on every register endpoint and hold met at SS, TT and FF in both modes (signoff, worst hold +2.8 ps); output setup -7.8 ps at SS on `scan_out[0]` from `u_lane0` (3 ports, 16.6 ps in all); 144 pins over the 320 ps slew limit at SS (worst 456 ps), 29 at TT, 26 at FF, the partitions' inputs counted. The route's own report read -44.0 ps at SS before the eco stage swapped 706 cells to LVT on the routed wires (stage report after it: -8.8 ps, `scan_out` ports only; hold met) | not built | `signoff run` on final 9708e0a4; eco 0f704128 |
| Top sign-off | SIGNOFF PASS | final 9708e0a4: SIGNOFF OPEN, 23 checks pass (equivalence, gate simulation, mutants, power 178.3 mW, IR 1.97% / 1.20%, levels and 17 more); open under pending rows: routing (218 markers, 47 shorts), DRC (M4.S.2 20, M5.S.2 4, M6.S.2 2, V4.S.1-2-3 4, V5.S.1-2-3 1 on 286 of 1,430 windows), LVS (39 shorts, no open), output setup, slew and the rate goal; figures recorded with `--record`. Final 251d2c9d (earlier views): 26 markers, DRC 5, LVS 9 shorts, output setup -28.4 ps, 217 slew pins with the partitions' inputs not counted | not run | `signoff run --record` in full on final 9708e0a4 (stage keys of commit 19a878a); excerpt in `runs/signoff_final_9708e0a4.txt` |
| IR drop summed over the levels (own report) | within 3% per rail; the top's own within 2.0% | `make reports` on final 9708e0a4: summed VDD 12.98 mV (1.85%) at `u_lane1`, VSS 12.11 mV (1.73%) at `u_lane2`; the top's own 1.43% / 1.34% with each partition's current spread over its pin nodes; pass. signoff's IR check on the same final: VDD 13.8 mV (1.97%), VSS 8.43 mV (1.20%), against 2.0%: pass | not run | `make reports` and `signoff run` on final 9708e0a4 |
| B0 ECO bounds | at most 3,000 instances added or moved, clock tree frozen | | on final 9708e0a4, exit pins at x 2 to 62 um (eco 58299ce6): none added, moved or resized, 577 pins moved, 577 nets listed for routing, no fill removed; not yet routed, so no count on a routed B0. With the pins over x 2 to 158 um (eco bfbe2289, on final 251d2c9d): 503 repeaters added | `make b0-eco` with commit 19a878a's scripts; eco bfbe2289 at commit b817a96 |
| Hand-off views | database, GDS, LEF, Liberty and SPEF of each corner, netlist, SDC of each mode, run records | partitions and A0 complete (run records, Hand-off views: probe_lane views 5a22334a, insert_engine e05ae2cf, A0 144c0bf7 from final 9708e0a4) | not built | `scripts/list_views.sh` on the three sets, stage keys of commit 19a878a |

## What is closed and what is open

Closed on this commit:

- The specification (`doc/plan.rst`), the interface (`doc/interface.rst`) and the review table
  (`doc/design_review.rst`), with the two review rounds of the plan, the protocol-model findings and the review of
  the lane pair merges (A1 to A12).
- Two Murphi models of the lock protocol and a SymbiYosys proof of the release queue's bound on a model of the
  lane's release rules, run by `make model`. The same proof on the lane's RTL is undecided for three of the four
  rules, which rest on bench assertions (`doc/design_review.rst`, A1).
- The reference model (`model/`), the generated vectors (`tests/cases/`) and the top-level testbench (`tb/`), twelve
  runs, all passing from zero, random and all-ones power-up states. The RTL's assertions run in every sign-off bench
  run, since Verilator 5.046 compiles them unless `--no-assert` is given. `make bench-bad` plants ten RTL faults,
  and each fails its run.
- Scan at every level, one clock domain a chain. `make scan-sim` reads each chain's stitched order from the routed
  database and checks every chain's length and every flop's bit; `make scan-sim-bad` shows a cut chain, two swapped
  flops and a flop left out each failing.
- `probe_lane` and `insert_engine`: SIGNOFF PASS in full, in both modes, against the locked limits of this commit.
- M6 over the partitions: the global router halved it because VIA67 is long for the 64 nm pitch; the flow now keeps
  that rule off M6 on the kit's tracks (run records, M6 capacity over the partitions).
- Every net across the partition cuts is named by `make reports` (run records, Demand across the partition cuts of
  the top).
- The summed IR report adds each partition's own worst drop to the top's drop at its pin nodes, with the power of
  the workload run (run records, IR drop at the top). On final 9708e0a4 it reads 1.85% on VDD and 1.73% on VSS
  (limit 3%), the top's own 1.43% / 1.34% (limit 2.0%), and signoff's IR check passes at the top (1.97% / 1.20%) and
  in each partition (0.42%, 0.27%).
- `make scan-sim` passes on the final databases at every level (the top's final 9708e0a4, the partitions'
  unchanged), and `make scan-sim-bad` sees its planted faults fail (both run on the stage keys of commit 19a878a);
  `make xprop-sim` passes and `make xprop-sim-bad` fails as planted, at commit ce8d27c, whose RTL and four-state
  scripts this commit keeps unchanged.
- Each rank arbiter keeps its own `rd_ready` register (four flops in flow synthesis).
- The top's setup at SS and hold at SS, TT and FF on every register endpoint, in both modes, in sign-off on final
  9708e0a4 (and before on final 251d2c9d): the eco stage's threshold-voltage step swapped 706 cells to LVT on
  failing setup paths, on the routed wires and without a new wire (run records, Back end, Eco stage on route
  314913aa, and Route 9cd887c6 and full sign-off of final 9708e0a4); `make vt-swap-bad` shows its outline check
  stopping on a master of another outline. Output setup, slew and the flat timing across the partitions stay open
  (below).
- B0's rank budgets read on the A0 layout at 555 ps: every rank input and output passes on final 9708e0a4 (inputs
  +62.4, +46.8, +30.2 and +45.8 ps on ranks 0 to 3, outputs +191.5 ps or more), where rank 1's inputs missed by 11.8
  ps on final 0554c2b9.
- DRC rule M4.W.3: its 1,480 markers at the top were the M4 of the SRAM supply vias inside the partitions (96 nm, an
  even multiple of the 24 nm minimum), which the partitions' sampled windows had missed; the final stage now draws
  that M4 72 nm, and the top's sign-off on finals 0554c2b9, 251d2c9d and 9708e0a4 reads none (run records, Back end,
  SRAM supply vias and M4.W.3).
- The hand-off set of every level: the routed database, GDS, LEF, the Liberty of each corner (one session a corner,
  from constraints without drivers, the top's reading each partition's view of the same corner), the netlist, SPEF
  under each corner's name, the SDC of each mode and the run records. `make handoff` builds the sets of both
  partitions and both revisions of the top, and `make views-list` lists them in `runs/views.rst`; `make
  views-list-bad` sees a set without a view fail. The chip-integration notes are in `doc/integration.rst`, and the
  plan and interface give B0 beside A0.

Open, each with its figure in `signoff/pending`, the run records or the review table:

- The sustained rate: 2.010 cycles per probe against at most 2.0. The rank ports carry a beat in every cycle, and
  the engine's chain reads take the rest, so no depth of the lock table reaches the goal.
- The top's global route: 57 congested cells, 42 of them at the north-west corner, and func setup -27.0 ps at SS on
  grt 60035f9f (commit 5d2c1d3). The pass-through's wires are not laid as a planned band on M6, since OpenROAD has
  no per-net layer range (run records, M6 capacity over the partitions).
- The top's routing, DRC and LVS (final 9708e0a4): 218 router markers in sign-off (285 in the route's own count), 47
  of them shorts (LVS traces 39, and no open), and 31 DRC markers in M4.S.2, M5.S.2, M6.S.2, V4.S.1-2-3 and
  V5.S.1-2-3 on sign-off's 286 sampled windows of 1,430. 212 of the 218 lie in x 53 to 70 um, y 229 to 245 um, the
  rows of the pass-through's second stage in the north spine, where its 577 `east_data` wires arrive from the east;
  the spine's M4 tracks are full there, and the M3 and M5 straps' single-cut stacks leave an M4 pad every 0.54 um on
  every strap, every 5.4 um across the spine. The route's 20 passes ended there, and routing the marker nets again
  with every other net held made more markers (1,438), so the eco stage keeps the route's wires (run records, Back
  end, Route 9cd887c6 and full sign-off of final 9708e0a4). The top built with the earlier views (final 251d2c9d)
  had 26 markers and 9 shorts at the same place, with 695 fewer repair buffers. Three fixes tried at global route
  did not clear it and are not kept: a fence for the exit cells, a wider box for stage two, and one cut stack every
  2.16 um (47 congested cells at the corner against 42; run records, Back end, Strap stacks' M4 pads in the north
  spine). A fourth clears it at global route: the placer had packed 336 of stage two's cells into the spine, 156 of
  them in the square of the markers, and with stage two held in the front end's 40 um tall north corner
  (`PASS_WEST_REACH = 6`, now in the flow) grt 84b3f980 leaves 3 congested cells, none at the corner (run records,
  Back end, Stage two in the north-west corner). With each scan chain now ending at the flop nearest its port, the
  global route of commit 4e0260b (grt 9247db43) has no congested cell and misses func setup by 3.3 ps on one
  endpoint (run records, Back end, Scan chain terminals beside their ports). That top's detailed route was started
  and has no result in this commit, so routing, DRC and LVS stay open under the rows of final 9708e0a4.
- The top's timing (final 9708e0a4): setup and hold pass on every register endpoint in both modes, but three
  `scan_out` ports miss output setup by up to 7.8 ps at SS (the SDC gives `scan_out` half a period in func mode),
  and 144 pins miss the slew limit at SS (29 at TT, 26 at FF). The eco stage repairs only by swapping cells between
  RVT and LVT, which needs no new wire; a repair with new buffers on the routed wires met hold and reached -13.5 ps
  on placement estimates on an earlier route, but the held-wire route of what it changed began at 116,089 markers,
  so it is off (`ECO_REPAIR = 0`). The clock tree's skew is not balanced on routed wires: the north-west branches
  arrive 45 to 50 ps after the south ones, which the global route foresees and repairs around.
- Flat timing with the partitions' netlists and wires (`make reports`, final 9708e0a4) misses func setup at SS by up
  to 7.5 ps (TNS 24.9 ps, 8 endpoints: `scan_in[1]` into `u_lane0` through the lane's hold buffers, three of rank
  arbiter 2's write-data registers and four top registers); hold passes flat at FF in both modes (+0.9 ps) and shift
  setup passes. The top built with the earlier views missed by 161.0 ps on the core reset's 1.71 ns edge into
  `u_lane3`, which the partitions' views did not hold to a slew limit; they now give every input 0.32 ns (run
  records, Back end, Slew limits on the partitions' inputs). The views' input constraints stay scalar, so sign-off's
  timing at the top does not follow a partition input's slew into the partition.
- The top's clock tree: hold repair after the tree pads the input ports and the scan hops between branches, which
  the 5% derate on unshared clock path needs at about 800 ps of insertion (run records, Top clock tree and hold
  repair). A tree that clocks the input registers ahead cut the hold cells by a third, but its gated branches stood
  about 100 ps ahead of their neighbours and setup fell to -181.1 ps at global route, so the flow keeps the earlier
  tree.
- DRC is read by sign-off on a fifth of each die's 10 um windows. The partitions passed on theirs while 13,285 of
  their SRAM supply vias broke M4.W.3 (seen at the top); the same sampling may hide other markers at any level.
- B0: its ECO on final 9708e0a4 (eco 58299ce6) packs the 577 exit pins at the west end of the north edge's span, x 2
  to 62 um, 0.10 um apart on M5 and M7 in turn, where no exit wire is longer than A0's longest, so it adds, moves
  and resizes no instance and lists only the 577 exit nets for routing. Its route routes every net again from its
  guides (the held-wire route of the exit nets alone left 4,525 markers on the earlier A0, most at A0's cluster of
  `pt_out` output buffers); route 486f70af read 74,087 markers after pass 0 and 4,779 after pass 11, against A0's
  67,073 and 756, and was lost with its build folder when the machine was replaced. B0 is to be made again on the
  top with stage two in the front end's north corner, once that top is routed. Earlier ECOs with 503 repeaters were stopped (run
  records, Back end, B0 exit repeaters in the north channel's top rows, and B0 exit pins at the west end of the
  span). B0 is not signed off, has no pending rows, and its final, views and `make b0-reports` are not built. Read
  on the A0 layout (`make reports`, final 9708e0a4), B0's 555 ps rank budgets pass (worst input +30.2 ps on rank 2),
  and the pass-through holds 577 bits through exactly two stages.
- Release 1.0 is not made: it needs a `make signoff` from a clean checkout, which the top's five-hour route and B0's
  put out of one session's reach, and `signoff run --release` on each configuration.
- Review rows still open (`doc/design_review.rst`): D2, D8 and the rows whose evidence is the top's route, and the
  layout rows of the merge review (A2 to A4, A7, A8) as far as they need a route.
- The four-state check runs on Yosys output, because Icarus rejects the named struct patterns in `hpu_rank_arbiter`.

## Using the repository

The project needs these installed tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS counts
as signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog and KLayout. `make model` also needs Debian's `rumur` and SymbiYosys (its engines
here are Yosys's ABC).

| Command | What it does |
|---|---|
| `make test` | What CI runs (`scripts/ci.sh`): the lock check, the function checks, coverage and mutants of every level, the four-state reset simulation and its planted fault, the flow of `probe_lane` to global placement with its floorplan check, synthesis of the other levels, and the early constraint checks of all three |
| `make signoff` | Every level rebuilt to GDS and its hand-off views (partitions first, then the top and B0), `signoff run` in full at each level and on B0, then the project's own checks: `scan-sim`, `xprop-sim`, `reports`, the B0 instance count, `b0-reports`, the view listing and the planted-fault runs of each |
| `make handoff` | The hand-off views of both partitions and both revisions of the top, and their listing in `runs/views.rst` (`make views-list`) |
| `make bench` | Design and bench checks of every level |
| `make model` | The lock protocol models (rumur) and the release queue bound proof (`make release-bound`, SymbiYosys) |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make LEVEL-STAGE` | One flow stage, for example `make probe_lane-final`; stages are synth, floorplan, macros, pins, taps, pdn, scan, place, cts, grt, route, eco (at the top: the clean-up route of the trunk and the route's markers, kept only where it leaves fewer markers than the route; with `ECO_REPAIR = 1`, slew, setup and hold repair with new buffers on the routed wires; with `ECO_VT = 1`, setup and hold repair by swapping cells between RVT and LVT, which changes no wire), final and views. The top's layout stages first bring the partitions' views up to date |
| `make scan-sim`, `make xprop-sim`, `make reports` | The project's own checks alone; each has a `-bad` target that plants a fault and must see it fail |
| `make bench-bad` | Bench runs on ten planted RTL faults (among them a chain's entries released when its answer is queued, chain records kept through a block reset, a pair merge that always serves one lane first, an idle flag blind to the rank ports), each of which must fail |
| `make vt-swap-bad` | Shows the eco stage's threshold-voltage swap stopping on a master of another outline (on the lane's final database) |
| `make -f flow/flow.mk LEVEL=achillea_hpu pictures NUM_CORES=6` | Copies the final stage's layout picture and the global route's congestion picture of the stages that the keys name into `runs/`, with a small copy of the layout for this README |
| `make achillea_hpu_b0` | B0, built from the A0 top's final database by the scripts in `eco/`; `make b0-count` counts the instances that it adds or moves against 3,000, and `make b0-count-bad` must see a planted database fail |

Build output goes to `build/`. Each flow stage writes its database into a folder named by a hash of its inputs, so a
stage is redone only when what it reads changes. The layout stages hash the synthesized netlist rather than the RTL,
so an RTL edit that synthesis does not see redoes synthesis alone. `make -f flow/flow.mk LEVEL=NAME keys` prints
each stage's key.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | Simulation models of the four SRAM macros |
| `model/` | Python reference model and the vector generator |
| `tb/` | Top-level testbench |
| `tests/cases/` | Vectors and bad inputs that the project writes itself |
| `formal/` | Murphi models of the lock protocol, and the release queue bound proof (`formal/release_bound/`) |
| `eco/` | The B0 ECO: its scripts, make rules and the constraint patch that make applies to copies |
| `constraints/` | SDC of each level, by mode |
| `flow/` | Flow settings of each level and the Tcl stages |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `scripts/` | CI script, the floorplan check, and the cross-level reports (`scripts/reports/`) |
| `tests/scan/`, `tests/xprop/` | Scan shift and four-state simulations |
| `doc/` | Specification, interface, design review and chip-integration notes |
| `runs/` | Run table, run records and layout pictures |

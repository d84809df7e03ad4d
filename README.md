# Achillea-HPU

Achillea-HPU is the key-value hash probe and update unit of a near-memory DIMM buffer. It answers GET, PUT and
DELETE requests against a cuckoo hash table kept in the DIMM's own DRAM, split into one sub-table for each of four
rank-subchannels. A front end hashes each key with two CRC-32C indices and checks both buckets against a lock table,
four hardened `probe_lane` partitions read and compare the buckets on their own rank ports, and one hardened
`insert_engine` partition runs the displacement chains of PUTs that find both buckets full. The block is built in
ASAP7 for 900 MHz: a top level `achillea_hpu` with the five partitions and 30 SRAMs. B0 is an interface revision of
the top, made as an ECO on the routed A0 database.

![Final A0 top (final 251d2c9d over route 314913aa): front end at the west, the five partitions in one row under the top's M6 and M7 wiring](runs/achillea_hpu_layout_small.png)

Signed off: the partitions `probe_lane` and `insert_engine`, SIGNOFF PASS with 28 checks each in full runs on
commit 817a113, after the SRAM supply vias' M4 was narrowed (their layouts are otherwise unchanged, and their LEF
and Liberty views came out byte-identical). Not signed off: the top in either revision. The merged A0 top is built
to GDS and its hand-off views (final 251d2c9d over eco ffe20121 and route 314913aa, commit b817a96), and
`signoff run --record` in full on it gives SIGNOFF FAIL, failed only in `slack`, where the pending rows for register setup and hold had nothing left under them; with those rows removed, `signoff run --only slack` gives OPEN, so every miss left is a pending row (23 checks pass). Setup at SS and hold at every corner now pass in both
modes on every register endpoint: the eco stage swapped 776 cells to LVT and 2 to RVT on the routed wires, which
changes no wire. What misses: 26 router markers (9 of them shorts) at the north-west corner and the south edge,
DRC rules M4.S.2 (4) and V4.S.1-2-3 (1) at the same places, two `scan_out` ports by up to 28.4 ps, 217 slew pins at SS, and the rate goal, each with its row in
`signoff/pending`; and the project's own flat timing across the partitions misses func setup by 161.0 ps at SS, on
the core reset's slow edge into two lanes, which sign-off's timing through the partitions' views does not see. Those
views carried no slew limit on their inputs: read against views that give each input 0.32 ns, 551 partition pins
of this final are over it at SS, unseen by sign-off. The views writer now gives every input the limit, which
changes every key of the top from its floorplan on; the top rebuilt so (grt 60035f9f: 29 slew lines, one of them a
partition pin, commit 5d2c1d3) was still being routed when this was written, so the A0 figures below are those of the earlier views. B0's full
routes on this A0 final were stopped (47,083 markers after four passes; 88,087 after the first with its repeaters
moved, against A0's 64,006); its exit pins now sit at the west end of the span (x 2 to 62 um), where no exit wire
needs a repeater, and that ECO is not routed yet. B0 is not signed off and has no views.
Release 1.0 has not been made. Figures below come from the runs that they name; this README's A0 top figures are
from commit b817a96 and its runs (route 314913aa from commit abe984a), the partitions' from commit 817a113; the
partition views with input slew limits, grt 60035f9f and the B0 ECOs 7502f53e and 0785993c from commit 5d2c1d3.

## Targets and results

| Target | Specification | A0 | B0 | Run |
|---|---|---|---|---|
| Sustained rate, requests rotated over the four ranks | at most 2.0 cycles per probe | 2.010, open (ports busy 99 to 100% of the cycles; see `runs/lock_depth.rst`) | same RTL as A0 | bench `+test=workload`, seed 1, commit f6297b3 (same figure on 21fb638) |
| Hit latency, last beat to response | at most 8 cycles | 8 | same RTL as A0 | bench `+test=latency`, commit f6297b3 |
| Cells of the top (own, buffers and ties aside) | limit 46,000 (locked, with the size check's allowance) | 49,259 in flow synthesis with the merges (46,228 before); 78,329 cells at global route with buffers, hold cells and 11,542 taps | A0's netlist with repeaters | flow synthesis and grt d9018a10, commit 6573863 |
| Coverage, lines and branches (top, lane, engine) | at least 90% | 99.86/99.51%, 100/100%, 99.5/98.6% | same RTL as A0 | sign-off runs on commits 0732537 (top) and 52252c6 |
| Mutants caught, all and control (top, lane, engine) | 26 of 30 and 14 of 20 | 29 and 19, 27 and 19, 26 and 19 | same RTL as A0 | `--only mutants` on commit f6297b3 (top), 52252c6 |
| Routed timing of the partitions at SS and FF, both modes | setup and hold met | lane setup +4.1 ps, hold +1.9 ps; engine setup +2.8 ps, hold +8.5 ps | the same partitions | final runs a314e295 and the engine's of the same commit (routes of commit a20736a), `signoff run` in full on commit 817a113 |
| Sign-off of the partitions | SIGNOFF PASS | both SIGNOFF PASS (28 passed each), DRC 0 on their sampled windows, LVS clean; IR drop 0.42% and 0.27% against 1.0%; 34.1 and 14.8 mW | the same partitions | same runs |
| Starting utilization (lane, engine) and outline | 46%, 50%, about 2.2:1; die at most 137,800 um2 | 46.0%, 49.6%; die 549.9 x 250.6 um (137,790 um2), 2.19:1 | same outline | floorplan stages |
| Lock table depth | 30 to 48 | 36 | same RTL as A0 | `runs/lock_depth.rst` |
| SLVT share | at most 35% of cells | 0% at every level (final 251d2c9d: 23,331 LVT, 56,468 RVT, no SLVT; the flow loads no SLVT library) | no SLVT cell added | final stage cell counts |
| Top global route | no overflow | grt a5853606 (commit abe984a): 53 congested cells, all at the north-west corner; func setup -28.6 ps (TNS -0.06 ns), hold +3.4 ps at FF, shift hold -3.3 ps at FF; 41 pins over the slew limit at SS in its stage report, the partitions' pins not counted. With the partitions' input slew limits in their views (grt 60035f9f, commit 5d2c1d3): 57 congested cells, func setup -27.0 ps (TNS -0.04 ns), hold +6.3 / +2.6 ps at FF in func / shift, 29 slew lines (one a partition pin). grt d9018a10 (route 0bf790b9's): 55 cells, -39.9 ps, busiest cut 2,239 nets on about 4,900 tracks after the router's reserve (46%). Before the merges: 10,747 cells, -155.4 ps, 2,680 nets (grt 12ceb9b3) | A0's, with B0's changed nets routed globally over the held A0 wires | `runs/backend.rst`, Third build of the top, Timing of route 0bf790b9 against its global route, and Slew limits on the partitions' inputs |
| Top detailed route | routed clean | route 314913aa (trunk spaced from the tree, 20 passes, 4 h 53 min): 26 router markers, none Rect Only, 20 of them in one 10 um square at the north-west corner among the pass-through's nets into its second stage; signoff's routing check reads the same 26 (9 of 13 rule items fail). The eco stage's held-wire clean-up left 176, so the route's wires stand. Route 0bf790b9 had 233 (202 Rect Only on the double-width trunk), 193 after its clean-up | full route of every net from its guides: with 503 repeaters beside the output buffers (route ce4c1664) stopped after pass 3 at 47,083 markers; with them in the north channel's top rows (route 42762109) stopped in pass 1 (88,087 after pass 0); the ECO with the pins at the west end of the span (no repeater) not routed; the held-wire route of B0's changed nets on the earlier A0 began at 39,863 markers and was stopped | route 314913aa (commit abe984a), eco ffe20121 and final 251d2c9d (commit b817a96); `runs/backend.rst`, Route 314913aa |
| Top timing after the route, SS setup and FF hold | met in both modes | func setup met at SS on every register endpoint and hold met at SS, TT and FF in both modes (signoff); output setup -28.4 ps at SS on `scan_out[10]` and `scan_out[1]` (a scan chain's last flop in the north-west corner, its path to the port already LVT); 217 slew pins over 320 ps at SS (worst 501 ps), 23 at TT and FF. The route's own report read -66.8 ps setup and -16.6 ps hold at SS before the eco stage's threshold-voltage step, which swapped 776 cells to LVT and 2 to RVT on the routed wires (stage report after it: -29.7 ps, the two ports alone; hold met) | not built | `signoff run` on final 251d2c9d, commit b817a96; eco ffe20121 |
| Top sign-off | SIGNOFF PASS | final 251d2c9d: full run SIGNOFF FAIL, failed only in `slack` because the setup and hold pending rows had nothing left under them; with the rows removed, `--only slack` reads OPEN (output setup, pending). Open rows: routing (26 markers, 9 of 13 items), DRC (M4.S.2 4 and V4.S.1-2-3 1 on 286 of 1,430 windows), LVS (9 shorts, no open), output setup, slew (217 pins at SS) and the rate goal; 23 checks pass (equivalence, gate simulation, mutants, power 178.0 mW, IR 1.97% / 1.20%, levels and 17 more); figures recorded with `--record` | not run | `signoff run --record` in full, commit b817a96 |
| IR drop summed over the levels (own report) | within 3% per rail; the top's own within 2.0% | `make reports-ir` on final 251d2c9d: summed VDD 12.98 mV (1.85%) at `u_lane1`, VSS 12.11 mV (1.73%) at `u_lane2`; the top's own 1.43% / 1.34% with each partition's current spread over its pin nodes; pass. signoff's IR check on the same final: VDD 13.8 mV (1.97%), VSS 8.43 mV (1.20%), against 2.0%: pass | not run | `make reports` and `signoff run`, commit b817a96 |
| B0 ECO bounds | at most 3,000 instances added or moved, clock tree frozen | | on final 251d2c9d, exit pins at x 2 to 62 um (eco 0785993c, and c19065eb after the net record fix): none added, moved or resized, 577 pins moved, no fill removed; not routed, so no count on a routed B0. With the pins over x 2 to 158 um (eco bfbe2289): 503 repeaters added | `make b0-eco`, commit 5d2c1d3's script (eco 0785993c ran it before two comments were reworded); eco bfbe2289 at commit b817a96 |
| Hand-off views | database, GDS, LEF, Liberty and SPEF of each corner, netlist, SDC of each mode, run records | partitions and A0 complete (`runs/views.rst`: probe_lane views 576b7573, insert_engine 195c4ea7, A0 fd49398e from final 251d2c9d) | not built | `scripts/list_views.sh` on the three sets, commit da24c86 |

## What is closed and what is open

Closed on this commit:

- The specification (`doc/plan.rst`), the interface (`doc/interface.rst`) and the review table
  (`doc/design_review.rst`), with the two review rounds of the plan, the protocol-model findings and the review of
  the lane pair merges (A1 to A12).
- Two Murphi models of the lock protocol and a SymbiYosys proof of the release queue's bound on a model of the
  lane's release rules, run by `make model`. The same proof on the lane's RTL is undecided for three of the four
  rules, which rest on bench assertions (`doc/design_review.rst`, A1).
- The reference model (`model/`), the generated vectors (`tests/cases/`) and the top-level testbench (`tb/`),
  twelve runs, all passing from zero, random and all-ones power-up states. The RTL's assertions run in every
  sign-off bench run, since Verilator 5.046 compiles them unless `--no-assert` is given. `make bench-bad` plants
  seven RTL faults, and each fails its run.
- Scan at every level, one clock domain a chain. `make scan-sim` reads each chain's stitched order from the routed
  database and checks every chain's length and every flop's bit; `make scan-sim-bad` shows a cut chain, two
  swapped flops and a flop left out each failing.
- `probe_lane` and `insert_engine`: SIGNOFF PASS in full, in both modes, against the locked limits of this commit.
- M6 over the partitions: the global router halved it because VIA67 is long for the 64 nm pitch; the flow now
  keeps that rule off M6 on the kit's tracks (`runs/m6_capacity.rst`).
- Every net across the partition cuts is named by `make reports` (`runs/cut_demand.rst`).
- The summed IR report adds each partition's own worst drop to the top's drop at its pin nodes, with the power
  of the workload run (`runs/ir_drop.rst`). On final 251d2c9d it reads 1.85% on VDD and 1.73% on VSS (limit 3%),
  the top's own 1.43% / 1.34% (limit 2.0%), and signoff's IR check passes at the top (1.97% / 1.20%) and in
  each partition (0.42%, 0.27%).
- `make scan-sim` passes on the final databases at every level (the top's final 251d2c9d, the partitions'
  unchanged), and `make xprop-sim` passes; `make scan-sim-bad` and `make xprop-sim-bad` see their planted faults
  fail. All four ran at commit ce8d27c.
- Each rank arbiter keeps its own `rd_ready` register (four flops in flow synthesis).
- The top's setup at SS and hold at SS, TT and FF on every register endpoint, in both modes, in sign-off on final
  251d2c9d: the eco stage's threshold-voltage step swapped 776 cells to LVT on failing setup paths and 2 to RVT on
  failing hold paths, on the routed wires and without a new wire (`runs/backend.rst`, Eco stage on route
  314913aa); `make vt-swap-bad` shows its outline check stopping on a master of another outline. Output setup,
  slew and the flat timing across the partitions stay open (below).
- B0's rank budgets read on the A0 layout at 555 ps: every rank input and output passes on final 251d2c9d (the
  worst input +29.4 ps on rank 2), where rank 1's inputs missed by 11.8 ps on final 0554c2b9.
- DRC rule M4.W.3: its 1,480 markers at the top were the M4 of the SRAM supply vias inside the partitions (96 nm,
  an even multiple of the 24 nm minimum), which the partitions' sampled windows had missed; the final stage now
  draws that M4 72 nm, and the top's sign-off on finals 0554c2b9 and 251d2c9d reads none (`runs/backend.rst`, SRAM supply vias
  and M4.W.3).
- The hand-off set of every level: the routed database, GDS, LEF, the Liberty of each corner (one session a
  corner, from constraints without drivers, the top's reading each partition's view of the same corner), the
  netlist, SPEF under each corner's name, the SDC of each mode and the run records. `make handoff` builds the sets
  of both partitions and both revisions of the top, and `make views-list` lists them in `runs/views.rst`;
  `make views-list-bad` sees a set without a view fail. The chip-integration notes are in `doc/integration.rst`,
  and the plan and interface give B0 beside A0.

Open, each with its figure in `signoff/pending`, the run records or the review table:

- The sustained rate: 2.010 cycles per probe against at most 2.0. The rank ports carry a beat in every cycle, and
  the engine's chain reads take the rest, so no depth of the lock table reaches the goal.
- The top's global route: 53 congested cells at the north-west corner and func setup -28.6 ps at SS on grt
  a5853606 (commit abe984a), 55 cells and -39.9 ps on grt d9018a10 (route 0bf790b9's). The pass-through's wires
  are not laid as a planned band on M6, since OpenROAD has no per-net layer range (`runs/m6_capacity.rst`).
- The top's routing, DRC and LVS (final 251d2c9d): 26 router markers, 9 of them shorts (LVS reads the same 9,
  and no open), DRC rules M4.S.2 (4) and V4.S.1-2-3 (1) at the same places, on sign-off's 286 sampled windows of 1,430. 20 of the markers lie in one 10 um square at the north-west corner, among the
  pass-through's `east_data` nets where they reach its second stage, inside the global route's 53 congested cells;
  the route's 20 passes ended there, and routing the marker nets again with every other net held made more markers
  (176), so the eco stage keeps the route's wires (`runs/backend.rst`, Route 314913aa). The pass-through's wires
  are not laid as a planned band on M6, since OpenROAD has no per-net layer range (`runs/m6_capacity.rst`).
- The top's timing (final 251d2c9d): setup and hold pass on every register endpoint in both modes, but two
  `scan_out` ports miss output setup by up to 28.4 ps at SS (the last flop of a scan chain stands in the
  north-west corner, and its path to the port is already LVT), and 217 pins miss the slew limit at SS (23 at TT
  and FF). The eco stage repairs only by swapping cells between RVT and LVT, which needs no new wire; a repair with
  new buffers on the routed wires met hold and reached -13.5 ps on placement estimates on an earlier route, but the
  held-wire route of what it changed began at 116,089 markers, so it is off (`ECO_REPAIR = 0`). The clock tree's
  skew is not balanced on routed wires: the north-west branches arrive 45 to 50 ps after the south ones, which
  the global route now foresees and repairs around.
- Flat timing with the partitions' netlists and wires (`make reports`, final 251d2c9d) misses func setup at SS by
  up to 161.0 ps (TNS 341 ps over 7 endpoints), where sign-off, which times the partitions by their Liberty views,
  passes: one BUFx24 in the top drives the core reset's net to the `rst_n` pins of all five partitions (127 fF),
  and the edge reaches them at 1.71 ns (`u_lane3`), 1.63 ns (`u_lane2`), 1.39 ns (`u_insert`), 0.91 ns
  (`u_lane1`) and 0.39 ns (`u_lane0`) on the top's own wire (final 251d2c9d, SS), so the `lane_rst_n` registers of
  `u_lane3` and `u_lane2` miss by 161.0 and 112.4 ps; `scan_in[0]`'s input buffer drives `u_lane0` at 0.43 ns
  (-37.9 ps). The partitions' Liberty views give their inputs scalar setup and hold values and no
  `max_transition`, so neither the top's slew repair nor sign-off's slew check holds a partition pin to the
  0.32 ns limit, and the top's timing does not see how the slow edge slows the paths inside. Hold passes flat at
  FF in both modes (+2.5 ps), and shift setup passes. Read against views that give each input 0.32 ns, 551
  partition input pins of final 251d2c9d miss it at SS (the lanes' dispatch buses, the engine's seeds and the five
  `rst_n` pins, worst 1.706 ns). The views writer now adds `max_transition` (0.32 ns, the kit's default) to each
  input pin; the partitions' Liberty changes by those lines only, and the top rebuilt with it had one partition
  pin over the limit at global route (grt 60035f9f, commit 5d2c1d3; `runs/backend.rst`, Slew limits on the
  partitions' inputs). Its route had not finished when this was written.
- The top's clock tree: hold repair after the tree pads the input ports and the scan hops between branches, which
  the 5% derate on unshared clock path needs at about 800 ps of insertion (`runs/clock_tree.rst`). A tree that
  clocks the input registers ahead cut the hold cells by a third, but its gated branches stood about 100 ps
  ahead of their neighbours and setup fell to -181.1 ps at global route, so the flow keeps the earlier tree.
- DRC is read by sign-off on a fifth of each die's 10 um windows. The partitions passed on theirs while 13,285 of
  their SRAM supply vias broke M4.W.3 (seen at the top); the same sampling may hide other markers at any level.
- B0: its route routes every net again from its guides, because the held-wire route of its changed nets did not
  converge on an earlier A0 (39,863 markers after its first pass). On final 251d2c9d, with 503 repeaters and the
  exit pins spread over x 2 to 158 um (eco bfbe2289), that route was stopped after four passes (97,286 / 62,703 /
  60,115 / 47,083 markers; A0's route 64,006 / 21,715 / 17,543 / 4,212); with the repeaters moved to the north
  channel's empty top rows (eco 7502f53e), after its first pass (88,087) and at 40% of its second (71,987; A0
  44,512). The first pass's marker maps put B0's excess in the north band, where the exit wires cross the rows of
  the pass-through's second stage on their way east. The ECO now packs the 577 exit pins at the west end of the
  span, x 2 to 62 um, 0.10 um apart on M5 and M7 in turn, where no exit wire is longer than A0's longest (72.7 um
  against 113.6 um), so it adds no repeater: on final 251d2c9d (eco 0785993c) it adds, moves and resizes no
  instance and moves only the 577 pins (eco c19065eb lists only their 577 nets for routing). Its full route was
  not run; the held-wire route of its 577 exit nets left 4,525 markers (a second round was worse), 1,966 of them at
  A0's cluster of `pt_out` output buffers and inverters (x 20 to 30 um, y 210 to 220 um). A placement probe that
  fenced those cells into the north-west corner's top rows raised the global route's congested cells from 57 to
  142, so the flow does not keep it (`scripts/diag/exit_fence_probe.patch`; `runs/backend.rst`, B0 exit
  repeaters in the north channel's top rows, and B0 exit pins at the west end of the span). B0 is not signed off, has no pending
  rows, and its views and `make b0-reports` are not built. The B0 eco key did not follow the A0 final until commit b817a96, so earlier B0 builds could keep an
  eco made on an older A0 database.
  Read on the A0 layout (`make reports`, final 251d2c9d), B0's 555 ps rank budgets leave the inputs +62.1, +83.6,
  +29.4 and +47.6 ps on ranks 0 to 3 and the outputs +166.6 ps or more, and the pass-through holds 577 bits
  through exactly two stages.
- Release 1.0 is not made: it needs a `make signoff` from a clean checkout, which the top's five-hour route puts
  out of one session's reach, and `signoff run --release` on each configuration.
- Review rows still open (`doc/design_review.rst`): D2, D8 and the rows whose evidence is the top's route, and the
  layout rows of the merge review (A2 to A4, A7, A8) as far as they need a route.
- The four-state check runs on Yosys output, because Icarus rejects the named struct patterns in
  `hpu_rank_arbiter`.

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
| `make bench-bad` | Bench runs on seven planted RTL faults (among them a chain's entries released when its answer is queued, chain records kept through a block reset, a pair merge that always serves one lane first), each of which must fail |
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

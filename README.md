# Achillea-HPU

Achillea-HPU is the key-value hash probe and update unit of a near-memory DIMM buffer. It answers GET, PUT and
DELETE requests against a cuckoo hash table kept in the DIMM's own DRAM, split into one sub-table for each of four
rank-subchannels. A front end hashes each key with two CRC-32C indices and checks both buckets against a lock table,
four hardened `probe_lane` partitions read and compare the buckets on their own rank ports, and one hardened
`insert_engine` partition runs the displacement chains of PUTs that find both buckets full. The block is built in
ASAP7 for 900 MHz: a top level `achillea_hpu` with the five partitions and 30 SRAMs. B0 is an interface revision of
the top, made as an ECO on the routed A0 database.

![Detailed route of the merged A0 top (route 0bf790b9): front end at the west, the five partitions in one row under the top's M6 and M7 wiring](runs/achillea_hpu_route_small.png)

Signed off: the partitions `probe_lane` and `insert_engine` (SIGNOFF PASS, 27 checks each). Not signed off: the
top in either revision. The A0 top with the lane pair merges has been run to its detailed route (route 0bf790b9),
whose result is given below (flow of commit ccd0395); its eco stage, GDS, views and sign-off, and B0 on it, have
not finished. The last
full sign-off of a top (final efb0f1ae, commit 0a54af3, RTL before the merges) gave SIGNOFF OPEN, and the rows of
`signoff/pending` still give that run's figures. Release 1.0 has not been made. Each figure below names its run
and commit.

## Targets and results

| Target | Specification | A0 | B0 | Run |
|---|---|---|---|---|
| Sustained rate, requests rotated over the four ranks | at most 2.0 cycles per probe | 2.010, open (ports busy 99 to 100% of the cycles; see `runs/lock_depth.rst`) | same RTL as A0 | bench `+test=workload`, seed 1, commit f6297b3 (same figure on 21fb638) |
| Hit latency, last beat to response | at most 8 cycles | 8 | same RTL as A0 | bench `+test=latency`, commit f6297b3 |
| Cells of the top (own, buffers and ties aside) | limit 46,000 (locked, with the size check's allowance) | 49,259 in flow synthesis with the merges (46,228 before); 78,329 cells at global route with buffers, hold cells and 11,542 taps | A0's netlist with repeaters | flow synthesis and grt d9018a10, commit 6573863 |
| Coverage, lines and branches (top, lane, engine) | at least 90% | 99.86/99.51%, 100/100%, 99.5/98.6% | same RTL as A0 | sign-off runs on commits 0732537 (top) and 52252c6 |
| Mutants caught, all and control (top, lane, engine) | 26 of 30 and 14 of 20 | 29 and 19, 27 and 19, 26 and 19 | same RTL as A0 | `--only mutants` on commit f6297b3 (top), 52252c6 |
| Routed timing of the partitions at SS and FF, both modes | setup and hold met | lane setup +4.1 ps, hold +1.9 ps; engine setup +2.8 ps, hold +8.5 ps | the same partitions | final runs 79ad39f8 and 7acedd99 (layouts of commit a20736a), `signoff run` in full on commit 0110052 |
| Sign-off of the partitions | SIGNOFF PASS | both SIGNOFF PASS (27 passed each), DRC 0, LVS clean; IR drop 0.42% and 0.27% against 1.0%; 34.1 and 14.8 mW | the same partitions | same runs |
| Starting utilization (lane, engine) and outline | 46%, 50%, about 2.2:1; die at most 137,800 um2 | 46.0%, 49.6%; die 549.9 x 250.6 um (137,790 um2), 2.19:1 | same outline | floorplan stages |
| Lock table depth | 30 to 48 | 36 | same RTL as A0 | `runs/lock_depth.rst` |
| SLVT share | at most 35% of cells | 0% at every level | no SLVT cell added | placement and route reports |
| Top global route | no overflow | 55 congested cells; func setup -39.9 ps (TNS -0.26 ns), hold -2.2 ps at FF; shift setup met; busiest cut 2,239 nets on about 4,900 tracks after the router's reserve (46%). Before the merges: 10,747 cells, -155.4 / -19.0 ps, 2,680 nets (grt 12ceb9b3, commit 22ea58a) | not run on the merged A0 | `runs/backend.rst`, Third build of the top |
| Top detailed route | routed clean | 233 router markers after 20 passes (199 of them Rect Only on M4 and M5, 200 in the strips north and south of the partition row), no net left open; 5 h 4 min of detailed routing | not run on the merged A0. On final efb0f1ae: 21,274 markers in the north-west corner | route 0bf790b9 (flow of commit ccd0395, 12 threads); B0 route 658d5306, commit b89d597 |
| Top timing after the route, SS setup and FF hold | met in both modes | before the eco stage's repair: func setup -122.1 ps (TNS -11.9 ns) at SS, hold -34.9 ps (TNS -3.2 ns) at FF; shift setup met, hold -30.9 ps at FF. Worst path `u_handoff_west.pending_q[1]` to `u_config.idle_q`, whose capture clock arrives 177 ps before the launch clock | on final efb0f1ae: func setup -240.1 ps, rank inputs +7.5 ps at 555 ps | route 0bf790b9, and the first eco run on it (eco ab4ccd42: setup -52.0 ps after repair, hold repair stopped at its buffer limit at -8.5 ps); B0 route 658d5306 |
| Top sign-off | SIGNOFF PASS | not run on the merged RTL. Last: SIGNOFF OPEN on final efb0f1ae, 22 checks pass, every miss pending (func setup -227.6 ps, 878 slew misses, IR 3.34% / 3.83%, 8,888 DRC markers, 1,903 LVS shorts, 180.9 mW) | not run | `signoff run` in full on final efb0f1ae (commit 0a54af3) |
| IR drop summed over the levels (own report) | within 3% per rail; the top's own within 2.0% | 2.68% VDD, 2.66% VSS; the top's own 2.26% / 2.27%, a miss of the grid of that build. The M6 straps of the merged top solve to 10.0 / 9.4 mV (1.4%) on the same layout | not run | `make reports-ir` on final efb0f1ae; `runs/ir_drop.rst` |
| B0 ECO bounds | at most 3,000 instances added or moved, clock tree frozen | | on final efb0f1ae: 338 added, 5 resized, none moved (797 with fill); frozen 7 of 7 | `make achillea_hpu_b0` (eco adca8adf, route 658d5306), commit b89d597 |
| Hand-off views | database, GDS, LEF, Liberty and SPEF of each corner, netlist, SDC of each mode, run records | partitions complete (`runs/views.rst`); A0 not built on the merged RTL | not built on the merged A0 | `scripts/list_views.sh` on the partitions, commit 39b0857 |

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
  of the workload run (`runs/ir_drop.rst`).
- Each rank arbiter keeps its own `rd_ready` register (four flops in flow synthesis).
- The hand-off set of every level: the routed database, GDS, LEF, the Liberty of each corner (one session a
  corner, from constraints without drivers, the top's reading each partition's view of the same corner), the
  netlist, SPEF under each corner's name, the SDC of each mode and the run records. `make handoff` builds the sets
  of both partitions and both revisions of the top, and `make views-list` lists them in `runs/views.rst`;
  `make views-list-bad` sees a set without a view fail. The chip-integration notes are in `doc/integration.rst`,
  and the plan and interface give B0 beside A0.

Open, each with its figure in `signoff/pending`, the run records or the review table:

- The sustained rate: 2.010 cycles per probe against at most 2.0. The rank ports carry a beat in every cycle, and
  the engine's chain reads take the rest, so no depth of the lock table reaches the goal.
- The top's global route on this commit: 55 congested cells and func setup -39.9 ps at SS (the end of scan chain 11 at pass-through stage two, the east release slots into the lock stage at -23.8 ps, one seed register into the hash stage). The pass-through's wires are not laid as a planned band on M6, since OpenROAD has no per-net layer range (`runs/m6_capacity.rst`).
- The eco stage of the top now routes only the nets that its repair changed, with every other wire held as B0's
  route does (started on every net it took as long as the route stage), and goes on when its hold repair reaches
  its buffer limit. On route 0bf790b9 its repair reached func setup -52.0 ps with hold met (760 hold buffers), but
  its route left 29,650 markers after the first pass, because the new cells stand under held wires of other nets;
  the run was stopped, and the stage has not yet run to its end on the merged top.
- The top's detailed route on the merged RTL (route 0bf790b9): 233 router markers, func setup -122.1 ps and hold -34.9 ps before repair. Its eco stage, GDS, views and sign-off
  have not been run, and `signoff/pending` still holds the rows of final efb0f1ae (RTL before the merges).
- The top's clock tree: hold repair after the tree pads the input ports and the scan hops between branches, which
  the 5% derate on unshared clock path needs at about 800 ps of insertion (`runs/clock_tree.rst`). A tree that
  clocks the input registers ahead cut the hold cells by a third, but its gated branches stood about 100 ps
  ahead of their neighbours and setup fell to -181.1 ps at global route, so the flow keeps the earlier tree.
- IR drop at the top: signoff's solver draws a partition's whole current on one row of its pin nodes, which reads
  3.34% / 3.83% on final efb0f1ae. The own solve with the current where the cells stand also missed 2.0% there
  (2.26%), so that row is a design miss, not a fault of the command. The new M6 straps are not yet measured on a
  routed layout.
- B0: built only on final efb0f1ae (before the merges), where its route left 21,274 markers in the north-west
  corner because A0's fixed wiring leaves too few tracks there. It is not signed off and has no pending rows yet,
  and its hand-off views are not built. `make b0-reports` (flat timing, pass-through latency and rank budgets on
  the B0 layout) has not been run.
- Release 1.0 is not made: it needs a `make signoff` from a clean checkout and `signoff run --release` on each
  configuration.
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
| `make LEVEL-STAGE` | One flow stage, for example `make probe_lane-final`; stages are synth, floorplan, macros, pins, taps, pdn, scan, place, cts, grt, route, eco (the top's slew, setup and hold repair on its routed database), final and views. The top's layout stages first bring the partitions' views up to date |
| `make scan-sim`, `make xprop-sim`, `make reports` | The project's own checks alone; each has a `-bad` target that plants a fault and must see it fail |
| `make bench-bad` | Bench runs on seven planted RTL faults (among them a chain's entries released when its answer is queued, chain records kept through a block reset, a pair merge that always serves one lane first), each of which must fail |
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

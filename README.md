# Achillea-HPU

Achillea-HPU is the key-value hash probe and update unit of a near-memory DIMM buffer. It answers GET, PUT and
DELETE requests against a cuckoo hash table kept in the DIMM's own DRAM, split into one sub-table for each of four
rank-subchannels. A front end hashes each key with two CRC-32C indices and checks both buckets against a lock table,
four hardened `probe_lane` partitions read and compare the buckets on their own rank ports, and one hardened
`insert_engine` partition runs the displacement chains of PUTs that find both buckets full. The block is built in
ASAP7 for 900 MHz: a top level `achillea_hpu` with the five partitions and 30 SRAMs. B0 is an interface revision of
the top, made as an ECO on the routed A0 database.

![Detailed route of the merged A0 top (route 0bf790b9): front end at the west, the five partitions in one row under the top's M6 and M7 wiring](runs/achillea_hpu_route_small.png)

Signed off: the partitions `probe_lane` and `insert_engine` (SIGNOFF PASS, 27 checks each, on commit 0110052).
Their full runs on commit 3570fe7 passed the same 27 checks and failed only `record`: the shared bench's figures
moved with the top's RTL merges (chain rate 0.774 to 0.791, full rate 0.003 to 0.004, burst chains 15 to 14), and
`signoff run --only bench --record` has since written the new figures into `runs/signoff.csv`; no full run followed
that. Not signed off: the top in either revision. The merged A0 top is built to GDS and its hand-off views (final 2569e520, eco 9e18145d,
commit 0cc4b3e) and `signoff run` in full gives SIGNOFF FAIL: routing, DRC, LVS shorts, setup, hold and slew miss, and
`signoff/pending` now has a row for each of them; IR drop now passes (1.97% / 1.20%). B0 is not built on the merged A0: its route
did not converge and was stopped. Release 1.0 has not been made. Figures below come from the runs that they name;
this README's figures are from commit 0cc4b3e and its runs.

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
| SLVT share | at most 35% of cells | 0% at every level (final 2569e520: 22,268 LVT, 56,061 RVT, no SLVT) | no SLVT cell added | final stage cell counts |
| Top global route | no overflow | 55 congested cells; func setup -39.9 ps (TNS -0.26 ns), hold -2.2 ps at FF; shift setup met; busiest cut 2,239 nets on about 4,900 tracks after the router's reserve (46%). Before the merges: 10,747 cells, -155.4 / -19.0 ps, 2,680 nets (grt 12ceb9b3, commit 22ea58a) | not run on the merged A0 | `runs/backend.rst`, Third build of the top |
| Top detailed route | routed clean | route stage: 233 router markers after 20 passes (202 Rect Only on the double-width trunk), 5 h 4 min. Eco clean-up step (trunk at double spacing, default width; the markers' nets routed again with every other net held): 187 markers, none Rect Only; signoff's routing check reads 193 (23 of 27 rule items fail) | not built on the merged A0: its held-wire route of 1,885 nets began at 39,863 markers and had 35,813 after its second pass, and was stopped | route 0bf790b9 (commit ccd0395), eco 9e18145d and final 2569e520 (commit 0cc4b3e); B0 route 3b26a41f |
| Top timing after the route, SS setup and FF hold | met in both modes | func setup -116.8 ps at SS (TNS -9.9 ns, 320 endpoints), worst `u_handoff_west.pending_q[1]` to `u_config.idle_q` (capture clock 177 ps before launch); output setup -69.6 ps (`scan_out[11]`); hold -33.6 ps at SS, -28.9 ps at FF (134 endpoints); 674 slew pins over 320 ps at SS. No timing repair on the routed wires: the eco stage's repair met hold and reached -13.5 ps on placement estimates, but the route of what it changed began at 116,089 markers | not built | `signoff run` on final 2569e520; eco 8d230561 (repair step, stopped) |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL on final 2569e520: routing (193 markers), DRC (M4.W.3 1,480, M3.S.6 30, M2.S.6 13, M4.S.2 4 on 286 of 1,430 windows), LVS (22 shorts, no open), slew and the rate goal are open; the checks that fail beyond the pending rows are slack (hold had no row), ir (its rows, now passing, were still listed), levels (the partitions' runs predate RTL edits of the merges) and record (figures moved since the last `--record`; bench, slack and size figures recorded since by `--only ... --record`, timed endpoints and wire length not); 177.9 mW; equivalence, gate simulation, mutants, power and 17 more pass | not run | `signoff run` in full, commit 0cc4b3e |
| IR drop summed over the levels (own report) | within 3% per rail; the top's own within 2.0% | signoff's IR check passes on final 2569e520 with the M6 straps of 0.288 um at 7.2 um (VDD 13.8 mV, 1.97%; VSS 8.4 mV, 1.20%). The own summed report was not run on this final; on final efb0f1ae it read 2.68% / 2.66%, the top's own 2.26% / 2.27% | not run | `signoff run` on final 2569e520; `make reports-ir` on final efb0f1ae |
| B0 ECO bounds | at most 3,000 instances added or moved, clock tree frozen | | on final 2569e520: 505 added, 3 resized, 577 pins moved, 330 fill cells removed (eco 1ddb3079); its route was stopped, so no count on a routed B0 | `make achillea_hpu_b0`, commit 0cc4b3e |
| Hand-off views | database, GDS, LEF, Liberty and SPEF of each corner, netlist, SDC of each mode, run records | partitions and A0 complete (`runs/views.rst`, A0 views 7d6f020e from final 2569e520) | not built | `scripts/list_views.sh` on the three sets, commit 0cc4b3e |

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
- The top's routing, DRC and LVS (final 2569e520): 193 router markers, four DRC rules (M4.W.3 1,480 markers) and 22 shorts. The eco stage's
  clean-up step removed the 202 Rect Only markers of the double-width trunk (the trunk now has double spacing at
  the default width), but the markers left lie where routed nets meet held ones in the strips, and every way of
  routing more nets again with the rest held made more markers (`runs/backend.rst`, Eco stage on the merged top).
  The trunk's rule is changed in the eco stage, not yet at the tree (`flow/scripts/top_cts.tcl`), because that
  would take a new five-hour route.
- The top's timing (final 2569e520): func setup -116.8 ps, output setup -69.6 ps, hold -33.6 ps at SS and
  -28.9 ps at FF, 674 slew misses at SS. The eco stage's repair on the routed wires met hold and reached -13.5 ps
  on placement estimates, but the held-wire route of the 10,338 nets that it changed or passed over began at
  116,089 markers, so the repair is off (`ECO_REPAIR = 0`) and the misses stay pending.
- The top's clock tree: hold repair after the tree pads the input ports and the scan hops between branches, which
  the 5% derate on unshared clock path needs at about 800 ps of insertion (`runs/clock_tree.rst`). A tree that
  clocks the input registers ahead cut the hold cells by a third, but its gated branches stood about 100 ps
  ahead of their neighbours and setup fell to -181.1 ps at global route, so the flow keeps the earlier tree.
- IR drop at the top: signoff's check passes on final 2569e520 with the new M6 straps, and its two pending rows
  are gone. The project's own summed report (`make reports-ir`) has not been run on that final.
- B0: its ECO on final 2569e520 adds 505 cells, resizes 3 and moves the 577 pass-through exit pins, within
  the 3,000 bound, but its held-wire route of 1,885 nets began at 39,863 markers and still had 35,813 after its
  second pass, and was stopped (the same cause as the A0 eco's route). B0 is not signed off, has no pending rows,
  and its views and `make b0-reports` are not built.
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
| `make LEVEL-STAGE` | One flow stage, for example `make probe_lane-final`; stages are synth, floorplan, macros, pins, taps, pdn, scan, place, cts, grt, route, eco (at the top: the clean-up route of the trunk and the route's markers, and, with `ECO_REPAIR = 1`, slew, setup and hold repair on the routed wires), final and views. The top's layout stages first bring the partitions' views up to date |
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

# Achillea-HPU

Achillea-HPU is the key-value hash probe and update unit of a near-memory DIMM buffer. It answers GET, PUT and
DELETE requests against a cuckoo hash table kept in the DIMM's own DRAM, split into one sub-table for each of four
rank-subchannels. A front end hashes each key with two CRC-32C indices and checks both buckets against a lock table,
four hardened `probe_lane` partitions read and compare the buckets on their own rank ports, and one hardened
`insert_engine` partition runs the displacement chains of PUTs that find both buckets full. The block is built in
ASAP7 for 900 MHz: a top level `achillea_hpu` with the five partitions and 30 SRAMs.

![Placed top level](runs/achillea_hpu_place.png)

The design is not signed off. Every level has a trial netlist placed on its floorplan; clock trees, routing, GDS
and the full sign-off runs are not made yet, and the top level misses its placed timing. Figures below come from
commit 6e60c8f (its RTL is that of 00789c5); each names its run.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate, requests rotated over the four ranks | at most 2.0 cycles per probe | 2.011, open (ports busy 99 to 100% of the cycles; see `runs/lock_depth.rst`) | bench `+test=workload`, seed 1 |
| Hit latency, last beat to response | at most 8 cycles | 8 | bench `+test=latency` |
| Placed setup slack at SS, 5% OCV, 33 ps uncertainty, 1.111 ns | no worse than -55 ps | probe_lane +1.0 ps, insert_engine +54.3 ps, achillea_hpu -283.1 ps (open) | place runs ea932fea, 17d5dbc1, 013508e4; `runs/placement.rst`, `runs/top_placement.rst` |
| Cells at synthesis (top, lane, engine) | plan 16,000 own, 19,500, 18,500 | 45,261 (partitions as 5 black boxes), 21,006, 17,255 | flow synthesis of the same runs |
| Starting utilization (lane, engine) and outline | 46%, 50%, about 2.2:1 | 46.0%, 49.8%; die 546.0 x 233.3 um, 2.34:1 | floorplan stages of the same runs |
| Lock table depth | 30 to 48 | 36 | `runs/lock_depth.rst` |
| SLVT share | at most 35% of cells | 0% at every level | placement reports |
| Clock trees, hold at FF, routing, DRC, LVS, IR drop | see the specification | not run yet | |

## What is closed and what is open

Closed on this commit:

- The specification (`doc/plan.rst`), the interface (`doc/interface.rst`) and the review table
  (`doc/design_review.rst`), with the two review rounds and the protocol-model findings.
- Two Murphi models of the lock protocol, run by `make model`.
- The reference model (`model/`), the generated vectors (`tests/cases/`) and the top-level testbench (`tb/`),
  twelve runs, all passing.
- The RTL of all three levels at full size, and the flow through global placement of every level.

Open, each with its figure in `signoff/pending`, the run records or the review table:

- The sustained rate: 2.011 cycles per probe against at most 2.0. The rank ports carry a beat in every cycle, and
  the engine's chain reads take the rest, so no depth of the lock table reaches the goal.
- Placed timing of the top level: -283.1 ps at SS, and placements of two later RTL changes swung to -1.3 and -2.2 ns
  on long wires between the top's units crowded into thin strips (`runs/top_placement.rst`). The partitions meet it.
- The outline is 2.34:1 rather than about 2.2:1; partitions about 215 um tall would give 2.2:1. It is fixed at RTL
  freeze, which has not been declared.
- The top's own cells are far over the plan's 16,000 (about 36,000 in a quick mapping, 45,261 in flow synthesis),
  set by the rank arbiters' port registers and queues, the lock table and the pass-through. The plan's figure was
  low; the level is reported as it is.
- Review rows still open (`doc/design_review.rst`): the clock latency budget of the port registers for B0 (D2), the
  top route's congestion (D8), and every row whose evidence is timing, layout or the workload goal.
- Not made yet: clock trees, routing, GDS, hand-off views beyond the partitions' placed LEF and Liberty, the full
  sign-off runs, the scan shift simulation, flat timing, and the B0 revision.

## Using the repository

The project needs these installed tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS counts
as signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog and KLayout. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make test` | What CI runs (`scripts/ci.sh`): the lock check, the function checks and mutants of every level, the flow of `probe_lane` to global placement with its floorplan check, synthesis of the other levels, and the early constraint checks of all three |
| `make bench` | Design and bench checks of every level |
| `make model` | The lock protocol models |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make LEVEL-STAGE` | One flow stage, for example `make probe_lane-place`; stages are synth, floorplan, macros, pins, taps, pdn, scan and place, and the top adds a views stage of each partition |

Build output goes to `build/`. Each flow stage writes its database into a folder named by a hash of its inputs, so a
stage is redone only when what it reads changes.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | Simulation models of the four SRAM macros |
| `model/` | Python reference model and the vector generator |
| `tb/` | Top-level testbench |
| `tests/cases/` | Vectors and bad inputs that the project writes itself |
| `formal/` | Murphi models and their run script |
| `constraints/` | SDC of each level, by mode |
| `flow/` | Flow settings of each level and the Tcl stages |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `scripts/` | CI script and the floorplan check |
| `doc/` | Specification, interface and design review |
| `runs/` | Run table, run records and layout pictures |

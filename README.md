# Achillea-HPU

Achillea-HPU is the key-value hash probe and update unit of a near-memory DIMM buffer. It answers GET, PUT and
DELETE requests against a cuckoo hash table kept in the DIMM's own DRAM, split into one sub-table for each of four
rank-subchannels. A front end hashes each key with two CRC-32C indices and checks both buckets against a lock table,
four hardened `probe_lane` partitions read and compare the buckets on their own rank ports, and one hardened
`insert_engine` partition runs the displacement chains of PUTs that find both buckets full. The block is built in
ASAP7 for 900 MHz: a top level `achillea_hpu` with the five partitions and 30 SRAMs. B0 is an interface revision of
the top, made as an ECO on the routed A0 database.

![Last routed A0 top (final 9708e0a4 over route 9cd887c6, RTL before the repairs below): front end at the west, the five partitions in one row under the top's M6 and M7 wiring](runs/achillea_hpu_layout_small.png)

Figures in this README come from commit 476cf80 and the runs that they name, unless a row names another commit.
On commits 0217d96, e950732 and 8e2e603 both partitions and the top to global route were built again from an empty
build folder on a new machine, each time with the same stage keys and the same figures (run records, Back end,
Rebuilt on a new machine, and the route in two stages; Rebuilt a second time; Rebuilt a third time).

Signed off: the partitions `probe_lane` and `insert_engine`, SIGNOFF PASS with 27 checks each in full runs on commit
3b7d315, built from an empty build folder with the present RTL and constraints (shift timing with `test_mode`
free, the engine with its undo mend), and again in full under signoff 1.6d on commit e950732 (finals b205bc69 and
8cb3d127, the same keys), with the same figures. Not signed off: the top in either revision, and release 1.0 is not made.

The top's RTL now holds three repairs: STATUS.idle stays 0 while any rank port holds a granted request that its
controller has not taken, the register port registers `reg_req`, `reg_write`, `reg_addr` and `reg_wdata` on
`mgmt_clk` before the request is synchronized, and the engine keeps a chain's record until every write of its undo
is granted; `LOCK_DEPTH` is 42. That top is built to global route (grt cc0ef169: 3 congested cells, func setup -15.5
ps on `scan_out[0]` alone, hold met at FF in both modes). Its detailed route now runs as two stages with a database
each, because a whole route (about five hours) does not fit in one session with the stages before it: route_init
a3a467e7 routed every net in the router's passes 0 to 4 (14 threads, 2 h 22 min in the router) and ends with 3,552
markers and no unrouted net, most of them in the south channel at x 190 to 220 um, y 0 to 20 um and in the front
end's north-west corner; the route stage that goes on from its wires (route 49fd5cdf) was started on it and stopped
before its end. route_init now ends at the router's pass 2 (route_init de9509e5), whose builds on commits cfb751a
and 8e2e603 did not finish within their sessions (pass 0 took 61 minutes on the second machine, 69,987 markers). It has no routed database, sign-off, views or pending rows of its own yet. The rows of
`signoff/pending` for the top still describe the last routed top, final 9708e0a4 (stage keys of commit 19a878a,
`LOCK_DEPTH` 36, RTL before the repairs): SIGNOFF OPEN there, 23 checks pass, with 218 router markers (47 shorts,
LVS 39) and 31 DRC markers nearly all at x 53 to 70 um, y 229 to 245 um, three `scan_out` ports up to 7.8 ps late,
144 slew pins at SS, and the rate goal. Those figures stand for a layout whose RTL is no longer the design's. B0 is
not rebuilt on any top after final 9708e0a4 and has no routed database.

## Targets and results

| Target | Specification | A0 | B0 | Run |
|---|---|---|---|---|
| Sustained rate, requests rotated over the four ranks | at most 2.0 cycles per probe | open: 1.9984 to 2.0044 over seeds 1 to 60 of the workload run (median 2.0008, 17 of 60 at 2.000 or less); the sign-off bench run's own draw reads 1.9988. The rank ports carry exactly one probe every 2 cycles in the rotated workload, and the engine's bucket reads for the chains of a half-full table, about 2 beats of each rank in a window, take the figure above 2.0 (plan, Sustained rate) | same RTL as A0 | `scripts/diag/rate_seeds.py --seeds 1-60` and the sign-off bench run, commit 8cfcfa0, `LOCK_DEPTH` 42 |
| Hit latency, last beat to response | at most 8 cycles | 8 | same RTL as A0 | sign-off bench `test=latency`, commit 3b7d315 |
| Cells of the top (own, buffers and ties aside) | 46,000 planned; the size check allows 1.5 times (69,000) | 47,695 by the size check (PASS), 3.7% over the plan, with the repairs and `LOCK_DEPTH` 42; 51,616 cells in flow synthesis; 84,184 at global route with buffers, hold cells and 11,542 taps | A0's netlist | `signoff run --only size` and grt cc0ef169, commit 476cf80 (stage keys of commit 3b7d315) |
| Coverage, lines and branches (top, lane, engine) | at least 90% | 99.86/99.51%, 100/100%, 99.52/98.60% | same RTL as A0 | `signoff run --only lock,design,bench,coverage,mutants,size` at the top, commit 3b7d315; full sign-off of each partition, commit 3b7d315 |
| Mutants caught, all and control (top, lane, engine) | 26 of 30 and 14 of 20 | 29 and 19, 28 and 19, 27 and 19 | same RTL as A0 | same runs |
| Routed timing of the partitions at SS and FF, both modes | setup and hold met | lane setup +4.1 ps, hold +1.9 ps; engine setup +8.1 ps, hold +6.5 ps; shift setup over 4.4 ns at both | the same partitions | finals b205bc69 and 8cb3d127, `signoff run --record` in full on commit 3b7d315 |
| Sign-off of the partitions | SIGNOFF PASS | both SIGNOFF PASS (27 passed each), DRC 0 on their sampled windows, LVS clean; IR drop 0.42% / 0.40% and 0.34% / 0.28% against 1.0%; 34.0 and 14.8 mW | the same partitions | same runs; excerpt in `runs/signoff_partitions.txt` |
| Starting utilization (lane, engine) and outline | 46%, 50%, about 2.2:1; die at most 137,800 um2 | 46.0%, 49.6%; die 549.9 x 250.6 um (137,790 um2), 2.19:1 | same outline | floorplan stages |
| Lock table depth | 30 to 48 | 42 in the RTL (`LOCK_DEPTH`), the smallest depth at which the rank ports saturate; grt cc0ef169 is built at 42; the routed and signed-off top figures (final 9708e0a4) come from a top built at 36 | same RTL as A0 | plan, Sustained rate; run records, Lock table depth |
| SLVT share | at most 35% of cells | 0% at every level (grt cc0ef169: 22,699 LVT, 61,485 RVT, no SLVT; the flow loads no SLVT library) | no SLVT cell added | stage cell counts; `make reports` on final 9708e0a4 |
| Top global route | no overflow | grt cc0ef169 (the top with the repairs, stage keys of commit 3b7d315): 3 congested cells in the first pass (overflow 1, at x 239 um, y 241 um), none along the nets routed again; func setup -15.5 ps on `scan_out[0]` from `u_lane0` (TNS -15.5 ps), hold +6.7 ps at FF in func and shift, 10 slew lines at SS. grt 9247db43 (commit 4e0260b, RTL before the repairs): 0 congested cells, -3.3 ps. grt 60035f9f (the top of final 9708e0a4): 57 congested cells at the north-west corner, -27.0 ps | not built | run records, Back end, Top rebuilt with the repairs |
| Top detailed route | routed clean | route_init a3a467e7 routed every net in the router's passes 0 to 4 (14 threads, 2 h 22 min in the router) and ends with 3,552 markers and no unrouted net, most of them in the south channel at x 190 to 220 um, y 0 to 20 um and in the front end's north-west corner; the route stage that goes on from its wires (route 49fd5cdf) was started on it and stopped before its end. Route ff5eb019 (one stage) was lost with its machine. route_init now ends at pass 2 (route_init de9509e5, not finished: its builds on commits cfb751a and 8e2e603 stopped with their sessions, the second 80% into pass 1 after a 61-minute pass 0 with 69,987 markers). Last finished: route 9cd887c6 (RTL before the repairs, 5 h 01 min at 12 threads): 285 router markers, 215 in the 10 um square at x 50 to 60 um, y 230 to 240 um, where the pass-through's `east_data` nets reached its second stage, which the flow now keeps in the front end's north corner | not built | run records, Back end, Top rebuilt with the repairs, and Route 9cd887c6 and full sign-off of final 9708e0a4 |
| Top timing after the route, SS setup and FF hold | met in both modes | not yet routed with the repairs. Final 9708e0a4 (RTL before them): register setup at SS and hold at SS, TT and FF met in both modes (worst hold +2.8 ps); output setup -7.8 ps on `scan_out[0]` (3 ports); 144 pins over the 320 ps slew limit at SS, 29 at TT, 26 at FF | not built | `signoff run` on final 9708e0a4 |
| Top sign-off | SIGNOFF PASS | not run on the top with the repairs. Final 9708e0a4 (RTL before them, stage keys of commit 19a878a): SIGNOFF OPEN, 23 checks pass; open under pending rows keyed to each failing item: routing (218 markers, 47 shorts), DRC (M4.S.2 20, M5.S.2 4, M6.S.2 2, V4.S.1-2-3 4, V5.S.1-2-3 1 on 286 of 1,430 windows), LVS (39 shorts), output setup, slew, and the rate over seeds | not run | `signoff run --record` on final 9708e0a4; excerpt in `runs/signoff_final_9708e0a4.txt` |
| IR drop summed over the levels (own report) | within 3% per rail; the top's own within 2.0% | not run on the top with the repairs. Final 9708e0a4: summed VDD 1.85%, VSS 1.73%; the top's own 1.43% / 1.34%; signoff's IR 1.97% / 1.20% | not run | `make reports` and `signoff run` on final 9708e0a4 |
| B0 ECO bounds | at most 3,000 instances added or moved, clock tree frozen | | not rebuilt since final 9708e0a4, where its ECO (eco 58299ce6, exit pins at x 2 to 62 um) added, moved and resized none and moved 577 pins; never routed to the end | `make b0-eco`, commit 19a878a |
| Hand-off views | database, GDS, LEF, Liberty and SPEF of each corner, netlist, SDC of each mode, run records | partitions complete (probe_lane views f6859a3a, insert_engine ee8886b7, listed in `runs/views.rst`); the top with the repairs has none | not built | `scripts/list_views.sh` on the partitions' sets, commit 476cf80 |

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
  run, since Verilator 5.046 compiles them unless `--no-assert` is given. `make bench-bad` plants thirteen RTL
  faults, and each fails its run with the error that names it.
- Three RTL repairs, each with a bench case that fails on the RTL before it (a `make bench-bad` patch) and passes
  after it (run records, Bench runs of the register port, idle and undo mends): STATUS.idle now holds every rank port's `req_valid`, so it
  stays 0 while a granted request waits for its controller; the register port registers `reg_req`, `reg_write`,
  `reg_addr` and `reg_wdata` at a `mgmt_clk` edge before the request is synchronized, and the constraints bound the
  crossing from those registers; the engine keeps a chain's record until every write of its undo is granted, so a
  second core reset unwinds the chain again. These are in both partitions' sign-off and in the top's function checks
  (`--only lock,design,bench,coverage,mutants,size` on commit 3b7d315: all pass); the top is not yet laid out with
  them (see Open).
- Shift timing with `test_mode` and `scan_en` free at every level: the flow's OpenSTA with the kit's ICG Liberty
  stops the clock at a gate whose test enable is held at 1, so the shift constraints leave it free, and the flow's
  constraint check stops on an untimed register in both modes (`make -f flow/flow.mk flow-check-bad` shows it
  stopping on a gated scan flop with `test_mode` held at 1). Sign-off times the gated flops either way.
- Scan at every level, one clock domain a chain. `make scan-sim` reads each chain's stitched order from the routed
  database and checks every chain's length and every flop's bit; `make scan-sim-bad` shows a cut chain, two swapped
  flops and a flop left out each failing. Both pass on the partitions' finals b205bc69 and 8cb3d127 (commit
  ec72d8c); the top's run waits for its final.
- `probe_lane` and `insert_engine`: SIGNOFF PASS in full, in both modes, against the locked limits, on commit
  3b7d315.
- M6 over the partitions: the global router halved it because VIA67 is long for the 64 nm pitch; the flow now keeps
  that rule off M6 on the kit's tracks (run records, M6 capacity over the partitions).
- Every net across the partition cuts is named by `make reports` (run records, Demand across the partition cuts of
  the top).
- The summed IR report adds each partition's own worst drop to the top's drop at its pin nodes, with the power of
  the workload run (run records, IR drop at the top).
- Each rank arbiter keeps its own `rd_ready` register (four flops in flow synthesis).
- DRC rule M4.W.3: its 1,480 markers at the top were the M4 of the SRAM supply vias inside the partitions (96 nm, an
  even multiple of the 24 nm minimum), which the partitions' sampled windows had missed; the final stage now draws
  that M4 72 nm, and the top's sign-off on finals 0554c2b9, 251d2c9d and 9708e0a4 reads none (run records, Back end,
  SRAM supply vias and M4.W.3).
- The hand-off set of each level: the routed database, GDS, LEF, the Liberty of each corner (one session a corner,
  from constraints without drivers, the top's reading each partition's view of the same corner), the netlist, SPEF
  under each corner's name, the SDC of each mode and the run records. `make handoff` builds the sets of both
  partitions and both revisions of the top, and `make views-list` lists them in `runs/views.rst`, which now holds
  the partitions' sets alone; `make views-list-bad` sees a set without a view fail. The chip-integration notes are
  in `doc/integration.rst`, and the plan and interface give B0 beside A0.

Open, each with its figure in `signoff/pending`, the run records or the review table:

- The top with the repairs: built to global route (grt cc0ef169); route_init a3a467e7 routed every net in the
  router's passes 0 to 4 (14 threads, 2 h 22 min in the router) and ends with 3,552 markers and no unrouted net,
  most of them in the south channel at x 190 to 220 um, y 0 to 20 um and in the front end's north-west corner; the
  route stage that goes on from its wires (route 49fd5cdf) was started on it and stopped before its end. Both were
  lost with their machine. route_init now ends at the router's pass 2 (route_init de9509e5), since the route stage
  makes passes 3 on of the schedule anyway; its builds on commits cfb751a and 8e2e603 were both stopped in its pass 1
  at the session's end (on the later machine pass 0 alone took 61 minutes, 2.4 times route ff5eb019's). From an empty build folder
  the chain to a signed-off top takes longer than a session: about 1 to 2 hours for the partitions side by side,
  1 h 25 min to 1 h 45 min for the top to global route, two to three hours for route_init as the machine goes, about three hours for
  the route stage, then the eco stage, final, views and a sign-off of about two hours; it finishes only where a
  session finds the build folder of the one before. That stage
  restarts the router after each DRT-1231 stop (a pin without an access point, met twice on a probe of the lane),
  and how many such stops the top meets is not known. Then its eco stage, final, views, full sign-off, `make
  reports`, `make scan-sim` and `make xprop-sim` on it, and pending rows of its own. A route of the top has taken
  about five hours (route 9cd887c6: 5 h 01 min at 12 threads), and the global route shows the routing layers over
  the partitions at 80 to 100% of their capacity nearly everywhere (`runs/achillea_hpu_congestion.png`). Until then
  the top's rows in `signoff/pending` describe final 9708e0a4, and every top figure below is of that layout, whose
  RTL is from before the repairs and at `LOCK_DEPTH` 36.
- The sustained rate: 1.9984 to 2.0044 cycles per probe over seeds 1 to 60 of the workload run at `LOCK_DEPTH` 42
  (median 2.0008, 17 of 60 at 2.000 or less), against at most 2.0; the sign-off bench run's draw reads 1.9988. The
  rank ports carry exactly one probe every 2 cycles in the rotated workload, and the engine's bucket reads for the
  chains of a half-full table take the figure above 2.0 (plan, Sustained rate; `signoff/pending`,
  `rate_over_seeds`).
- The top's routing, DRC and LVS on final 9708e0a4: 218 router markers in sign-off (285 in the route's own count),
  47 of them shorts (LVS traces 39, and no open), and 31 DRC markers in M4.S.2, M5.S.2, M6.S.2, V4.S.1-2-3 and
  V5.S.1-2-3 on sign-off's 286 sampled windows of 1,430; 212 of the 218 lie in x 53 to 70 um, y 229 to 245 um, where
  the placer had packed the pass-through's second stage into the north spine. The flow now holds stage two in the
  front end's north corner (`PASS_WEST_REACH = 6`) and ends each scan chain at the flop nearest its port; with both,
  the global routes of commit 4e0260b (grt 9247db43: 0 congested cells) and of the top with the repairs (grt
  cc0ef169: 3) have no congestion at that corner, but neither has finished a detailed route (run records, Back end,
  Stage two in the north-west corner, Scan chain terminals beside their ports, Top rebuilt with the repairs). The
  pass-through's wires are not laid as a planned band on M6, since OpenROAD has no per-net layer range.
- The top's timing on final 9708e0a4: setup and hold pass on every register endpoint in both modes at SS, TT and FF
  after the eco stage's threshold-voltage step (706 cells to LVT on the routed wires), but three `scan_out` ports
  miss output setup by up to 7.8 ps at SS (the SDC gives `scan_out` half a period in func mode; grt cc0ef169 misses
  on `scan_out[0]` by 15.5 ps before that step), and 144 pins miss the slew limit at SS (29 at TT, 26 at FF). The eco
  stage repairs only by swapping cells between RVT and LVT, which needs no new wire; a repair with new buffers on the
  routed wires made more markers than a route of every net, so it is off (`ECO_REPAIR = 0`). The clock tree's skew
  is not balanced on routed wires: the north-west branches arrived 45 to 50 ps after the south ones on route
  9cd887c6, which the global route foresees and repairs around.
- Flat timing with the partitions' netlists and wires (`make reports`, final 9708e0a4) misses func setup at SS by up
  to 7.5 ps (8 endpoints); hold passes flat at FF in both modes (+0.9 ps). The views' input constraints stay scalar,
  so sign-off's timing at the top does not follow a partition input's slew into the partition (run records, Back
  end, Slew limits on the partitions' inputs).
- Figures of final 9708e0a4 that the top with the repairs must show again: summed IR 1.85% / 1.73% (the top's own
  1.43% / 1.34%) and signoff's IR 1.97% / 1.20%, power 178.3 mW, `make scan-sim` on its final netlist, and B0's
  555 ps rank budgets read on the A0 layout (worst input +30.2 ps on rank 2).
- The top's clock tree: hold repair after the tree pads the input ports and the scan hops between branches, which
  the 5% derate on unshared clock path needs at about 800 ps of insertion (run records, Top clock tree and hold
  repair); grt cc0ef169 has 1,379 hold buffers from the repair at the global route.
- Local cell fill of the top: on grt cc0ef169 the 25 busiest 10 um squares hold 51 to 89% cell fill against the
  placement density target of 0.60, 20 of them in the front end and five in the south strip, since the placement
  repair's 35,894 buffers are legalized without padding (`scripts/diag/pin_density.tcl`; run records, Back end,
  Rebuilt a third time, and local cell fill). Neither this nor the buses that meet at the south channel's marker
  cluster has been tried as a cause in a build, and the die is 8 um2 under its limit.
- DRC is read by sign-off on a fifth of each die's 10 um windows. The partitions passed on theirs while 13,285 of
  their SRAM supply vias broke M4.W.3 (seen at the top); the same sampling may hide other markers at any level.
- B0: its last ECO (eco 58299ce6, on final 9708e0a4) packs the 577 exit pins at x 2 to 62 um of the north edge's
  span, 0.10 um apart on M5 and M7 in turn, and adds, moves and resizes no instance; its full route was never
  finished (route 486f70af: 74,087 markers after pass 0, 4,779 after pass 11, lost with its build folder). B0 is to
  be made again on the top with the repairs once that top is routed. B0 is not signed off, has no pending rows, and
  its final, views and `make b0-reports` are not built (run records, Back end, B0 exit pins at the west end of the
  span).
- Release 1.0 is not made: it needs a `make signoff` from a clean checkout, which the top's five-hour route and B0's
  put out of one session's reach, and `signoff run --release` on each configuration.
- Review rows still open (`doc/design_review.rst`): D2, D8 and the rows whose evidence is the top's route, and the
  layout rows of the merge review (A2 to A4, A7, A8) as far as they need a route.
- The four-state check runs on Yosys output, because Icarus rejects the named struct patterns in `hpu_rank_arbiter`.
- `make bench-bad`'s chain record that drops lock entry 20 now fails the highfill run at its first idle wait, before
  the twelve-kick chain case that was written for it; why the high-fill traffic now reaches that entry was not
  traced.
- Probe patches that the flow does not use stay in `scripts/diag/` outside the build and CI: `exit_fence_probe.patch`
  and `pdn_stack_pitch_probe.patch` apply at commit 19a878a.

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
| `make LEVEL-STAGE` | One flow stage, for example `make probe_lane-final`; stages are synth, floorplan, macros, pins, taps, pdn, scan, place, cts, grt, route_init (at the top: the router's passes 0 to 2, whose wires the route stage goes on from), route, eco (at the top: the clean-up route of the trunk and the route's markers, kept only where it leaves fewer markers than the route; with `ECO_REPAIR = 1`, slew, setup and hold repair with new buffers on the routed wires; with `ECO_VT = 1`, setup and hold repair by swapping cells between RVT and LVT, which changes no wire), final and views. The top's layout stages first bring the partitions' views up to date |
| `make scan-sim`, `make xprop-sim`, `make reports` | The project's own checks alone; each has a `-bad` target that plants a fault and must see it fail |
| `make bench-bad` | Bench runs on thirteen planted RTL faults (among them a chain's entries released when its answer is queued, chain records kept through a block reset, a pair merge that always serves one lane first, an idle flag blind to the rank ports), each of which must fail |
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

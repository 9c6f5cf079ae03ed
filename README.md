# Rampion-CTX

Rampion-CTX is the connection-context spill-and-fill engine of one 400G port of
an RDMA NIC. It caches 1,024 contexts of 256 bits in a 4-way directory and
store of twelve SRAMs, merges acknowledgment updates into contexts that are
being filled, prefetches on doorbells, compresses dirty contexts on eviction and
unpacks fills, and carries a 544-bit bus of the packet path through two flop
stages. It is one flat level, `rampion_ctx`, in ASAP7 at 850 MHz, about 81,000
cells (77,000 planned), with full scan in 16 chains on four staggered shift clocks.

![Run V's final layout](runs/run_v_final_layout.png)

The picture shows run V: the store macros in two rows on the west side, the
tag macros at the top of the east region, the placed cells in grey, the flops
coloured by scan group (west green, south yellow, north cyan, east magenta,
ring red) and the clock nets in white.

## Status

The block is **not signed off**, because two goals stay open. Run V, the flow
from an empty build folder with main's RTL (commit 546bbd3's), read SIGNOFF
OPEN in its recording run (commit 33c77e6, which wrote `runs/signoff.csv`):
every check passed, setup and hold among them in `func` and `shift` at every
corner, and only the two goals on the sustained host-port rate are open in
`signoff/pending`, at 24.4 bits per cycle each way against the requirement's
256. The project's own scripts passed on the final netlist and layout in the
same `make signoff` (`runs/run_v.rst`). Release 1.4 is that state.

Run V's RTL carries the turn rule for freed tracker entries (commits 7b82643 to
5799f97), under which installs give their freed fills to lookups and updates
that miss in turn, so that neither port waits for good behind the other's
misses (Rampion-CTX specification, section Miss queue, update retry and
responses), and a lookup issue stage that compares the replay and the port's
new lookup side by side before it chooses one (commit 546bbd3), which took the
worst setup path at global routing from -93.83 ps in run U to -45.82 ps. Main
is newer than run V only in bench tests and documents.

Each figure in the table names the run and commit that gave it. Runs are
recorded in `runs/`, with a table of all runs in `runs/index.rst`.

| Target | Limit | Measured | Run and commit | State |
|---|---|---|---|---|
| Lookup rate on hits | 100% | 100% | bench `test=workload` in run V's sign-off, commit 33c77e6 | met |
| Update rate beside the lookups | 100% | 100% | the same | met |
| Host port rate each way, sustained over a stream of misses | 256 bits/cycle | 24.4 fill and 24.4 spill bits/cycle | the same | missed (pending) |
| Host port rate each way, bursts of up to four fills and four spills | 256 bits/cycle | 256 and 256 | the same | met for bursts |
| Sustained installs | 7.1 per 100 cycles (specification) | 9.5 | the same | met |
| Hit latency | 8 cycles at most | 6 | the same | met |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | the same | met |
| Coverage | 90% lines and branches | 99.6% lines, 99.7% branches | the same | met |
| Gate-level runs | all pass | 24 of 24, synthesized and final netlists | the same | met |
| Setup at SS, routed | 0 | +3.31 ps in `func`, from `u_update.retry_count[0]` to `u_lookup.u_port.head[1]`; +73.7 ps in `shift`; -38.61 ps before the post-route ECO | the same | met |
| Hold at FF, routed | 0 | +4.03 ps in `func` (`u_install.work[128]` to a write-data pin of `u_store.store_c1_h1`), +4.90 ps in `shift`; -6.15 ps before the ECO | the same | met |
| Skew within a group, SS | 58.8 ps | 49.0, 21.5, 25.2 and 33.9 ps in groups 0 to 3, ring 25.0 ps, in `func`; group 0 49.0 ps in `shift` | `make signoff` reports on run V's final SPEF | met |
| Port registers from their mean, SS | 58.8 ps | 39.3 ps for `core_clk`, 0.1 ps for `ring_clk`, in `func` (reports); 25.0 ps for `core_clk` (25.3 ps at FF) in the sign-off check | `make signoff` reports and run V's sign-off | met |
| Insertion, SS | as short as the structure allows | 655.6 ps to group 0, 541.9 ps to the ring | `make signoff` reports on run V's final SPEF | stated |
| Clock pin slew at TT | 60 ps | 57.7 ps, no pin over, worst `u_spill.u_compressor.capture_ctx[235]` | run V's sign-off, commit 33c77e6 | met |
| Slew, capacitance and fanout | Liberty's | no pin over at any corner; worst slew 282.0 ps against 320 ps at SS | the same | met |
| Global-route overflow | none | 0 on every layer, 36.34% of resources used | run V, commit 546bbd3 | met |
| Detailed-route violations | none | 0 after iteration 6 (26,506 after iteration 0), 1 h 21 min on 12 threads at 38.4 GB | run V, commit 546bbd3 | met |
| DRC and LVS | clean | DRC 3 of 3 items passed (65,764 markers in rules that stock blocks also break, not judged), LVS 7 of 7, routing check 5 of 5 | run V's sign-off, commit 33c77e6 | met |
| Crossings and structure | all listed | 5 of 5, 7 of 7 | the same | met |
| Power on the workload | none set | 89.8 mW | the same | estimate |
| Static IR drop, sign-off | 3% | VDD 2.27% (15.9 mV), VSS 1.86% | the same | met, estimate |
| Static IR drop per rail, both cases | 3% | functional 2.83% VDD (19.8 mV), 2.36% VSS; shift 0.49% and 0.48% | `make ir` in run V's `make signoff` | met, estimate |
| No unknown control output after reset | none | none on the RTL and the final netlist | `make xprop` (CI) and `make xprop-final` in run V's `make signoff` | met |
| Scan shift through every chain | all 16 | 16 chains of 965 or 966 flops, 15,981 bits compared, no mismatch | `make scan-sim` in run V's `make signoff` | met |
| Memory BIST on the final netlist | no failing macro | `BIST_FAILS` 0 | `make bist-sim` in run V's `make signoff` | met |
| Timing model against the block | 10 ps | 6,358 arcs at each corner, worst -4.0 ps at SS and -5.3 ps at FF | `make views` in run V's `make signoff` | met |
| SLVT share | 35% at most | 7.61% of 92,600 cells | `make signoff` reports on run V | met |
| Scan chains | 16, balanced | 16 of 965 or 966 flops | run V | met |
| Start utilization, die area | 52% at RTL freeze, 44,980 to 44,995 um2 | 53.0% on the outline fixed at RTL freeze, 44,988 um2 | CI's floorplan check on commit c133b87; run V's sign-off | die met; 1.0 point over 52% after the RTL mends |
| Cells | about 77,000 (planned size) | 81,263, 6% over with one update merge for each store macro synthesized | run V's synthesis, commit 546bbd3 | over the plan, within the size check |
| Flow time, empty build to sign-off | 5 hours (aim) | run V: 2 h 35 min from an empty build folder to GDS, then 54 min of sign-off steps and `make ir` | run V | met |
| CI time | 20 minutes (aim) | 697 s (11 min 37 s) on a clean clone of commit c21a452 with an empty home | `.ci/run` | met |

SRAM timing and power rest on the kit's typical-only Liberty view and the
specification's power budgets, so every figure that involves the macros is an
estimate.

### What is open

On the pending list (`signoff/pending`):

- The sustained host-port rate, 24.4 fill and 24.4 spill bits per cycle
  against 256 each way (`bench_host_rd_sustained_bits_per_cycle`,
  `bench_host_wr_sustained_bits_per_cycle`). Installs run one at a time, each
  moves one 256-bit context, and the workload installs 9.5 contexts per 100
  cycles (Rampion-CTX specification, section Host port rates). Meeting 256
  needs installs that overlap, a change of the install architecture that has
  not been reviewed. The 256 bits per cycle hold only for bursts of up to four
  fills and four spills.

Nothing failed in run V's sign-off.

Open against the project's own targets and records:

- The turn rule counts an update's turns only at installs that the retry head
  can use, which matters with five fills or more (`LOG_ENTRIES` of 20 and up).
  That part was shown only by directed cases at 20 and 32 outside the
  repository, since the bench builds at 16. The second review pass found a
  one-install lag in the head's record that can waste an update turn, not
  shown to make any wait unbounded (design review, T3).
- Run V's hold work at global routing differs widely from run U's on the same
  scripts (267 repair buffers and 341 delay cells against 1,021 and 59), and
  the cause was not examined.
- Run S's tree had far less room than run R's on the same scripts (clock-pin
  slew 59.8 ps, port skew 41.1 ps at FF). Run V's tree has more (57.7 ps and
  25.3 ps), and the cause of the spread between runs was not examined.
- The wait of a lookup to a cached context is derived at 110 cycles, but no
  bound is derived when the lookup ahead of it in the port is of a QPN being
  installed whose fill merges n log entries (the derivation gives 125 + n), or
  for the share of the update retry queue, which the hold on new updates does
  not stop. `test_cached_wait_bounds` drives both cases and measured at most
  40 cycles; scratch searches outside the repository found at most 82 cycles
  with `LOG_ENTRIES` = 16 and 109 with 48, and no wait over the interface's
  128 (Rampion-CTX specification, section Stalls and conflicts).
- `make formal` fails on the mended RTL. The order layer gives no result in
  900 s, and the line layer fails induction on a case where the claim lapses
  between two new lookups of one QPN: the waiter-match mutant that the miter
  was written for is not equivalent at the ports, and the bench now kills it
  (`test_lapse_pair`). The wake, tags, wait, hit, older and set layers prove,
  assuming the order layer, and the merge proof beside each store macro
  passes.
- The start utilization on the outline fixed at RTL freeze is 53.0%, 1.0
  point over the 52% of the requirements, because the RTL mends since the
  freeze added cells. The floorplan check in CI now holds it to 51% to 54%.
- The post-route ECO and the sign-off command read setup on the
  `host_wr_ready` paths about 0.4 ps apart in run P2; the cause was not
  examined. In run V, whose ECO extraction gives vias the platform's
  resistances, both read +3.30 ps of setup and +4.03 ps of hold.

### Known gaps in the bench

The mutant check caught all 30 mutants of its draw and all 20 control mutants
in run V's sign-off. `test_lapse_pair` (ordering run) kills the waiter-match
mutant of `ctx_miss_queue.sv:120` in miss-queue entries 1 to 4 only, since its
stall uses six response credits, and it depends on the exact cycle in which the
claim ends. `test_victim_order` (install run) checks each victim against the
LFSR rule of the specification, section Allocation and victims, for lookups
and updates, but not for prefetch checks, update retries or replays.

No mutant has yet been drawn in the merge beside each store macro, so the
bench has not been seen to catch a fault there. The equivalence proof of that
merge assumes two rules that it does not prove: at most one way hits in stage
2, and an install writes a column only with its write select set.

`test_update_fill_share` (miss run) offers updates that miss beside lookups
that miss whenever the lookup port is free, and fails when an update waits
over the miss bound for the port or for its fill request. With `LOG_ENTRIES` =
48, in a scratch build, it passed on the RTL before the turn rule too, so it
catches the fault only at 16.

`test_take_edge_beat` drives a fill beat at the edge at which `host_rq` takes
its request and at the next edge with no other fill open; a take edge beside
other open fills is not driven.

The bench runs in two-state Verilator, so its unknown-value checks cannot fire.
Four-state coverage comes from `make xprop` (Icarus), which fails when a control
output is unknown after reset and was seen to fail on RTL with `host_wr_valid`
tied to X.

## Release 1.4

Release 1.4 is the commit that records run V, tagged `v1.4`, and is not signed
off, since the two sustained host-port goals are open. Its database is run V's
(`runs/run_v.rst`), built from an empty build folder with

```
make ctsrepair FLOW_THREADS=12 FLOW_ROUTE_END_ITER=15
make globalroute FLOW_THREADS=12 FLOW_ROUTE_END_ITER=15
make final FLOW_THREADS=12 FLOW_ROUTE_END_ITER=15
make signoff FLOW_ROUTE_END_ITER=15 FLOW_THREADS=12
```

The run started at commit 546bbd3. Before its sign-off steps started, its
checkout moved to commit 33c77e6, which adds bench tests and documents; no flow
stage reads those files, so the database is 546bbd3's and the sign-off read
33c77e6. The sign-off ran in the recording mode only, since the release bars
fail every open item. The router left no violation after iteration 6, so the
cap of 15 did not bind.

Against release 1.3 (run R, commit 08fdcc2) the RTL lets the miss queue choose
again when a claim on a freed tracker entry ends unused (commit ba7c6f5),
shares freed tracker entries between lookups and updates that miss by turns
(commits 7b82643 to 5799f97), and compares both lookup candidates before it
chooses one (commit 546bbd3). The flow's global routing mends hold to its margin
on every endpoint and to 30 ps on every path from an input, and the post-route
ECO's extraction and the hand-off views give vias the platform's resistances
(commit fbe0d6b). No script or patch of an ECO on an earlier database is in
the tree, so none is left for this layout to replace.

The recording run of the sign-off command (`signoff run
signoff/rampion_ctx.toml --record`) read

```
PASS  slack        36 of 36 items passed
PASS  electrical   13 of 13 items passed
PASS  clocks       22 of 22 items passed
PASS  routing      5 of 5 items passed
PASS  drc          3 of 3 items passed
PASS  lvs          7 of 7 items passed
OPEN  goals        7 of 9 items passed
        fail bench_host_rd_sustained_bits_per_cycle: 24.4 (at least 256)
        fail bench_host_wr_sustained_bits_per_cycle: 24.4 (at least 256)
SIGNOFF OPEN rampion_ctx (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
```

and wrote its figures to `runs/signoff.csv`. The checks that passed are lock,
design, bench, coverage, mutants, gate-level runs, size, equivalence, RTL
match, structure, crossings, placement, macros, grid, routing, DRC, LVS,
corners, parasitics, power, IR drop, slack, clocks, electrical, sdc,
constrained and exceptions. The project's own scripts passed on the final
netlist and layout in the same `make signoff`: the views and the timing model
check, scan shift through all 16 chains, memory BIST, the four-state reset
check, the reports and IR drop in both cases.

The hand-off views are in `build/views` after `make views`: GDS with the
fakeram cells as named empty cells, LEF abstract, Liberty timing models of
`func` at SS and FF, the netlist, SPEF at both corners and the SDC of both
modes. The Rampion-CTX integration notes say how to use them.

Earlier releases: 1.3 (commit 08fdcc2, tag `v1.3`, run R, SIGNOFF OPEN on
the same two goals), 1.2 (commit 085ca31, tag `v1.2`, run Q, SIGNOFF PASS),
1.1 (commit 2231896, tag `v1.1`, run N, SIGNOFF FAIL on slack, clocks and
electrical) and 1.0 (commit 7ced200, tag `v1.0`, run M). Their records are
`runs/run_r.rst`, `runs/run_q.rst`, `runs/run_n.rst` and `runs/run_m.rst`, and runs P and P2
are in `runs/run_p.rst`.

## Building

You need the tools that this machine provides on its path: the `signoff`
command (the project's sign-off, which judges every check), OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, Verilator 5,
Icarus Verilog 13, OpenROAD and, for the protocol models only, the Debian
package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants through `signoff`, unit and macro tests, the four-state reset check, the flow through global placement, the early sign-off and the floorplan check on that database |
| `make place` | Synthesis, floorplan and placement into `build/flow` |
| `make cts`, `make ctsrepair` | The clock tree (`4_1_cts.odb`), then timing repair against it (`4_cts.odb`) |
| `make globalroute` | Global routing with repair on its parasitics (`5_1_grt.odb`) |
| `make route`, `make eco` | Detailed routing (`5_3_fillcell.odb`), then the post-route ECO on its extraction (`5_route.odb`) |
| `make final` | The flow to GDS |
| `make signoff` | Everything from a clean checkout to GDS, then side by side the hand-off views, the whole `signoff` run (recorded in `runs/signoff.csv`), scan shift and BIST on the final netlist, the four-state check on the final netlist and the reports; IR drop last |
| `make function` | Bench, coverage and mutants through `signoff` |
| `make views` | GDS, LEF, Liberty at SS and FF, SPEF, netlist and the SDC of both modes into `build/views`, and the timing model checked against the block's own port timing |
| `make ir` | Static IR drop in the functional and shift cases, with maps |
| `make unit-cells` | Cell count by unit, from the flow's synthesis run again with the hierarchy kept |
| `make picture` | The routed layout and the router's markers into `runs/final_layout.png` and `runs/final_markers.png` |
| `make model` | The Murphi models (outside CI) |
| `make formal` | The invariant and equivalence proofs of the miss queue and the equivalence proof of the update merge beside each store macro (outside CI); the miss-queue proofs do not pass on the current RTL (section What is open) |

The post-route ECO works on the routed database as a stage of its own and
keeps every wire. It extracts the routed wires with OpenRCX in a session that
writes only the SPEF, since the extraction drops the router's patch shapes from
the database it runs on, and times both corners on that extraction in a second
session, which writes the database and fails (FLW-93) if its patch count
changed. It repairs setup by swapping cells for their twins
of another threshold voltage, which have the same outline and pins, and mends
hold by giving the first cell on each failing path, the launching flop
included and clock gates left out, its next slower twin where setup allows.
It aims 3 ps over each setup check and 2 ps over each hold check, since run
P2's ECO read +0.03 ps of setup on paths that sign-off read at -0.35 ps, and
gives the driver of each net with a pin over the slew limit its faster twin
where hold allows.
It reads every figure and every round of swaps after a full timing update,
since the incremental update after swaps had given run N's summary a setup
slack that no path had. It fails if a cell was added or changed its function
or width. Because no wire changes, the extraction stays valid, and the
figures at the end of its log (`5_4_eco.log`) are routed ones. Slew misses and
hold misses that need new buffers are left to global routing, which repairs
slew 35% under each limit and gives the hold misses that its repair leaves a
delay cell each.

`build/` may be a link to a scratch disk. Every stage reruns when the content of
its inputs changes. The flow's make runs one job at a time, so you can call it
from a parallel make.

`make ci` runs its RTL checks (bench, coverage, mutants, the unit, macro and
four-state tests) and the flow (synthesis to global placement, then the early
sign-off and the floorplan check) as two lanes side by side, with 6 sign-off
jobs and 8 flow threads unless you set `SIGNOFF_JOBS` and `FLOW_THREADS`.

Two settings are for runs that have to end by a set time or be released:

| Setting | Effect |
|---|---|
| `FLOW_ROUTE_END_ITER=N` | Stops the router after its iteration N (0 is the first). The default routes to zero violations. The stages hash it, so a capped database is never taken for an uncapped one. |
| `SIGNOFF_RELEASE=1` | Makes `make signoff` run the sign-off command under the release bars, under which an open item fails, and record the figures in a second run in `build/signoff/record`, since the command takes the two in separate runs. |

Stage times of run V, on 12 threads: synthesis 2 minutes, floorplan 1, global
placement 7, detailed placement 3, the tree 9, repair after it 7, global routing
with its repair 29, detailed routing 1 h 21 min (38.4 GB at its peak), and the
post-route ECO and final stage together 15. Bench, mutant and coverage runs of
up to 3 threads ran beside it.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Testbench, reference model and the project's SRAM models |
| `tests/` | Unit tests and the macro test |
| `models/` | Murphi models of the ordering rules |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Flow configuration and the floorplan, grid, scan, clock, repair and view scripts |
| `scripts/` | The project's own checks: reset X check, scan shift, BIST, IR drop, views, reports |
| `signoff/` | The sign-off configuration and the locked limits |
| `doc/` | Specification, interface, integration notes, design review, models |
| `runs/` | The table of runs and a record of each run that decided something |

The RTL was frozen at commit de98c8f, with `LOG_ENTRIES` = 16, and has changed
six times since, each time for a measured reason. Commit dd1e013 wakes at once a
lookup that rejoins the miss queue behind an older lookup in flight, a fault
that a failing bench sequence showed (`test=reserved` drives it). Commit
85bdf3c gives each store macro its own update merge beside its write buffer, in
place of one merge for all eight, whose wires took about 545 ps of the worst
setup paths of run K (`runs/write_buffer_study.rst`); the new merge is proved
equivalent to the old at the outputs and buffer contents by 6-induction (`make
formal`). Commit 1685913 mends five faults seen at the ports (torn lookups, starved
lookups, replays that held a cached lookup back, ring answers across a core
reset and early fill beats), commit ba7c6f5 lets the miss queue choose again when a claim on a
freed tracker entry ends unused, commits 7b82643 to 5799f97 share freed tracker
entries between lookups and updates that miss by turns, and commit 546bbd3
compares both lookup candidates before choosing one, for timing. Its size by
unit and the derivation of the outline are in the Rampion-CTX specification, sections Size and Floorplan.

# Rampion-CTX

Rampion-CTX is the connection-context spill-and-fill engine of one 400G port of
an RDMA NIC. It caches 1,024 contexts of 256 bits in a 4-way directory and
store of twelve SRAMs, merges acknowledgment updates into contexts that are
being filled, prefetches on doorbells, compresses dirty contexts on eviction and
unpacks fills, and carries a 544-bit bus of the packet path through two flop
stages. It is one flat level, `rampion_ctx`, in ASAP7 at 850 MHz, about 82,000
cells (77,000 planned), with full scan in 16 chains on four staggered shift clocks.

![Run X's final layout](runs/run_x_final_layout.png)

The picture shows run X: the store macros in two rows on the west side, the
tag macros at the top of the east region, the placed cells in grey, the flops
coloured by scan group (west green, south yellow, north cyan, east magenta,
ring red) and the clock nets in white.

## Status

The block is **not signed off**, because two goals and the four-state reset
check on the netlists stay open. Run X, the flow
from an empty build folder with main's RTL (commit c481e2c's) and power grid,
read SIGNOFF OPEN in its recording run (commit 91d4c51, which wrote
`runs/signoff.csv`): every check passed, setup and hold among them in `func`
and `shift` at every corner, and only the two goals on the sustained host-port
rate are open in `signoff/pending`, at 24.4 bits per cycle each way against
the requirement's 256. In the same `make signoff` (`runs/run_x.rst`) the
project's own scripts passed on the final netlist and layout, `make ir` among
them at 2.44% on VDD in the functional case, except the four-state reset check
on the final netlist, which is listed in `signoff/pending` (section What is
open). Release 1.6 is that state.

Run X's RTL gives the replays of the miss queue a count of their own cycles
lost to updates, so a cached lookup that replays behind older lookups of its
QPN reaches the hold on new updates (Rampion-CTX specification, section Stalls
and conflicts; design review, T4, A6 and T8 to T12). The hold of the replays
ends after 12 replays, or while a hit waits for room in the response queue, so
neither lookups that keep joining nor a low `rsp_ready` keeps it on.
Run X's power grid halves the M5 pitch east of the store macros, where the
rows beside the tag macros are fed from one side and the east groups' clock
roots sit (design review, R9). Main is newer than the commit of run X's
sign-off only in documents, run records and the pending list.

Each figure in the table names the run and commit that gave it. Runs are
recorded in `runs/`, with a table of all runs in `runs/index.rst`.

| Target | Limit | Measured | Run and commit | State |
|---|---|---|---|---|
| Lookup rate on hits | 100% | 100% | bench `test=workload` in run X's sign-off, commit 91d4c51 | met |
| Update rate beside the lookups | 100% | 100% | the same | met |
| Host port rate each way, sustained over a stream of misses | 256 bits/cycle | 24.4 fill and 24.4 spill bits/cycle | the same | missed (pending) |
| Host port rate each way, bursts of up to four fills and four spills | 256 bits/cycle | 256 and 256 | the same | met for bursts |
| Sustained installs | 7.1 per 100 cycles (specification) | 9.5 | the same | met |
| Hit latency | 8 cycles at most | 6 | the same | met |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (the survivor is caught by the second bench, which the fault check shows) | the same | met |
| Coverage | 90% lines and branches | 99.6% lines, 99.7% branches | the same | met |
| Gate-level runs | all pass | 24 of 24, synthesized and final netlists | the same | met |
| Setup at SS, routed | 0 | +3.01 ps in `func`, from the input `host_wr_ready` to `u_spill.fifo_qpn[0][20]`; +68.1 ps in `shift`; -59.23 ps before the post-route ECO | the same | met |
| Hold at FF, routed | 0 | +4.09 ps in `func` (`u_bist.bist_addr[4]` to store macro c3 h1), +5.89 ps in `shift`; -8.02 ps before the ECO | the same | met |
| Skew within a group, SS | 58.8 ps | 39.4, 16.3, 32.2 and 23.2 ps in groups 0 to 3, ring 32.7 ps, in `func`; group 0 56.4 ps in `shift` | `make signoff` reports on run X's final SPEF | met |
| Port registers from their mean, SS | 58.8 ps | 21.6 ps for `core_clk` (39.0 ps spread), 0.1 ps for `ring_clk`, in `func` (reports); 25.1 ps for `core_clk` (30.0 ps at FF) in the sign-off check | `make signoff` reports and run X's sign-off | met |
| Insertion, SS | as short as the structure allows | 682.1 ps to group 0, 554.7 ps to the ring | `make signoff` reports on run X's final SPEF | stated |
| Clock pin slew at TT | 60 ps | 40.4 ps, no pin over, worst `u_spill.u_compressor.count_position[9]` | run X's sign-off, commit 91d4c51 | met |
| Slew, capacitance and fanout | Liberty's | no pin over at any corner; worst slew 273.2 ps against 320 ps at FF | the same | met |
| Global-route overflow | none | 0 on every layer, 36.86% of resources used (M5 40.13%) | run X, commit c481e2c | met |
| Detailed-route violations | none | 0 after iteration 6 (27,907 after iteration 0), 1 h 21 min on 12 threads at 38.9 GB | run X, commit c481e2c | met |
| DRC and LVS | clean | DRC 3 of 3 items passed (75,776 markers in rules that stock blocks also break, not judged), LVS 7 of 7, routing check 5 of 5 | run X's sign-off, commit 91d4c51 | met |
| Crossings and structure | all listed | 5 of 5, 7 of 7 | the same | met |
| Power on the workload | none set | 88.9 mW | the same | estimate |
| Static IR drop, sign-off | 3% | VDD 1.87% (13.1 mV), VSS 1.61% | the same | met, estimate |
| Static IR drop per rail, both cases | 3% | functional 2.44% VDD (17.1 mV), 2.23% VSS at 109.3 mW; shift 0.47% and 0.46% | `make ir` in run X's `make signoff` | met, estimate |
| No unknown control output after reset | none | none on the RTL; 16,758 unknown output cycles on the synthesized and final netlists, from the fill tracker's unwritten entries | `make xprop` (CI) and `make xprop-final` in run X's `make signoff` | met on the RTL, missed on the netlists (pending) |
| Scan shift through every chain | all 16 | 16 chains of 966 or 967 flops, 1,000 bits compared in each, no mismatch | `make scan-sim` in run X's `make signoff` | met |
| Memory BIST on the final netlist | no failing macro | `BIST_FAILS` 0 | `make bist-sim` in run X's `make signoff` | met |
| Timing model against the block | 10 ps | 6,358 arcs at each corner, worst -5.9 ps at SS and -6.6 ps at FF | `make views` in run X's `make signoff` | met |
| SLVT share | 35% at most | 8.02% of 92,549 cells | `make signoff` reports on run X | met |
| Scan chains | 16, balanced | 16 of 966 or 967 flops | run X | met |
| Start utilization, die area | 52% at RTL freeze, 44,980 to 44,995 um2 | 53.3% on the outline fixed at RTL freeze, 44,988 um2 | run X's floorplan and sign-off, commit c481e2c | die met; 1.3 points over 52% after the RTL mends |
| Cells | about 77,000 (planned size) | 81,651, 6% over with one update merge for each store macro synthesized | run X's synthesis, commit c481e2c | over the plan, within the size check |
| Flow time, empty build to sign-off | 5 hours (aim) | run X: 2 h 36 min from an empty build folder to GDS, then 59 min of sign-off steps and `make ir` | run X | met |
| CI time | 20 minutes (aim) | 609 s (10 min 9 s) on a clean clone of commit 91d4c51 with an empty home, while run X's global routing ran beside it | `.ci/run` | met |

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
- The four-state reset check on the netlists (`xprop_final_unknown_cycles`,
  a row of the project's own). On run X's synthesized and final netlists,
  `u_install.cur_qpn[0]` loads an unknown value at the first install, although
  the fill tracker's entry that the install takes is known: the other entries
  and their order slots were never written and have no reset, and the
  synthesized select of the arrived QPN lets their X through on bit 0. It then
  reaches `host_rq_valid`, `rsp_valid` and `lkp_ready` (16,758 unknown output
  cycles). The RTL passes, and so did run W's netlists with the same tracker
  RTL. Giving those entries a reset would remove it, which needs a new layout.

Nothing failed in run X's sign-off run. In the same `make signoff`, the
four-state check on the final netlist failed (above), so the target exited with
an error.

Open against the project's own targets and records:

- The wait of a cached lookup that replays behind k older lookups of its QPN
  is derived within 128 cycles for k up to 7. The credits allow k up to 10,
  where the derivation's sums pass 128, and an older lookup of another QPN
  that a later install wakes is picked ahead of it, which the derivation does
  not cover (Rampion-CTX specification, section Stalls and conflicts).
  `test_queued_hit_wait` measured at most 15 cycles, and the review's scratch
  search with k from 5 to 10 at most 76 cycles.
- The second review pass of the replays' count noted, without measuring it,
  that the port's own count, unchanged by this work, may likewise hold new
  updates while a lookup waits at the head with `rsp_ready` low.
- The turn rule's parts that matter only with five fills or more
  (`LOG_ENTRIES` of 20 and up) are checked by the second bench at 48 entries
  (`make deep-bench`, runs `crowded_set`, `crowded_sweep` and
  `queued_hit_wait`), which CI runs. The sign-off command's bench, coverage and
  mutant checks build the block at its default of 16 entries only, so they do
  not see those parts. The mutant check's survivor in the miss queue's release
  of an installed set's waiters (`ctx_miss_queue.sv:234`, `claim_valid` stuck
  at 0) is caught by the second bench, which the command's fault check shows by
  planting it.
- The hold work of the flow's repairs differs widely between runs on the same
  scripts. After the tree, run W's repair inserted 2,676 hold buffers, run X's
  170 and run V's 233, and run W's left setup at -23.00 ps where run V's
  reached +2.91 ps; at
  global routing run V used 267 buffers and 341 delay cells against run U's
  1,021 and 59. The cause was not examined.
- Run S's tree had far less room than run R's on the same scripts (clock-pin
  slew 59.8 ps, port skew 41.1 ps at FF). Runs V, W and X have more (57.7,
  57.4 and 40.4 ps, 25.3, 27.4 and 30.0 ps), and the cause of the spread between runs was not
  examined.
- The wait of a lookup to a cached context is derived at 110 cycles, but no
  bound is derived when the lookup ahead of it in the port is of a QPN being
  installed whose fill merges n log entries (the derivation gives 125 + n), or
  for the share of the update retry queue, which the hold on new updates does
  not stop. `test_cached_wait_bounds` drives both cases and measured at most
  40 cycles; scratch searches outside the repository found at most 82 cycles
  with `LOG_ENTRIES` = 16 and 109 with 48, and no wait over the interface's
  128 (Rampion-CTX specification, section Stalls and conflicts).
- `make formal` fails, last run at commit f36955f (RTL of eacc8e3), and was
  not run on run X's RTL. The
  order layer gives no result in 600 s, and the line layer fails induction on
  a case where the claim lapses between two new lookups of one QPN: the waiter-match mutant that the miter
  was written for is not equivalent at the ports, and the bench now kills it
  (`test_lapse_pair`). The wake, tags, wait, hit, older and set layers prove,
  assuming the order layer, and the merge proof beside each store macro
  passes.
- The start utilization on the outline fixed at RTL freeze is 53.3%, 1.3
  points over the 52% of the requirements, because the RTL mends since the
  freeze added cells. The floorplan check in CI now holds it to 51% to 54%.
- The post-route ECO and the sign-off command read setup on the
  `host_wr_ready` paths about 0.4 ps apart in run P2; the cause was not
  examined. In runs V, W and X, whose ECO extraction gives vias the platform's
  resistances, the two read setup within 0.5 ps (run X: the ECO +3.50 ps, the
  sign-off command +3.01 ps) and the same hold (+4.09 ps).

### Known gaps in the bench

The mutant check caught all 30 mutants of its draw and 19 of its 20 control
mutants in run X's sign-off. The survivor, `claim_valid` stuck at 0 in the miss
queue's release of an installed set's waiters, changes nothing that the main
bench can see, since with 16 log entries a full set holds every fill. The
second bench fails on it, and the sign-off command's fault check plants it
(`tests/faults/early_release.patch`), but the mutant check counts only benches
of the block at its default parameters. `test_lapse_pair` (ordering run) kills the waiter-match
mutant of `ctx_miss_queue.sv:129` in miss-queue entries 1 to 4 only, since its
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

The second bench counts the installs of its crowded set by the set's fill
requests on `host_rq`. It lets an update see up to 3 fills of that set opened
by lookups before its own request, where the rule gives 1, to allow for a way
freed before its first failure and for one install lost while it first lacked
any tracker entry, and its lookup bound has 3 fills of slack. Its worst update
saw 2 and its closest lookup came within 2 of the bound in `make deep-bench`
at commit a93d40c, and within 1 in the coverage build of commit 258ebfe,
which seeds differently. It runs on the RTL only, not on the netlists.

`test_take_edge_beat` drives a fill beat at the edge at which `host_rq` takes
its request and at the next edge with no other fill open; a take edge beside
other open fills is not driven.

The bench runs in two-state Verilator, so its unknown-value checks cannot fire.
Four-state coverage comes from `make xprop` (Icarus), which fails when a control
output is unknown after reset and was seen to fail on RTL with `host_wr_valid`
tied to X.

## Release 1.6

Release 1.6 is the commit that records run X, tagged `v1.6`, and is not signed
off, since the two sustained host-port goals are open. Its database is run X's
(`runs/run_x.rst`), built from an empty build folder with

```
make final FLOW_THREADS=12 FLOW_ROUTE_END_ITER=15
make signoff FLOW_THREADS=12 FLOW_ROUTE_END_ITER=15 SIGNOFF_JOBS=8
```

The run started at commit c481e2c, and the checkout moved to commit 91d4c51
before `make signoff`; the commits between add bench tests, documents and the
fault patch against the current lookup pipe, which no flow stage reads, and no
stage ran again. The ECO ran once. The sign-off ran in the recording mode only,
since the release bars fail every open item. The router left no violation
after iteration 6, so the cap of 15 did not bind.

Against release 1.5 (run W, commit ad69ee9) the RTL gives the replays a count
of their own cycles lost to updates (commits 684c27b, 8531fff, 6654815 and
c481e2c; design review, A6), and the power grid halves the M5 pitch east of the
store macros (commit a56cd34). Run W needed no ECO script or patch outside the
flow, so none is left in the tree for this layout to replace.

The recording run of the sign-off command (`signoff run
signoff/rampion_ctx.toml --record`) read

```
PASS  slack        36 of 36 items passed
PASS  electrical   13 of 13 items passed
PASS  clocks       22 of 22 items passed
PASS  ir           2 of 2 items passed
PASS  routing      5 of 5 items passed
PASS  drc          3 of 3 items passed
PASS  lvs          7 of 7 items passed
PASS  faults       4 of 4 items passed
OPEN  goals        7 of 9 items passed
        fail bench_host_rd_sustained_bits_per_cycle: 24.4 (at least 256)
        fail bench_host_wr_sustained_bits_per_cycle: 24.4 (at least 256)
SIGNOFF OPEN rampion_ctx (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record
```

and wrote its figures to `runs/signoff.csv`. The checks that passed are lock,
design, bench, coverage, mutants, gate-level runs, size, equivalence, RTL
match, structure, crossings, placement, macros, grid, routing, DRC, LVS,
corners, parasitics, power, IR drop, slack, clocks, electrical, sdc,
constrained, exceptions and faults. In the same `make signoff` the project's own
scripts passed on the final netlist and layout: the views and the timing model
check, scan shift through all 16 chains, memory BIST, the reports and `make ir`
(functional case 2.44% on VDD and 2.23% on VSS, shift 0.47% and 0.46%). The four-state
reset check passed on the RTL and failed on the final netlist (section What is
open).

The hand-off views are in `build/views` after `make views`: GDS with the
fakeram cells as named empty cells, LEF abstract, Liberty timing models of
`func` at SS and FF, the netlist, SPEF at both corners and the SDC of both
modes. The Rampion-CTX integration notes say how to use them.

Earlier releases: 1.4 (commit c21a452, tag `v1.4`, run V, SIGNOFF OPEN on the
same two goals), 1.3 (commit 08fdcc2, tag `v1.3`, run R, SIGNOFF OPEN on the
same two goals), 1.2 (commit 085ca31, tag `v1.2`, run Q, SIGNOFF PASS), 1.1
(commit 2231896, tag `v1.1`, run N, SIGNOFF FAIL on slack, clocks and
electrical) and 1.0 (commit 7ced200, tag `v1.0`, run M). Their records are
`runs/run_v.rst`, `runs/run_r.rst`, `runs/run_q.rst`, `runs/run_n.rst` and
`runs/run_m.rst`, and runs P and P2 are in `runs/run_p.rst`.

## Building

You need the tools that this machine provides on its path: the `signoff`
command (the project's sign-off, which judges every check), OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, Verilator 5,
Icarus Verilog 13, OpenROAD and, for the protocol models only, the Debian
package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants through `signoff`, unit tests, the second bench, the macro test, the four-state reset check, the flow through global placement, the early sign-off and the floorplan check on that database |
| `make place` | Synthesis, floorplan and placement into `build/flow` |
| `make cts`, `make ctsrepair` | The clock tree (`4_1_cts.odb`), then timing repair against it (`4_cts.odb`) |
| `make globalroute` | Global routing with repair on its parasitics (`5_1_grt.odb`) |
| `make route`, `make eco` | Detailed routing (`5_3_fillcell.odb`), then the post-route ECO on its extraction (`5_route.odb`) |
| `make final` | The flow to GDS |
| `make signoff` | Everything from a clean checkout to GDS, then side by side the hand-off views, the whole `signoff` run (recorded in `runs/signoff.csv`), scan shift and BIST on the final netlist, the four-state check on the final netlist and the reports; IR drop last |
| `make function` | Bench, coverage and mutants through `signoff` |
| `make deep-bench` | The second bench, with the block at `LOG_ENTRIES` = 48, on the turns of freed fills in one crowded set |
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
It aims 3 ps over each setup check and 4 ps over each hold check, since run
P2's ECO read +0.03 ps of setup on paths that sign-off read at -0.35 ps, and
gives the driver of each net with a pin over the slew limit its faster twin
where hold allows. A clock gate whose enable check stays under the setup aim
after those swaps takes its SLVT twin, which needs about 20 ps less enable
setup at SS, and the swap is kept only if a full timing update shows the
block's worst setup improved and its worst hold no lower, since the gated clock
also comes a few ps earlier.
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

`make ci` runs its RTL checks (bench, coverage, mutants, the unit tests, the
second bench, the macro and four-state tests) and the flow (synthesis to global placement, then the early
sign-off and the floorplan check) as two lanes side by side, with 6 sign-off
jobs and 8 flow threads unless you set `SIGNOFF_JOBS` and `FLOW_THREADS`.

Two settings are for runs that have to end by a set time or be released:

| Setting | Effect |
|---|---|
| `FLOW_ROUTE_END_ITER=N` | Stops the router after its iteration N (0 is the first). The default routes to zero violations. The stages hash it, so a capped database is never taken for an uncapped one. |
| `SIGNOFF_RELEASE=1` | Makes `make signoff` run the sign-off command under the release bars, under which an open item fails, and record the figures in a second run in `build/signoff/record`, since the command takes the two in separate runs. |

Stage times of run X, on 12 threads: synthesis 2 minutes, floorplan 1, global
placement 6, detailed placement 2, the tree 9, repair after it 6, global
routing with its repair 34, detailed routing 1 h 21 min (38.9 GB at its peak),
the post-route ECO 8 and the final stage 5. Bench, mutant, coverage and CI
runs of up to 3 threads ran beside it.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Testbench, reference model and the project's SRAM models |
| `tests/` | Unit tests, the second bench's script, the macro test and the planted faults |
| `models/` | Murphi models of the ordering rules |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Flow configuration and the floorplan, grid, scan, clock, repair and view scripts |
| `scripts/` | The project's own checks: reset X check, scan shift, BIST, IR drop, views, reports |
| `signoff/` | The sign-off configuration and the locked limits |
| `doc/` | Specification, interface, integration notes, design review, models |
| `runs/` | The table of runs and a record of each run that decided something |

The RTL was frozen at commit de98c8f, with `LOG_ENTRIES` = 16, and has changed
seven times since, each time for a measured reason. Commit dd1e013 wakes at once a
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
entries between lookups and updates that miss by turns, commit 546bbd3
compares both lookup candidates before choosing one, for timing, and commit
eacc8e3 reads from the fill tracker at each install whether the retry head
needs a way of its own set and keeps an installed set's other waiters on that
set until the install's claim ends (design review, A5). Its size by
unit and the derivation of the outline are in the Rampion-CTX specification, sections Size and Floorplan.

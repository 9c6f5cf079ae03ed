# Rampion-CTX

Rampion-CTX is the connection-context spill-and-fill engine of one 400G port of
an RDMA NIC. It caches 1,024 contexts of 256 bits in a 4-way directory and
store of twelve SRAMs, merges acknowledgment updates into contexts that are
being filled, prefetches on doorbells, compresses dirty contexts on eviction and
unpacks fills, and carries a 544-bit bus of the packet path through two flop
stages. It is one flat level, `rampion_ctx`, in ASAP7 at 850 MHz, about 80,000
cells (77,000 planned), with full scan in 16 chains on four staggered shift clocks.

![Run Q's final layout](runs/run_q_final_layout.png)

The picture shows run Q, release 1.2: the store macros in two rows on the
west side, the tag macros at the top of the east region, the placed cells in
grey, the flops coloured by scan group (west green, south yellow, north cyan,
east magenta, ring red) and the clock nets in white.

## Status

Release 1.2 is **signed off**: run Q, the flow from an empty build folder
with the files of commit 085ca31 (tag `v1.2`), read SIGNOFF PASS under the
release bars, 29 checks passed in both modes, and SIGNOFF PASS in its
recording run, which wrote `runs/signoff.csv` (`runs/run_q.rst`, and the
section Release 1.2 below). The project's own scripts passed on its final netlist and
layout in the same `make signoff`. One target of the project's own clock
report is missed: group 0's skew, 62.8 ps against 58.8 ps (section What is
open).

Each figure in the table names the run and commit that gave it. Runs are
recorded in `runs/`, with a table of all runs in `runs/index.rst`.

| Target | Limit | Measured | Run and commit | State |
|---|---|---|---|---|
| Lookup rate on hits | 100% | 100% | bench `test=workload` in run Q's release sign-off run, commit 085ca31 | met |
| Update rate beside the lookups | 100% | 100% | the same | met |
| Host port rate each way, sustained over a stream of misses | 256 bits/cycle | 24.4 fill and 24.4 spill bits/cycle | the same | missed (pending) |
| Host port rate each way, bursts of up to four fills and four spills | 256 bits/cycle | 256 and 256 | the same | met for bursts |
| Sustained installs | 7.1 per 100 cycles | 9.5 | the same | met |
| Hit latency | 8 cycles at most | 6 | the same | met |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | run Q's release sign-off run, commit 085ca31 | met |
| Coverage | 90% lines and branches | 99.6% lines, 99.7% branches | the same | met |
| Gate-level runs | all pass | 24 of 24, synthesized and final netlists | the same | met |
| Setup at SS, routed | 0 | +3.31 ps in `func`, from `host_wr_ready` to `u_spill` FIFO entries; +85.2 ps in `shift`; -66.47 ps before the post-route ECO | the same | met |
| Hold at FF, routed | 0 | +2.42 ps in `func` (a store macro's write data), +2.49 ps in `shift`; -8.22 ps before the ECO | the same | met |
| Skew within a group and between groups, SS | 58.8 ps | 62.8, 16.2, 34.0 and 29.0 ps in groups 0 to 3, ring 14.3 ps, in `func`; group 0 63.7 ps in `shift` | `make signoff` reports on run Q's final SPEF, commit 085ca31 | group 0 over by 4.0 ps |
| Port registers from their mean, SS | 58.8 ps | 14.6 ps for `core_clk`, 1.6 ps for `ring_clk`, in `func`; 42.3 ps for `core_clk` in the sign-off check (46.2 ps at FF) | `make signoff` reports on run Q's final SPEF and its release sign-off run, commit 085ca31 | met |
| Insertion, SS | as short as the structure allows | 665.9 ps to group 0, 528.8 ps to the ring | `make signoff` reports on run Q's final SPEF, commit 085ca31 | stated |
| Clock pin slew at TT | 60 ps | 38.1 ps, no pin over, worst `u_spill.u_compressor.capture_ctx[154]` | run Q's release sign-off run, commit 085ca31 | met |
| Slew, capacitance and fanout | Liberty's | no pin over at any corner; worst slew 270.4 ps against 320 ps at SS | the same | met |
| Global-route overflow | none | 0 on every layer, 35.71% of resources used | run Q, commit 085ca31 | met |
| Detailed-route violations | none | 0 after iteration 6 (25,751 after iteration 0), 1 h 4 min on 12 threads at 38.2 GB | run Q, commit 085ca31 | met |
| DRC and LVS | clean | DRC 3 of 3 items passed (the deck on 94 of 468 windows; 66,082 markers in 17 rules that stock blocks also break, not judged), LVS 7 of 7, routing check 5 of 5 | run Q's release sign-off run, commit 085ca31 | met |
| Crossings and structure | all listed | 5 of 5, 7 of 7 | the same | met |
| Power on the workload | none set | 90.6 mW | the same | estimate |
| Static IR drop, sign-off | 3% | VDD 2.26% (15.8 mV), VSS 2.08% | the same | met, estimate |
| Static IR drop per rail, both cases | 3% | functional 2.81% VDD (19.7 mV), 2.66% VSS at 112.0 mW; shift 0.52% and 0.48% at 23.0 mW | `make ir` in run Q's `make signoff`, commit 085ca31 | met, estimate |
| No unknown control output after reset | none | none on the RTL and the final netlist | `make xprop` on the RTL (CI) and `make xprop-final` in run Q's `make signoff`, commit 085ca31 | met |
| Scan shift through every chain | all 16 | 16 chains of 963 flops, 15,920 bits compared, no mismatch | `make scan-sim` in run Q's `make signoff`, commit 085ca31 | met |
| Memory BIST on the final netlist | no failing macro | `BIST_FAILS` 0 | `make bist-sim` in run Q's `make signoff`, commit 085ca31 | met |
| Timing model against the block | 10 ps | 6,358 arcs at each corner, worst -5.4 ps at SS and -7.3 ps at FF | `make views` in run Q's `make signoff`, commit 085ca31 | met |
| SLVT share | 35% at most | 7.52% of 91,956 logic cells | `make signoff` reports on run Q, commit 085ca31 | met |
| Start utilization, die area | 52%, 44,980 to 44,995 um2 | 52.9%, 44,988 um2 | run Q, commit 085ca31 (the outline of commit fa77334) | met |
| Scan chains | 16, balanced | 16 of 963 flops | run Q, commit 085ca31 | met |
| Cells | about 77,000 (planned size) | 80,321 synthesized, 4% over with one update merge for each store macro | run Q's synthesis, commit 085ca31 | over the plan, within the size check |
| Flow time, empty build to sign-off | 5 hours (aim) | run Q: 3 h 18 min from an empty build folder to the end of IR drop (2 h 12 min to GDS, then 43 min of sign-off runs, views, scan, BIST and reports side by side, then 22 min of IR drop) | run Q, commit 085ca31 | met |
| CI time | 20 minutes (aim) | 628 s (10 min 28 s) on a clean clone of commit 4a00da6, beside a 4-thread scratch run of the post-route ECO; 573 s on commit 9d5f913 beside run Q's synthesis and placement | `.ci/run` | met |

SRAM timing and power rest on the kit's typical-only Liberty view and the
specification's power budgets, so every figure that involves the macros is an
estimate.

### What is open

Nothing is on the pending list (`signoff/pending` is empty). Open against the
project's own targets and records:

- Group 0's skew in the project's clock report: 62.8 ps at SS in `func` and
  63.7 ps in `shift`, against the 5% target of 58.8 ps (run P2: 60.1 ps;
  release 1.1: 38.1 ps). The sign-off command's clock checks pass. On run P2's
  final database the spread lies between branches, each leaf within 2 ps: the
  gated write-buffer branches of `u_store.g_buffer[5]` and `[7]` arrive at 654
  to 664 ps, the pass-through leaves at 604 to 611 ps and the gated branch of
  `g_buffer[2]` at 612 ps. Why those two gated branches arrive 50 ps after
  their sibling was not found (`runs/run_q.rst`, section Clocks in the
  project's report).
- Global routing's hold mend checks setup only before it inserts a delay cell.
  In run Q each of its eight cells cost its store macro pin 71 to 110 ps of
  setup by the end of the stage, against the 60 ps it asks for, and none went
  under 0 ps; a pin with less room could.
- The hold repair of global routing stops short on store macro address and
  write-enable pins (RSZ-0064; 8 pins in run Q, worst -24.31 ps); the delay
  cells mend them, and why the repair gives up there was not found.
- The post-route ECO and the sign-off command read setup on the
  `host_wr_ready` input paths about 0.4 ps apart (run P2: +0.03 against
  -0.35 ps); the ECO's 3 ps aim covers the gap, whose cause was not examined.

### Known gaps in the bench

The mutant check leaves three survivors:

- `ctx_miss_queue.sv:90`, the waiter match with `s2_qpn == s1_qpn` stuck at
  0, is proved equivalent at the ports by induction (`make formal`, sby with
  Yices, in functional mode with the other units cut to free values).
- `ctx_lookup_pipe.sv:332`, `older_waiter` stuck at 0, answers one lookup a
  cycle later on a sequence that the Rampion-CTX models document, section
  Freeze mutant. That lookup was a miss, so no specified latency applies, and
  the bench has no check that could tell the two apart. The same sequence
  exposed a fault of the RTL, which commit dd1e013 mended, and `test=reserved`
  now drives it.
- `ctx_allocator.sv:86`, one tap of the victim LFSR. The interface leaves the
  victim order free, so no check at the ports applies.

No mutant has yet been drawn in the merge beside each store macro, so the
bench has not been seen to catch a fault there. The equivalence proof of that
merge assumes two rules that it does not prove: at most one way hits in stage
2, and an install writes a column only with its write select set. The older
miss-queue proof gives a deselected tag macro a free read word in every cycle,
but takes values that the RTL itself leaves undefined, such as a read past the
end of an array, as 0.

The bench runs in two-state Verilator, so its unknown-value checks cannot fire.
Four-state coverage comes from `make xprop` (Icarus), which fails when a control
output is unknown after reset and was seen to fail on RTL with `host_wr_valid`
tied to X.

## Release 1.2

Release 1.2 is commit 085ca31, tagged `v1.2`. Its database is run Q's
(`runs/run_q.rst`), built from an empty build folder with

```
make globalroute FLOW_THREADS=4 FLOW_ROUTE_END_ITER=15
make signoff SIGNOFF_RELEASE=1 FLOW_ROUTE_END_ITER=15 FLOW_THREADS=12
```

The run started at commit 9d5f913; commit 085ca31, made before the sign-off
steps started, emptied the pending list and changed only documents, which no
flow stage reads, so every file the run read is 085ca31's. The router left no
violation after iteration 6, so the cap of 15 iterations did not bind.

| Stage | Time | Threads |
|---|---|---|
| Synthesis to global routing | 56 minutes | 4 |
| Detailed routing | 1 h 4 min | 12 |
| Post-route ECO and final | 7 and 5 minutes | 12 |
| Both sign-off runs side by side, with the views, scan, BIST and reports | 43 minutes | 8 jobs for each run |
| `make ir`, both cases | 22 minutes | 3 |

Against release 1.1 (run N) it changes the following, each judged at global
routing or on a routed database before the run (`runs/run_o.rst`,
`runs/run_p.rst`, `runs/run_q.rst`):

- The tree stage cuts a leaf of flops whose sinks span more than 80 um into
  parts with copies of its driver; this closed the clock-pin slew misses.
- Global routing repairs slew 35% under each limit, before and after its hold
  repair, repairs hold to a 15 ps margin, and gives each endpoint that the
  hold repair leaves under 0 ps a delay cell.
- The flow's constraints time `scan_in` against `core_clk` as well, as the
  functional constraints do.
- The post-route ECO reads its figures after a full timing update, may swap
  a path's launching flop, aims 3 ps over setup and 2 ps over hold, and speeds
  up the drivers of nets over the slew limit.

The sign-off run under the release bars (`signoff run
signoff/rampion_ctx.toml --release`) gave:

```
PASS  slack        36 of 36 items passed
PASS  electrical   13 of 13 items passed
PASS  clocks       22 of 22 items passed
PASS  routing      5 of 5 items passed
PASS  drc          3 of 3 items passed
PASS  lvs          7 of 7 items passed
SIGNOFF PASS rampion_ctx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

The checks that passed are lock, design, bench, coverage, mutants, gate-level
runs, size, equivalence, RTL match, structure, crossings, placement, macros,
grid, routing, DRC, LVS, corners, parasitics, power, IR drop, slack, clocks,
electrical, sdc, constrained, exceptions, goals and record; antenna, frozen,
rebuilt, levels and faults had nothing to judge. The recording run beside it
read

```
SIGNOFF PASS rampion_ctx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
```

and wrote its figures to `runs/signoff.csv`. The project's own scripts
passed on the final netlist and layout in the same `make signoff`: the views
and the timing model check, scan shift through all 16 chains, memory BIST, the
four-state reset check and the reports.

The hand-off views are in `build/views` after `make views`: GDS with the
fakeram cells as named empty cells, LEF abstract, Liberty timing models of
`func` at SS and FF, the netlist, SPEF at both corners and the SDC of both
modes. The Rampion-CTX integration notes say how to use them, with run Q's pins,
clock arrivals, scan, BIST and IR drop figures.

## Runs P and P2

Run P is the flow from an empty build folder at commit 671ac95:

```
make globalroute FLOW_THREADS=4 FLOW_ROUTE_END_ITER=15
make signoff SIGNOFF_RELEASE=1 FLOW_ROUTE_END_ITER=15 FLOW_THREADS=12
```

Against release 1.1 it changes three things, first judged at global routing
in run O (`runs/run_o.rst`): the tree stage cuts a leaf of flops whose sinks
span more than 80 um into parts with copies of its driver (one leaf, the one
that carried every clock-pin slew miss of release 1.1), global routing's
`repair_design` aims 20% under each slew limit, and its hold repair takes a
15 ps margin in place of 5 ps. The post-route ECO now reads its figures after
a full timing update. Its detailed routing left no violation after iteration 6.

Run P2 takes run P's routed database on from the post-route ECO at commit
6f17d60, whose ECO may also swap the threshold of a path's launching flop, in
a copy of run P's build folder, with

```
make signoff SIGNOFF_RELEASE=1 FLOW_ROUTE_END_ITER=15 FLOW_THREADS=8
make signoff-run SIGNOFF_RELEASE=1 FLOW_ROUTE_END_ITER=15 FLOW_THREADS=8
make ir
make signoff-record FLOW_ROUTE_END_ITER=15
```

the second command because the out-of-memory killer stopped the first
command's release run, and the third because the first command was stopped
before it reached IR drop. The last ran at commit 0329535, which changes only
the pending rows. The ECO moved setup from -79.99 to +0.03 ps and hold from
-21.43 to -4.88 ps on its own timing (run P's ECO, with combinational cells
only: -5.18 and -13.27 ps). The release run read

```
FAIL  electrical   9 of 13 items passed
        fail slew/func/SS: 4 pins over; worst _092432_/B2 0.3298 ns (at most 0.32), _093707_/B 0.3296 ns (at most 0.32)
        fail slew/func/FF: 4 pins over; worst wire15672/A 0.3275 ns (at most 0.32), u_lookup.channel1[155]$_DFF_P_/SE 0.3259 ns (at most 0.32)
FAIL  slack        34 of 36 items passed
        fail setup/func/SS: -0.000352 ns (at least 0), host_wr_ready to u_spill.fifo_data[2][115]$_DFFE_PP_/D; 6 of 32461 endpoints miss, by 0.001309 ns in all
        fail hold/func/FF: -0.004879 ns (at least 0), u_install.state[9]$_DFF_P_/QN to u_store.store_c2_h1.u_macro/we_in; 3 of 32438 endpoints miss, by 0.006513 ns in all
FAIL  clocks       22 of 23 items passed
        fail pending/*: nothing fails under the pending row rampion_ctx:clocks: remove the row
SIGNOFF FAIL rampion_ctx (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
```

(the electrical check lists the same items for `shift`). The recording run
with the pending rows of commit 0329535 read

```
SIGNOFF OPEN rampion_ctx (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
```

and wrote `runs/signoff.csv`, which run Q's recording run has since
replaced. The project's own scripts passed on run P2's
final netlist and layout: the views and the timing model check, scan shift
through all 16 chains, memory BIST, the four-state reset check and the
reports.

## Release 1.1

Release 1.1 is commit 2231896, tagged `v1.1`. The commits after it on main
first changed only the records, the documents and the pending rows' text and
added the study script `flow/eco_route.tcl`, which no make rule calls; from
commit 329e3c4 on they change the flow (section Runs P and P2). Its
database is run N's (`runs/run_n.rst`), built from an empty build folder at
that commit with

```
make globalroute FLOW_THREADS=4 FLOW_ROUTE_END_ITER=15
make signoff SIGNOFF_RELEASE=1 FLOW_ROUTE_END_ITER=15 FLOW_THREADS=12
```

the second command taking every stage from detailed routing on, the views,
both sign-off runs, scan, BIST, the four-state check, the reports and IR drop.
The router left no violation after iteration 4, so the cap of 15 iterations
did not bind.

| Stage | Time | Threads |
|---|---|---|
| Synthesis to global routing | 40 minutes | 4 |
| Detailed routing | 1 h 8 min | 12 |
| Post-route ECO and final | 5 and 5 minutes | 12 |
| Both sign-off runs side by side, with the views, scan, BIST and reports | 38 minutes | 8 jobs for each run |
| `make ir`, both cases | 21 minutes | 3 |

Against release 1.0 (run M, commit 7ced200), release 1.1 changes two things.
The post-route ECO extracts in a session of its own and writes the database
from a session that did not extract, since `extract_parasitics` drops the
router's patch shapes: release 1.0's ECO had written its database without
them (170,743 patches before the extraction and none after), which gave its
DRC, LVS and routing-check misses. And the clock tree trims each leaf toward
its tree's mean latency by threshold voltage, which brought the sign-off clock
skew from 52.9 to 34.5 ps.

The sign-off run under the release bars (`signoff run
signoff/rampion_ctx.toml --release`) gave:

```
FAIL  slack        34 of 36 items passed
        fail hold/func/FF: -0.005754 ns (at least 0), u_lookup.channel0[49]$_DFF_P_/QN to u_response.g_entry[3].entry[49]$_DFF_P_/D; 36 of 32438 endpoints miss
        fail hold/shift/FF: -0.005014 ns (at least 0), u_store.g_buffer[7].entry[45]$_DFF_P_/QN to u_store.store_c3_h1.u_macro/wd_in[45]; 12 of 32447 endpoints miss
FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 29 pins over; worst place13017/A 0.3775 ns (at most 0.32)
FAIL  clocks       20 of 22 items passed
        fail slew/func/TT: 69.419 ps (at most 60), u_spill.fifo_data[2][70]$_DFFE_PP_/CLK; 4 of 15408 pins over
PASS  routing      5 of 5 items passed
PASS  drc          3 of 3 items passed
PASS  lvs          7 of 7 items passed
SIGNOFF FAIL rampion_ctx (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
```

(the electrical and clocks checks list the same items for `shift` and the
other corners). The checks that passed are lock, design, bench, coverage,
mutants, gate-level runs, size, equivalence, RTL match, structure, crossings,
placement, macros, grid, routing, DRC, LVS, corners, parasitics, power, IR
drop, sdc, constrained, exceptions, goals and record; antenna, frozen,
rebuilt, levels and faults had nothing to judge. The recording run beside it,
under the normal bars, read

```
SIGNOFF OPEN rampion_ctx (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
```

with every miss on the pending list (`signoff/pending`), and wrote its figures
to `runs/signoff.csv` (since replaced by run Q's). The pending rows' text was brought to these figures
after the run, in a later commit; the run itself read the rows of commit 2231896,
written before it with run M's figures, which name the same three items. The project's own scripts
passed on the final netlist and layout in the same `make signoff`: the views
and the timing model check, scan shift through all 16 chains, memory BIST, the
four-state reset check and the reports.

The hand-off views are in `build/views` after `make views`: GDS with the
fakeram cells as named empty cells, LEF abstract, Liberty timing models of
`func` at SS and FF, the netlist, SPEF at both corners and the SDC of both
modes. The Rampion-CTX integration notes say how to use them.

Release 1.0 (commit 7ced200, tag `v1.0`, run M) read SIGNOFF FAIL with slack,
clocks, electrical, routing, DRC, LVS and record failed; its record is
`runs/run_m.rst`.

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
| `make formal` | The equivalence proofs of the miss-queue waiter match and of the update merge beside each store macro (outside CI) |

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

Stage times of run Q, on 4 threads up to global routing and 12 from there:
synthesis 2 minutes, floorplan 1, global placement 5, detailed placement 2,
the tree 10, repair after it 6, global routing with its repair 29, detailed
routing 1 h 4 min (38.2 GB at its peak), the post-route ECO 7 and the final
stage 5. Run Q's sign-off: the two sign-off runs side by side, with the views, scan and BIST
beside them, took 43 minutes (the release run 35), most of it in the timing audit of each mode. Run
M's stages took about twice as long in its session, at the same thread counts
and with the same placement result (`runs/run_m.rst`).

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
twice since, each time for a measured reason. Commit dd1e013 wakes at once a
lookup that rejoins the miss queue behind an older lookup in flight, a fault
that a failing bench sequence showed (`test=reserved` drives it). Commit
85bdf3c gives each store macro its own update merge beside its write buffer, in
place of one merge for all eight, whose wires took about 545 ps of the worst
setup paths of run K (`runs/write_buffer_study.rst`); the new merge is proved
equivalent to the old at the outputs and buffer contents by 6-induction (`make
formal`). Its size by unit and the derivation of the outline are in the
Rampion-CTX specification, sections Size and Floorplan.

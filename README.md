# Rampion-CTX

Rampion-CTX is the connection-context spill-and-fill engine of one 400G port of
an RDMA NIC. It caches 1,024 contexts of 256 bits in a 4-way directory and
store of twelve SRAMs, merges acknowledgment updates into contexts that are
being filled, prefetches on doorbells, compresses dirty contexts on eviction and
unpacks fills, and carries a 544-bit bus of the packet path through two flop
stages. It is one flat level, `rampion_ctx`, in ASAP7 at 850 MHz, with full scan
in 16 chains on four staggered shift clocks.

![Placement of run C](runs/run_c_place.png)

The picture shows the cell density of run C after placement: the two rows of
four store macros on the west side, the tag macros at the top of the east
region, and the logic around them.

## Status

Every figure below is from the RTL of commit de98c8f, which is frozen (see
below). Bench, coverage and mutant figures come from
`signoff run --only lock,design,bench,coverage,mutants` on the bench of
commit 3c6acdb (all five passed); placement figures from run C and run E,
which placed identically; clock-tree figures from run E (commit 951bc44 for the flow), as
recorded in `runs/`. The SRAMs have only the kit's typical Liberty view,
which every corner reads, so timing figures on paths through the macros are
estimates.

The design is **not signed off**. The RTL passes its testbench, coverage and
mutant checks and is frozen. Run E, the first `make signoff` from a clean
clone, built the scan chains and the clock trees, repaired timing after the
tree, and routed globally with no overflow. Detailed routing did not finish
in the session. Its first pass left 35,337 violations, mostly on M2, and the
second pass was on course for several hours (see `runs/run_e.rst`). So the GDS, the hand-off views, the whole
sign-off run and the project's scripts on the final netlist have no figures
here yet.

Open: hold at FF after the tree (-68 ps, scan steps in groups 0 and 1 onto
late leaves), setup on `scan_out[15]` (-43 ps against its functional budget),
the spread of the port registers around their mean clock arrival (up to
119 ps), and the cell count against the planned 50,000. `signoff/pending`
lists each with its figure and cause.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Lookup rate on hits | 100% | 100% | bench `test=workload` | met |
| Update rate beside the lookups | 100% | 100% | bench `test=workload` | met |
| Spill port rate | 256 bits/cycle | 256 | bench `test=workload` | met |
| Fill port rate | 256 bits/cycle | 256 | bench `test=workload` | met |
| Hit latency | 8 cycles at most | 6 | bench `test=workload` | met |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | the same run | met |
| Coverage | 90% lines and branches | 99.6% lines, 99.7% branches | the same run | met |
| Setup at SS, placed, ideal clocks | -0.06 ns or better | +5.99 ps | run C and run E placement | met |
| Setup after the tree, both modes | 0 ns | -43 ps, 5 endpoints (`scan_out[15]`) | run E tree repair, placement parasitics | open |
| Hold at FF after the tree, both modes | 0 ns | -68 ps (groups 0 and 1; groups 2, 3 and ring met) | run E tree repair, placement parasitics | open |
| Skew within a scan group, unrepaired tree, SS | none set | 138, 205, 79, 79 ps; ring 20 ps | `scripts/report/clocks.tcl`, run E | see runs/run_e.rst |
| Port registers from their mean arrival | 5% of the period or 30 ps (sign-off's clocks check) | up to 119 ps (`core_clk`) | `scripts/report/clocks.tcl`, run E unrepaired tree | open |
| Global-route overflow | none | 0 on every layer, M3 at 51.7% | run E global route | met |
| Detailed-route violations | none | 35,337 after the first pass, route not finished | run E detailed route | open |
| Setup and hold, routed, both modes | 0 ns | not measured (no routed database) | | open |
| Static IR drop per rail, both cases | 3% | 3.19% VSS functional, 2.10% shift | `make ir` on run B placement, before the east bump column was fed | open |
| No unknown control output after reset | none | none (554 cycles) | `make xprop` on the RTL and on run C's synthesized netlist | met |
| Scan shift through every chain | all 16 | 16 of 970 to 971, no mismatch | `make scan-sim` on run B's placed netlist | met before routing |
| Memory BIST on a netlist | no failing macro | `BIST_FAILS` 0 | `make bist-sim` on run B's placed netlist | met before routing |
| SLVT share | 35% at most | 6.34% (tree, unrepaired) | `scripts/report/cells.tcl` on run E | met before routing |
| Start utilization | 52% | 52.0% | floorplan check on run C | met |
| Scan chains | 16, balanced | 16 of 963 flops | run C and run E placement | met |
| Region density at placement | 60% at most | 43.1% at most | floorplan check on run C | met |
| Cells | about 50,000 | 76,568 (flow synthesis) | run C and run E synthesis | over, see the specification |

### Known gaps in the bench

That mutant run left four survivors:

- `ctx_miss_queue.sv:90`, the waiter match with `s2_qpn == s1_qpn` stuck at
  0, and `ctx_lookup_pipe.sv:332`, `older_waiter` stuck at 0 in the freeze
  logic. By reasoning, neither can change what the ports see (a second
  lookup to the same QPN reaches the same wait on its own, and a hit cannot
  meet an older waiter of its QPN), and a temporary monitor over the twelve
  bench runs saw no difference; this is not a proof.
- `ctx_allocator.sv:86`, one tap of the victim LFSR. The specification does
  not fix the victim order at the ports, so no bench check applies.
- `ctx_clock_mux.sv:19`, the clock-mux select. No bench run raises
  `test_mode`, since shift mode has no result at the RTL's ports.

Counter saturation and BIST fault reporting are tested only in the unit
tests, and the bench's `$isunknown` checks cannot fire under two-state
Verilator (the four-state check in Icarus covers reset).

## RTL freeze

The RTL is frozen at commit de98c8f: no file under `rtl/` has changed since.
Later RTL changes need a reason from a report, a review or a failing test.

- `LOG_ENTRIES` = 16, the floor of its legal range and the value nearest the
  planned size.
- Cells: 76,568 in the flow's flat synthesis, macros included (run C and
  run E, identical). By unit, from the same synthesis run with the hierarchy
  kept (`make unit-cells`, which flattens less and so counts 81,188):

| Unit | Cells | Area (um2, SRAMs included) |
|---|---:|---:|
| `ctx_directory` | 15,887 | 3,250.9 |
| `ctx_spill` | 12,676 | 1,689.4 |
| `ctx_store` | 7,574 | 11,911.3 |
| `ctx_unpacker` | 5,756 | 738.1 |
| `ctx_update_pipe` | 5,667 | 688.3 |
| `ctx_lookup_pipe` | 4,379 | 560.2 |
| `ctx_response_queue` | 4,355 | 669.0 |
| `ctx_prefetch` | 3,980 | 604.2 |
| `ctx_log` | 3,894 | 671.5 |
| `ctx_miss_queue` | 3,812 | 523.3 |
| `ctx_install` | 3,797 | 486.2 |
| `ctx_fill_buffer` | 3,003 | 461.7 |
| `ctx_passthrough` | 2,182 | 365.6 |
| `ctx_fill_tracker` | 1,782 | 210.7 |
| `ctx_bist` | 1,098 | 118.0 |
| `ctx_ring_node` | 620 | 83.2 |
| `ctx_regfile` | 478 | 58.1 |
| `ctx_allocator` | 201 | 24.7 |
| `ctx_clock_mux` (x5) | 10 | 0.9 |
| `ctx_reset_sync` (x2) | 10 | 1.6 |
| top-level glue | 27 | 2.0 |
| Total | 81,188 | 23,118.9 |

- Outline: 179.550 x 250.560 um die (44,988 um2), core 177.390 x 248.400 um
  (44,064 um2) inside a 1.08 um margin. `flow/outline.tcl` derives it from the
  flat synthesis: core area = (10,273.8 um2 of cells + 12,640.3 um2 of SRAM
  outlines) / 0.52 = 44,066 um2; width = sqrt(44,066 / 1.4) = 177.41 um,
  rounded to the 0.054 um site, 177.390 um; height = 1.4 x 177.390 =
  248.35 um, rounded to the 0.27 um row, 248.400 um.

## Building

You need the tools that this machine provides on its path: the `signoff`
command (the project's sign-off, which judges every check), OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, Verilator 5,
Icarus Verilog 13, OpenROAD and, for the protocol models only, the Debian
package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants through `signoff`, unit and macro tests, the four-state reset check, the flow through placement, the early sign-off and the floorplan check |
| `make place` | Synthesis, floorplan and placement into `build/flow` |
| `make cts`, `make ctsrepair` | The clock tree (saved as built, `4_1_cts.odb`), then timing repair against it (`4_cts.odb`) |
| `make final` | The flow to GDS |
| `make signoff` | Everything from a clean checkout to GDS, then side by side the hand-off views, the whole `signoff` run (recorded in `runs/signoff.csv`), scan shift and BIST on the final netlist, the four-state check on the final netlist and the reports; IR drop last |
| `make function` | Bench, coverage and mutants through `signoff` |
| `make unit-cells` | Cell count by unit, from the flow's synthesis run again with the hierarchy kept |
| `make picture` | The routed layout into `runs/final_layout.png` |
| `make model` | The Murphi models (outside CI) |
| `make views` | GDS, LEF, Liberty and SPEF at the slow and fast corners, netlist and the SDC of both modes into `build/views`, from the routed database |

`build/` may be a link to a scratch disk. Every stage reruns when the content of
its inputs changes. `make ci` took 35 to 38 minutes on 8 threads from a clean checkout.
In run E, synthesis took 3 minutes, placement 50, the tree 10, repair after it
20, global route 25 and the first pass of detailed route 60, all on 8 threads.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Testbench, reference model and the project's SRAM models |
| `tests/` | Unit tests and the macro test |
| `models/` | Murphi models of the ordering rules |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Flow configuration and the floorplan, grid, scan, clock and repair scripts |
| `scripts/` | The project's own checks: reset X check, scan shift, BIST, IR drop, reports |
| `signoff/` | The sign-off configuration and the locked limits |
| `doc/` | Specification, interface, integration notes, design review, models |
| `runs/` | The table of runs and a record of each run that decided something |

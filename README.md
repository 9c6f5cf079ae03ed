# Rampion-CTX

Rampion-CTX is the connection-context spill-and-fill engine of one 400G port of
an RDMA NIC. It caches 1,024 contexts of 256 bits in a 4-way directory and
store of twelve SRAMs, merges acknowledgment updates into contexts that are
being filled, prefetches on doorbells, compresses dirty contexts on eviction and
unpacks fills, and carries a 544-bit bus of the packet path through two flop
stages. It is one flat level, `rampion_ctx`, in ASAP7 at 850 MHz, with full scan
in 16 chains on four staggered shift clocks.

![Routed layout of run F](runs/run_f_layout.png)

The picture shows run F's routed layout: the two rows of four store macros on
the west side under their routing, the tag macros at the top of the east
region, and the logic around them.

## Status

Every figure below is from the RTL of commit de98c8f, which is frozen (see
below). Layout figures come from run F, the first `make signoff` that reached
a routed GDS: a clean clone that kept run E's stages up to global routing by
content hash, with detailed routing at commit e561421 and the final stage, the
views, the sign-off run and the project's scripts at commit 9dafb0a
(`runs/run_f.rst`). Bench, coverage and mutant figures are from that sign-off
run; `make function` on commit 2046719, with the mended bench, passed again
with the same coverage and the same four surviving mutants. The SRAMs have only the kit's typical Liberty view, which every corner
reads, so timing and power figures that involve the macros are estimates.

The design is **not signed off**. Run F's verdict was SIGNOFF FAIL. Three of
its failures came from the project's files and were mended after the run
(gate-level bench, unread inputs, crossings), and `signoff run --only` on run
F's final database passed them. What stays open:

- Detailed routing stopped after two iterations with 5,075 violations, so the
  routing, DRC and LVS checks fail.
- Timing: setup -618 ps at SS and hold -199 ps at FF, mostly from the clock
  trees of groups 0 and 1, which branch over the store macros.
- Port registers of `core_clk` up to 131 ps from their mean clock arrival, and
  107 clock pins over 60 ps of slew.
- 1,100 pins over the slew limit, since no repair ran after global routing.
- The cell count against the planned 50,000.

`signoff/pending` lists each with its figure and cause. `flow/cts_pre.tcl`
now splits the trees of groups 0 and 1 into their west and east fields, which
a trial on run E's placement judged at the repair stage and at global routing
(setup -43 to -13 ps, hold -68 to -43 ps, no overflow), and
`flow/cts_post.tcl` moves the flops that the tree builder leaves on branch
nets. Run G took both through the flow's tree stage: setup repair met with
placement parasitics, and hold repair was stopped at the end of the session
(`runs/run_g.rst`). Neither change has been through detailed routing.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Lookup rate on hits | 100% | 100% | bench `test=workload`, run F sign-off | met |
| Update rate beside the lookups | 100% | 100% | the same | met |
| Spill port rate | 256 bits/cycle | 256 | the same | met |
| Fill port rate | 256 bits/cycle | 256 | the same | met |
| Hit latency | 8 cycles at most | 6 | the same | met |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 (four survivors, below) | run F sign-off (bench of 9dafb0a) | met |
| Coverage | 90% lines and branches | 99.6% lines, 99.7% branches | run F sign-off (bench of 9dafb0a) | met |
| Gate-level runs, synthesized and final netlists | all pass | 24 of 24 | `signoff --only gatesim` on run F, bench of 4104870 | met |
| Setup at SS, placed, ideal clocks | -0.06 ns or better | +5.99 ps | run C and run E placement | met |
| Setup, routed, SS | 0 ns | -555 ps func, -618 ps shift | run F sign-off | open |
| Hold, routed, FF | 0 ns | -199 ps in both modes | run F sign-off | open |
| Port registers from their mean arrival | 5% of the period (58.8 ps) | 131 ps (`core_clk`, SS) | run F sign-off, clocks | open |
| Clock pin slew at TT | 60 ps | 633 ps, 107 pins over | run F sign-off, clocks | open |
| Skew within a scan group, routed, SS | none set | 278, 257, 45, 67 ps; ring 25 ps | `make reports`, run F | see runs/run_f.rst |
| Slew and capacitance | Liberty's | 1,100 pins over slew, 1 over capacitance | run F sign-off, electrical | open |
| Global-route overflow | none | 0 on every layer, M3 at 51.7% | run E global route (kept in run F) | met |
| Detailed-route violations | none | 5,075 after iteration 1 | run F | open |
| DRC and LVS | clean | 8 rules; 255 shorts | run F sign-off | open |
| Crossings and structure | all listed | 5 of 5, 7 of 7 | `signoff --only` on run F, commit 008ea14 | met |
| Power on the workload | none set | 83.6 mW at TT | run F sign-off | estimate |
| Static IR drop, sign-off | 3% | VDD 2.16%, VSS 1.74% | run F sign-off | met |
| Static IR drop per rail, both cases | 3% | 1.69% VDD functional (1.25 times the peak window), 0.38% shift | `make ir`, run F | met |
| No unknown control output after reset | none | none (554 cycles) | `make xprop` on the RTL and on run F's final netlist | met |
| Scan shift through every chain | all 16 | 16 of 963 flops, 15,920 bits, no mismatch | `make scan-sim` on run F's final netlist | met |
| Memory BIST on a netlist | no failing macro | `BIST_FAILS` 0 | `make bist-sim` on run F's final netlist | met |
| SLVT share | 35% at most | 6.33% | `make reports`, run F | met |
| Start utilization | 52% | 52.0% | floorplan check on run C | met |
| Core utilization, routed | none set | 57.8% | `make reports`, run F | |
| Scan chains | 16, balanced | 16 of 963 flops | run F | met |
| Region density at placement | 60% at most | 43.1% at most | floorplan check on run C | met |
| Cells | about 50,000 | 76,568 (flow synthesis) | run C and run E synthesis | over, see the specification |

### Known gaps in the bench

The mutant check of run F left the same four survivors as at RTL freeze:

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
| `make picture` | The routed layout and the router's markers into `runs/final_layout.png` and `runs/final_markers.png` |
| `make model` | The Murphi models (outside CI) |
| `make views` | GDS, LEF, Liberty and SPEF at the slow and fast corners, netlist and the SDC of both modes into `build/views`, from the routed database |

`build/` may be a link to a scratch disk. Every stage reruns when the content of
its inputs changes. `make ci` took 35 to 55 minutes on 8 threads from a clean checkout.
In run E, synthesis took 3 minutes, placement 50, the tree 10, repair after it
20 and global route 25, all on 8 threads. In run F, detailed routing took 2 h
41 min for two iterations (36 GB at its peak), the final stage and GDS 11
minutes, and the sign-off run 63 minutes beside the project's scripts.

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

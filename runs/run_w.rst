Run W: the mended turn rule laid out and signed off in both modes
=================================================================

Run W is the whole flow from an empty build folder with main's RTL of commit
eacc8e3, which reads from the fill tracker at each install whether the retry
head needs a way of its own set and keeps an installed set's other waiters on
that set until the install's claim ends (design review, A5). The flow files
are those of run V, except the post-route ECO of commit f36955f. The commands
were::

    make ctsrepair FLOW_THREADS=12 FLOW_ROUTE_END_ITER=15
    make globalroute FLOW_THREADS=12 FLOW_ROUTE_END_ITER=15
    make final FLOW_THREADS=12 FLOW_ROUTE_END_ITER=15
    make eco FLOW_THREADS=12 FLOW_ROUTE_END_ITER=15
    make final FLOW_THREADS=12 FLOW_ROUTE_END_ITER=15
    make signoff FLOW_ROUTE_END_ITER=15 FLOW_THREADS=12

The first ``make final`` ran the ECO of run V's flow, which left setup at
-3.56 ps. It was stopped in its final report, the ECO script was extended
(below), and ``make eco`` ran the ECO stage again on the same routed database.
The clone moved to commit f36955f before the sign-off steps; the commits
after eacc8e3 change bench files, documents, the sign-off configuration's
faults and the ECO script, and no stage before the ECO reads them.

.. image:: run_w_final_layout.png

The picture and ``run_w_final_markers.png`` were drawn by ``make picture``
with ``PICTURE_ODB`` set to run W's ``6_final.odb``.

Cause and fix
-------------

The RTL change adds a tracker compare of the retry head's set, a registered
flag, and a second set compare in each of the twelve miss-queue entries.
Synthesis gave 81,486 cells (run V 81,263).

The clock tree's repair inserted 2,676 hold buffers, against 233 in run V on
the same scripts, and left setup at -23.00 ps, where run V's reached +2.91 ps.
Global routing then read setup -57.91 ps and hold -20.40 ps before its repair,
and -48.49 ps and +6.40 ps after it. The worst paths after global routing run
from the update port's ``u_update.u_port.count[0]`` to the stage-1 data of the
update pipeline, and from ``u_log.match`` to the log entries' clock gates, as in
run V. Neither touches the changed logic. Why the tree's hold repair did ten
times the work of run V's was not examined.

The ECO of run V's flow swapped 149 cells to faster thresholds in four setup
rounds and stopped with three enable checks of clock gates under its aim:

.. code-block:: text

   -3.56 (VIOLATED) rsp_ready -> u_response.g_entry[1].u_gate.u_icg_copy_2
   -1.71 (VIOLATED) host_wr_ready -> u_spill.u_out_gate.u_icg_copy_3
    0.83 (MET)      host_wr_ready -> u_spill.u_out_gate.u_icg_copy_2

Every gate on those paths was SLVT already, and the ECO leaves clock gates out
of its swaps. The SLVT clock gate needs about 20 ps less enable setup at SS than
the RVT one (57 against 34 ps at the smallest slews in the kit's SEQ Liberty).
Commit f36955f lets the ECO swap a clock gate whose enable check stays under
the aim for its SLVT twin, and keeps the swap only if a full timing update
shows the block's worst setup improved and its worst hold no lower. All three
swaps were kept:

.. code-block:: text

   eco: gate u_response.g_entry\[1\].u_gate.u_icg_copy_2 swapped to ICGx1_ASAP7_75t_SL, setup -3.56 to -1.71 ps, hold -2.59 to -2.59 ps
   eco: gate u_spill.u_out_gate.u_icg_copy_3 swapped to ICGx1_ASAP7_75t_SL, setup -1.71 to 0.87 ps, hold -2.59 to -2.59 ps
   eco: gate u_spill.u_out_gate.u_icg_copy_2 swapped to ICGx1_ASAP7_75t_SL, setup 0.87 to 3.16 ps, hold -2.59 to -2.59 ps
   eco: 123 cells changed threshold, 9 of them for hold, 0 for slew and 3 clock gates
   eco: after: setup 3.16 ps (TNS 0.0 ps) at SS, hold 4.22 ps (TNS 0.0 ps) at FF

Stage times
-----------

Run W ran from 20:59 on 24 December 2026, with bench, mutant and coverage
jobs of up to 3 threads beside it.

==========================  ============  =======  ===========
Stage                       Time          Threads  Run V
==========================  ============  =======  ===========
Synthesis                   2 min 17 s    12       2 min 21 s
Floorplan                   1 min 16 s    12       1 min 22 s
Global placement            7 min 6 s     12       7 min 7 s
Detailed placement          3 min 18 s    12       2 min 43 s
Clock tree                  11 min 30 s   12       9 min 8 s
Repair after the tree       9 min 56 s    12       7 min 10 s
Global routing and repair   41 min 10 s   12       29 min 16 s
Detailed routing            1 h 23 min    12       1 h 21 min
Post-route ECO, first run   8 min 23 s    12       n/a
Post-route ECO, second run  about 12 min  12       n/a
Final stage                 5 min 42 s    12       n/a
ECO and final together      n/a           12       14 min 30 s
Sign-off steps and IR drop  1 h 14 min    8        54 min 26 s
==========================  ============  =======  ===========

Global routing
--------------

=====================================  ==============  ==============
Figure                                 Run V           Run W
=====================================  ==============  ==============
Setup before repair, SS                -45.82 ps       -57.91 ps
Hold before repair, FF                 -6.26 ps        -20.40 ps
Hold buffers of the repair             267             203
Delay cells of the mend                341             165
Setup after repair, SS                 -45.82 ps       -48.49 ps
Setup TNS after repair, SS             -1.68 ns        -6.18 ns
Hold after repair, FF                  +14.33 ps       +6.40 ps
Overflow                               0 (36.34%)      0 (36.88%)
=====================================  ==============  ==============

.. code-block:: text

   grt: port hold mend: 144 delay cells inserted, 0 endpoints still under 30 ps
   grt: hold mend: 165 delay cells inserted in all
   worst slack max -48.49
   worst slack min 6.40

Detailed routing
----------------

=========  ==========
Iteration  Violations
=========  ==========
0          26,279
1          2,803
2          1,674
3          29
4          3
5          3
6          0
=========  ==========

.. code-block:: text

   Elapsed time: 1:23:08[h:]min:sec. CPU time: user 53105.89 sys 1263.17 (1089%). Peak memory: 39368720KB.

Post-route ECO
--------------

.. code-block:: text

   eco: before: setup -35.64 ps (TNS -1413.8 ps) at SS, hold -2.59 ps (TNS -2.8 ps) at FF
   eco: setup round 1: 146 failing endpoints, 131 cells swapped
   eco: setup round 4: 3 failing endpoints, 0 cells swapped
   eco: hold round 1: 10 failing endpoints, 8 cells swapped
   eco: after: setup 3.16 ps (TNS 0.0 ps) at SS, hold 4.22 ps (TNS 0.0 ps) at FF

Sign-off
--------

The recording run read:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       22 of 22 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 101 (control): rtl/ctx_miss_queue.sv:234: u_miss.claim_valid stuck at 0 in '!claim_valid', in the logic of u_miss.defer_release
   PASS  faults       3 of 3 items passed
   OPEN  goals        7 of 9 items passed
           fail bench_host_rd_sustained_bits_per_cycle: 24.4 (at least 256)
           fail bench_host_wr_sustained_bits_per_cycle: 24.4 (at least 256)
   SIGNOFF OPEN rampion_ctx (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record

=====================================  ==============  ==============
Figure                                 Run V           Run W
=====================================  ==============  ==============
Setup at SS, ``func``                  +3.31 ps        +3.16 ps
Setup at SS, ``shift``                 +73.7 ps        +67.3 ps
Hold at FF, ``func``                   +4.03 ps        +4.22 ps
Hold at FF, ``shift``                  +4.90 ps        +4.22 ps
Worst slew, SS                         282.0 ps        290.8 ps
Clock-pin slew, TT                     57.7 ps         57.4 ps
Port skew, ``core_clk``, SS and FF     25.0, 25.3 ps   29.7, 27.4 ps
IR drop, sign-off, VDD and VSS         2.27%, 1.86%    2.52%, 1.80%
Power on the workload                  89.8 mW         92.6 mW
Cell area                              13,924 um2      14,293 um2
Mutants caught                         30/30, 20/20    30/30, 19/20
=====================================  ==============  ==============

The worst functional setup path runs from ``u_update.u_port.count[0]`` to
``u_update.s1_data[42]``, and the worst hold at FF, in both modes, from
``u_passthrough.stage1_data[429]`` to ``stage2_data[429]``. The bench passed
20 of 20 items, the gate-level runs 24 of 24, coverage 99.6% of lines and 99.7%
of branches. The fault check planted the turn rule before commit eacc8e3, the
same rule with the head's earlier record kept under a lookup claim, and the
mutant check's survivor, and ``make deep-bench`` failed on each.

The mutant check's control draw has one survivor, in the logic added by commit
eacc8e3: the release of an installed set's other waiters while the chosen
lookup's claim is still live. With the main bench's 16 log entries a full set
holds every fill, so waiting on the set and on any install cannot be told
apart, and the mutant changes nothing that bench can see. The second bench
catches it (the third fault above), but the mutant check builds only benches of
the block at its default parameters.

The project's own scripts in the same ``make signoff`` passed: the views and
the timing model check (6,358 arcs, worst -5.04 ps at SS and -5.80 ps at FF),
scan shift through all 16 chains (965 or 966 flops, 15,980 bits compared, no
mismatch), memory BIST (``BIST_FAILS`` 0), the four-state reset check on the
RTL and the final netlist, and the reports (skew within groups 0 to 3 of 49.9,
24.0, 33.0 and 39.4 ps at SS in ``func``, 7,926 SLVT of 94,125 cells).
``make ir`` failed after them. The functional case read 3.34% on VDD
(23.4 mV) against 3%, with 114.9 mW in the case (run V 2.83% at 110.5 mW),
and 2.31% on VSS. The shift case read 0.53% and 0.49%. The worst VDD tile lies
between the tag macros, where run V's worst also was:

.. code-block:: text

   ir: logic 40.35 mW and SRAMs 29.15 mW in Liberty, times 1.25, and SRAM budgets 28.00 mW
   ir: VDD worst drop 23.40 mV (3.34% of 0.7 V)
   ir: VDD misses the 3.0% limit
   ir: func case FAIL
   ir: shift case PASS

The sign-off command's own IR check read 2.52% on VDD and 1.80% on VSS and
passed. The project's script takes the peak window's power 1.25 times (design
review, R9).

What was not run
----------------

The sign-off ran in the recording mode only, since the release bars fail every
open item, and the two goals on the sustained host-port rate stay open on their
pending rows. The functional IR case of the project's script is missed, and a
stronger grid at the tag macros, which needs the flow from the floorplan, was
not tried. The second bench (``make deep-bench``) runs on the RTL only, not
on the netlists, because the sign-off command's gate-level runs take the main
bench alone.

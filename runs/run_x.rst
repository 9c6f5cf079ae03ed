Run X: the replays' count of lost cycles and the east M5 straps, laid out and signed off
=========================================================================================

Run X is the whole flow from an empty build folder with main's RTL of commit
c481e2c, which gives the replays a count of their own cycles lost to updates
(design review, A6 and T8 to T12), and the power grid of commit a56cd34, which
halves the M5 pitch east of the store macros (design review, R9). The other
flow files are those of run W. The commands were::

    make final FLOW_THREADS=12 FLOW_ROUTE_END_ITER=15
    make signoff FLOW_THREADS=12 FLOW_ROUTE_END_ITER=15 SIGNOFF_JOBS=8

The checkout moved to commit 91d4c51 before ``make signoff``. The commits after
c481e2c add bench tests, documents and the fault patch against the current
lookup pipe, which no flow stage reads, and no stage ran again. The ECO ran
once.

.. image:: run_x_final_layout.png

The picture and ``run_x_final_markers.png`` were drawn by ``make picture``
with ``PICTURE_ODB`` set to run X's ``6_final.odb``.

Cause and fix
-------------

The lookup side's count of cycles lost to updates was cleared at each issue of
the port's head, which alternates with replay turns. A cached lookup that
joined the miss queue behind older lookups of its QPN replayed only in every
second cycle, found a write buffer of its set busy at each turn, and waited for
as long as updates kept coming (1,450 cycles in ``test_queued_hit_wait`` on the
RTL of commit 14578ab). Replays now keep a count of their own, an issued lookup
hands its count to the replays when it joins, and the replays' hold on new
updates ends after 12 replays, or while a hit waits for room in the response
queue. The longest wait of a queued cached lookup in the bench is now 15
cycles.

``make ir`` on run W read 3.34% on VDD in the functional case, between the tag
macros. On a placement of the same floorplan the worst cell was group 2's clock
mux beside tag macro a0 (21.6 mV, 3.09%), where the rows get current from one
side only, since the M5 strap over the macro reaches no rail. Solving the peak
window with the grid changed on that placement gave:

=======================================================  ========
Grid on the same placement                               VDD drop
=======================================================  ========
As in run W                                              21.6 mV
M5 at half pitch everywhere                              13.9 mV
M5 at half pitch east of the store                       14.0 mV
The same, and M6 at half pitch                           13.1 mV
M5 and M6 at half pitch, M7 at twice the straps          11.1 mV
=======================================================  ========

The east straps alone take the worst tile off the tag macros, and the west
region keeps its M5 tracks. On run X's own tree (``4_1_cts.odb``, wires
estimated from placement, workload run on its netlist) the functional case
read 2.44% on VDD and 2.27% on VSS.

Synthesis gave 81,663 cells.

Stage times
-----------

Run X ran from 22:55 on 25 December 2026, with bench, mutant and coverage jobs
of up to 3 threads beside it.

==========================  ============  =======  ============
Stage                       Time          Threads  Run W
==========================  ============  =======  ============
Synthesis                   2 min 5 s     12       2 min 17 s
Floorplan                   1 min 4 s     12       1 min 16 s
Global placement            6 min 15 s    12       7 min 6 s
Detailed placement          2 min 28 s    12       3 min 18 s
Clock tree                  9 min 8 s     12       11 min 30 s
Repair after the tree       5 min 50 s    12       9 min 56 s
Global routing and repair   34 min 3 s    12       41 min 10 s
Detailed routing            1 h 21 min    12       1 h 23 min
Post-route ECO              8 min 19 s    12       20 min, twice
Final stage                 5 min 20 s    12       5 min 42 s
Sign-off steps and IR drop  59 min        8        1 h 14 min
==========================  ============  =======  ============

From an empty build folder to GDS took 2 h 36 min, and to the end of the sign-off steps 3 h 35 min.

Clock tree and global routing
-----------------------------

The tree's repair inserted 170 hold buffers (run W 2,676) and ended at setup
+2.35 ps and hold +1.95 ps.

=====================================  ==============  ==============
Figure                                 Run W           Run X
=====================================  ==============  ==============
Setup before repair, SS                -57.91 ps       -62.72 ps
Hold before repair, FF                 -20.40 ps       -6.44 ps
Setup after repair, SS                 -48.49 ps       -66.75 ps
Setup TNS after repair, SS             -6.18 ns        -8.59 ns
Hold after repair, FF                  +6.40 ps        +15.02 ps
Overflow                               0 (36.88%)      0 (36.86%)
M5 use                                 not recorded    40.13%
=====================================  ==============  ==============

The worst paths after global routing run from the input ``host_wr_ready``
through its fanout tree to the spill FIFO's enables (-66.75 ps to
``u_spill.fifo_qpn[0][22]``) and from the ring node's frame to the register
file's counters. Neither touches the changed logic.

Detailed routing
----------------

=========  ==========
Iteration  Violations
=========  ==========
0          27,907
1          3,053
2          1,955
3          77
4          5
5          5
6          0
=========  ==========

.. code-block:: text

   Elapsed time: 1:20:39[h:]min:sec. CPU time: user 51556.40 sys 1232.12 (1090%). Peak memory: 38868400KB.

Post-route ECO
--------------

.. code-block:: text

   eco: before: setup -59.23 ps (TNS -1975.1 ps) at SS, hold -8.02 ps (TNS -149.4 ps) at FF
   eco: setup round 1: 143 failing endpoints, 143 cells swapped
   eco: setup round 4: 4 failing endpoints, 4 cells swapped
   eco: hold round 1: 105 failing endpoints, 73 cells swapped
   eco: 258 cells changed threshold, 95 of them for hold, 0 for slew and 0 clock gates
   eco: after: setup 3.50 ps (TNS 0.0 ps) at SS, hold 4.09 ps (TNS 0.0 ps) at FF

Sign-off
--------

The recording run read:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 101 (control): rtl/ctx_miss_queue.sv:234: u_miss.claim_valid stuck at 0 in '!claim_valid', in the logic of u_miss.defer_release
   PASS  faults       4 of 4 items passed
   OPEN  goals        7 of 9 items passed
           fail bench_host_rd_sustained_bits_per_cycle: 24.4 (at least 256)
           fail bench_host_wr_sustained_bits_per_cycle: 24.4 (at least 256)
   SIGNOFF OPEN rampion_ctx (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record

=====================================  ==============  ==============
Figure                                 Run W           Run X
=====================================  ==============  ==============
Setup at SS, ``func``                  +3.16 ps        +3.01 ps
Setup at SS, ``shift``                 +67.3 ps        +68.1 ps
Hold at FF, ``func``                   +4.22 ps        +4.09 ps
Hold at FF, ``shift``                  +4.22 ps        +5.89 ps
Worst slew, SS                         290.8 ps        266.5 ps
Clock-pin slew, TT                     57.4 ps         40.4 ps
Port skew, ``core_clk``, SS and FF     29.7, 27.4 ps   25.1, 30.0 ps
IR drop, sign-off, VDD and VSS         2.52%, 1.80%    1.87%, 1.61%
Power on the workload                  92.6 mW         88.9 mW
Cell area                              14,293 um2      13,902 um2
Mutants caught                         30/30, 19/20    30/30, 19/20
=====================================  ==============  ==============

The worst functional setup path runs from the input ``host_wr_ready`` to
``u_spill.fifo_qpn[0][20]``, and the worst hold at FF from
``u_bist.bist_addr[4]`` to the address of store macro c3 h1. The sign-off
command's worst IR tile on VDD is now at tag macro b0 (13.1 mV). The bench
passed 20 of 20 items, the gate-level runs 24 of 24, coverage 99.6% of lines
and 99.7% of branches, and the fault check 4 of 4, the shared count of lost
cycles among them.

The project's own scripts in the same ``make signoff``:

- ``make ir`` passed. The functional case read 2.44% on VDD (17.1 mV) and
  2.23% on VSS at 109.3 mW (run W 3.34% and 2.31% at 114.9 mW). The shift
  case read 0.47% and 0.46%.
- The views and the timing model check passed (6,358 arcs, worst -5.94 ps at
  SS and -6.63 ps at FF).
- Scan shift passed through all 16 chains (966 or 967 flops, 1,000 bits
  compared in each, no mismatch), and memory BIST read ``BIST_FAILS`` 0.
- The reports: skew within groups 0 to 3 of 39.4, 16.3, 32.2 and 23.2 ps at SS
  in ``func`` (group 0 56.4 ps in ``shift``), and 7,422 SLVT of 92,549 cells
  (8.02%).
- The four-state reset check passed on the RTL and failed on the final
  netlist, and also on the synthesized one. After the first fill,
  ``u_install.cur_qpn[0]`` loads an unknown value, although the fill
  tracker's entry 0, which the install takes, is known: the tracker's other
  entries and their order slots hold X, since they were never written and
  have no reset, and the synthesized select of the arrived QPN lets their X
  through on bit 0. The X then reaches ``host_rq_valid``, ``rsp_valid`` and
  ``lkp_ready`` (16,758 unknown output cycles). Run W's netlists passed the
  same check with the same tracker RTL. Giving the tracker's QPN and order
  entries a reset would remove it, which needs a new layout and was not done.

.. code-block:: text

   ir: logic 35.85 mW and SRAMs 29.15 mW in Liberty, times 1.25, and SRAM budgets 28.00 mW
   ir: VDD worst drop 17.10 mV (2.44% of 0.7 V)
   ir: VSS worst drop 15.60 mV (2.23% of 0.7 V)
   ir: func case PASS

The maps of the functional case are ``ir/ir_func_vdd.png`` and
``ir/ir_func_vss.png``.

What was not run
----------------

The sign-off ran in the recording mode only, since the release bars fail every
open item, and the two goals on the sustained host-port rate stay open on their
pending rows. The second bench (``make deep-bench``) runs on the RTL only, not
on the netlists. ``make formal`` was not run on this RTL.

Run S: the RTL of commit ba7c6f5, laid out from an empty build folder
======================================================================

Run S is the whole flow from an empty build folder with the flow files of
release 1.2 and the RTL of commit ba7c6f5, in which the miss queue chooses
again when a claim on a freed tracker entry ends unused. The commands were::

    make globalroute FLOW_THREADS=4 FLOW_ROUTE_END_ITER=15
    make final FLOW_THREADS=12 FLOW_ROUTE_END_ITER=15
    make signoff FLOW_ROUTE_END_ITER=15 FLOW_THREADS=12

The run started at commit 7913776 in a clone of its own, whose RTL and flow
files are those of ba7c6f5 and release 1.2. Before the sign-off steps started,
the clone moved to commit aef0c66, which adds bench tests, protocol models and
documents; no flow stage reads those files, so the database is 7913776's and
the sign-off read the bench, limits and pending rows of aef0c66. The sign-off
ran in the recording mode and read **SIGNOFF FAIL** on one item: hold at FF
in ``func``, -2.4 ps on 10 endpoints. It wrote ``runs/signoff.csv``.

.. image:: run_s_final_layout.png

Stage times
-----------

Run S ran from 03:17 to 07:20 on 24 December 2026, with bench, mutant and
model-checking jobs of up to about 10 threads beside it until detailed routing.

===========================  ===========  =======  ===========
Stage                        Time         Threads  Run R
===========================  ===========  =======  ===========
Synthesis                    2 min 4 s    4        1 min 35 s
Floorplan                    1 min 11 s   4        1 min 11 s
Global placement             5 min 33 s   4        5 min 16 s
Detailed placement           2 min 40 s   4        2 min 39 s
Clock tree                   11 min 22 s  4        11 min 49 s
Repair after the tree        8 min 26 s   4        12 min 15 s
Global routing and repair    36 min 25 s  4        35 min 42 s
Detailed routing             1 h 20 min   12       1 h 13 min
Post-route ECO and final     13 min 34 s  12       13 min
===========================  ===========  =======  ===========

Synthesis gave 80,764 cells (run R 80,544).

Global routing
--------------

=====================================  ==============  ==============
Figure                                 Run R           Run S
=====================================  ==============  ==============
Setup before repair, SS                -31.77 ps       -61.37 ps
Hold before repair, FF                 -12.29 ps       -12.02 ps
Hold buffers                           335             193
Delay cells of the hold mend           0               0
Setup after repair, SS                 -31.77 ps       -61.52 ps
Setup TNS after repair, SS             -3.15 ns        -8.03 ns
Hold after repair, FF                  +9.16 ps        +10.96 ps
Overflow                               0               0
=====================================  ==============  ==============

The worst setup path runs from ``u_lookup.s2_qpn`` to the enables of the
stage-1 registers of the lookup pipe, launched by a group 3 flop at 714.6 ps
and captured by a group 2 flop at 615.2 ps (slow corner, one period later).
On these parasitics the group 3 clock mux (``g_clock[3].u_core_mux.u_clock_ao``,
an ``AO22x2``) drives its tree over about 50 um of wire with no buffer beside
it (147 ps of slew and 110 ps of delay at SS), because its group was the
latest after the tree and got no balancing stage; in run R the same mux drove
a balancing stage placed beside it. On the final extraction, though, group 3
is the earliest group (592.1 to 627.4 ps at SS, against 621.1 to 668.0 ps for
group 0), so the global route's estimate of that wire is far slower than the
routed wire. Why the two differ so much was not examined.

Detailed routing
----------------

=========  ==========
Iteration  Violations
=========  ==========
0          25,711
1          2,663
2          1,565
3          21
4          1
5          1
6          0
=========  ==========

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 1:20:01[h:]min:sec. CPU time: user 48866.64 sys 1277.60 (1044%). Peak memory: 39061056KB.

Post-route ECO
--------------

.. code-block:: text

   eco: before: setup -31.90 ps (TNS -172.9 ps) at SS, hold -14.56 ps (TNS -519.1 ps) at FF
   eco: setup round 1: 15 failing endpoints, 15 cells swapped
   eco: hold round 1: 198 failing endpoints, 134 cells swapped
   eco: hold round 4: 14 failing endpoints, 0 cells swapped
   eco: 163 cells changed threshold, 148 of them for hold and 0 for slew
   eco: after: setup 3.76 ps (TNS 0.0 ps) at SS, hold -1.21 ps (TNS -3.5 ps) at FF

The threshold swaps met setup but left hold short. Before the ECO the routed
database read hold 15.4 ps worse than run R's (+0.87 ps), although global
routing had ended 1.8 ps better. The worst endpoints left are input registers
of the update port (``u_update.u_port.spare[36]``, ``[43]``, ``[44]`` and
``[46]``), and the sign-off's report also names a write-data pin of
``u_store.store_c1_h1`` at -0.6 ps. Each input path is ``upd_data`` through a hold buffer
of the global-route repair (``HB4xp67``), the port's input buffer and one
gate, all RVT already, so no threshold swap remains. A scratch session on the
global route's own parasitics read three of those four registers at +7.2 to
+9.3 ps of hold after the repair, short of its 15 ps margin (RSZ-0064), and the
fourth at +15.6 ps. The delay-cell mend of that stage acts only below 0 ps, so
it inserted nothing.

Making the capture flops RVT gained only 0.1 ps (a scratch session on the
ECO's extraction). Of the four input buffers (``BUFx2``), two could take the
same-width ``HB2xp67`` without new wires, since their routed pin access lies
inside the hold buffer's pins, but the other two could not, so the ECO was
left as it is.

Sign-off
--------

The recording run read:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
           fail hold/func/FF: -0.002415 ns (at least 0), upd_data[36] to u_update.u_port.spare[36]$_DFFE_PP_/D; 10 of 32466 endpoints miss, by 0.01023 ns in all
   PASS  electrical   13 of 13 items passed
   PASS  clocks       22 of 22 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   OPEN  goals        7 of 9 items passed
           fail bench_host_rd_sustained_bits_per_cycle: 24.4 (at least 256)
           fail bench_host_wr_sustained_bits_per_cycle: 24.4 (at least 256)
   SIGNOFF FAIL rampion_ctx (not signed off): 26 passed; failed: slack; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ==============  ==============
Figure                                 Run R           Run S
=====================================  ==============  ==============
Setup at SS, ``func``                  +3.00 ps        +3.76 ps
Setup at SS, ``shift``                 +81.7 ps        +71.9 ps
Hold at FF, ``func``                   +2.85 ps        -2.42 ps
Hold at FF, ``shift``                  +4.51 ps        +3.17 ps
Worst slew, SS                         268.9 ps        310.8 ps
Clock-pin slew, TT                     33.0 ps         59.8 ps
Port skew, ``core_clk``, SS and FF     17.3, 20.5 ps   32.9, 41.1 ps
IR drop, sign-off, VDD and VSS         2.25%, 2.14%    2.25%, 1.89%
Power on the workload                  91.1 mW         90.0 mW
Cell area                              13,947 um2      13,764 um2
Mutants caught                         28/30, 20/20    30/30, 20/20
=====================================  ==============  ==============

Everything but hold passed with the run's own bench: 20 of 20 bench items,
24 of 24 gate-level runs with the new victim, take-edge, claim-lapse and wait
tests, coverage 99.6% of lines and 99.7% of branches. The worst functional
setup path now ends at a log entry's clock-gate enable, from
``u_miss.valid[10]``. Clock-pin slew (59.8 ps against 60 ps, at
``u_spill.u_compressor.capture_ctx[230]``), the worst data slew (310.8 ps
against 320 ps) and the port skew passed with far less room than in run R.

The project's own scripts in the same ``make signoff`` passed: the views and
the timing model check, scan shift through all 16 chains, memory BIST, the
four-state reset check and the reports. ``make ir`` passed after them:
functional case 2.84% on VDD (19.9 mV) and 2.41% on VSS at 111.0 mW, shift case
0.54% and 0.46% at 22.9 mW.

Run T: the hold mend at the margin, stopped after global routing
----------------------------------------------------------------

Run T copied run S's database up to the tree and ran global routing again with
the stage's delay-cell mend acting on every endpoint under the 15 ps margin
rather than under 0 ps (an uncommitted change of ``flow/global_route.tcl``):

.. code-block:: text

   grt: hold mend: 12 endpoints under 15 ps at FF after the repair
   grt: hold mend: 7 delay cells inserted

All seven cells went to store macro write-data pins, and the stage ended at
setup -61.52 ps and hold +14.00 ps. None of the update port's input registers
was under the margin in the stage's own session, although a scratch session
that read the same stage's guides back read three of them at +7 to +9 ps, so
the mend would not have reached them. The run was stopped before detailed
routing, and the change was not kept. What the stage's session and the scratch
session differ in was not found.

Most of the loss is in the clock. Timed through ``u_update.u_port.spare[36]``
at FF (scratch sessions, one on the global route's parasitics, one on the
ECO's extraction), the data path from the port takes 60.8 ps and 62.6 ps, but
the capture flop's clock arrives 48.1 ps after the port's reference pin on the
global route's parasitics and 60.4 ps after it on the extraction. On the
extraction the leaf delay buffer in front of that flop's leaf
(``clkbuf_leaf_963_delay_0``) takes 32.8 ps, against 14.7 ps on the global
route's parasitics, so its input wire from the group 2 tree is far slower once
routed. The tree stage places such delay buffers on placement parasitics.

What this run did not close
---------------------------

Hold at FF in ``func`` is 2.4 ps short on 10 endpoints, so the layout is not
signed off. Neither the post-route ECO, whose swaps have nothing left to slow
on those paths, nor the global-route mend of run T reaches them. A mend needs
either delay cells placed and routed after detailed routing, which the
project's study on run N did not get through (``eco_route_study.rst``), or a
global-route estimate that reads those paths as the extraction does.

The project's clock report on the final SPEF gives skews within the groups of
47.0, 23.6, 36.7 and 35.3 ps and 20.8 ps in the ring at SS in ``func`` (target
58.8 ps), and group 0 an insertion of 668.0 ps.

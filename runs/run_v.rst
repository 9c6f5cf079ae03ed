Run V: the turn rule's RTL laid out and signed off in both modes
================================================================

Run V is the whole flow from an empty build folder with main's RTL of commit
546bbd3, which carries the turn rule for freed tracker entries and a lookup
issue stage that compares both candidates before it chooses one, and the flow
files of commit fbe0d6b (the hold mend to the margin and the via resistances of
the ECO's extraction). The commands were::

    make ctsrepair FLOW_THREADS=12 FLOW_ROUTE_END_ITER=15
    make globalroute FLOW_THREADS=12 FLOW_ROUTE_END_ITER=15
    make final FLOW_THREADS=12 FLOW_ROUTE_END_ITER=15
    make signoff FLOW_ROUTE_END_ITER=15 FLOW_THREADS=12

The run started at commit 546bbd3 in a clone of its own. Before the sign-off
steps started, the clone moved to commit 33c77e6, which adds three bench tests
and documents; no flow stage reads those files, so the database is 546bbd3's
and the sign-off read the bench, limits and pending rows of 33c77e6. The
sign-off ran in the recording mode and read **SIGNOFF OPEN**, with every check
passed and only the two sustained host-port goals open on their pending rows.
It wrote ``runs/signoff.csv``.

.. image:: run_v_final_layout.png

The picture and ``run_v_final_markers.png`` (no router markers) were drawn by
``make picture`` with ``PICTURE_ODB`` set to run V's ``6_final.odb``.

Cause and fix
-------------

Run U laid out the turn rule's RTL (commit 5799f97) to global routing, where
setup read -93.83 ps after repair. All of its worst paths ran from the miss
queue's ``u_miss.rp_valid`` to the lookup port's head registers
(``u_lookup.u_port.head``). ``rp_valid`` chose between the replay and the
port's new lookup, and the chosen 24-bit QPN then fed every hazard and hold
compare of the issue stage, so the choice stood in front of the compares. On
run U's path the choice and the wire to the compares took 410 ps of the 1,066
ps from the launching flop's output to the head register's input.

Commit 546bbd3 runs the compares for the replay and for the port's head side by
side and lets the choice select their results. The two versions of the issue
logic were compared outside the repository with ABC's ``cec``, once for each
value of the choice, since both depend on ``rp_valid``, ``prefer_head`` and
``head_valid`` only through it. Both cofactors were equivalent, and a copy
with one head compare bit broken was found different. A single ``cec`` of the
whole function and a Yosys ``equiv_simple`` of the module gave no result in
300 s and 1,500 s. Synthesis gave 81,263 cells (run U 80,637).

Stage times
-----------

Run V ran from 16:14 to 19:44 on 24 December 2026, with bench, mutant and
coverage jobs of up to 3 threads beside it.

===========================  ===========  =======  ===========
Stage                        Time         Threads  Run S
===========================  ===========  =======  ===========
Synthesis                    2 min 21 s   12       2 min 4 s
Floorplan                    1 min 22 s   12       1 min 11 s
Global placement             7 min 7 s    12       5 min 33 s
Detailed placement           2 min 43 s   12       2 min 40 s
Clock tree                   9 min 8 s    12       11 min 22 s
Repair after the tree        7 min 10 s   12       8 min 26 s
Global routing and repair    29 min 16 s  12       36 min 25 s
Detailed routing             1 h 21 min   12       1 h 20 min
Post-route ECO and final     14 min 30 s  12       13 min 34 s
Sign-off steps and IR drop   54 min 26 s  8        1 h 8 min
===========================  ===========  =======  ===========

Global routing
--------------

=====================================  ==============  ==============  ==============
Figure                                 Run S           Run U           Run V
=====================================  ==============  ==============  ==============
Setup before repair, SS                -61.37 ps       -70.07 ps       -45.82 ps
Hold before repair, FF                 -12.02 ps       -24.96 ps       -6.26 ps
Hold buffers of the repair             193             1,021           267
Delay cells of the mend                0               59              341
Setup after repair, SS                 -61.52 ps       -93.83 ps       -45.82 ps
Setup TNS after repair, SS             -8.03 ns        -20.03 ns       -1.68 ns
Hold after repair, FF                  +10.96 ps       +13.91 ps       +14.33 ps
Overflow                               0 (36.21%)      0 (36.20%)      0 (36.34%)
=====================================  ==============  ==============  ==============

.. code-block:: text

   grt: port hold mend: 320 delay cells inserted, 0 endpoints still under 30 ps
   grt: hold mend: 341 delay cells inserted in all
   worst slack max -45.82
   worst slack min 14.33

The worst setup path after repair runs from ``u_log.match[15]`` to the enable
of a log entry's clock gate. The port mend put 320 delay cells on paths from
the inputs, against 46 in run U, and the repair 267 hold buffers, against
1,021. Why the two runs split the hold work so differently was not examined.

Detailed routing
----------------

=========  ==========
Iteration  Violations
=========  ==========
0          26,506
1          2,700
2          1,561
3          34
4          12
5          12
6          0
=========  ==========

.. code-block:: text

   Elapsed time: 1:20:57[h:]min:sec. CPU time: user 50735.07 sys 1309.52 (1071%). Peak memory: 38446392KB.

Post-route ECO
--------------

.. code-block:: text

   eco: before: setup -38.61 ps (TNS -64.6 ps) at SS, hold -6.15 ps (TNS -86.5 ps) at FF
   eco: setup round 1: 16 failing endpoints, 16 cells swapped
   eco: hold round 1: 190 failing endpoints, 110 cells swapped
   eco: 143 cells changed threshold, 125 of them for hold and 0 for slew
   eco: after: setup 3.30 ps (TNS 0.0 ps) at SS, hold 4.03 ps (TNS 0.0 ps) at FF

The ECO's figures after its swaps equal the sign-off's worst setup and hold
(+3.305 and +4.026 ps), so with the via resistances in its extraction the ECO
and the sign-off now read the same slack. In run S they were 1.2 ps apart on
hold.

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
   OPEN  goals        7 of 9 items passed
           fail bench_host_rd_sustained_bits_per_cycle: 24.4 (at least 256)
           fail bench_host_wr_sustained_bits_per_cycle: 24.4 (at least 256)
   SIGNOFF OPEN rampion_ctx (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ==============  ==============
Figure                                 Run S           Run V
=====================================  ==============  ==============
Setup at SS, ``func``                  +3.76 ps        +3.31 ps
Setup at SS, ``shift``                 +71.9 ps        +73.7 ps
Hold at FF, ``func``                   -2.42 ps        +4.03 ps
Hold at FF, ``shift``                  +3.17 ps        +4.90 ps
Worst slew, SS                         310.8 ps        282.0 ps
Clock-pin slew, TT                     59.8 ps         57.7 ps
Port skew, ``core_clk``, SS and FF     32.9, 41.1 ps   25.0, 25.3 ps
IR drop, sign-off, VDD and VSS         2.25%, 1.89%    2.27%, 1.86%
Power on the workload                  90.0 mW         89.8 mW
Cell area                              13,764 um2      13,924 um2
Mutants caught                         30/30, 20/20    30/30, 20/20
=====================================  ==============  ==============

The worst functional setup path runs from ``u_update.retry_count[0]`` to
``u_lookup.u_port.head[1]``, and the worst hold at FF from ``u_install.work[128]``
to a write-data pin of ``u_store.store_c1_h1``. Run S's worst hold endpoint,
the update port's input register ``u_update.u_port.spare[36]``, is no longer
the worst. The bench passed
20 of 20 items, the gate-level runs 24 of 24, coverage 99.6% of lines and 99.7%
of branches.

The project's own scripts in the same ``make signoff`` passed: the views and
the timing model check (6,358 arcs, worst -4.0 ps at SS and -5.3 ps at FF),
scan shift through all 16 chains (965 or 966 flops, 15,981 bits compared, no
mismatch), memory BIST (``BIST_FAILS`` 0), the four-state reset check on the
RTL and the final netlist, and the reports (skew within groups 0 to 3 of 49.0,
21.5, 25.2 and 33.9 ps at SS in ``func``, 7,049 SLVT of 92,600 cells). ``make
ir`` passed after them: functional case 2.83% on VDD (19.8 mV) and 2.36% on
VSS, shift case 0.49% and 0.48%.

What was not run
----------------

The sign-off ran in the recording mode only, since the release bars fail every
open item, and the two goals on the sustained host-port rate stay open on their
pending rows.

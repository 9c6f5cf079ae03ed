Run R: the RTL with five port-level faults mended, laid out from an empty build folder
=======================================================================================

Run R is the whole flow from an empty build folder with the flow files of
release 1.2 and the RTL of commit 1685913, which mends five faults seen at the
ports (a torn lookup, lookups that miss starved by retried updates, cached
lookups starved by replays, a register answer cleared by a core reset, and a
fill beat installed before ``host_rq`` took its request). The commands were::

    make globalroute FLOW_THREADS=4 FLOW_ROUTE_END_ITER=15
    make final FLOW_THREADS=12 FLOW_ROUTE_END_ITER=15
    make signoff FLOW_ROUTE_END_ITER=15 FLOW_THREADS=12

The run started at commit 1685913 in a clone of its own. Before the sign-off
steps started, the clone moved to commit 08fdcc2, which adds bench tests,
protocol models and documents and copies the locked limits with the two
sustained host-port goals; no flow stage reads those files, so the database is
1685913's and the sign-off read the bench, limits and pending rows of 08fdcc2.
The sign-off ran only in the recording mode, since the two goals stand in
``signoff/pending`` and the release bars fail every open item. It read
**SIGNOFF OPEN** and wrote ``runs/signoff.csv``.

.. image:: run_r_final_layout.png

Stage times
-----------

Run R ran from 23:07 on 23 December 2026 to 02:42 on 24 December, with bench,
mutant, model-checking and scratch simulation jobs of up to about 9 threads
beside it, so its stages took longer than run Q's on the same scripts.

===========================  ===========  =======  ===========
Stage                        Time         Threads  Run Q
===========================  ===========  =======  ===========
Synthesis                    1 min 35 s   4        2 min 0 s
Floorplan                    1 min 11 s   4        1 min 5 s
Global placement             5 min 16 s   4        4 min 55 s
Detailed placement           2 min 39 s   4        2 min 23 s
Clock tree                   11 min 49 s  4        9 min 45 s
Repair after the tree        12 min 15 s  4        6 min 13 s
Global routing and repair    35 min 42 s  4        29 min 24 s
Detailed routing             1 h 13 min   12       1 h 4 min
Post-route ECO and final     13 min       12       12 min 13 s
===========================  ===========  =======  ===========

Global routing
--------------

=====================================  ==============  ==============
Figure                                 Run Q           Run R
=====================================  ==============  ==============
Setup before repair, SS                -42.69 ps       -31.77 ps
Hold before repair, FF                 -41.37 ps       -12.29 ps
Slew violations found by the repair    467             505
Hold buffers                           383             335
Hold left by the repair (RSZ-0064)     -24.31 ps, 8    none under 0 ps
Delay cells of the hold mend           8               0
Setup after repair, SS                 -41.48 ps       -31.77 ps
Hold after repair, FF                  +0.44 ps        +9.16 ps
Overflow                               0               0
=====================================  ==============  ==============

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 335 hold buffers.
   grt: hold mend: 0 endpoints under 0 ps at FF after the repair
   grt: hold mend: 0 delay cells inserted

The repair again stopped short of its 15 ps margin, but left no endpoint under
0 ps, so the hold mend had nothing to do. Global routing used 36.29% of the
resources, with no overflow on any layer.

Detailed routing
----------------

=========  ==========  ===========
Iteration  Violations  Time
=========  ==========  ===========
0          25,975      20 min 10 s
1          2,720       26 min 52 s
2          1,631       12 min 22 s
3          36          7 min 6 s
4          2           1 min 45 s
5          2           3 s
6          0           44 s
=========  ==========  ===========

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 1:12:56[h:]min:sec. CPU time: user 44619.75 sys 1189.23 (1046%). Peak memory: 38635788KB.

Post-route ECO
--------------

.. code-block:: text

   eco: before: setup -7.64 ps (TNS -38.3 ps) at SS, hold 0.87 ps (TNS 0.0 ps) at FF
   eco: before: 0 slew, 0 capacitance and 0 fanout violations
   eco: setup round 1: 38 failing endpoints, 38 cells swapped
   eco: hold round 1: 5 failing endpoints, 3 cells swapped
   eco: 48 cells changed threshold, 3 of them for hold and 0 for slew
   eco: after: setup 3.01 ps (TNS 0.0 ps) at SS, hold 2.91 ps (TNS 0.0 ps) at FF

Setup before the ECO was 59 ps better than run Q's (-66.47 ps), on the same
scripts; the RTL changes moved no path that was run Q's worst.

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
   OPEN  goals        8 of 10 items passed
           fail bench_host_rd_sustained_bits_per_cycle: 24.4 (at least 256)
           fail bench_host_wr_sustained_bits_per_cycle: 24.4 (at least 256)
   SIGNOFF OPEN rampion_ctx (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ==============  ==============
Figure                                 Run Q           Run R
=====================================  ==============  ==============
Setup at SS, ``func``                  +3.31 ps        +3.00 ps
Setup at SS, ``shift``                 +85.2 ps        +81.7 ps
Hold at FF, ``func``                   +2.42 ps        +2.85 ps
Hold at FF, ``shift``                  +2.49 ps        +4.51 ps
Worst slew, SS                         270.4 ps        268.9 ps
Clock-pin slew, TT                     38.1 ps         33.0 ps
Port skew, ``core_clk``, SS            42.3 ps         17.3 ps
IR drop, sign-off, VDD and VSS         2.26%, 2.08%    2.25%, 2.14%
Power on the workload                  90.6 mW         91.1 mW
Mutants caught                         28/30, 19/20    28/30, 20/20
=====================================  ==============  ==============

The worst functional setup path is again ``host_wr_ready`` to a ``u_spill``
FIFO entry, and the worst functional hold path is now ``host_rq_ready`` to the
fill tracker's ``host_rq_valid``; why that path became the worst was not
examined.

The project's own scripts in the same ``make signoff`` passed: the views and
the timing model check (6,358 arcs at each corner, worst -4.8 ps at SS and
-5.5 ps at FF), scan shift through 16 chains of 964 or 965 flops (15,962 bits,
no mismatch), memory BIST (``BIST_FAILS`` 0), the four-state reset check and the
reports. ``make ir`` failed: its own Verilator build of the workload on the
final netlist did not pass the bench's include folder, which commit 1685913
had made necessary, and stopped with ``Cannot find include file:
'lookup_tests.svh'``. Commit c5d8686 passes the folders from ``design.json``,
and ``make ir`` then ran again on run R's database with that script alone
changed in the clone: functional case 2.83% on VDD (19.8 mV) and 2.76% on
VSS at 113.4 mW, shift case 0.49% and 0.50% at 23.4 mW, both under 3%.

Clocks
------

The project's clock report on the final SPEF gives group 0 a skew of 35.4 ps
at SS in ``func`` and 37.1 ps in ``shift``, against the 58.8 ps target, where
run Q read 62.8 and 63.7 ps. The tree scripts are run Q's; why run Q's gated
write-buffer branches of group 0 arrived about 50 ps after their siblings was
not found, so this run's result shows that the spread depends on placement and
does not show that the cause is gone.

What this run did not check
---------------------------

After the run's RTL was fixed, a scratch simulation found that it can leave a
lookup that waits on any install unanswered: an install wakes only one such
entry, and when its replay hits or joins an open fill of its own QPN, the freed
tracker entry stays unused and no other waiter is woken. With no fill open,
the lookup waits for ever and ``FLUSH`` never reaches ``FLUSH_DONE``. Commit
ba7c6f5 mends it (the miss queue chooses again when a claim ends with a tracker
entry still free), and the bench's miss run drives the case
(``test_any_install_wake``), failing on this run's RTL. That RTL has not been
laid out.

``make formal`` was not run in this run's ``make signoff`` (it is outside it)
and fails on its RTL, as the README says.

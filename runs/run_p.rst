Run P: the leaf split and global-route margins, routed, and the ECO with flops
==============================================================================

Run P is the whole flow from an empty build folder at commit 671ac95, with the
commands of run N::

    make globalroute FLOW_THREADS=4 FLOW_ROUTE_END_ITER=15
    make signoff SIGNOFF_RELEASE=1 FLOW_ROUTE_END_ITER=15 FLOW_THREADS=12

Its flow files are run O's (``run_o.rst``: the split of leaves that span over
80 um, ``repair_design -slew_margin 20`` and a hold margin of 15 ps at global
route) with one change to the post-route ECO: every figure and every round of
threshold swaps is read after a full timing update, since the incremental
update after swaps gave run N's summary a setup slack that no path had. Its
stages up to global routing have run O's inputs and gave run O's figures to
the last digit.

Run P's sign-off runs were stopped by the kernel's out-of-memory killer, after
a second sign-off had been started beside them on the same machine (run P2
below), so run P has no sign-off verdict. Run P2 is run P's routed database
taken on from the post-route ECO at commit 6f17d60, whose ECO may also swap the
threshold of a path's launching flop; the flow files of the two commits differ
only in ``flow/eco.tcl``, so the stages up to detailed routing have the same
inputs. Run P2's sign-off is the one recorded below and in
``runs/signoff.csv``.

Stage times
-----------

Run P ran from 19:50 to 22:10 on 22 December 2026, 2 h 20 min from synthesis
to GDS.

===========================  ===========  =======  ===========
Stage                        Time         Threads  Run N
===========================  ===========  =======  ===========
Synthesis                    2 min 3 s    4        1 min 54 s
Floorplan                    1 min 15 s   4        1 min 6 s
Global placement             5 min 35 s   4        5 min 0 s
Detailed placement           2 min 29 s   4        2 min 20 s
Clock tree                   10 min 49 s  4        9 min 37 s
Repair after the tree        6 min 54 s   4        6 min 9 s
Global routing and repair    30 min 15 s  4        14 min 37 s
Detailed routing             1 h 9 min    12       1 h 8 min
Post-route ECO               6 min 49 s   12       4 min 57 s
Final stage                  4 min 45 s   12       4 min 46 s
===========================  ===========  =======  ===========

Global routing took twice run N's time, in the hold repair: 1,345 buffers for
1,387 endpoints under the 15 ps margin, against 111 for 127 under 5 ps. Run
O's record has the stage's figures.

Detailed routing
----------------

The router ran on 12 threads with the cap of 15 iterations, which did not
bind: it left no violation after iteration 6.

=========  ==========  ===========
Iteration  Violations  Time
=========  ==========  ===========
0          25,785      19 min 2 s
1          2,747       25 min 0 s
2          1,349       12 min 42 s
3          50          5 min 54 s
4          5           1 min 33 s
5          5           4 s
6          0           39 s
=========  ==========  ===========

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 11:27:44, elapsed time = 01:05:00, memory = 32657.75 (MB), peak = 37615.63 (MB)
   Elapsed time: 1:08:31[h:]min:sec. CPU time: user 42162.03 sys 1108.01 (1052%). Peak memory: 38518404KB.

It left 990,487 um of wire and 1,036,282 vias.

Post-route ECO
--------------

Both ECOs read the same routed database, with its 172,779 router patches, and
its extraction:

.. code-block:: text

   eco: before: setup -79.99 ps (TNS -1926.0 ps) at SS, hold -21.43 ps (TNS -26.3 ps) at FF
   eco: before: 8 slew, 0 capacitance and 0 fanout violations

Against run N's extraction (setup -64.14 ps, hold -9.33 ps on 71 endpoints,
36 slew violations), hold fails on 3 endpoints and slew on 8 pins, while setup
is 16 ps worse.

Run P's ECO (commit 671ac95), which swaps combinational cells only:

.. code-block:: text

   eco: setup round 5: 5 failing endpoints, 0 cells swapped
   eco: hold round 3: 1 failing endpoints, 0 cells swapped
   eco: 161 cells changed threshold, 4 of them for hold
   eco: after: setup -5.18 ps (TNS -18.0 ps) at SS, hold -13.27 ps (TNS -13.3 ps) at FF

The five setup endpoints were ``u_lookup.s1_qpn[13,14,15,19,23]``, all
launched by the LVT flop ``u_update.u_port.count[1]`` through gates that were
SLVT already; the hold endpoint was the write enable of
``u_store.store_c2_h1.u_macro`` from ``u_install.state[9]``, the path that
global routing's hold repair had left at -8.09 ps (``run_o.rst``), through
gates that were RVT already. The ECO's summary now agrees with its path
reports.

Run P2's ECO (commit 6f17d60) lets the launching flop take a threshold twin
too:

.. code-block:: text

   eco: setup round 1: 120 failing endpoints, 110 cells swapped
   eco: setup round 2: 57 failing endpoints, 57 cells swapped
   eco: setup round 3: 53 failing endpoints, 52 cells swapped
   eco: setup round 4: 8 failing endpoints, 8 cells swapped
   eco: hold round 1: 3 failing endpoints, 3 cells swapped
   eco: hold round 2: 1 failing endpoints, 1 cells swapped
   eco: hold round 3: 1 failing endpoints, 1 cells swapped
   eco: hold round 4: 1 failing endpoints, 0 cells swapped
   eco: 164 cells changed threshold, 5 of them for hold
   eco: after: setup 0.03 ps (TNS 0.0 ps) at SS, hold -4.88 ps (TNS -4.9 ps) at FF
   eco: after: 8 slew, 0 capacitance and 0 fanout violations

The one hold miss left is the same write-enable path, with its gates and its
launching flop at RVT.

Final layout
------------

.. image:: run_p_final_layout.png

Run P2's final database (``6_final.odb``), drawn by ``make picture`` with
``PICTURE_ODB`` set to it: the store and tag macros in blue, the placed cells
in grey, the flops coloured by scan group and the clock nets in white.

.. image:: run_p_final_markers.png

The router's markers of the same routing, from ``5_route_drc.rpt``: none, so
the picture shows the global-route congestion map instead, with the channels
between and beside the store macros the most used.

Sign-off
--------

Run P's ``make signoff`` ran its views, scan, BIST, four-state check and
reports to the end, and its release run had reported setup -5.18 ps at SS
on 11 endpoints, hold -13.27 ps at FF on 3 and the same slew items as run P2
when the kernel stopped it; its clocks, goals and record checks had not
reported. Run P2's ``make signoff`` was started beside it at 22:27 and its
release run was stopped by the same event; it was run again with ``make
signoff-run SIGNOFF_RELEASE=1`` from 22:55 to 23:30, beside run P2's recording
run and ``make ir``.

Run P2's release run:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed
           fail slew/func/SS: 4 pins over; worst _092432_/B2 0.3298 ns (at most 0.32), _093707_/B 0.3296 ns (at most 0.32)
           fail slew/func/FF: 4 pins over; worst wire15672/A 0.3275 ns (at most 0.32), u_lookup.channel1[155]$_DFF_P_/SE 0.3259 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed
           fail setup/func/SS: -0.000352 ns (at least 0), host_wr_ready to u_spill.fifo_data[2][115]$_DFFE_PP_/D; 6 of 32461 endpoints miss, by 0.001309 ns in all
           fail hold/func/FF: -0.004879 ns (at least 0), u_install.state[9]$_DFF_P_/QN to u_store.store_c2_h1.u_macro/we_in; 3 of 32438 endpoints miss, by 0.006513 ns in all
   FAIL  clocks       22 of 23 items passed
           fail pending/*: nothing fails under the pending row rampion_ctx:clocks: remove the row
   SIGNOFF FAIL rampion_ctx (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The electrical check lists the same items for ``shift``. Every clock item
passed: clock-pin slew at TT 38.107 ps against 60 ps, worst
``u_spill.u_compressor.capture_ctx[154]``, with no pin over (run N: 69.4 ps on
4 pins of ``clknet_leaf_95``), and port registers within 32.1 ps of their mean
for ``core_clk`` at SS. The clocks failure is the pending row of that item,
which no longer names a failure; commit 0329535 removed it and brought the
other two rows to these figures.

Against run N's sign-off:

================================  ========================  ========================
Figure                            Run N (release 1.1)       Run P2
================================  ========================  ========================
Setup at SS, ``func``             +0.25 ps                  -0.35 ps, 6 endpoints
Hold at FF, ``func``              -5.75 ps, 36 endpoints    -4.88 ps, 3 endpoints
Hold at FF, ``shift``             -5.01 ps, 12 endpoints    met
Clock-pin slew at TT              69.4 ps, 4 pins over      38.1 ps, none over
Slew pins over at SS / TT / FF    29 / 9 / 17               4 / 0 / 4
Routing, DRC, LVS                 pass                      pass
Power on the workload             90.4 mW                   90.5 mW
IR drop, sign-off, VDD / VSS      2.26% / 2.08%             2.26% / 2.08%
Cell area                         13,626 um2                13,774.6 um2
Wire length                       988,579 um                990,488 um
================================  ========================  ========================

The recording run, at commit 0329535 with the new pending rows, read:

.. code-block:: text

   SIGNOFF OPEN rampion_ctx (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's clock report on the final SPEF (``make signoff`` reports, in
``func`` at SS) gave group skews of 60.1, 13.9, 35.0 and 30.0 ps and 13.8 ps
for the ring (run N: 38.1, 18.2, 30.8, 30.2 and 15.0 ps), so group 0 is 1.3
ps over the 5% target. Its latest flops are store write-buffer entries behind
the clock gates of ``u_store.g_buffer[5]`` and ``[7]`` at 663.8 ps, its
earliest the pass-through stage on ``clknet_leaf_84`` at 603.7 ps. The tree
stage's placement estimate gave group 0 a leaf spread of 19.9 ps, so the rest
comes from the routed clock wires. The 1,345 hold buffers of global routing,
whose worst endpoints were the store macros' data inputs between the store
rows, may have lengthened those branches: the box of the store macros (15.1
to 104.0 um in x, 30.2 to 222.2 um in y) holds 1,089 of the final database's
4,339 cells named ``hold*``, against 715 of 3,108 in run N. The branches' own
wires were not compared, so the cause is not confirmed.

Scan shift passed through all 16 chains (963 flops, 995 bits each, no
mismatch), BIST read ``BIST_FAILS`` 0, the four-state reset check passed on
the final netlist, and the timing model matched the block within -4.4 ps at
SS and -6.2 ps at FF over 6,358 arcs.

IR drop
-------

``make ir`` on run P2's final database ran after the sign-off runs had been
restarted, so it found no workload dump from sign-off and ran the bench's
workload on the final netlist itself, as the script does in that case. Both
cases passed:

.. code-block:: text

   ir: logic 38.00 mW and SRAMs 29.10 mW in Liberty, times 1.25, and SRAM budgets 28.00 mW
   ir: VDD worst drop 19.70 mV (2.81% of 0.7 V)
   ir: VSS worst drop 18.60 mV (2.66% of 0.7 V)
   ir: func case PASS
   ir: logic 17.70 mW and SRAMs 4.00 mW in Liberty, times 1.00, and SRAM budgets 1.20 mW
   ir: VDD worst drop 3.43 mV (0.49% of 0.7 V)
   ir: VSS worst drop 3.32 mV (0.47% of 0.7 V)
   ir: shift case PASS

The functional case is 111.9 mW (run N: 111.8 mW, 37.90 mW of logic) and
drops as much as run N's; the grid and placement are the same, and the logic
power differs by 0.1 mW.

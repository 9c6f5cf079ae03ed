Run Q: hold leftovers mended and slew repaired with margin at global route, signed off
======================================================================================

Run Q is the whole flow from an empty build folder, with the commands of runs N
and P::

    make globalroute FLOW_THREADS=4 FLOW_ROUTE_END_ITER=15
    make signoff SIGNOFF_RELEASE=1 FLOW_ROUTE_END_ITER=15 FLOW_THREADS=12

It started at commit 9d5f913. Before its sign-off steps started, commit
085ca31 emptied ``signoff/pending`` (the sign-off command fails a pending row
under which nothing fails) and changed the README, the specification and the
run table; no flow stage reads those files, so every file that the run read has
the content of commit 085ca31, which is tagged ``v1.2``. Its sign-off under
the release bars read **SIGNOFF PASS**, and so did its recording run, which
wrote ``runs/signoff.csv``.

Against run P (commit 671ac95) the flow changes in four places:

- The flow's constraints time ``scan_in`` against ``core_clk`` as well as its
  group's shift clock, as the functional constraints do. Run P2's functional
  sign-off found two ``scan_in`` paths to ``SI`` pins at -0.86 and -0.77 ps of
  hold, which the flow had never timed against ``core_clk``.
- Global routing's ``repair_design`` aims 35% under each slew limit (run P:
  20%), and runs once more after the hold repair.
- Each endpoint that global routing's hold repair leaves under 0 ps at FF
  takes a delay cell in front of its pin (``insert_buffer -load_pins``), sized
  to the miss, while its setup slack keeps 60 ps.
- The post-route ECO aims 3 ps over each setup check and 2 ps over each hold
  check, and gives the driver of a net with a pin over the slew limit its
  faster threshold twin where 15 ps of hold stays.

Trials on run P's databases
---------------------------

Two trials judged the changes before run Q, neither writing into a build
folder.

Global routing, from run P's tree (``4_cts.odb``) with the flow files of
commit 9d5f913, on 4 threads, 34 min 35 s:

==========================================  ===============  ==============
Figure                                      Run O (and P)    Trial
==========================================  ===============  ==============
Setup before repair, SS                     -41.72 ps        -42.69 ps
Hold before repair, FF                      -30.07 ps        -41.37 ps
Slew violations found by the first repair   160 (20%)        467 (35%)
Buffers of the first repair                 246              631 in 377 nets
Hold endpoints under the margin             1,387            1,524
Hold buffers                                1,345            383
Hold left by the repair (RSZ-0064)          -8.09 ps, 1      -24.31 ps, 8
Delay cells of the hold mend                none             8
Setup after repair, SS                      -47.41 ps        -41.48 ps
Hold after repair, FF                       -8.09 ps         +0.44 ps
Overflow                                    0                0
==========================================  ===============  ==============

Hold before repair is worse by the ``scan_in`` paths that the flow now times
against ``core_clk``. The eight endpoints that the hold repair left were all
store macro pins; each took one delay cell:

.. code-block:: text

   grt: hold mend: u_store.store_c3_h0.u_macro/addr_in[6] at -24.31 ps hold, 138.89 ps setup: HB2xp67_ASAP7_75t_R hold_mend_1 inserted
   grt: hold mend: u_store.store_c3_h0.u_macro/addr_in[4] at -21.77 ps hold, 137.58 ps setup: HB2xp67_ASAP7_75t_R hold_mend_2 inserted
   grt: hold mend: u_store.store_c2_h0.u_macro/we_in at -17.90 ps hold, 126.01 ps setup: HB2xp67_ASAP7_75t_R hold_mend_3 inserted
   grt: hold mend: u_store.store_c3_h0.u_macro/addr_in[0] at -12.14 ps hold, 118.96 ps setup: HB2xp67_ASAP7_75t_R hold_mend_4 inserted
   grt: hold mend: u_store.store_c3_h0.u_macro/addr_in[3] at -6.42 ps hold, 119.15 ps setup: HB1xp67_ASAP7_75t_R hold_mend_5 inserted
   grt: hold mend: u_store.store_c3_h0.u_macro/addr_in[5] at -1.89 ps hold, 132.16 ps setup: HB1xp67_ASAP7_75t_R hold_mend_6 inserted
   grt: hold mend: u_store.store_c2_h1.u_macro/we_in at -0.45 ps hold, 124.37 ps setup: HB1xp67_ASAP7_75t_R hold_mend_7 inserted
   grt: hold mend: u_store.store_c3_h0.u_macro/addr_in[7] at -0.27 ps hold, 100.03 ps setup: HB1xp67_ASAP7_75t_R hold_mend_8 inserted

The pins that run P2's sign-off found over the slew limit, on this stage's
parasitics (the worst of both corners) against run P2's sign-off:

=============  ==============  =============  ==================
Pin            Before repair   After repair   Run P2's sign-off
=============  ==============  =============  ==================
_092432_/B2    240.5 ps        43.6 ps        329.8 ps (SS)
_093707_/B     240.4 ps        44.1 ps        329.6 ps (SS)
_089634_/B     235.1 ps        47.2 ps        323.2 ps (SS)
_091109_/B     235.1 ps        47.2 ps        323.1 ps (SS)
wire15672/A    258.5 ps        138.5 ps       327.5 ps (FF)
=============  ==============  =============  ==================

The first four are the loads of one AND2x2 (``_089633_``, SLVT) over 111 um,
the last the input of a BUFx24 wire repeater with 46 loads over 85 um. The
extraction read them 37% and 27% slower than this estimate, which is why the
repair now aims 35% under each limit.

Post-route ECO, on run P2's routed database (``5_3_fillcell.odb`` and its
extraction) with ``flow/eco.tcl`` of commit 9d5f913, the database not written:

=========================  ========  ========  ==========
Figure                     Before    Run P2    Trial
=========================  ========  ========  ==========
Setup at SS                -79.99    +0.03     +3.07 ps
Hold at FF                 -21.43    -4.88     -4.88 ps
Slew violations            8         8         7
Cells swapped              n/a       164       208, 9 for hold, 2 for slew
=========================  ========  ========  ==========

The slew swaps gave the BUFx24 repeater's driver (``wire15674``, RVT) its
faster twins; the AND2x2 had none, being SLVT already. The hold miss is the
write enable that global routing now mends before routing.

Stage times
-----------

Run Q ran from 01:15 to 03:28 on 23 December 2026, 2 h 12 min from synthesis
to GDS, with CI's ``.ci/run`` on a clean clone of commit 9d5f913 beside it
from 01:16 to 01:26.

===========================  ===========  =======  ===========
Stage                        Time         Threads  Run P
===========================  ===========  =======  ===========
Synthesis                    2 min 0 s    4        2 min 3 s
Floorplan                    1 min 5 s    4        1 min 15 s
Global placement             4 min 55 s   4        5 min 35 s
Detailed placement           2 min 23 s   4        2 min 29 s
Clock tree                   9 min 45 s   4        10 min 49 s
Repair after the tree        6 min 13 s   4        6 min 54 s
Global routing and repair    29 min 24 s  4        30 min 15 s
Detailed routing             1 h 4 min    12       1 h 9 min
Post-route ECO               7 min 26 s   12       6 min 49 s
Final stage                  4 min 47 s   12       4 min 45 s
===========================  ===========  =======  ===========

The sign-off steps then ran side by side from 03:28: the release run took
2,127 s to its verdict and the recording run 2,566 s; IR drop followed.

Global routing
--------------

The stage's figures before repair equal the trial's on run P's tree to the
last digit (setup -42.69 ps, hold -41.37 ps), so the new ``scan_in`` constraint
did not change placement or the tree; so do its figures after repair (setup -41.48 ps, TNS -7.17 ns; hold +0.44 ps; no
overflow). The eight delay cells of the hold mend ended as:

.. code-block:: text

   grt: hold mend: u_store.store_c3_h0.u_macro/addr_in[6] now at 24.09 ps hold, 28.73 ps setup
   grt: hold mend: u_store.store_c3_h0.u_macro/addr_in[4] now at 17.82 ps hold, 37.73 ps setup
   grt: hold mend: u_store.store_c2_h0.u_macro/we_in now at 25.39 ps hold, 21.51 ps setup
   grt: hold mend: u_store.store_c3_h0.u_macro/addr_in[0] now at 31.58 ps hold, 14.65 ps setup
   grt: hold mend: u_store.store_c3_h0.u_macro/addr_in[3] now at 20.40 ps hold, 48.51 ps setup
   grt: hold mend: u_store.store_c3_h0.u_macro/addr_in[5] now at 29.10 ps hold, 56.63 ps setup
   grt: hold mend: u_store.store_c2_h1.u_macro/we_in now at 25.87 ps hold, 52.74 ps setup
   grt: hold mend: u_store.store_c3_h0.u_macro/addr_in[7] now at 31.92 ps hold, 23.31 ps setup

These pins lost 71 to 110 ps of setup at SS between the mend and the end of
the stage. The mend asks for 60 ps of setup before it inserts and checks setup
no more after, so a pin with less room could have been left under 0 ps of
setup; none was here, and the post-route ECO met setup.

Detailed routing
----------------

The router ran on 12 threads with the cap of 15 iterations, which did not
bind: it left no violation after iteration 6, at a peak of 38.2 GB.

=========  ==========  ===========
Iteration  Violations  Time
=========  ==========  ===========
0          25,751      17 min 7 s
1          2,656       24 min 4 s
2          1,417       12 min 21 s
3          19          5 min 22 s
4          3           16 s
5          3           8 s
6          0           1 min 11 s
=========  ==========  ===========

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 10:51:58, elapsed time = 01:00:35, memory = 32017.34 (MB), peak = 37314.08 (MB)
   Elapsed time: 1:03:42[h:]min:sec. CPU time: user 39857.69 sys 1031.31 (1069%). Peak memory: 38209616KB.

The router's log in the build folder was later overwritten by a ``make
picture`` called without ``FLOW_ROUTE_END_ITER=15``, which changed the route
stage's hash and started the router again until it was stopped; the figures
above are from the ``make signoff`` output, which holds the whole router log,
and the database was not touched.

Post-route ECO
--------------

.. code-block:: text

   eco: before: setup -66.47 ps (TNS -2789.1 ps) at SS, hold -8.22 ps (TNS -13.4 ps) at FF
   eco: before: 0 slew, 0 capacitance and 0 fanout violations
   eco: setup round 1: 181 failing endpoints, 134 cells swapped
   eco: setup round 2: 38 failing endpoints, 38 cells swapped
   eco: setup round 3: 35 failing endpoints, 35 cells swapped
   eco: setup round 4: 2 failing endpoints, 2 cells swapped
   eco: hold round 1: 10 failing endpoints, 9 cells swapped
   eco: hold round 2: 1 failing endpoints, 1 cells swapped
   eco: 162 cells changed threshold, 10 of them for hold and 0 for slew
   eco: after: setup 3.00 ps (TNS 0.0 ps) at SS, hold 2.42 ps (TNS 0.0 ps) at FF
   eco: after: 0 slew, 0 capacitance and 0 fanout violations

Against run P's extraction (setup -79.99 ps, hold -21.43 ps, 8 slew pins), the
routed database reads 13.5 ps better setup, 13.2 ps better hold and no slew
violation before any swap.

Final layout
------------

.. image:: run_q_final_layout.png

Run Q's final database (``6_final.odb``), drawn by ``make picture`` with
``PICTURE_ODB`` set to it: the store and tag macros in blue, the placed cells
in grey, the flops coloured by scan group and the clock nets in white.

.. image:: run_q_final_markers.png

The router's markers from ``5_route_drc.rpt``: none, so the picture shows the
global-route congestion map instead.

Sign-off
--------

The release run:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       22 of 22 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 94 of the die's 468 windows; --seed draws others
           note: 66082 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS rampion_ctx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the recording run:

.. code-block:: text

   SIGNOFF PASS rampion_ctx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst items of the release run:

================================  ==========================================================================
Item                              Figure
================================  ==========================================================================
Setup, ``func``, SS               +3.31 ps, ``host_wr_ready`` to ``u_spill.fifo_data[2][113]``
Hold, ``func``, FF                +2.42 ps, ``u_install.work[163]`` to ``u_store.store_c2_h1.u_macro/wd_in[35]``
Setup, ``shift``, SS              +85.2 ps
Hold, ``shift``, FF               +2.49 ps, ``u_store.g_buffer[2].entry[4]`` to ``u_store.store_c1_h0.u_macro/wd_in[4]``
Slew, every corner                no pin over; worst 270.4 ps at SS, ``clkbuf_leaf_17_g_clock[0].u_core_mux.clk/A``
Clock-pin slew, TT                38.1 ps, no pin over
Port registers, ``core_clk``      within 42.3 ps of their mean at SS (46.2 ps at FF)
IR drop, sign-off, VDD / VSS      2.26% / 2.08%
Power on the workload             90.6 mW
================================  ==========================================================================

Against run P2's sign-off:

================================  ========================  ========================
Figure                            Run P2                    Run Q
================================  ========================  ========================
Setup at SS, ``func``             -0.35 ps, 6 endpoints     +3.31 ps
Hold at FF, ``func``              -4.88 ps, 3 endpoints     +2.42 ps
Hold at FF, ``shift``             met                       +2.49 ps
Slew pins over at SS / TT / FF    4 / 0 / 4                 0 / 0 / 0
Routing, DRC, LVS                 pass                      pass
Cell area                         13,774.6 um2              13,865.2 um2
Wire length                       990,488 um                989,212 um
================================  ========================  ========================

The project's scripts passed on the final netlist and layout in the same
``make signoff``: the views and the timing model check (6,358 arcs at each
corner, worst -5.4 ps at SS and -7.3 ps at FF on ``ring_out_data[2]``,
against 10 ps), scan shift through 16 chains of 963 flops with no mismatch,
memory BIST with no failing macro, the four-state reset check on the final
netlist and the reports.

Clocks in the project's report
------------------------------

The project's clock report on the final SPEF at SS (``func``): groups 0 to 3
skew 62.8, 16.2, 34.0 and 29.0 ps, ring 14.3 ps; insertion 665.9 ps to group 0
and 528.8 ps to the ring; ``core_clk`` port registers within 14.6 ps of their
mean. In ``shift`` group 0 reads 63.7 ps. Group 0 is over the 58.8 ps target
by 4.0 ps (run P2: 60.1 ps). On run P2's final database its flops by leaf net
place the spread between branches, not within leaves: the gated
write-buffer branches of ``u_store.g_buffer[5]`` and ``[7]`` arrive at 654 to
664 ps, each leaf within 2 ps, while the pass-through leaves
``clknet_leaf_81`` to ``84`` arrive at 603.7 to 611 ps and the gated branch of
``g_buffer[2]`` at 612 ps. What makes the two gated branches 50 ps later than
their sibling was not found.

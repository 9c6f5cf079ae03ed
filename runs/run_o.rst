Run O: leaf split after the tree, slew and hold margins at global route
=======================================================================

Run O is the flow from an empty build folder at commit 329e3c4 up to global
routing, with the command::

    make globalroute FLOW_THREADS=4 FLOW_ROUTE_END_ITER=15

It judges three changes against run N (release 1.1, commit 2231896), whose
sign-off left hold at FF, clock-pin slew at TT and slew open:

- ``flow/cts_post.tcl`` cuts a leaf of flops whose sinks span more than 80 um
  (half perimeter of their box) into parts, one for every 60 um, and gives
  each part but the one nearest the driver a copy of the driver, before the
  chains are stitched again. Run N's clock-pin slew miss sat on the one such
  leaf, ``clknet_leaf_95`` of group 0 (16 flops over 21.0 x 114.8 um).
- ``flow/global_route.tcl`` runs ``repair_design -slew_margin 20``: run N's
  repair there left no slew miss on global-route parasitics, while sign-off
  found 29 pins at SS up to 18% over the limit.
- The same stage's hold repair takes a margin of 15 ps in place of 5: run N's
  ended at +1.97 ps on global-route parasitics and read -9.33 ps on the routed
  extraction, an 11.3 ps gap.

Synthesis, floorplan and placement have the same inputs as run N's and gave
its figures. The stages from the tree on differ.

Clock tree
----------

The split found one leaf, as on run N's database::

    cts: leaf clknet_leaf_95_g_clock\[0\].u_core_mux.clk_regs split: 16 flops over 21.0 x 114.8 um cut into 3 parts of up to 6
    cts: 2 leaf driver copies added

The tree stage's balance is unchanged but for group 0, whose leaves spread
over 19.9 ps at SS after the threshold trim (17.9 ps in run N), with the group
mean latency 600.8 ps (600.1). The tree repair ended at setup -4.76 ps and
hold +2.31 ps with 680 hold buffers (run N: -4.76 ps, -2.06 ps, 686).

Global route
------------

Figures from ``5_1_grt.log``, on the stage's calibrated global-route
parasitics, against run N's:

==================================  ===============  ===============
Figure                              Run N            Run O
==================================  ===============  ===============
Setup before repair (ps, SS)        -42.65           -41.72
Hold before repair (ps, FF)         -8.22            -30.07
Slew violations found by repair     75               160
Buffers in ``repair_design``        131 in 75 nets   246 in 137 nets
Hold endpoints in repair            127              1,387
Hold buffers                        111              1,345
Setup after repair (ps, SS)         -43.14           -47.41
Setup TNS after repair (ns)         -6.91            -7.93
Hold after repair (ps, FF)          +1.97            -8.09
Slew, capacitance, fanout after     none             none
Overflow                            0                0
Stage time                          14 min 37 s      29 min 46 s
==================================  ===============  ===============

The hold repair ended with RSZ-0064 (unable to repair all hold checks within
the margin) on one endpoint, ``u_store.store_c2_h1.u_macro/we_in``, at -8.09
ps from iteration 140 of the repair to its end. Its path runs from
``u_install.state[9]`` (group 3, clock at 344.2 ps at FF) through three gates
to the write enable of a store macro clocked from group 0's gated branch at
427.9 ps, whose 50 ps hold check binds. On the same database with placement
parasitics the path reads +25.15 ps of hold and +113.89 ps of setup at SS, so
setup does not bar a hold buffer there; the repair's reason for leaving it was
not found. The clock path to that macro reads a 69.6 ps stage at FF on the
gated-branch leaf ``clkbuf_leaf_34_g_clock[0].u_core_mux.clk`` on global-route
parasitics. Run N's sign-off read +3.56 ps of hold at FF on that endpoint.

The hold figure before repair fell from -8.22 to -30.07 ps on the same
endpoint as run N's worst (``u_store.store_c3_h1.u_macro/wd_in[79]``), with
the macro clocks fed as in run N (``4_1_cts.log``): the difference comes from
the global route of the clock nets, which was not examined further.

Verdict
-------

No slew, capacitance or fanout miss on global-route parasitics, no overflow,
and every hold endpoint but one repaired to the 15 ps margin. Setup is 4.3 ps
worse than run N's at this stage, which the post-route ECO's threshold swaps
closed from -64 ps in run N. Judged good enough to route: run P is the same
flow from an empty build at commit 671ac95, whose flow files differ from run
O's only in the post-route ECO, so its stages up to global routing have run
O's inputs.

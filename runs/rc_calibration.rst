RC calibration: the global-route estimate against run F's extraction
=====================================================================

Timing repair and the judgement of timing changes happen on global-route
parasitics, so the estimate has to track the sign-off extraction. This record
compares the two on run F's netlist and sets the wire RC for the global-route
stage in ``flow/grt_rc.tcl``, which must be sourced after the platform's
``setRC.tcl`` because it overrides that file's layer values.

What was compared
-----------------

Both sessions read the slow and fast Liberty as ``flow/cts_repair.tcl`` does,
the functional constraints (``constraints/func.sdc``, with
``::clock_tree_built`` set) and propagated clocks.

* Estimate: run E's global-route database (``5_1_grt.odb``, whose netlist is
  run F's), routed again in the session with the platform's layer settings
  (adjustment 0.25 on M2 to M7, clocks on M4 to M7), then
  ``estimate_parasitics -global_routing``.
* Extraction: run F's routed database with the sign-off command's ``SS.spef``
  and ``FF.spef`` read by ``read_spef -corner``. This session reproduced the
  sign-off figures exactly: setup -555.15 ps at SS and hold -199.48 ps at FF.

Setup is compared at SS and hold at FF, on every endpoint, together with the
clock arrival at all 15,420 register clock pins and at every pin of the 1,535
clock nets. Net by net, the estimate's own SPEF was set against the extracted
one, and the estimate's length on each layer was read by giving one layer at a
time 1 fF/um.

The rerouting differed slightly from run E's global route. Both reruns (2
threads) were identical to each other, while run E ran on 8 threads:

=======  ======================  ======================
Layer    Run E usage             Rerun usage
=======  ======================  ======================
M2       387,668 (47.96%)        386,334 (47.79%)
M3       576,886 (51.72%)        573,718 (51.43%)
M4       265,771 (30.88%)        264,543 (30.74%)
M5       315,670 (32.88%)        308,309 (32.12%)
M6       233,228 (31.81%)        232,910 (31.77%)
M7       110,717 (15.02%)        110,987 (15.05%)
Wire     1,278,450 um            1,269,356 um
=======  ======================  ======================

Neither has overflow. The fit below rests on the rerun.

Where the difference comes from
-------------------------------

With the platform values, data nets are estimated too light where it matters
and too heavy where it does not. The global route is 32% longer than the
detailed route on short nets, probably because its lengths run between gcell
centres, but only 5% longer on long ones, which also see more coupling once
routed:

=====================  ======  =============  =============  ===============
Nets                   Count   C, est / ext   R, est / ext   Length, GR / DR
=====================  ======  =============  =============  ===============
All                    87,476  0.971          1.145          1.167
Signal, over 20 fF     1,896   0.868          0.979          1.046
Signal, under 5 fF     75,666  1.092          1.280          1.324
Clock                  1,535   1.041          1.207          1.291
=====================  ======  =============  =============  ===============

The extraction's own per-unit values, fitted on the detailed-route lengths, are
below the platform's resistance on M2 to M4 and above its capacitance on M2, M3
and M7. The chosen values are fitted on the estimate's lengths instead, so they
also absorb the difference in layer use between the two routes:

=====  ===========  =============  =========  ===========  =============  =========
Layer  R, platform  R, extraction  R, chosen  C, platform  C, extraction  C, chosen
=====  ===========  =============  =========  ===========  =============  =========
M2     46.2         30.3           38.0       0.185        0.201          0.201
M3     36.3         31.3           34.2       0.154        0.173          0.173
M4     20.3         17.6           18.1       0.189        0.197          0.184
M5     19.3         18.2           16.4       0.172        0.176          0.181
M6     11.9         11.1           15.0       0.176        0.176          0.209
M7     12.5         11.5           13.2       0.147        0.190          0.191
=====  ===========  =============  =========  ===========  =============  =========

Resistance is in ohm/um and capacitance in fF/um. Resistance is the fit over all
nets, and capacitance the fit over signal nets above 20 fF. The vias fitted at
16.9 ohm against the platform's 17.2, 11.8 and 8.2, which moved the mean
differences by about 4 ps, so the vias keep the platform's cut resistances,
the same ones that the extraction uses. The estimate put no wire on M1, so M1 is left as it is.
``set_wire_rc`` is not changed either, since the global-route estimate does not
read it. Note that it still sets the repair's own buffering model, at
32.3 ohm/um and 0.173 fF/um against 26.6 and 0.188 for the chosen layers
weighted by signal wire length.

The clock arrives late in the estimate, by 45.6 ps on average at SS (standard
deviation 26.5 ps) and 22.7 ps at FF. About half of it is already there at the
root: the port net and the two repeater nets after it lie on M4 and M5 at
nearly equal length in both routes, yet the estimate gives them 10.4, 23.4 and
12.0 fF against 7.4, 18.9 and 9.3 fF extracted. These nets carry the tree's
non-default rule with double spacing, which the estimate does not see, and no
layer value can lower them without lightening the long data nets on the same
layers. An error
shared by launch and capture cancels in register-to-register slack.

The spread comes from nets that the two routers laid out differently. Of 87,508
nets, 2,172 are longer than 30 um in either route and differ in length by more
than a third. The ones that set the worst paths are:

* ``delaynet_9_core_clk``, 158 um in the global route against 83 um routed
  (25.1 against 10.8 fF), which makes every group 0 flop behind
  ``clkbuf_regs_3_core_clk`` about 40 ps late in the estimate.
* ``clknet_1_0__leaf_g_clock[1].u_core_mux.clk``, 339 um routed against
  196 um, which makes the clock of ``u_install.u_victim_gate`` over 100 ps
  later at sign-off than in the estimate. 39 of sign-off's 100 worst hold
  endpoints lie behind that gate.
* ``net10534``, a data net into ``u_store.g_buffer[4]`` and ``[6]``, routed
  over 136 um, half of it on M2 and M3, against 83 um mostly on M5 and M6
  globally (wire Elmore delay 74 against 12 ps).

Sign-off's 100 worst setup endpoints all launch from three flops of
``u_update.s4_from_buffer``, whose clock comes through the group 0 branch net
``clknet_3_3_0`` that run F's record describes. The table therefore also gives
the worst endpoint of each of the 100 worst startpoints, which is the broader
sample.

Result
------

A fresh session that sourced ``setRC.tcl`` and then ``flow/grt_rc.tcl`` routed
identically to the first rerun and reported:

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 1269356 um
   worst slack max -496.10
   worst slack min -216.74

Differences are estimate minus extraction, so a positive figure means that the
estimate is optimistic. Each cell gives the mean, the standard deviation in
brackets and the count within 30 ps.

=========================================  ======================  ======================
Figure                                     Platform values         ``flow/grt_rc.tcl``
=========================================  ======================  ======================
Setup WNS at SS (sign-off -555.1 ps)       -474.5                  -496.1
Hold WNS at FF (sign-off -199.5 ps)        -230.4                  -216.7
Setup, sign-off's worst 100                +69.9 (29.8), 11        +52.9 (30.4), 11
Setup, worst of 100 startpoints            +9.5 (52.0), 78         +3.9 (46.2), 79
Setup, sign-off's worst 1,000              +32.5 (33.3), 538       +17.1 (33.6), 519
Hold, sign-off's worst 100                 +20.4 (56.6), 37        +28.4 (50.3), 61
Hold, the 61 of them off the victim gate   -24.0 (12.6), 37        -10.9 (12.6), 61
Hold, worst of 100 startpoints             +23.6 (58.4), 34        +31.1 (51.7), 58
Hold, sign-off's worst 1,000               +33.2 (44.9), 487       +34.9 (38.4), 466
Clock arrival, SS late                     +45.6 (26.5)            +43.1 (24.6)
Clock arrival, FF early                    +22.7 (19.6)            +18.3 (18.3)
=========================================  ======================  ======================

On sign-off's 100 worst setup endpoints, the data path moved from 69.4 ps to
40.6 ps too fast, the launch clock from 41.3 to 29.1 ps late, and the capture
clock stayed 38.2 ps late. The long nets now estimate 0.97 of their extracted
capacitance. On the 61 worst hold endpoints that are not behind the victim
gate, every difference now lies within 30 ps (from -21 to +30 ps).

The goal of predicting sign-off within about 30 ps is met on average for the
broader setup samples and on the hold paths away from the rerouted nets. It is
not met for sign-off's 100 worst setup endpoints, which share one launch branch
and still read 53 ps optimistic, nor endpoint by endpoint. That spread comes
from nets that the detailed router laid out differently from the global router,
and no per-layer value removes it. You should read a global-route figure on a
path as good to about 30 ps on average, with single paths off by up to about
230 ps where such a net lies on them.

What was not checked
--------------------

* Run F's detailed route stopped after iteration 1 with 5,075 violations and
  452 shorts, so some of its detours may not survive a converged route. The
  calibration should be repeated on the first converged route.
* The new global-route stage uses other layer settings (adjustments of 0.5 on
  M2, 0.45 on M3 and 0.2 above, clocks on M4 to M7). That shifts the layer
  mix, and its estimate has not been compared with an extraction.
* Only the functional mode was compared, setup at SS and hold at FF. Shift
  mode, TT, hold at SS and setup at FF were not.
* The flow's Liberty list at FF also picks up
  ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407``, which sign-off does not read. Both
  sessions used the flow's list, and the extracted session still matched
  sign-off's worst slacks, so the comparison is not affected.

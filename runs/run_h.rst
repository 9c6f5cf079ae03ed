Run H: scan groups by region, copied clock gates and chains stitched by leaf
============================================================================

Run H is ``make globalroute`` on commit 9248bed, from synthesis and floorplan
kept by content hash (the RTL and floorplan inputs are those of runs E and F).
It is the first run of the clock structure that replaces run F's, and it was
judged at the clock tree, after repair and at global routing, as the flow's
rule asks, before any detailed routing.

Placement
---------

Global placement ran without routability mode. Run E's routability passes had
run twelve times, never reached their target and gone back to the first
placement, so they only cost time:

.. code-block:: text

   [INFO GPL-0054] No improvement in routing congestion for 3 consecutive iterations (limit is 3).
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

The timing-driven passes still took 21 of the stage's 28 minutes, on a machine
shared with other work. Both passes print a worst slack of -6.25 ns that no
timing report of the placed design shows, so they weigh the nets by a path that
does not bind. A placement without timing-driven mode took 83 s, but its
resizing step did not finish within 15 minutes, so it was not adopted.

The stitch script copied 220 clock gates, so that no gate drives more than 32
loads, and drew the four groups by region:

.. code-block:: text

   scan: 220 clock gate copies added, at most 32 loads on each gate
   scan: west region, 3852 flops around (33.4, 123.3) um
   scan: south region, 3852 flops around (110.7, 28.6) um
   scan: north region, 3852 flops around (106.8, 221.3) um
   scan: east region, 3852 flops around (141.1, 116.6) um
   scan: 16 chains of 963 to 963 flops, 16 tie and buffer cells removed

The stitch took 8 s, against 251 s before the clock muxes were found from the
shift clock ports and the group balance kept its counts. Placement repair
ended at +0.83 ps at SS with ideal clocks. The floorplan check passed on the
global-placement database, with every region between 38.8% and 42.9% dense.

Clock tree
----------

The first tree run stopped in the new stitch after the tree:

.. code-block:: text

   [ERROR FLW-0064] cts: chain 0 does not end on its scan_out buffer

Placement repair had put buffers between some ``QN`` pins and the next ``SI``,
so the walk along the chain stopped early. The walk now follows buffers, and
the buffers that the old chains leave without loads are removed (21 here). The
second run gave:

.. code-block:: text

   cts: chains stitched again by leaf, 12433 scan steps between leaves before and 1379 after
   cts: group 0 tree 17 ps ahead of the latest, 1 delay buffers added
   cts: group 2 tree 35 ps ahead of the latest, 2 delay buffers added
   cts: ring tree 202 ps ahead of group 0, 9 delay buffers added

The SRAM clock buffers hang within 3 to 31 um of their feed, against up to
84 um in the trial that allowed only flop leaves.

Figures from ``scripts/report/clocks.tcl`` on the tree as built, with
placement parasitics (the platform's clock wire estimate):

===============================  ===========  ===========  ===========
Figure, SS, before repair        Run E tree   Run G tree   Run H tree
===============================  ===========  ===========  ===========
Skew, group 0 (ps)               137.9        112.4        126.4
Skew, group 1 (ps)               205.0        97.1         40.9
Skew, group 2 (ps)               79.3         82.0         93.7
Skew, group 3 (ps)               79.0         60.7         103.9
Port registers off mean (ps)     118.8        52.8         62.1
Insertion, group 0 (ps)          755.3        1008.5       646.0
===============================  ===========  ===========  ===========

Run F kept run E's tree. Group 0 arrives about 360 ps earlier than in run G, because copied gates need
no deep subtree of their own, and the tree builder pads every branch to the
deepest. Skew within groups 0, 2 and 3 is still above the 58.8 ps target. The
leaf delays of commit ef42a24 answer that: on this same tree they brought the
four groups to 24 to 27 ps at SS (run I, below).

Repair after the tree
---------------------

Before repair, with placement parasitics, setup was -334.8 ps (1,271
endpoints) and hold -81.5 ps at FF (1,963 endpoints), against -184.2 ps and
6,469 hold endpoints in run G. Setup repair left one endpoint, ``scan_out[11]``
at -36.5 ps against its functional 590 ps budget. Hold repair ended at +2.9 ps
within its 5 ps margin, for 1.1% of area.

Global routing
--------------

The global-route stage reads the tree in the same session that routes it, with
M2 and M3 keeping half their tracks and the estimate's wire RC fitted to run
F's extraction (run record *RC calibration*). The route needed 12 of its 30
extra iterations and ended with no overflow, and the demand moved up from M2
and M3:

==========  ======================  ======================
Layer       Run E usage             Run H usage
==========  ======================  ======================
M2          387,668 (48.0%)         259,299 (48.5%)
M3          576,886 (51.7%)         458,714 (60.3%)
M4          265,771 (30.9%)         282,805 (32.5%)
M5          315,670 (32.9%)         402,286 (41.4%)
M6          233,228 (31.8%)         258,323 (31.0%)
M7          110,717 (15.0%)         159,972 (19.0%)
Wirelength  1,278,450 um            1,236,976 um
==========  ======================  ======================

The percentages are of each layer's capacity after its adjustment, so M2 and M3
carry 33% and 20% less wire in fewer tracks. On the routes the design read:

.. code-block:: text

   grt: before repair
   worst slack max -350.40
   worst slack min -112.18
   tns max -105818.61

The repair of slew and capacitance resized 116 cells and put 395 buffers on
239 nets, among them the ``scan_out`` buffers, which sat at 600 to 720 ps of
slew at the end of long wires from the last flop of each chain. Setup repair
then found 1,132 failing endpoints and went from -245 to -75.6 ps in its first
430 moves, and stood there for the next 260, on
``u_store.g_buffer[2].entry[62]``. It was stopped after 20 minutes, so run H
has no repaired global-route database.

Hold at FF was -112 ps on the routes, against +2.9 ps on placement
parasitics after the tree's repair. The clock nets' wire is what changed, since
the same tree read 39 to 126 ps of skew at SS, and the fitted estimate gives the
clock nets 25 to 40% more capacitance than the extraction on their
double-spaced trunks (run record *RC calibration*).

Run I: leaf delays
------------------

Run I is ``make globalroute`` on commit ef42a24, from run H's placement. After
the tree is built and stitched, each leaf whose flops arrive more than one
``BUFx12`` stage ahead of the latest leaf of its group gets that many stages in
front of its driver:

.. code-block:: text

   cts: leaves of g_clock\[2\].u_core_mux.u_clock_ao delayed to 559.7 ps, 266 of them

===============================  ===========  ===========
Figure, SS, before repair        Run H tree   Run I tree
===============================  ===========  ===========
Skew, group 0 (ps)               126.4        54.7
Skew, group 1 (ps)               40.9         36.2
Skew, group 2 (ps)               93.7         69.1
Skew, group 3 (ps)               103.9        68.7
Port registers off mean (ps)     62.1         40.0
Insertion, latest group (ps)     696.5        673.1
===============================  ===========  ===========

Both columns come from ``scripts/report/clocks.tcl``, which estimates clock
wires with the platform's 51 ohm/um. The leaf delays were set with the M5
estimate of the tree builder, with which the four groups read 24 to 27 ps, so
the groups whose leaves differ by wire length (2 and 3) keep more skew under
the platform's estimate. Which of the two the routed tree follows is not known
until it is routed.

After the tree's repair, run I read -25.3 ps of setup (``scan_out[11]`` against
its functional budget) and +4.7 ps of hold on placement parasitics, for 2,154
hold buffers (+0.9% area). Its global route also ended without overflow, with
the same shift of demand to the upper layers (M2 48.3%, M3 59.7%, M7 19.2% of
the adjusted capacity, 1,232,428 um of wire). On the routes:

==============================  ==============  ==============
Figure, global-route RC         Before repair   After repair
==============================  ==============  ==============
Setup WNS at SS                 -344.9 ps       +0.23 ps
Setup endpoints failing         1,096           0
Hold WNS at FF                  -71.1 ps        -39.8 ps
Hold below the 5 ps margin      229 endpoints   -99 ps in all
Slew violations                 227             7
==============================  ==============  ==============

The repair of slew put 378 buffers on 227 nets and resized 118 cells, and the
hold pass 122 buffers. The hold left is on ``u_store.g_buffer[0].entry[111]``
and its neighbours, whose clock pins are also among the seven slew misses (321
to 333 ps against 320). Their leaf is driven straight by a copied clock gate,
and ``ICGx1`` is the only gate size the flow allows, so the next pass either
frees the larger gates for the tree or caps a copy's loads lower. Run I is the
first run whose setup met on global-route parasitics, and its detailed route
was started from this database.

Not done
--------

Neither run was routed in detail, so no sign-off ran on them. The shift-mode
clock figures and the scan shift, BIST and four-state checks were not run on
their netlists.

Functional paths in shift mode
------------------------------

Before deciding on an exception for the pins that the held ``scan_en`` makes
unselectable, the worst paths of both modes were read on a trial tree of run
E's placement with the new groups. In shift mode the failing setup endpoints
were 779 ``D`` pins and 40 clock-gate ``ENA`` pins, between groups whose
edges are 1.25 ns apart, and the failing hold endpoints 622 ``D`` pins and 15
``SI`` pins. ``SDFH`` has setup and hold arcs on ``D`` and ``SI`` whose
``when`` conditions name ``SE``, but also an unconditional arc on each, so case
analysis on ``scan_en`` cannot switch them off.

A multicycle of two shift periods on the paths into ``D`` and ``ENA`` in shift
mode, proved by the scan tracer's check that every ``SE`` pin follows
``scan_en`` through buffers, was tried with the early sign-off on a placed
database. The sign-off command judged it a blanket exception:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed, 225 s
           fail blanket: constraints/shift.sdc:91, constraints/shift.sdc:92: covers every path inside shift_clk0

A false path on the same pins removed the bound on the crossings between the
shift clocks and on the reset inputs, and failed ``constrained``. Neither was
kept. The shift-mode ``D`` paths between adjacent groups have a 1.25 ns window,
against 1.176 ns in functional mode, so they close with the functional paths
when the groups' trees agree. The group balance works on ``core_clk``, though,
and each shift clock reaches its mux from its own port: run I's latest flops
differ by up to 133 ps between groups in shift mode at FF (281 to 414 ps),
which narrows some of those windows. Balancing the shift clock paths to the
muxes is not yet done.

Detailed routing of run I
-------------------------

Run I's detailed route ran with no iteration cap on 8 threads and was stopped
after iteration 0 to record it. Its markers against run F's, which routed run
E's global route of the median-cut groups with the platform's layer
adjustments and no repair on the routes:

=================  ==============  ==============
Iteration 0        Run F           Run I
=================  ==============  ==============
At 30%             8,229           6,221
At 60%             15,240          11,206
At 80%             21,111          15,602
At 100%            25,664          18,492
End of iteration   35,337          27,866
Elapsed            64 min          79 min
=================  ==============  ==============

The end-of-iteration counts by layer show where the gain came from: M2
end-of-line keep-out fell from 10,188 to 7,461, M2 shorts from 3,523 to 1,788
and M3 spacing from 1,955 to 1,184, while M5 and M6 shorts rose from 378 and
198 to 552 and 253 with the wire moved up. The iteration took 15 minutes more
than run F's, on a machine shared with other work, and peaked at 32.6 GB on 8
threads.

The route was then started again from the same global route, with no iteration
cap on 8 threads, and left to run. Its iteration 0 ended at 27,866 markers
again, in 1 h 21 min at 32.9 GB. Iteration 1 ended at 2,863 markers in 2 h 9
min at 35.9 GB, against run F's 5,075; the largest classes were M2 end-of-line
keep-out (867), M2 recheck (361) and M3 spacing (321). Iteration 2 had reached
2,387 markers at half its course when the machine was shut down, which ended
the run. The log went with the machine; the figures here are the ones read off
it while the run went on. No routed database of run I exists, and whether the
route reaches zero is not known.

.. image:: run_i_layout.png

Run I at global routing, drawn by ``make picture`` with ``PICTURE_ODB`` set to
its ``5_1_grt.odb``: the flops coloured by scan group (west green, south
yellow, north cyan, east magenta, ring red). The database has no detailed
wiring, so the clock nets are not drawn.

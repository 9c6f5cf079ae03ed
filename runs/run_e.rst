Run E: capped clock leaves, scan port buffers, repair as its own stage
======================================================================

Run E is the first run of ``make signoff`` from a clean clone. Synthesis and
placement ran at commit e274a5d (RTL unchanged since de98c8f) and repeated
run C exactly: 76,568 cells after synthesis, +5.99 ps of setup slack after
placement, 16 chains of 963 flops. The clone was then brought forward to the
clock-tree changes below, and the stages reran from the tree on.

Changes against run D
---------------------

* The tree builder clusters at most 16 sinks within 30 um and balances levels
  through the clock gates (``CTS_ARGS``). Run D had a 132 ps leaf.
* Each ``scan_in`` and ``scan_out`` port gets the port buffer that the other
  ports have (``flow/cts_pre.tcl``). Stitching connects the chains after the
  flow's port buffering, so those ports met flop pins directly.
* The HB delay cells are allowed from the tree on, for hold repair.

The first tree
--------------

The tree itself repeats exactly: the second build below gave a database
identical byte for byte to the first. Its leaves hold 16 flops at most (1,158
leaf nets). Before repair, at placement parasitics with clock wires on M5
(``scripts/report/clocks.tcl`` on the unrepaired tree, functional mode):

==========  ====================  ====================
Group       Skew at SS (ps)       Skew at FF (ps)
==========  ====================  ====================
0           137.9                 124.1
1           205.0                 191.8
2           79.3                  72.0
3           79.0                  54.0
ring        20.4                  16.9
==========  ====================  ====================

The port registers of ``core_clk`` lie up to 119 ps from their mean. In
group 1 the spread is among the flops that no clock gate drives (602 to
807 ps at SS, all at depth 7): the third tree level drives 41 fF of wire to
eleven leaf buffers, and the farthest leaf arrives 105 ps after its parent.

Setup repair took the worst slack from -200 ps (clock-gate enables, whose
gates sit 300 ps earlier on the tree than the flops that drive them) to one
endpoint at -16 ps (``scan_out[15]``). Hold repair then stalled:

.. code-block:: text

   [INFO RSZ-0046] Found 9419 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -124.548 | -101966.391 | u_update.s4_slot[4]$_DFFE_PP_/SI
        3900 |       5 |    3031 |            0 |    +2.1% | -69.035 | -4190.170 | u_update.s4_slot[2]$_DFFE_PP_/SI
        8990 |       5 |    7789 |            0 |    +4.0% | -69.035 | -4190.170 | u_update.s4_slot[2]$_DFFE_PP_/SI

From iteration 3,900 on, 4,300 more buffers changed neither the worst slack
nor the total, so the run was stopped. The worst endpoint is a scan step: a
flop behind ``u_store.g_buffer[0]``'s clock gate launches at 324 ps (shift
mode, FF) into ``u_update.s4_slot[2]/SI``, whose leaf arrives 105 ps late
through the long third-level wire.

Fix: timing repair after the tree is a stage of its own
(``flow/cts_repair.tcl``), which starts from the saved tree. Global route
skips the flow's own repair (``SKIP_INCREMENTAL_REPAIR``), which has no
bound.

The second repair
-----------------

The new stage rebuilt the tree (identical, as said) and repaired it with a
buffer cap of 5%. Setup repair ended at -43 ps on ``scan_out[15]`` with 5
endpoints failing (its session reads the parasitics afresh, and found 1,510
setup endpoints to the first session's 1,444). Hold repair stalled again:

.. code-block:: text

   [INFO RSZ-0046] Found 9466 endpoints with hold violations.
        3890 |       5 |    2619 |            0 |    +2.1% | -69.035 | -6300.677 | u_update.s4_slot[2]$_DFFE_PP_/SI
        4230 |       5 |    2931 |            0 |    +2.2% | -69.035 | -6252.829 | u_update.s4_slot[2]$_DFFE_PP_/SI

OpenROAD checks the buffer cap only between passes, and raises RSZ-0060 as an
error when a pass ends over it, which would have ended the stage. The run was
stopped. The third repair makes one pass at a 5 ps margin, and goes on when
the pass ends over the cap.

The third repair
----------------

.. code-block:: text

   [INFO RSZ-0046] Found 5187 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack max -42.78
   worst slack min -68.25
   tns max -53.55

Setup ends at -43 ps (``scan_out[15]`` against its functional 590 ps budget)
and hold at -68 ps at FF, area +2.5%. Groups 2, 3 and the ring meet hold with
their 5 ps margin; group 1 stops at -19 ps and group 0 at -68 ps. The worst
path shows why one pass is not enough: the repair gave
``u_update.s4_slot[2]/SI`` one HB4xp67 (46 ps) and moved on, and its capture
leaf still arrives 125 ps after its parent through 44 fF of wire:

.. code-block:: text

    11   43.80    9.97   22.48  321.25 ^ clkbuf_3_3_0_g_clock[0].u_core_mux.clk_regs/Y (BUFx12_ASAP7_75t_L)
    17   14.38   20.44  124.69  445.95 ^ clkbuf_leaf_71_g_clock[0].u_core_mux.clk_regs/Y (BUFx12_ASAP7_75t_L)
                 20.81    1.41  447.35 ^ u_update.s4_slot[5]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_R)

A tree-only trial beside the run, from the same placement with
``-distance_between_buffers 60`` added to the tree builder's arguments, left
the skew where it was (``scripts/report/clocks.tcl`` on the unrepaired tree,
functional mode, SS): group 0 136.2 ps, group 1 205.8, group 2 83.0, group 3
60.5, port registers of ``core_clk`` up to 115 ps from their mean. Repeaters
on the trunk do not reach the late leaves, which hang on the nets that join
the clusters to the third tree level (43.8 fF on ``clkbuf_3_3_0`` of group 0,
eleven leaf buffers). That buffer stands at (40.2, 194.8) um, in the pin
channel between the first two columns of store macros, and its ten leaf
buffers stand at x = 84 to 109 um, y = 127 to 175 um, east of the macro
field: the tree's branch point for group 0 fell inside the SRAM field, 65 to
100 um from the leaves it feeds. The groups
are cut at weighted medians of the flops' locations, and group 0 holds
flops both in the macro channels and east of the macros, so its tree
branches over the macros; group 1, the other group with a wide spread, was
not examined. The tree builder's ``-obstruction_aware`` flag is obsolete in
this OpenROAD (CTS-0128, seen in a trial), so it offers no switch, and the
buffer stands on a legal site in the channel. A second tree-only trial moved
each core clock mux to the median of its flops before the tree (group 0's
flops span x = 1 to 110 um, median (43.0, 218.4) um): every skew and
insertion figure came out the same to 0.1 ps, so the builder's topology does
not follow the root's place. The next run should keep the branch
points off the macro field by giving the groups regions that do not
straddle it, or hang the channel flops on a tree of their own, and judge
the result on the unrepaired tree.

Global and detailed routing
---------------------------

Global routing left no overflow after 14 extra iterations (25 minutes with
pin access), with M2 at 48.0% and M3 at 51.7% of their resources, 1.28 m of
wire and 87,508 nets.

Detailed routing did not converge within the session. Its first pass took
60 minutes on 8 threads and 31.5 GB and left 35,337 violations, most on M2:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    327      0    367      0     91      0     50      0
   EOL                  0   1899      0    464      0    189      0     24      0      4      0      1
   Metal Spacing       67    874      0   1955      0    478      0    224      0     27      0      1
   Recheck             20   4716      0   3097      0   1174      0    500      0    137      0     29
   Short                0   3523    161    984     15    436     51    378     14    198      9     32
   eolKeepOut           0  10188      0   1588      0    865      0    155      0     22      0      3

The second pass was at 50% after 42 minutes, with 26,843 violations left at
its 30% mark, which puts the whole route at several hours. The run ended
with the session. No GDS, hand-off views or whole sign-off run came from
run E. The cause of the M2 load is not yet known. The repair added
6,091 HB4xp67 delay cells (of 94,022 instances), which the platform bars by default
(its ``*xp*`` pattern) and which this run allowed for the first time; the
next run should map the first pass's violations against the hold cells'
locations before it keeps them.

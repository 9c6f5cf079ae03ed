Run K: the current RTL and tree from an empty build, with cells padded for pin access
====================================================================================

Run K is ``make final FLOW_THREADS=8`` from an empty build folder, at commit
41f06f1 up to the tree's repair and at commit 4e1be7a from global routing on.
It is the first run of the RTL of commit dd1e013 (the miss-queue wake fix) and
of run J's tree to pass through the whole flow. It also adds one change for the
router: every cell is padded by one site on each side in detailed placement
(``CELL_PAD_IN_SITES_DETAIL_PLACEMENT`` = 1), and the later stages keep the
padding when they legalize again.

Why the padding
---------------

Run I's router ended iteration 0 with 27,866 markers, and the largest classes
were M2 end-of-line keep-out (7,461) and M2 shorts (1,788). They lie at the
pins of abutting cells, in places where global routing showed no overflow, so
the cause is pin access rather than track supply. ASAP7's M2 end-of-line
keep-out reaches past a wire end, and two abutting cells with pins near their
shared edge leave no legal way to reach both on M2. A free site on each side of
every cell removes the abutment. Global placement was left unpadded, and the
padding costs little at the block's density:

.. code-block:: text

   total displacement      20487.7 u
   average displacement        0.2 u
   max displacement           19.3 u

Placement and tree
------------------

Synthesis and the floorplan took 4 and 3 minutes. Global placement took 29
min 53 s, most of it in the two timing-driven passes, which again printed a
worst slack of -6.25 ns (``GPL-0106``). Detailed placement ended at +6.70 ps
of setup with ideal clocks. The tree took 17 min 40 s and its repair 13
minutes.

From ``scripts/report/clocks.tcl`` on the tree as built (``4_1_cts.odb``),
placement parasitics and the platform's clock wire estimate, against run J's
tree on run I's placement:

=====================================  ==========================  ==========================
Figure                                 Run J                       Run K
=====================================  ==========================  ==========================
Group skew g0 to g3, SS                85/34/68/47 ps              70/39/68/40 ps
Latest flop, func, SS                  698 ps                      676 ps
Port registers off mean, SS            51.2 ps                     28.0 ps
Scan steps between leaves              n/a                         12,503 before, 1,599 after
Setup / hold after the tree's repair   -3.5 / +0.45 ps             +0.56 / -3.26 ps
Hold buffers                           2,030                       588
``BUFx12`` in the tree                 4,424                       4,251
=====================================  ==========================  ==========================

Group skew stays over the 58.8 ps limit in groups 0 and 2 on this estimate;
run J read both within 29 ps with the M5 clock estimate, which was not run
here. Every chain starts and ends within 12 um of its scan pins in groups 0
and 1, and about 125 and 225 um away in groups 3 and 2.

Global routing
--------------

Global routing ended without overflow in 13 min 47 s, with M2 at 49.0% and M3
at 60.1% of their adjusted capacity (1,254,764 um of wire). On its calibrated
parasitics, before repair, setup read -419.9 ps at SS and hold -80.3 ps at FF,
with 927 slew and 7 capacitance violations. The slew repair put 444 buffers on
274 nets.

The setup repair then started at -502 ps on the store write-buffer inputs
(``u_store.g_buffer[*].entry[*]/D``). Their worst paths come from the update
merge stage (``u_update.s4_from_store``) through a fanout tree of about 30
loads per buffer and some 700 ps of logic. The repair stalled in three
attempts, each of which was stopped:

=============================================  ==========  ============================
Setup repair on global-route parasitics        Worst       Where it stopped gaining
=============================================  ==========  ============================
20% of endpoints, 200 passes (commit 41f06f1)   -138 ps     -141 ps after 170 of 1,154
Same, with ``-max_iterations 400`` (4e1be7a)    -140.7 ps   no bound reached at 632
5% of endpoints, 10 passes (f6b6fa2)            -165.9 ps   -166 ps after 359 of 760
=============================================  ==========  ============================

Each attempt ran on for 10 to 20 minutes with no change and no bound that
ended it, and each held the detailed route back. The global-route stage now
leaves setup to the post-route ECO (commit 8b9d4d6), and the fault is one of
placement: the write-buffer inputs sit far from the merge stage that feeds
them.

Run K's flow for the rest of its stages is commit 1982744, which is 8b9d4d6
with the scan swap and stitch of 0db5772, the versions that its floorplan and
placement ran with. Its stages up to the tree's repair were kept.

After the slew repair (444 buffers on 274 nets, 927 slew violations down to 53)
and the hold repair (106 buffers), the stage ended at -502.4 ps of setup and
-28.8 ps of hold (TNS -302.0 ns):

.. code-block:: text

   grt: after repair
   worst slack max -502.39
   worst slack min -28.76
   tns max -302041.72

The stage's database was routed again in a session of its own with the same
layers and calibrated parasitics. Of the failing setup endpoints that it
listed (up to 2,000 for each clock), 970 are store write-buffer bits, 82 are
in the spill FIFO, 33 in the miss queue and 26 in the prefetch head. The
worst path runs from a store macro's read port through the read-data select
and the update merge into ``u_store.g_buffer[1].entry[121]``. It crosses two
long wires that the slew repair buffered (about 300 ps of wire buffers), and
its capture flop, behind a clock-gate copy with leaf delays, is clocked
128 ps before the macro:

.. code-block:: text

   657.1 ^ clkbuf_sram_75028/Y (BUFx12_ASAP7_75t_L)
   900.7 ^ u_store.store_c2_h0.u_macro/rd_out[49] (fakeram_256x128)
  1109.9 ^ wire18591/Y (BUFx6f_ASAP7_75t_R)
  1260.8 ^ wire18590/Y (BUFx3_ASAP7_75t_L)
  1382.0 ^ wire18576/Y (BUFx3_ASAP7_75t_L)
  1464.5 ^ wire18575/Y (BUFx3_ASAP7_75t_L)
  2111.3 ^ u_store.g_buffer[1].entry[121]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
  1709.4 ^ u_store.g_buffer[1].entry[121]$_DFF_P_/CLK (capture, next edge)
  -425.0   slack (VIOLATED)

The tree aligns each macro to the mean latency of the flops that it feeds or
reads, and the write buffers sit early in that spread. Both the wire and the
skew are placement and tree causes, which the next run has to take on before
any repair can close these paths.

.. image:: run_k_layout.png

Run K at global routing, drawn by ``make picture`` with ``PICTURE_ODB`` set to
its ``5_1_grt.odb``. The database has no detailed wiring, so the clock nets are
not drawn.

Detailed routing
----------------

The router started from the stage's database with no iteration cap on 8
threads, beside CI and the path report above. Its iteration 0 against run I's,
which had no padding:

=================  ==============  ==============
Iteration 0        Run I           Run K
=================  ==============  ==============
At 30%             6,221           6,329
At 60%             11,206          11,301
At 80%             15,602          15,183
At 100%            18,492          18,086
End of iteration   27,866          28,537
Elapsed            79 min          66.5 min
Peak memory        32.9 GB         33.3 GB
=================  ==============  ==============

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 28537.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    317      0    610      0     97      0     97      0
   EOL                  0   1065      0    157      0    194      0     37      0      7      0      2
   Metal Spacing       79    574      0   1217      0    728      0    295      0     34      0     18
   Recheck             18   5178      0   3263      0   1188      0    626      0    159      0     19
   Short                0   1829     67    389     13    493     53    512     15    225     13     69
   eolKeepOut           0   7200      0    563      0    859      0    228      0     24      0      6

M2 end-of-line keep-out fell only from 7,461 to 7,200, and M2 shorts and M3
spacing are within 3% of run I's. The padding therefore does not reach the
cause, and the markers are not made by abutting cells. The likelier cause,
not yet shown on this database, is the choice of access points within each
cell, which can put the wire ends of neighbouring pins on adjacent M2 tracks.
The flow drops the padding again (commit 6a43c46). Run I
showed that the router clears most of these markers in iteration 1 (2,863
left), so the open question is the time of iterations 1 and later, not the
count at iteration 0.

Run K's iteration 1 was still running when this record was written, and its
routed database, the post-route ECO, the final stage and sign-off have not
run.

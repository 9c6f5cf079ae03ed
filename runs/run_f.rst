Run F: the first routed layout and the whole sign-off run
==========================================================

Run F is ``make signoff`` in a clean clone, continued from run E. Synthesis,
floorplan, placement, the tree, the repair after it and global routing had the
same inputs as in run E, so their databases were kept by content hash. Detailed
routing ran at commit e561421, and the final stage, the GDS, the hand-off views,
the sign-off command and the project's scripts at commit 9dafb0a. The RTL is
that of de98c8f.

.. image:: run_f_layout.png

The store macros, the placed cells and the clock nets (white) of run F, with
each flop coloured by its scan group: group 0 green, 1 yellow, 2 cyan, 3
magenta, the ring red. Signal routing is not drawn. The median cut put groups 0
and 1 on both sides of the store rows. The router's 5,075 markers after
iteration 1, counted in 5 um bins, gather in the channel between the rows and
in the strip below the lower row:

.. image:: run_f_markers.png

Both pictures were drawn by ``make picture`` with ``PICTURE_ODB`` and
``PICTURE_DRC_REPORT`` set to run F's database and marker report, after the
run.

Detailed routing
----------------

Routing stops after iterations 0 and 1 (``-droute_end_iter 1``), so that every
later step had a routed layout to read. Iteration 0 repeated run E exactly.
Iteration 1 then cut the violations to a seventh:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 35337.
   [INFO DRT-0267] cpu time = 08:17:04, elapsed time = 01:04:21, memory = 30665.23 (MB), peak = 33083.01 (MB)
   [INFO DRT-0199]   Number of violations = 5075.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0     94      0     69      0     23      0      9
   EOL                  0    363      0     91      0     72      0      5      0      3      0
   Metal Spacing       25    112      0    745      0    108      0     16      0      2      0
   Recheck             12    340      0    256      0     28      0      0      0      0      0
   Short                0    221     14    187      1     85      1      6      0      1      0
   eolKeepOut           0   1563      0    299      0    294      0     21      0      9      0
   [INFO DRT-0267] cpu time = 10:52:03, elapsed time = 01:24:34, memory = 31325.42 (MB), peak = 36153.61 (MB)

The stage took 2 h 41 min on 8 threads, 9.5 minutes of it pin access, with a
peak of 36 GB. The markers gather at the store macros. Of 335 bins of
10 x 10 um that hold any, the worst tenth hold 1,896 of the 5,075, and the
worst bins lie in the channel between the two store rows (x = 30 to 90 um,
y = 120 to 140 um, up to 193 in one bin) and in the strip below the lower row
(y = 10 to 30 um). A sixth of the markers name a net or cell of the store. Global
routing had seen no overflow there, so the next pass should keep logic out of
those channels at placement (a partial blockage) and judge it by the markers
of iteration 0.

Sign-off
--------

``signoff run signoff/rampion_ctx.toml --record`` on the final database:

The verdict was SIGNOFF FAIL: 18 checks passed, 7 failed, 2 were open
(their misses were listed) and 7 had nothing to judge (``lock`` among them,
because the clone had no lock folder beside it; CI compares it).

================  ========  ==========================================================
Check             Result    What it found
================  ========  ==========================================================
design, rtl       pass      14 and 7 items
bench, coverage   pass      20 items; coverage 3 items
mutants           pass      the four survivors of the RTL freeze, unchanged
equiv             pass      netlist against RTL with ``scan_en`` and ``test_mode`` at 0
gatesim           fail      ``test=prefetch`` from random starts (a bench fault, below)
structure         fail      31 unread inputs not listed (below)
crossings         fail      605 crossings not listed (below)
size, placement   pass      85,867 placed cells, 12,611 um2 of cells
macros, grid      pass      11 and 7 items
power             pass      83.6 mW on ``test=workload`` at TT, 100% of pins annotated
ir                pass      VDD 2.16%, VSS 1.74% (limit 3%) with the bumps as sources
routing           fail      the router's 5,075 markers; 452 shorts in the trace
drc               fail      8 rules that stock blocks do not break, in 94 of 468 windows
lvs               fail      255 shorts, from the router's
parasitics        pass      every net annotated
corners           pass      11 items
electrical        fail      1,100 pins over slew at SS, one output over capacitance
slack             open      below
clocks            open      port registers up to 131 ps from their mean; 107 clock
                            pins over 60 ps of slew at TT, worst 633 ps
sdc, constrained  pass      27 and 19 items
exceptions        pass      12 exceptions over 408 endpoints
================  ========  ==========================================================

The figures are in ``runs/signoff.csv``.

Timing
------

================  ==============================  ==============================
Corner            Functional mode                 Shift mode
================  ==============================  ==============================
Setup, SS         -555 ps, 1,302 endpoints        -618 ps, 1,228 endpoints
Setup, TT         -221 ps, 821 endpoints          -273 ps, 494 endpoints
Setup, FF         -42 ps, 12 endpoints            -84 ps, 39 endpoints
Hold, SS          -169 ps, 677 endpoints          -169 ps, 561 endpoints
Hold, TT          -187 ps, 1,095 endpoints        -187 ps, 724 endpoints
Hold, FF          -199 ps, 1,678 endpoints        -199 ps, 1,209 endpoints
================  ==============================  ==============================

Setup is far worse than the -43 ps of the repair stage, and the worst path
shows why. It starts at ``u_update.s4_from_buffer[1]`` in group 0, whose clock
comes through the same third-level branch buffer that run E found in the pin
channel. With routed wires it drives 63.6 fF to eleven leaf buffers, and the
leaf arrives 310 ps after it:

.. code-block:: text

    11   63.5748    0.0212    0.0386    0.5646 ^ clkbuf_3_3_0_g_clock[0].u_core_mux.clk_regs/Y (BUFx12_ASAP7_75t_L)
    10   10.0663    0.0448    0.3099    0.8744 ^ clkbuf_leaf_63_g_clock[0].u_core_mux.clk_regs/Y (BUFx12_ASAP7_75t_L)
    10   48.2708    0.3143    0.1103    1.0948 ^ place13312/Y (BUFx2_ASAP7_75t_L)
     1   53.1598    0.0281    0.0291    1.3781 v place11491/Y (BUFx6f_ASAP7_75t_SL)

The capture flop in ``u_store.g_buffer[3]`` is clocked about 340 ps earlier.
The data path also carries nets of 48 and 53 fF, as do the 1,100 pins over slew
of the electrical check: global routing skipped the flow's repair
(``SKIP_INCREMENTAL_REPAIR``), because its hold repair stalled after the tree,
and so no net was buffered again once routed. As after the repair stage, the
worst hold path is a scan step into ``u_update.s4_slot`` (group 0), now 131 ps
worse with routed clock wires. One flop, ``u_update.s4_from_buffer[3]``, has
a clock pin at 633 ps of slew and misses its pulse width by 94 ps. Its clock
pin hangs straight on that same branch net (``clknet_3_3_0``) beside the ten
leaf buffers. The tree builder put it there, as it did two other flops in run
E's tree (one in the split trial's). ``flow/cts_post.tcl`` now moves each such
flop onto the leaf of the nearest buffer on its net (4 to 27 um away in run
E's tree), for the next pass.

Fixed after the run
-------------------

Three misses came from the project's own files and were mended at once, then
checked again with ``signoff run --only`` on run F's final database:

* ``gatesim``: from random starts, ``rsp_valid`` stood high before reset, the
  bench marked a response as pending, and the first real hit of
  ``test=prefetch`` counted its latency from before reset (-273 cycles against
  6). The bench now ignores responses in a reset window. Gate-level runs on
  both netlists then passed, 24 of 24.
* ``structure``: the doorbell kind, update op bits 27 to 25 and descriptor
  bits 28 to 31 and 48 to 63 are not read, as the Rampion-CTX interface allows.
  They are listed under ``[[allow]]`` with that reason, and the check passed.
* ``crossings``: the register ring's handshake, its held frame and response,
  the core reset state sent to the ring node, and both resets are listed under
  ``[[crossing]]``. The check passed, 5 of 5.

The sign-off verdict above is that of the run itself; with these three the
failing checks are routing, drc, lvs and electrical, and slack and clocks are
open.

The project's scripts
---------------------

``make signoff`` ran them on run F's final database and netlist, beside the
sign-off command. Before the run, each was tried on the global-route database
of run E, which showed that ``write_verilog`` named 30 of the 32 scan ports
after the nets inside their port buffers (``flow/cts_pre.tcl`` had moved each
port onto a new net), so that the ports came out shorted. The final stage now
names each port's net after its port (``flow/port_nets.tcl``), and the tree
stage names them so from the start for the next pass.

=====================  ========================================================
Script                 Result on run F
=====================  ========================================================
``make scan-sim``      16 chains of 963 flops traced and shifted, 15,920 bits
                       compared, no mismatch
``make bist-sim``      flush and BIST done, ``BIST_FAILS`` 0 over the 12 SRAMs
``make xprop-final``   no control output unknown in 554 cycles after reset
``make reports``       SLVT share 6.33% (5,438 of 85,867 cells), core
                       utilization 57.8%, skew table below
``make views``         GDS, LEF, netlist, Liberty and SPEF at both corners, SDC
                       of both modes
``make ir``            functional case at 1.25 times the peak 300 ns window
                       (63.6 mW): VDD 1.69%, VSS 1.67%; shift case at 200 MHz
                       with random fill (17.1 mW): VDD 0.38%, VSS 0.36%
=====================  ========================================================

Skew and insertion by scan group, routed, with the final SPEF:

============  ==============  ==============  ==============  ==============
Group         Skew, SS (ps)   Skew, FF (ps)   Insertion, SS   Insertion, FF
============  ==============  ==============  ==============  ==============
0             277.7           247.2           875.7           607.1
1             256.9           214.2           816.5           555.5
2             44.7            35.1            617.1           374.6
3             67.3            41.9            651.1           394.4
ring          24.5            19.5            557.5           320.9
============  ==============  ==============  ==============  ==============

These are functional mode. In shift mode group 0 includes the ring flops and
reads 310.2 ps at SS. The script's port-register figure counts the 867
registers wired straight to a port (75.5 ps from their mean at SS); the
sign-off clocks check counts 3,193 registers on port paths and read 131 ps.

The IR maps of both cases are in ``runs/ir/`` (written by ``make ir``). The
workload for them ran on the final netlist in Verilator, since the sign-off
command keeps its activity as a Tcl file and writes no VCD. Note that the
shift case counts the SRAM outputs as toggling flop outputs, although the
SRAMs are deselected in shift, so its figure is high by a little.

Trials on the tree beside the run
---------------------------------

Each trial started from run E's placement, with the flow's tree settings, on
3 threads beside the routing run. Skew is from ``scripts/report/clocks.tcl`` on
the unrepaired tree (functional mode, placement parasitics, clock wires on M5).

==========================  ===========  ===========  ===========  ==================
Figure, SS                  Run E tree   ICGx4 gates  Split g0/g1  Run F routed (SPEF)
==========================  ===========  ===========  ===========  ==================
Skew, group 0 (ps)          137.9        139.7        112.4        277.7
Skew, group 1 (ps)          205.0        205.0        95.6         256.9
Skew, group 2 (ps)          79.3         79.3         82.0         44.7
Skew, group 3 (ps)          79.0         66.7         60.7         67.3
Port registers off mean     118.8        125.3        52.8         75.5
Insertion, group 0 (ps)     755.3        754.3        1008.5       875.7
==========================  ===========  ===========  ===========  ==================

The first trial gave each of the 54 clock gates the x4 drive, because the worst
clock path of group 0 showed an ``ICGx1`` driving 19 fF at 308 ps of slew. It
changed nothing that matters: the gated branches were not what set the spread.

The second trial split the sinks of groups 0 and 1 by 2-means on their
locations and hung each field on a ``BUFx12`` at its centroid before the tree
(group 0: 862 sinks around (7.6, 167.0) um and 409 around (98.6, 205.1) um;
group 1: 1,164 around (13.5, 55.6) um and 1,373 around (83.0, 21.3) um). The
builder then made a subtree for each field. Skew in group 1 halved, and the
867 port registers that the script measures came within 58.8 ps of their mean
(5% of the period). The cost is insertion: to balance levels, the builder
padded the trunks of the other groups too (group 2's mux output moved from 360
to 569 ps), so every group is about 250 ps longer. With the repair stage on the
split tree:

============================  ===================  ===================
Figure                        Run E, repair 3      Split, same stage
============================  ===================  ===================
Setup, placement parasitics   -42.8 ps             -12.6 ps
Hold at FF                    -68.2 ps             -42.7 ps
Area added                    +2.5%                +2.9%
Instances                     94,022               95,141
Global route                  0 overflow, M3 51.7% 0 overflow, M3 51.6%
============================  ===================  ===================

The split is in ``flow/cts_pre.tcl`` for the next pass, which has not yet been
routed. Hold repair after it still stops in groups 0 and 1 (``shift_clk0``
-33 ps, ``shift_clk1`` -43 ps) on scan steps. On the split tree before repair,
static timing at FF found 2,499 failing hold endpoints on SI pins, 1,474 on D
pins and 697 on others in functional mode, against 278 on SI and 321 on D in
shift mode with ``scan_en`` held (which leaves the gated flops untimed, so the
shift count is low). Chains stitched after the tree, flop to flop along each
leaf, would remove most of the SI steps between leaves, and so most of the
delay cells.

A repair after global routing
-----------------------------

On the split trial's global-routed database, a scratch session ran
``repair_design`` and then setup repair inside an incremental global route.
Global-route parasitics, with the constraints that the flow saved, put setup
at -361 ps, against -12.6 ps with the placement estimate at the repair stage. ``repair_design`` fixed all 224 nets
over the slew limit with 339 buffers. Setup repair reached -137 ps after 300
passes, and the incremental route then stopped:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (49, 209) usage=65535 limit=3300

So no such stage is in the flow yet. The next pass should repair design rules
and setup at global routing, with the clock nets' non-default rules cleared or
the repair run outside an incremental route, and judge setup there rather than
at the repair stage after the tree.

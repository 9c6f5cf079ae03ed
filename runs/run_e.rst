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
(``flow/cts_repair.tcl``), which starts from the saved tree and holds hold
buffers to 5% of the instances. Global route skips the flow's uncapped
repair (``SKIP_INCREMENTAL_REPAIR``). Not yet done: buffering the long
upper-level tree wires, which would remove the cause.

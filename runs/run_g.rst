Run G: the split trees through the flow, stopped during hold repair
====================================================================

Run G is ``make ctsrepair`` in run F's clone at commit 0a66182, with the clock
tree changes that run F's record describes: the trees of groups 0 and 1 split
into their west and east fields (``flow/cts_pre.tcl``), and flops that the tree
builder leaves on branch nets moved to the nearest leaf (``flow/cts_post.tcl``).
Placement was kept from run E by content hash. The run was stopped during hold
repair at the end of the session, so it has no saved repaired database.

The tree stage repeated the trial beside run F: the same four fields, one flop
moved (``u_log.out_slot[11]``, 2.2 um from its new leaf driver), and a ring
delay of 19 buffers, since group 0 is now 435 ps later than the ring tree.

==========================  ===========  ===========  ===========
Figure, SS, unrepaired      Run E tree   Split trial  Run G
==========================  ===========  ===========  ===========
Skew, group 0 (ps)          137.9        112.4        112.4
Skew, group 1 (ps)          205.0        95.6         97.1
Skew, group 2 (ps)          79.3         82.0         82.0
Skew, group 3 (ps)          79.0         60.7         60.7
Port registers off mean     118.8        52.8         52.8
Insertion, group 0 (ps)     755.3        1008.5       1008.5
==========================  ===========  ===========  ===========

Setup repair then ended with no failing endpoint, where the trial (with the
branch-net flop still in place) stopped at -12.6 ps:

.. code-block:: text

   worst slack max -184.23
   worst slack min -149.99
   [INFO RSZ-0094] Found 1531 endpoints with setup violations.
       final |       7 |     404 |       17 |      8 |    12 |    +0.0% |    1.233 |   -44168.8 |        0.0 |      0 | u_fill_buffer.g_slot\[1\].u_gate.u_icg/ENA

Hold repair started from -150 ps at FF with 6,469 failing endpoints, and
was stopped after 2,900 of them, at -34.5 ps with a TNS of -22.5 ns and 1.7% of
area added (the trial's single pass ended at -42.7 ps). Its pace, about 80 endpoints a minute on 8 threads, would have
needed another 45 minutes. Both figures rest on placement parasitics, which
run F showed to be far too kind: the next pass has to repair and judge setup
at global routing.

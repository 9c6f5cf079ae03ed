Run U: the turn rule laid out to global routing
===============================================

Run U takes main's RTL with the turn rule for freed tracker entries (commit
5799f97) from an empty build folder, with the hold mend of commit fbe0d6b in
global routing. It ran on 12 threads and stopped after global routing, because
the session's time would not have covered detailed routing and sign-off. It
is the first run of the turn rule's RTL and of the new mend, and nothing after
global routing was run.

Cause and fix
-------------

Run S failed hold at FF in ``func`` by 2.4 ps on the update port's input
registers. Its global route had left them at +5.4 to +7.3 ps, below the
repair's 15 ps margin (RSZ-0064), and the stage's delay-cell mend acted only
under 0 ps. A scratch session on run S's global-route database, compared
endpoint by endpoint with run S's sign-off at FF, gave these differences
(sign-off minus global route):

======================  =========  ======  ===========  =========
Endpoints within 30 ps  Endpoints  Median  1st pct.     Worst
======================  =========  ======  ===========  =========
From an input port      730        -8.0    -18.3        -27.9
Others                  16,149     -1.0    -20.3        -37.5
======================  =========  ======  ===========  =========

The mend now acts on every endpoint under the 15 ps margin and mends paths from
the inputs to 30 ps. The first trial put the delay cell in front of the
endpoint pin, and the scratch session showed the update port's input
registers keeping only 8 to 20 ps of setup there, through the port's enable,
so they were left as they were. The mend now puts each cell in front of the
nearest load pin on the worst hold path that keeps 60 ps of setup after 2.5
times the missing hold. On run S's database the scratch session took worst
hold from -2.37 to +12.65 ps with 529 cells and left worst setup at -44.17 ps.

The ECO's extraction gave every via 0 ohm, since the technology LEF has no cut
resistance, while sign-off's extraction counts the platform's values. The ECO
and the hand-off views now set them (``flow/cut_rc.tcl``). This was not yet
run on a routed database.

Figures
-------

.. code-block:: text

   grt: before repair
   worst slack max -70.07
   worst slack min -24.96
   [INFO RSZ-0032] Inserted 1021 hold buffers.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   grt: hold mend: 28 endpoints under 15 ps at FF
   grt: hold mend: 13 delay cells inserted, 0 endpoints still under 15 ps
   grt: port hold mend: 50 endpoints under 30 ps at FF
   grt: port hold mend: 46 delay cells inserted, 0 endpoints still under 30 ps
   grt: after repair
   worst slack max -93.83
   worst slack min 13.91
   tns max -20032.94

==============================  ==============  ==============
Figure                          Run S           Run U
==============================  ==============  ==============
Cells after synthesis           80,764          80,637
Setup before repair (SS)        -61.37 ps       -70.07 ps
Hold before repair (FF)         -12.02 ps       -24.96 ps
Hold buffers of the repair      193             1,021
Delay cells of the mend         0               59
Setup after repair (SS)         -61.52 ps       -93.83 ps
Setup TNS after repair          -8.03 ns        -20.03 ns
Hold after repair (FF)          +10.96 ps       +13.91 ps
Overflow                        0 (36.21%)      0 (36.20%)
==============================  ==============  ==============

Hold reached the stage's margin everywhere, and every port path reached 30
ps. Setup came out 32 ps worse than run S's at the same stage, and the hold
repair inserted five times as many buffers, from a hold miss twice as deep
before repair. Run S's routed database read setup 29.6 ps better than its
global route, and its ECO then gained 35.7 ps, so whether run U's setup closes
after routing is not known. The cause of the deeper hold miss before repair,
on a tree built by the same scripts, was not examined.

What was not run
----------------

Detailed routing, the post-route ECO with the via resistances, the final
report, GDS and sign-off. The hold mend's effect at sign-off is therefore not
measured, and the turn rule's RTL has no layout beyond global routing.

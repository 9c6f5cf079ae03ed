Global placement: where the time goes and the -6.25 ns worst slack
==================================================================

Global placement (``3_3_place_gp``) takes most of the CI time, and both of its
timing-driven passes print a worst slack that no timing report of the placed
design shows. This record reads run K's stage on commit 41f06f1 (8 threads)
and repeats the stage with a trial placement SDC on a copy of run K's
``3_2_place_iop.odb`` (4 threads). The timings were read off the log lines as
they appeared.

Where the time goes
-------------------

The stage runs two timing-driven passes, at overflow 0.634 (iteration 240) and
0.192 (iteration 359). Each pass runs the resizer's ``repair_design`` on the
placement as it stands, keeps the result, rebuffers every driver for timing
and then reads the slack of every net. Run K spent its 29.9 minutes like this:

==============================================  ============
Step of run K's ``3_3_place_gp``                Minutes
==============================================  ============
Initial and Nesterov placement to pass 1        1.5
Pass 1, up to the end of ``repair_design``      21.0
Pass 1, rebuffering and net slacks              2.4
Nesterov placement to pass 2                    0.5
Pass 2, whole pass                              3.9
Rest of the placement, parasitics, stitch       0.5
==============================================  ============

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0101]    Iter: 240, overflow: 0.634, keep resizer changes at: 1, HPWL: 640156145
   [INFO RSZ-0039] Resized 352 instances.
   [INFO RSZ-0038] Inserted 3620 buffers in 1042 nets.
   [INFO GPL-0106] Timing-driven: worst slack -6.2499996e-09

The first ``repair_design`` is slow because of the order in which it works.
Placement starts with the synthesis buffers removed, so ``scan_en`` is a
single net of 15,474 pins, on the ``SE`` pin of every flop and clock gate.
The resizer repairs drivers from the deepest level up and reaches the
``scan_en`` buffer last. Before that it resizes many flops to drive their
long output wires, and each resize makes it estimate again the wires of every
net on the flop, so the 15,474-pin net is rebuilt as a Steiner tree
(Prim-Dijkstra) and reduced each time. The same repair on a copy of the pass
1 placement, with a debug line per driver, spent 969 of its first 1,180 s
(69,549 of the 74,295 drivers, where it was stopped) on 133 flop outputs
(``u_update.s1_data``, ``u_prefetch.head_qpn``, ``u_passthrough.stage1_data``,
``u_install.work`` and others) at about 7 s each. Stack samples of the
process inside those nets stopped in ``EstimateParasitics::updateParasitics``,
``pdr::primDijkstra`` and ``ReduceToPi``. Pass 2 finds ``scan_en`` already buffered by pass 1 and takes
under 4 minutes.

No placement setting changes this. Both passes run ``repair_design`` whether
they keep its result or not, so ``GPL_KEEP_OVERFLOW`` only adds a second full
repair, and fewer passes save only pass 2. The remedy lies in the scan swap,
which connects ``SE`` to ``scan_en`` at the floorplan, before any buffering:
connecting ``SE`` with the chains after global placement, or giving
``scan_en`` a buffer tree that placement keeps, leaves pass 1 without the
large net. A trial of the first, with ``SE`` of every flop taken off
``scan_en`` before placement and put back just before the stitch (and the
trial SDC below), ran the stage in 10:14 on 4 threads:

.. code-block:: text

   [INFO RSZ-0039] Resized 370 instances.
   [INFO RSZ-0038] Inserted 3373 buffers in 1056 nets.
   [INFO GPL-1013] Total timing-driven delta area: 465.95 (+3.81%)
   Took 554 seconds: global_placement -density 0.45 ... -timing_driven ...

Pass 1 took 5.4 minutes, of which ``repair_design`` 3.9, and pass 2 took 2.7.
That trial leaves ``scan_en`` unbuffered with its 15,474 pins for
``3_4_place_resized``, whose time was not measured, and its placement read
-480.1 ps and -162.75 ns (929 endpoints) with ``constraints/func.sdc``. It
is not part of the flow.

The -6.25 ns worst slack
------------------------

The placer takes the worst slack from the resizer's slack at each net's
driver, and the resizer reads an input port that drives nothing as a slack of
minus its arrival. ``scan_in`` has no loads until the chains are stitched
after global placement, and ``scan_in[12]`` to ``scan_in[15]`` arrive at the
group 3 edge (3.75 ns) plus the 2.5 ns scan budget. On the placement at
pass 1, before its repair, the input ports read:

.. code-block:: text

   input port -6249.999512 {scan_in[15]}
   input port -5000.000000 {scan_in[11]}
   input port -3750.000000 {scan_in[7]}
   input port -2500.000000 {scan_in[3]}
   input port -640.000000 {host_rd_desc[63]}

No path ends at these ports, so ``report_checks`` never shows them. On run
K's placed database, with the chains stitched, the same reading gives
-640 ps, from the 31 input bits that the block never reads (``host_rd_desc``
bits 28 to 31 and 48 to 63, ``dbl_data`` bits 24 to 31, ``upd_data`` bits 25
to 27), each at minus its input budget.

The figure matters because the placer scales its net weights between the
worst slack and the slack of the worst tenth of the nets. With the worst held
at -6.25 ns, the nets that really fail sit near the light end of that ramp
and get little more weight than any other net.

A trial placement SDC
---------------------

A copy of ``flow/rampion_ctx.sdc`` with two changes was run through the same
stage. It is not part of the flow, for the reasons under Results. The sign-off
constraints of both modes were not touched.

- The functional input budgets go only on input ports that drive a pin. The
  31 unread bits lose their input delays. They reach no endpoint, so no check
  changes.
- ``scan_in`` takes ``set_max_delay 2465`` and ``set_min_delay 8`` from the
  port, without clock latency, in place of an input delay of 2.5 ns (0 ns for
  hold) against its group's clock. The first ``SI`` pin of each chain keeps
  the 2.5 ns that remain of the shift period, with the 35 ps setup and 8 ps
  hold uncertainty written into the bounds. On run K's placed database the
  checks read the same before and after (setup 2,433.0 ps and hold -8.9 ps on
  ``u_spill.host_wr_data[34]/SI``). Against the mean clock arrival of the old
  form, the bound ignores how far that register's clock is from the mean of
  its group, and the same 16 pins are also timed against ``core_clk``, to the
  same bound. Like the reset synchronizer inputs, which the file already bounds
  this way, the 16 pins are counted by ``check_setup`` among unconstrained
  endpoints, because their startpoint is unclocked: 15,700 against 15,684 (the
  rest are ``SE`` pins, since the flow SDC leaves ``scan_en`` free).

Results
-------

The trial run repeats run K's placement exactly up to pass 1, so pass 1
repairs the same cells. Slack on the placed database is read with the same
script for both, on the slow corner alone, with ``constraints/func.sdc`` and
placement parasitics:

==========================================  ==============  ==============
Figure                                      Run K           Trial SDC
==========================================  ==============  ==============
Threads                                     8               4
``3_3_place_gp`` elapsed                    29:53           25:52
``global_placement``                        1,731 s         1,501 s
Pass 1 to the end of ``repair_design``      21.0 min        19.2 min
Pass 1, whole pass                          23.4 min        21.0 min
Pass 2, whole pass                          3.9 min         3.0 min
Worst slack printed by both passes          -6.25 ns        0
Timing-driven area                          +4.23%          +4.22%
Final iteration                             403             406
func WNS, SS, placement parasitics          -376.4 ps       -507.7 ps
func TNS, SS, placement parasitics          -69.76 ns       -84.23 ns
func failing endpoints                      1,010           637
Clock gate enables, count and total         39, -8.09 ns    47, -12.46 ns
Other endpoints, worst and total            -208.6 ps,      -219.5 ps,
                                            -61.68 ns       -71.77 ns
==========================================  ==============  ==============

The time fell by 4 minutes, but pass 1 did the same repair (352 resized, 3,620
buffers in 1,042 nets), and run K shared the machine with the probes of this
record during its first pass, so the difference is not due to the change. The
worst slack of both passes now reads 0, the slack of the unread bits, and no
real net of either pass read less, so the ramp starts just below the most
critical nets. The worst endpoints of both databases are the enables of the
pass-through stage 2 clock gate copies, behind one ``NAND2x1`` from the reset
synchronizer at 1.4 ns of slew. The stitch creates those copies after global
placement and nothing repairs them before ``3_4_place_resized``, so they say
little about the placement. Among the other endpoints, most of both totals
is on the store write buffers (``u_store.g_buffer``, 791 endpoints and
-47.5 ns in run K, 447 and -68.4 ns with the change). The trial placement
fails at fewer endpoints but by more in total, so on these figures it is
neither better nor worse before repair. Because it gains neither time nor
slack, and its ``scan_in`` bound moves 16 ``SI`` pins among the endpoints that
``check_setup`` counts as unconstrained, the flow keeps its SDC.

The early sign-off passed on the trial database (``signoff run
signoff/rampion_ctx.toml --early``, 4 min 12 s):

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 245 s
   PASS  constrained  19 of 19 items passed, 246 s
   PASS  sdc          27 of 27 items passed, 250 s
   SIGNOFF PARTIAL rampion_ctx (not signed off): 5 passed; not run: design, bench, ...

The floorplan check passed on it too, with every region between 39.0% and
42.4% dense. On run K's placed database, ``scan_en`` is a tree under a
``BUFx12`` port buffer, and no signal net outside the clock roots has more
than 1,000 pins.

Not checked
-----------

The CI time target is not met, since the first pass still spends about 20
minutes in ``repair_design``. The scan swap change that removes it was only
tried as above, and its cost in ``3_4_place_resized`` and its larger total
slack were not looked into. Neither database was taken past global placement, so the effect of
the new weights on the repaired and routed design is unknown, and the shift
mode was not compared.

Buffer tree for scan_en
-----------------------

The scan swap now gives ``scan_en`` a buffer tree at the floorplan, so that
placement never sees the 15,474-pin net. The swap collects every ``SE`` pin on
``scan_en`` (15,408 flops and the 54 clock gates, whose ``SE`` the RTL ties to
``scan_en``) and keys each by the hierarchy of its instance. A clock gate goes
with the unit that holds it, since its flops sit beside it. Units of fewer than
24 loads, such as the synchronizers, are folded into their parent, which leaves
67 units. Each unit is cut into runs of whole registers of at most 200 loads,
and each run gets a ``BUFx4f_ASAP7_75t_R`` (``scan_enable_buffer_N`` driving
``scan_enable_N``). The 119 leaves of this design exceed 100, so the leaves of
each top unit with more than one leaf share a second-level buffer, at most 16
to one. That makes 14 second-level buffers. ``scan_en`` keeps 22 loads: these
14, the 5 leaves of single-leaf units, and the two ``NOR2`` gates of the store
macro enables and one logic buffer that read it. The buffer is an RVT cell of middle drive that the flow's don't-use
list allows. Because ``scan_en`` holds one value in each mode and the flow SDC
leaves it free, the tree has no timed path to spend the SLVT share on, and
repair sizes the cells afterwards. A last step walks down from ``scan_en``
through the tree and stops the floorplan with FLW-33 if the ``SE`` pin of any
flop or clock gate is not reached.

Timing-driven global placement begins with ``remove_buffers``. On a copy of
run K's floorplan with the tree added, that command removed 7,001 buffers, the
133 of the tree among them, and put all 15,474 pins back on ``scan_en``. The
tree is therefore marked don't-touch until the stitch after global placement
frees it. The first run marked the cells, and the stage stopped in pass 1,
because the port buffering skipped ``scan_en`` and the repair may not move the
input pin of a don't-touch cell:

.. code-block:: text

   [WARNING RSZ-0085] Input scan_en can't be buffered due to dont-touch fanout scan_enable_buffer_0/A
   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'scan_enable_buffer_64/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_enable_126

The mark now sits on the 133 tree nets instead. ``remove_buffers`` keeps the
tree (6,868 buffers removed, as in run K), ``scan_en`` gets its port buffer,
and the repair of both passes leaves the tree nets alone. The stitch prints
``scan: 133 scan enable nets freed for repair``, and ``3_4_place_resized``
then repairs them with the rest (188 nets against run K's 89). After detailed
placement the tree cells range from ``BUFx4`` to ``BUFx16f``, and the largest
signal net outside the clock nets has 106 pins.

The run went from synthesis through detailed placement on this branch
(``make place``, 4 threads), on a machine shared with another flow run.

==========================================  ==============  ==============
Figure                                      Run K           Buffer tree
==========================================  ==============  ==============
Threads                                     8               4
``3_1_place_gp_skip_io`` elapsed            0:50            0:28
``3_2_place_iop`` elapsed                   0:31            0:27
``3_3_place_gp`` elapsed                    29:53           9:44
``global_placement``                        1,731 s         520 s
Stage start to the end of pass 1            24.9 min        at most 5.9 min
Pass 2, whole pass                          3.9 min         3.0 min
Pass 1, resized and buffers inserted        352, 3,620      344, 3,295
Pass 1 repair area (GPL-0107)               +3.26%          +2.98%
Pass 2 repair area (GPL-0107)               +0.95%          +0.79%
Worst slack of both passes (GPL-0106)       -6.25 ns        -6.25 ns
Timing-driven area (GPL-1013)               +4.23%          +3.79%
``3_4_place_resized`` elapsed               1:59            2:16
``3_5_place_dp`` elapsed                    4:00            3:55
Setup endpoints failing before repair       7               0
Worst slack after detailed placement        6.70 ps         20.55 ps
TNS after detailed placement                0.00            0.00
Overlaps, row and site problems             0               0
Region density after global placement       38.5 to 42.9%   37.8 to 44.2%
==========================================  ==============  ==============

The log was first read 5.8 minutes into the stage, when pass 1 had already
ended, so the figure is a bound on the initial placement and pass 1 together.
Pass 2 was timed from its log lines as they appeared. Both passes still read -6.25 ns, the slack of
the unloaded ``scan_in`` ports explained above. The slack figures are the
lines that ``flow/place_repair.tcl`` prints with the flow SDC, one run each.

.. code-block:: text

   [INFO GPL-0107] Timing-driven: repair_design delta area: 365.132 um^2 (+2.98%)
   [INFO GPL-0107] Timing-driven: repair_design delta area: 99.042 um^2 (+0.79%)
   [INFO GPL-1013] Total timing-driven delta area: 464.17 (+3.79%)
   Took 520 seconds: global_placement -density 0.45 ... -timing_driven ...
   Elapsed time: 9:44.19[h:]min:sec.
   [INFO RSZ-0098] No setup violations found
   worst slack max 20.55
   tns max 0.00

The floorplan check and the early sign-off passed on the global placement
(``make floorplan-check early``, 4 min 32 s together):

.. code-block:: text

   check: PASS
   PASS  exceptions   3 of 3 items passed, 229 s
   PASS  constrained  19 of 19 items passed, 230 s
   PASS  sdc          27 of 27 items passed, 234 s
   SIGNOFF PARTIAL rampion_ctx (not signed off): 5 passed; not run: design, bench, ...

The scan shift simulation (``scripts/scan/run.sh``) passed on a netlist
written from the detailed placement. Its tracer found all 15,682 scan enables
(the flops, the clock gates and the 220 gate copies of the stitch) driven from
``scan_en`` through buffers, and the shift compared 15,920 bits through 16
chains of 963 flops with no mismatch:

.. code-block:: text

   scan: 15682 scan enables of flops and clock gates driven from scan_en
   FIGURE scan_bits_compared 15920
   FIGURE scan_mismatches 0
   PASS scan

Not checked
~~~~~~~~~~~

The whole CI job was not timed, so its total is estimated only by the 20
minutes that global placement lost. The two runs used different thread counts
on a shared machine, and the slack after detailed placement comes from one run
of each. Nothing past detailed placement was run, so the effect on the clock
tree, the routed timing and the shift mode is unknown.

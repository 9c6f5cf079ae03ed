Rampion-CTX integration notes
=============================

Rampion-CTX is placed once for each 400G port of the NIC. The transport pipeline
faces its north edge, the DMA engine and the register ring its south edge, and
the 544-bit bus of the packet path crosses it from west to east. The two copies
are identical and differ only in their position on the register ring. The ports
and registers are specified in the Rampion-CTX interface.

The block is not signed off. Its layout is run S, built by one flow from an
empty build folder on main's RTL (commit ba7c6f5's), whose detailed routing
ended with no violation. Run S's sign-off, with the files of commit aef0c66 in
the recording mode, read SIGNOFF FAIL: hold at FF in ``func`` is 2.4 ps short
on 10 endpoints, among them input registers of the update port and a store
macro pin (README, section Status), and the goals are open on the sustained fill and
spill rates of the host port (24.4 bits per cycle each way against 256), which
``signoff/pending`` lists. The clock arrivals below are run S's. The scan and
BIST results, the checks of the timing model and the IR drop figures in these
notes are run R's, the layout of release 1.3 (RTL of commit 1685913), whose
pins, outline and grid equal run S's. The other layout figures come from run
M, release 1.0, whose pins equal run R's (section Outline and pins). Each
figure names the run and the command that gave it.

Outline and pins
----------------

The die is 179.550 x 250.560 um, with its origin at the lower-left corner, and
the core lies 1.08 um inside it. Signals use M1 to M7, and the power mesh uses M8
and M9 over the whole block, so no chip-level wire can cross it. Every signal pin
lies on the die edge, at least 4 um from each corner. Pins on the north and south
edges are on M5 and M7, and pins on the west and east edges are on M4 and M6, the
two layers alternating from pin to pin. A pin is 0.024 um wide on M4 and M5 and
0.032 um wide on M6 and M7, and four times as long as it is wide.

The table lists the pins of the final database (``6_final.odb``) by edge,
with neighbouring bits of one bus joined into a row. The bits run from the first
centre to the second, so bit 0 of ``ptb_in_data`` is at the bottom of the west
edge. x counts from the west edge of the die and y from its south edge.
``scripts/report/pins.tcl`` wrote the table, and you generate it for another
database in the same way::

    REPORT_ODB=build/flow/results/asap7/rampion_ctx/base/6_final.odb \
    PINS_TABLE=pins.rst openroad -no_init -exit scripts/report/pins.tcl

Run R's pins equal this table line for line, as do those of run M's final
database.

=======================  =====  ====  ======  ====================
Port                     Edge   Pins  Layers  Centre (um)
=======================  =====  ====  ======  ====================
``rsp_data[0:255]``      North  256   M5, M7  x = 4.19 to 95.38
``rsp_opcode[0:7]``      North  8     M5, M7  x = 95.72 to 98.26
``rsp_qpn[0:23]``        North  24    M5, M7  x = 98.60 to 106.83
``rsp_ready``            North  1     M5      x = 107.20
``rsp_valid``            North  1     M7      x = 107.54
``lkp_opcode[0:7]``      North  8     M5, M7  x = 108.06 to 112.85
``lkp_qpn[0:23]``        North  24    M5, M7  x = 113.48 to 129.10
``lkp_ready``            North  1     M5      x = 129.76
``lkp_valid``            North  1     M7      x = 130.45
``upd_data[0:63]``       North  64    M5, M7  x = 131.15 to 173.84
``upd_ready``            North  1     M5      x = 174.54
``upd_valid``            North  1     M7      x = 175.18
``ring_in_data[0:7]``    South  8     M5, M7  x = 4.09 to 5.58
``ring_in_ready``        South  1     M5      x = 5.82
``ring_in_valid``        South  1     M7      x = 6.03
``ring_out_data[0:7]``   South  8     M5, M7  x = 6.25 to 7.70
``ring_out_ready``       South  1     M5      x = 7.93
``ring_out_valid``       South  1     M7      x = 8.14
``ring_clk``             South  1     M5      x = 8.36
``ring_rst_n``           South  1     M7      x = 8.59
``scan_in[0:15]``        South  16    M5, M7  x = 8.80 to 11.98
``scan_out[0:15]``       South  16    M5, M7  x = 12.20 to 15.38
``scan_en``              South  1     M5      x = 15.61
``test_mode``            South  1     M7      x = 15.82
``shift_clk0``           South  1     M5      x = 16.04
``shift_clk1``           South  1     M7      x = 16.21
``shift_clk2``           South  1     M5      x = 16.43
``shift_clk3``           South  1     M7      x = 16.66
``core_clk``             South  1     M5      x = 16.86
``core_rst_n``           South  1     M7      x = 17.10
``dbl_data[0:31]``       South  32    M5, M7  x = 17.29 to 23.89
``dbl_ready``            South  1     M5      x = 24.11
``dbl_valid``            South  1     M7      x = 24.34
``host_rq_desc[0:63]``   South  64    M5, M7  x = 24.54 to 37.97
``host_rq_ready``        South  1     M5      x = 38.17
``host_rq_valid``        South  1     M7      x = 38.35
``host_wr_data[0:255]``  South  256   M5, M7  x = 38.60 to 92.88
``host_wr_desc[0:63]``   South  64    M5, M7  x = 93.08 to 106.51
``host_wr_ready``        South  1     M5      x = 106.72
``host_wr_valid``        South  1     M7      x = 106.90
``host_rd_data[0:255]``  South  256   M5, M7  x = 107.10 to 161.42
``host_rd_desc[0:63]``   South  64    M5, M7  x = 161.63 to 174.99
``host_rd_ready``        South  1     M5      x = 175.21
``host_rd_valid``        South  1     M7      x = 175.44
``ptb_in_data[0:511]``   West   512   M4, M6  y = 4.24 to 232.08
``ptb_in_ctrl[0:31]``    West   32    M4, M6  y = 232.52 to 246.35
``ptb_out_data[0:511]``  East   512   M4, M6  y = 4.24 to 232.08
``ptb_out_ctrl[0:31]``   East   32    M4, M6  y = 232.52 to 246.35
=======================  =====  ====  ======  ====================

The response pins lie over the store columns in the west 60% of the north edge,
and the lookup and update pins over the tag macros in the rest. Each pass-through
bit leaves on the east edge at the height at which it enters on the west edge.

The supply pins are the M9 straps of the power mesh, 18 for each rail. Each
strap runs the height of the core, from y = 1.07 to 249.49 um, and the two rails
alternate every 5 um. The straps over the store columns are wider, because the
SRAMs draw most of the current. The table gives the straps of run R's final
database.

====  =====  ======  ===========  =========================
Rail  Layer  Straps  Width (um)   Centre (um)
====  =====  ======  ===========  =========================
VDD   M9     10      2.0          x = 7.08 to 97.08
VDD   M9     8       1.6          x = 107.08 to 177.08
VSS   M9     10      2.0          x = 2.08 to 92.08
VSS   M9     8       1.6          x = 102.08 to 172.08
====  =====  ======  ===========  =========================

The straps of each row of the table stand on a 10 um pitch.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 22 18 34 26

   * - Clock
     - Frequency
     - Source
     - Ports timed on it
   * - ``core_clk``
     - 850 MHz
     - The NIC core clock, shared with the transport pipeline, the DMA engine
       and the packet path
     - Every port except the ring ports
   * - ``ring_clk``
     - 100 MHz
     - The register ring clock, asynchronous to ``core_clk``
     - ``ring_in_*``, ``ring_out_*``
   * - ``shift_clk0`` to ``shift_clk3``
     - 200 MHz
     - The tester, in shift mode only, rising at 0, 1.25, 2.5 and 3.75 ns of
       the 5 ns period with a 50% duty cycle
     - In shift mode, ``scan_in`` and ``scan_out`` of group g on
       ``shift_clk`` g and every functional port (see Constraints)

The logic on the far side of each port must run on the same clock as the port,
``core_clk`` or ``ring_clk`` itself, and not on a divided or unrelated clock. The
block gates its own clocks, so you supply free-running clocks. In functional mode
the shift clocks are not used, and you can hold them low.

Inside the block, each scan group has a clock mux at the root of its own tree,
and the ring node has a fifth mux and tree. Each group covers one region of the
floorplan. In shift mode the ring flops belong to group 0 and are clocked by
``shift_clk0``. The table gives the earliest and latest clock arrival at the
registers of each tree, counted from the clock pin, in run S's final database
with its final SPEF. ``scripts/report/run.sh`` measured them, in the reports
step of run S's ``make signoff`` with the files of commit aef0c66, with
``REPORT_SPEF`` set to ``6_final.spef`` and ``6_final.odb`` as its argument.

=========  =====  ================  ================  ================  ================
Tree       Flops  ``func``, SS      ``func``, FF      ``shift``, SS     ``shift``, FF
=========  =====  ================  ================  ================  ================
Group 0    3,730  621.1 to 668.0    362.4 to 409.5    578.5 to 625.4    335.0 to 385.0
Group 1    3,858  622.7 to 646.3    357.4 to 384.4    589.2 to 612.7    334.4 to 361.4
Group 2    3,858  626.9 to 663.6    365.9 to 391.2    587.7 to 624.4    351.3 to 376.5
Group 3    3,857  592.1 to 627.4    338.9 to 359.0    560.2 to 595.5    328.5 to 348.6
Ring       128    519.8 to 540.6    292.0 to 312.1    in group 0        in group 0
=========  =====  ================  ================  ================  ================

The figures are in ps. The ``shift`` columns of group 0 include its 128 ring
flops.

The port budgets count from the mean clock arrival at the port registers, so
your clock tree must bring the clock of the logic that faces each port to that
same mean (see Constraints). The same run of ``scripts/report/run.sh`` gives the
mean in ``func`` mode for the registers wired straight to a port, through port
buffers only.

============  =========  ========  ========  ==========================
Clock         Registers  Mean, SS  Mean, FF  Farthest from the mean
============  =========  ========  ========  ==========================
``core_clk``  867        634.9 ps  372.1 ps  27.9 ps (SS), 24.5 ps (FF)
``ring_clk``  8          532.2 ps  303.6 ps  0.1 ps (SS), 0.1 ps (FF)
============  =========  ========  ========  ==========================

The tester drives the four shift clocks through the chip's test pins. The
shift-mode SDC places their edges at 0, 1.25, 2.5 and 3.75 ns at the block's
pins, so any skew that the chip adds between them changes the time left inside
the block on the functional ports in shift mode, which is 0.61 ns at the least
(Rampion-CTX specification, section Port budgets). No scan chain crosses from one
group to another, so the stagger never appears on a shift path inside the block.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and can be asserted
asynchronously. Each is synchronized by two flops into its own domain and acts
there as a synchronous reset, so you hold each low for at least four cycles of
its clock with the clock running. At power-up:

#. Hold ``test_mode`` and ``scan_en`` low and start ``core_clk`` and
   ``ring_clk``.
#. Assert ``core_rst_n`` and ``ring_rst_n``.
#. Release ``ring_rst_n`` after at least four ``ring_clk`` cycles.
#. Release ``core_rst_n`` after at least four ``core_clk`` cycles, and not
   before ``ring_rst_n`` has been low for four ``ring_clk`` cycles.

The two releases can come in either order. The last step matters because the
ring node's request to the core is unknown until the ring reset has acted. The
lookup, update, doorbell and ``host_rd`` ports are ready within four
``core_clk`` cycles after ``core_rst_n`` rises. A register access while the core
is in reset is answered with the error bit set.

After power-up the two domains can be reset on their own. A ring reset leaves the
core serving traffic, and a core reset leaves the ring node answering.
``ring_rst_n`` must reset every node of the ring and its master together,
because a node in reset drops a frame that it is receiving and cuts one that it
is sending, which leaves the ring out of frame. The
transport pipeline and the DMA engine share ``core_rst_n`` with the block, so no
transfer crosses a core reset. A core reset drops every dirty context, so you
reset the core in this order:

#. Set ``FLUSH`` in ``CONTROL`` over the ring.
#. Poll ``STATUS`` until ``FLUSH_DONE`` is set. Every dirty context has then
   been accepted on ``host_wr``.
#. Let the DMA engine finish every host write that it has accepted. It shares
   the reset and would otherwise drop them.
#. Assert ``core_rst_n``.

After the reset every context is invalid, and the first lookup of each QPN
fetches it from host memory.

DMA engine
----------

The DMA engine serves the three host channels (``host_rq``, ``host_rd`` and
``host_wr``) and must keep these rules:

* Answer each fill request with exactly one ``host_rd`` beat that carries the
  QPN and fill number of the request.
* Keep the mask and halves of each spill descriptor with the slot of the
  context, and return them with the next fill of that QPN. A context that was
  never spilled is returned with mask 0 and halves 0.
* Never let a read overtake an earlier write to the same slot. The block holds
  a fill request until the spill of the victim has been accepted, but the spill
  can still be queued inside the DMA engine when the request arrives.
* Finish every accepted write before ``core_rst_n`` asserts.

At most four fill requests (``FILLS``) are outstanding. ``host_rd_ready`` is high
whenever the core is out of reset, so fills can be returned back to back. Both
host directions move 256 bits per cycle in bursts of up to four fills and four
spills. Over a longer stream the block installs one fill per 9 cycles at best
and at least one per 14 under full traffic, as the Rampion-CTX specification
derives in section Host port rates, so the sustained rate misses the
requirement of 256 bits per cycle each way by about a factor of ten. Fills that
return faster wait in the fill buffer, and a longer stream of misses backs up
into the lookup and update ports. A stalled ``host_wr`` delays the installs of
dirty victims, and with them the fills that replace them, but does not stop
lookups to cached contexts.

The bench's workload run in run R's sign-off (commit 08fdcc2) measured these
rates on the RTL of commit 1685913, with
a DMA model that answers in 8 cycles and a stream of misses that evict dirty
contexts.

=====================================  ===================  =========  =======
Figure                                 Target               Measured   State
=====================================  ===================  =========  =======
Fill bits per cycle, sustained         256 (requirement)    24.4       missed
Spill bits per cycle, sustained        256 (requirement)    24.4       missed
Fill bits per cycle, bursts            256                  256        met
Spill bits per cycle, bursts           256                  256        met
Installs per 100 cycles, sustained     7.1 (specification)  9.5        met
=====================================  ===================  =========  =======

A DMA engine that takes more than 20 cycles to answer lowers the sustained
rate, because only four fills are in flight. The specification gives the rate
for longer latencies, for example 1.2 fill bits per cycle when the DMA engine
takes 1 us.

Pass-through
------------

The bus of the packet path enters on the west edge and leaves on the east edge
exactly two ``core_clk`` cycles later, the latency that the packet path's budget
fixes. A word sampled on ``ptb_in_data`` and ``ptb_in_ctrl`` at edge t is on
``ptb_out_data`` and ``ptb_out_ctrl`` from edge t+1, so the receiver samples it
at edge t+2. Each side has 590 ps outside the block.

Bit 0 of ``ptb_in_ctrl`` is taken as the bus's valid. Stage 1 captures every bit
in every cycle, and stage 2 is clock-gated on the valid registered in stage 1, so
while the valid is low the other output bits hold their last value. A core reset
clears the valid in both stages, and the other output bits are undefined from the
reset until the first valid word. You must confirm with the owner of the packet
path that bit 0 is the bus's valid and that the receiver ignores the other bits
while it is low. The RTL is frozen with this gating, so a receiver that needs
them would need an RTL change.

Register ring
-------------

The block is one node on the 8-bit daisy-chained ring, with ``ring_in`` from the
upstream node and ``ring_out`` to the downstream one. A request is taken by the
node at which its hop count reaches zero, so a master addresses the k-th node
downstream of it (counting from 0) with a hop count of k. You assign each engine
its position, and software addresses the two engines with hop counts that differ
by their distance on the ring. The hop count has 5 bits, so at most 32 nodes
follow a master. Each node forwards a frame only when all six bytes have arrived,
so every node between the master and the target adds at least six ``ring_clk``
cycles in each direction.

Test
----

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Pin
     - Width
     - Use
   * - ``test_mode``
     - 1
     - Selects the shift clocks at the root of each scan group
   * - ``scan_en``
     - 1
     - Shift enable, clock-gate test enable and SRAM deselect
   * - ``scan_in``
     - 16
     - Chains 4g to 4g + 3 belong to group g
   * - ``scan_out``
     - 16
     - Chain outputs, numbered as the inputs
   * - ``shift_clk0`` to ``shift_clk3``
     - 4
     - Shift clocks of groups 0 to 3

Tie ``test_mode`` and ``scan_en`` low in functional operation. In shift mode both
are high, and the tester drives the four shift clocks with their stagger. The
clock mux at each group root is a plain AND-OR gate, not a glitch-free mux, so
change ``test_mode`` only while ``core_clk``, ``ring_clk`` and the shift clocks
are stopped, and change ``scan_en`` only while the shift clocks are stopped.

Group 0 also holds every ring-domain flop. The 16 chains differ in length by
one flop at most. In run R's final netlist chains 3, 5, 7, 9, 11 and 15 have 965
flops and the other ten have 964. Every flop has only an inverted output, so
a chain of odd length returns its input inverted. ``make scan-sim`` traced and
shifted every chain of run R's final netlist, in run R's ``make signoff`` with
the files of commit 08fdcc2, and compared 15,962 bits with no mismatch.

The block is timed in two modes, ``func`` and ``shift``. Capture with
``test_mode`` high and ``scan_en`` low is not a timed mode of this block, so
agree the capture clocking with the test engineer before you use it.

Memory BIST is started over the ring with ``BIST_START`` after a completed flush.
It leaves every context invalid, and the ports stay closed until ``FLUSH`` is
cleared. ``make bist-sim`` ran it on run R's final netlist, in the same
``make signoff``. Flush and BIST completed, and ``BIST_FAILS`` read 0 over the
twelve SRAMs.

Power and IR drop
-----------------

Bumps stand over the block on a 50 um pitch, with VDD and VSS alternating in
both directions. The first VDD bump is centred 25 um from the lower-left corner
of the die, and each bump is a 16 um square pad. On this outline the array has 4
columns and 5 rows. The pads of the east column overhang the die edge by 3.5 um.
You place the block so that this array lies on the chip's bump grid.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Bump centre
     - x = 25 um
     - x = 75 um
     - x = 125 um
     - x = 175 um
   * - y = 225 um
     - VDD
     - VSS
     - VDD
     - VSS
   * - y = 175 um
     - VSS
     - VDD
     - VSS
     - VDD
   * - y = 125 um
     - VDD
     - VSS
     - VDD
     - VSS
   * - y = 75 um
     - VSS
     - VDD
     - VSS
     - VDD
   * - y = 25 um
     - VDD
     - VSS
     - VDD
     - VSS

Each pad feeds its rail only, at three points 6 um apart along every M9 strap of
that rail under the pad. That is one strap for most pads and two for the VSS pads
at x = 125 um, so 30 VDD and 36 VSS feed points in all. ``flow/bumps.tcl`` finds
them on the floorplan database. ``signoff/bump_sources.toml`` holds the points
that it wrote for run C. Run R's floorplan gave the same points (20 pads, 30 VDD
and 36 VSS feed points in the log of its power grid step).

The block's static IR drop is checked in the two cases of the Rampion-CTX
specification, section Power and IR drop, and by the sign-off command at the
workload's average power. Every figure in the table is run R's, from its final
database. The sign-off figure comes from run R's sign-off with the files of
commit 08fdcc2, which runs the workload itself. ``make ir`` ran on the same
database with the files of commit 08fdcc2 and the ``scripts/ir/workload.sh`` of
commit c5d8686, and took its activity from the bench's workload on run R's final
netlist.

.. list-table::
   :header-rows: 1
   :widths: 34 12 17 17 20

   * - Case
     - Power
     - VDD drop
     - VSS drop
     - Source
   * - Functional, 1.25 times the highest 300 ns window of the workload
     - 113.4 mW
     - 2.83% (19.80 mV)
     - 2.76% (19.30 mV)
     - ``make ir``, run R
   * - Shift at 200 MHz with random fill
     - 23.4 mW
     - 0.49% (3.44 mV)
     - 0.50% (3.53 mV)
     - ``make ir``, run R
   * - Workload average
     - 91.1 mW
     - 2.25% (15.7 mV)
     - 2.14% (15.0 mV)
     - Sign-off, run R

The drops are static, at the typical corner, from the feed points to the cell
and macro pins, and taken against 0.7 V. They are estimates, because the SRAM
currents rest on the kit's typical-only Liberty view and on the
specification's budgets of 3.0 mW per 256x128 and 1.0 mW per 256x32 macro
(0.1 mW each in shift) rather than on a memory model. Both ``make ir`` and the
sign-off command add each macro's budget to the power of its Liberty view. In
the functional case ``make ir`` also scales all Liberty power by 1.25, the
SRAMs' included. The record *IR cases against sign-off* compares the two
models.

In the functional case the worst VDD point is at the clock buffer
``clkbuf_1_1_0_g_clock[2].u_core_mux.clk`` (124.69, 188.73 um). Sign-off's
worst VDD point is at the tag macro ``u_directory.tag_b0`` (140.85, 200.45 um),
where the functional case drops 0.18 mV less. The worst VSS point of both is at
the SRAM clock buffer ``clkbuf_sram_66155`` (124.69, 220.86 um). The maps in
``runs/ir/`` are those that ``make ir`` wrote into ``build/scripts/ir`` for
both cases on run R's database (``ir_func_vdd.png``, ``ir_func_vss.png``,
``ir_shift_vdd.png`` and ``ir_shift_vss.png``).

The drops of the block and of the levels above it add. The specification gives
the block 3% of the supply on each rail (21 mV at 0.7 V), from its pads to its
cell and macro pins, and sets no smaller share, so the block assumes the whole
of a 3% budget. The largest drop measured in run R, 2.83% on VDD in the
functional case of ``make ir``, takes 94% of it, and sign-off's 2.25% takes
75%. Against a chip limit of 3%, the functional case leaves 1.2 mV (0.17%) for
the package, the bumps and the chip's grid above the pads.

SRAM layout
-----------

The block GDS places the twelve SRAMs by cell name but does not contain their
layout, because the kit's fakeram macros come with LEF and a typical Liberty
view only. Merge a GDS that defines these two cells, with the LEF outlines and
pins of the kit, before chip DRC and LVS. ``make views`` checks that the block
GDS holds each of the two cells as an empty cell under its own name, placed in
the block, so that the merge replaces it.

.. list-table::
   :header-rows: 1
   :widths: 24 18 8 50

   * - Cell
     - Outline (um)
     - Count
     - Instances
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 8
     - ``u_store.store_c0_h0.u_macro`` to ``u_store.store_c3_h1.u_macro``
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 4
     - ``u_directory.tag_a0.u_macro``, ``tag_a1``, ``tag_b0``, ``tag_b1``

Constraints
-----------

The block is timed in each mode with its own SDC. Read each in a mode of its own
and never merge the two, because each holds ``test_mode`` and ``scan_en`` at
different constants.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - File
     - Mode
     - Contents
   * - ``constraints/func.sdc``
     - ``func``
     - ``core_clk`` at 1.176 ns and ``ring_clk`` at 10 ns, ``test_mode`` and
       ``scan_en`` at 0, the port budgets on their clocks, the scan ports at the
       pass-through's 590 ps on ``core_clk``, a one-period bound without hold on
       the ring crossing and on both resets
   * - ``constraints/shift.sdc``
     - ``shift``
     - ``shift_clk0`` to ``shift_clk3`` at 5 ns with their stagger,
       ``test_mode`` and ``scan_en`` at 1, functional inputs against
       ``shift_clk0`` and outputs against ``shift_clk3`` with their functional
       budgets, the ring ports at 4 ns against ``shift_clk0``, scan ports at
       2.5 ns against their group's clock, a one-period bound without hold on
       both resets

Both set 35 ps of setup and 8 ps of hold uncertainty, a 5% derate (10% on the
SRAMs, which have only a typical view), a ``BUFx2_ASAP7_75t_R`` driver on every
input and 5 fF on every output.

The files in ``constraints/`` time the block on its own, on its routed database
with propagated clocks. Each port delay is set against the register clock pin
that lies nearest the mean clock arrival of all the registers on its clock,
through ``at_mean_arrival`` from the sign-off installation's ``sdc.tcl``, which
both files source. ``make views`` therefore reads each of them on the routed
database and writes it back as ``rampion_ctx_func.sdc`` and
``rampion_ctx_shift.sdc`` in ``build/views``, where every port delay names its
reference pin and nothing outside the file is needed. Use these written files
at chip level. Read back at SS on run M's final database and SPEF, they give the
same worst setup, worst hold and TNS as the committed ones in both modes. They lose the
comments that give the reason for each exception, which stay in the committed
files. At chip level the budgets are what the logic on the far side of each
port must meet, counted from the mean arrival, so the chip clock tree must
balance the clock inside the block with the clock of the logic that faces it.

``flow/rampion_ctx.sdc`` is the flow's own file, with both modes at once for
repair, and is not a hand-off view.

Timing model
------------

``rampion_ctx_slow.lib`` and ``rampion_ctx_fast.lib`` model the block in
``func`` mode at the SS corner (0.63 V, 100 C) and the FF corner (0.77 V, 0 C).
``write_timing_model`` writes each from the final layout and its extracted
parasitics, in an OpenROAD run that loads only that corner's libraries, because
a run with both corners gives the fast model the slow clock-to-output delays.
The cell is ``rampion_ctx``. To time the chip in ``func`` mode, you read the
model of each corner as the library of the block.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Pins
     - Arcs
     - Figures
   * - Data inputs
     - ``setup_rising`` and ``hold_rising`` to ``core_clk`` or ``ring_clk``
     - One figure for a rising and one for a falling input, at the worst
       register behind the pin
   * - Outputs
     - ``rising_edge`` from ``core_clk`` or ``ring_clk``
     - Clock-to-output delay and output slew, each a table over the load
   * - ``core_clk``, ``ring_clk``
     - ``min_clock_tree_path`` and ``max_clock_tree_path``
     - Shortest and longest insertion delay to the registers

Every figure starts or ends at a pin. The model is written without the port
drivers and loads of the constraints, so your timer adds the driver and wire in
front of each input, and the driver on ``core_clk`` is not counted into every
arc. The capacitance of an output pin stands for the wire inside the block, and
the timer adds it to the load of the net.

The model carries no derate and no clock uncertainty, so you apply the chip's
own, as for any cell. The setup and hold figures include the clock insertion
delay inside the block (hold figures of 245 to 470 ps in run R's SS model), so time
the model with propagated clocks. An analysis with ideal clocks subtracts the
insertion delay from every arc.

Some pins have no arc. ``test_mode`` and ``scan_en`` are held low in ``func``
mode, the shift clocks are not used, the input bits that the block does not
read and the output bits that are constant (Rampion-CTX interface) have no
path, and ``VDD`` and ``VSS`` appear as plain pins. ``core_rst_n`` and
``ring_rst_n`` have a setup arc only. The block bounds them at one core period
from the pin to their synchronizers, without a hold check, and you should
constrain them at chip level in the same way rather than by the setup arc.
In run R every scan input enters a register on ``core_clk`` and has its arcs
on that clock. The scan inputs carry no data in ``func`` mode. There is no model
of ``shift`` mode. To time the chip
in shift mode, use the netlist, the SPEF and ``rampion_ctx_shift.sdc``.

``make views`` checks each model against the block's own timing with
``scripts/views/check_model.tcl``. The check reads the final database with the
SPEF of the views and ``constraints/func.sdc`` at the same corner, leaves out
the port drivers and the derates as the model does, and measures every bit of
every bus. For each input it takes the setup and hold figure of the worst
register, and for each output the delay from the clock pin at 5 fF plus the
model pin's capacitance, for rising and falling data. Each model figure must
agree within 10 ps. The check fails on a larger difference, on an arc that one
side has and the other lacks, on a line or a table that it cannot read, and on
a model of another corner. It does not compare the output slews or the
insertion delays.

The tolerance covers the one approximation of the model. The wire between an
output buffer and its pin is reduced to a capacitance, so your load is not
charged through the wire's resistance, and the model reads low by up to 5.5 ps
where a buffer stands far from its pin. ``make views`` gave these figures on run
R's final database, in run R's ``make signoff`` with the files of commit
08fdcc2:

.. list-table::
   :header-rows: 1
   :widths: 16 18 22 44

   * - Corner
     - Arcs compared
     - Worst difference
     - Where
   * - SS
     - 6,358
     - -4.8 ps
     - ``host_rq_desc[24]``, falling, buffer 60 um from the pin
   * - FF
     - 6,358
     - -5.5 ps
     - ``host_rq_desc[24]``, falling

Setup and hold agreed within 0.002 ps at both corners, and every arc of every
input was compared.

Hand-off views
--------------

``make views`` writes every view into ``build/views`` from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``rampion_ctx.gds``
     - Layout, with the SRAMs as references only (see SRAM layout)
   * - ``rampion_ctx.lef``
     - Abstract with the pins above and the occupied layers
   * - ``rampion_ctx_slow.lib``, ``rampion_ctx_fast.lib``
     - Timing model at the SS and FF corners
   * - ``rampion_ctx.v``
     - Final netlist with the scan chains stitched, without physical cells
   * - ``rampion_ctx_slow.spef``, ``rampion_ctx_fast.spef``
     - Extracted parasitics at the SS and FF corners
   * - ``rampion_ctx_func.sdc``, ``rampion_ctx_shift.sdc``
     - Constraints of both modes

The IR maps in ``runs/ir/`` are run R's, from ``make ir``. ``make scan-sim``
and ``make bist-sim`` run the scan shift and memory BIST simulations on the
final netlist. The views come from ``make views`` in run R's ``make signoff``
with the files of commit 08fdcc2, on the layout of the RTL of commit 1685913,
whose detailed routing ended with no violation and whose sign-off read SIGNOFF
OPEN, so the block is not signed off. No chip-level run has read its views.

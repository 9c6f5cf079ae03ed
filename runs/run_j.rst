Run J: clock gates cut at macros, shift balance, chain ends and SRAM feeds
=========================================================================

Run J is ``make cts ctsrepair`` with the tree of commit faebe20 on a copy of
run I's placement (flow of commit ef42a24 up to placement), on 4 threads
(``FLOW_THREADS=4``). Only the tree and its repair ran. It answers the
weaknesses that run I left at global routing: seven clock pins of one copied
gate at 321 to 333 ps of slew, shift-mode group latencies up to 133 ps apart at
FF, ``scan_out[11]`` missing its budget because its chain ended 406 um away,
and SRAM clocks fed ahead of their flops.

Causes and fixes
----------------

The stitch splits a clock gate's loads by count, and the lookup column select
sits in both pin channels of a store row, so some gate copies and the ring net
had clusters on both sides of a macro. The tree builder placed the subtree in
one channel and reached the other across the macros with 60 to 70 um leaf
wires. The tree step now cuts every gate net and the ring net at macros and at
gaps over 20 um, and gives each part its own copy (139 copies on 53 nets, the
ring net in two). The tree builder also hung some gates up to 100 um from their
driver; gates more than 30 um out move to a nearby gate net with the nearest
arrival (16 moved, 3 left at 31 to 41 um).

The group balance at the muxes now runs in both modes: stages at an early
group's mux output, then at an early shift clock's own mux input, repeated for
up to four rounds. Chains start and end at the free flops nearest their scan
pins. Each SRAM is fed after the leaf and group delays, at the mean latency of
the flops that drive it or read it.

Results
-------

From ``scripts/report/clocks.tcl`` on placement parasitics with the platform's
clock wire estimate (M5 estimate in brackets), run I's tree against run J's:

=====================================  ==========================  ==========================
Figure                                 Run I                       Run J
=====================================  ==========================  ==========================
Worst clock-pin slew, SS / FF          116.3 / 113.7 ps (33 > 60)  50.4 / 43.6 ps (none > 60)
Group skew g0 to g3, SS                55/36/69/69 (29/27/26/27)   85/34/68/47 (28/24/29/29)
Group skew g0 to g3, FF                59/32/74/73                 90/28/76/60
Latest flop, func, SS                  673 ps                      698 ps
Latest flop, shift, FF                 414/281/392/352             462/381/426/411
Port registers off mean, SS / FF       40.0 / 48.4 ps              51.2 / 53.6 ps
SRAM clock against its flops, SS (M5)  -103 to +14 ps              -7 to +10 ps
Farthest chain end from scan_out       406 um                      234 um
Setup / hold after ctsrepair           -25.3 / +4.7 ps             -3.5 / +0.45 ps
Hold buffers                           2,154                       2,030
Tree and repair time                   14 min / 16 min (8 thr.)    20 min / 16.5 min (4 thr.)
=====================================  ==========================  ==========================

Clock slew, the SRAM alignment, the chain ends and the slack after repair all
improved. Group 0's skew grew from 55 to 85 ps with the platform's estimate
(28 ps with the M5 estimate), because its gated leaves at the top of the pin
channels hang at the end of trunks of about 120 um, some of them copies that
the macro cut created. The port registers moved from 40 to 51 ps off their
mean, still inside 58.8 ps. The tree uses 4,424 ``BUFx12`` against 3,060
(2,129 leaf delays against 1,142), about 320 um2 more.

Capping the tree builder's gate clusters at 30 um was tried as well: with 16
gates to a leaf it left 59 gate pins over 60 ps, and with 4 it made group 0's
latest leaf 55 ps later, so neither was kept. A new check in the tree step
stops with FLW-0067 when a group mux is not found, and was seen to fail with
the ring mux taken off ``ring_clk``.

Not done
--------

Run J was not routed, globally or in detail, so every figure is on estimated
parasitics and none is a sign-off figure. Whether the routed tree of group 0
follows the platform's estimate or the M5 one is not known.

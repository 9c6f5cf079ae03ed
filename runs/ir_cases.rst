IR cases against sign-off
=========================

In run F the project's functional IR case, at 1.25 times the peak 300 ns window
of the workload, read 1.69% on VDD, while the sign-off command read 2.16% at the
workload's average power. Both solved run F's final database with the same bump
feed points. This record finds the difference and brings the project's cases up
to sign-off's model. Every figure here comes from run F's database, SPEF and
workload VCD, through the changed script with ``IR_BUILD`` pointing at run F's
build folder, or through trial solves in a scratch session.

Cause
-----

The two did not count the SRAMs alike. The sign-off command adds each macro's
``macro_mw`` to the power of the kit's Liberty model, while the project's
script replaced the Liberty power with the budget. The kit's model charges
1.345 pJ on each clock edge whether the macro is accessed or not, which is
2.29 mW at 850 MHz plus 0.13 mW of leakage, the same for a 256x128 and a 256x32
macro. Sign-off's SRAMs therefore drew twice the project's, and in total the
project's case was the lighter one, although its logic was 1.25 times the
peak:

==========================  ===========  ==================  ===========  =====  =====
Case                        Logic (mW)   SRAMs (mW)          Total (mW)   VDD    VSS
==========================  ===========  ==================  ===========  =====  =====
Sign-off, average           25.6         58.1 (30.1 + 28.0)  83.6         2.16%  1.74%
Project, 1.25 x peak        35.6         28.0                63.6         1.69%  1.67%
==========================  ===========  ==================  ===========  =====  =====

The solver's own report in run F's log hid this:

.. code-block:: text

   ir: logic 28.45 mW, SRAMs 29.15 mW in Liberty and 28.00 mW by budget
   FIGURE ir_func_power_mw 63.56
   Total power      : 2.17e-02 W

The total power line counts each SRAM at the value given to
``set_pdnsim_inst_power`` alone, which was its budget divided by 1.25 less its
Liberty power (-0.03 mW for a 256x128 macro, -1.62 mW for a 256x32), but the
currents add that value to the Liberty power. The peak window's
Liberty power alone gave a VDD drop of 10.60 mV, and so did the same with 0 set
on every SRAM, so the SRAMs did draw exactly their 28.0 mW.

The grid models differ in two smaller points. Sign-off gives M8 and M9 the
sheet resistance of M7, 0.401 ohm per square, where the script took 0.338 and
0.356 from the kit's extraction rules. Sign-off feeds each point over a square
as wide as the strap (2 um over the store columns, 1.6 um east of them), and the
script over a 1 um square. The via resistances are the same, and both spread an
SRAM's current over its supply pins. Trial solves that change one input of the
project's functional case at a time read on VDD:

=============================================  ==============
Functional case on VDD                         Drop
=============================================  ==============
Run F                                          11.80 mV, 1.69%
M8 and M9 at 0.401 ohm per square              12.40 mV, 1.77%
Feed squares of 2 um                           11.50 mV, 1.64%
SRAM budgets added to the Liberty power        17.20 mV, 2.46%
Budgets added and M8 and M9 at 0.401           18.60 mV, 2.66%
=============================================  ==============

Sign-off's own instance powers (``power/instances.tsv`` with the budgets added,
83.6 mW) were also solved on the project's grid model:

===========================================  ===============  ===============
Grid model                                   VDD              VSS
===========================================  ===============  ===============
Project's, run F                             14.20 mV, 2.03%  12.50 mV, 1.79%
M8 and M9 at 0.401                           15.40 mV, 2.20%  13.40 mV, 1.91%
M8 and M9 at 0.401, feed squares of 2 um     15.00 mV, 2.14%  not solved
Sign-off                                     15.09 mV, 2.16%  12.20 mV, 1.74%
===========================================  ===============  ===============

With the same power and sign-off's resistance for M8 and M9, the project's
grid model reads 0.3 mV above sign-off with its own feed squares and 0.1 mV
below with sign-off's. The SRAM accounting thus explains the difference, and
M8 and M9 most of the remainder. Sign-off's worst VDD point is on
``u_directory.tag_b0`` at (140.9, 200.4) um, where a 256x32 macro draws its
power on a quarter of a data macro's area. Run F's project case had its worst
point at (78.8, 112.1) um, in the pin channel between columns 2 and 3 of the
lower store row.

Fix
---

``scripts/ir/ir.tcl`` now adds each SRAM's budget to its Liberty power, as
sign-off does. In the functional case the factor of 1.25 applies to all Liberty
power, so a 256x128 macro draws 1.25 x 2.44 + 3.0 = 6.0 mW against at most 5.6 mW
in sign-off, and a 256x32 macro 4.0 mW against 3.4 mW. M8 and M9 take
0.401 ohm per square, and the 1 um feed squares stay, since they read higher
than sign-off's. The worst VDD point is now sign-off's, on ``tag_b0``.

The shift case counted the 1,152 SRAM outputs among the toggling flop outputs
(16,560 = 15,408 flops + 1,152). Since ``scan_en`` deselects every SRAM in
shift, the script now sets the SRAM outputs to activity 0 and toggles the
15,408 flop outputs alone. The shift power did not move, because the power
engine takes no activity on the kit's SRAM outputs. With them at 0.5 or at 0,
``report_power`` gave 19.9 mW, and the outputs read activity 0 (``unknown``).
Run F's shift figure was thus already without SRAM toggling, and only the count
was wrong. The shift case changes with the SRAM accounting (4.0 mW of Liberty
power added) and the M8 and M9 resistance.

.. code-block:: text

   ir: logic 28.45 mW and SRAMs 29.15 mW in Liberty, times 1.25, and SRAM budgets 28.00 mW
   FIGURE ir_func_power_mw 100.00
   ir: VDD worst drop 18.60 mV (2.66% of 0.7 V)
   ir: VSS worst drop 16.00 mV (2.29% of 0.7 V)
   ir: 15408 flop outputs at activity 0.5 of the shift clocks
   ir: 1152 SRAM outputs held
   ir: logic 15.90 mW and SRAMs 4.00 mW in Liberty, times 1.00, and SRAM budgets 1.20 mW
   FIGURE ir_shift_power_mw 21.10
   ir: VDD worst drop 3.46 mV (0.49% of 0.7 V)
   ir: VSS worst drop 3.03 mV (0.43% of 0.7 V)
   PASS ir

==========  ====  ==================  ===============  ===============
Case        Rail  Sign-off, average   Before (run F)   After
==========  ====  ==================  ===============  ===============
Functional  VDD   2.16%               1.69%            2.66%, 18.60 mV
Functional  VSS   1.74%               1.67%            2.29%, 16.00 mV
Shift       VDD   not checked         0.38%            0.49%, 3.46 mV
Shift       VSS   not checked         0.36%            0.43%, 3.03 mV
Power             83.6 mW             63.6, 17.1 mW    100.0, 21.1 mW
==========  ====  ==================  ===============  ===============

Both cases stay within 3%. The functional case has 2.4 mV of margin on VDD.

Check seen failing
------------------

The changed script was run once more with the two VDD bumps next to the tag
macros removed (``IR_REMOVE_BUMPS="125 225 175 175"``), which took the pads'
6 feed points off the rail. The functional case failed on VDD, and the script
exited with status 1:

.. code-block:: text

   ir: VDD fed at 24 points
   ir: VDD worst drop 36.70 mV (5.24% of 0.7 V)
   ir: VDD misses the 3.0% limit
   ir: func case FAIL
   ir: VDD worst drop 7.54 mV (1.08% of 0.7 V)
   ir: shift case PASS
   FAIL ir

With ``IR_BUILD`` naming a folder without a database, the script printed
``database ... not found`` and ``FAIL ir`` and exited with status 1.

Run times and what was not checked
----------------------------------

``scripts/ir/run.sh`` took 29 min 37 s on 3 threads: 22 min for the functional
case, of which reading and weighing the 18 windows took 17.5, and 7 min for
shift. A trial session loaded in 1.5 min and then solved VDD in 20 to 30 s and
VSS in 40 to 160 s.

The workload VCD is the one that run F simulated on its final netlist. It was
not simulated again, and the sign-off command was not run again, so its figures
are those of run F's own run. The VSS solve with 2 um feed squares was not made.
The SRAM powers rest on the kit's typical Liberty model and the budgets, so
every figure here is an estimate.

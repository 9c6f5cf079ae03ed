Rampion-CTX runs
================

Each row is one flow run. Slack is at the slow corner (SS, 0.63 V, 100 C) with
the 35 ps setup uncertainty and 5% derate, ideal clocks before the clock tree.
Area is the standard-cell area after the last stage reached.

===  ==========  ==============  ========  ========  ========  ========  ======  ==============
Run  RTL         Stage reached   WNS (ps)  TNS (ns)  Hold      Overflow  DRC     Area (um2)
===  ==========  ==============  ========  ========  ========  ========  ======  ==============
A    05:07 snap  placement       -227      -272      -9 ps     n/a       n/a     10,597 synth
B    06:00 snap  placement       -0.55     -0.0014   -6 ps     n/a       n/a     12,037
C    de98c8f     placement       +5.99     0         n/a       n/a       n/a     11,591
C    de98c8f     clock tree      -121      -3.83     -220 ps   n/a       n/a     +2.6% (hold)
C    de98c8f     global route    n/a       n/a       -219 ps   0         n/a     n/a
D    de98c8f     clock tree      +0.13     0         -86 ps    n/a       n/a     +3.2% (hold)
E    de98c8f     placement       +5.99     0         n/a       n/a       n/a     11,591
E    de98c8f     tree, repair 1  -16       n/a       -69 ps    n/a       n/a     stopped
E    de98c8f     tree, repair 3  -42.8     -0.054    -68 ps    n/a       n/a     +2.5% (repair)
E    de98c8f     global route    n/a       n/a       n/a       0         n/a     n/a
E    de98c8f     detailed route  n/a       n/a       n/a       0         35,337  not finished
F    de98c8f     detailed route  n/a       n/a       n/a       0         5,075   iteration 1
F    de98c8f     sign-off        -618      -400      -199 ps   0         5,075   12,611
Ft   de98c8f     split tree      -12.6     n/a       -43 ps    0         n/a     +2.9% (repair)
G    de98c8f     tree, repair    +1.2      0         stopped   n/a       n/a     stopped
H    9248bed     placement       +0.83     0         n/a       n/a       n/a     11,614 (GP)
H    9248bed     tree, repair    -36.5     -0.036    +2.9 ps   n/a       n/a     +1.1% (hold)
H    9248bed     global route    -350      -105.8    -112 ps   0         n/a     stopped
I    ef42a24     tree, repair    -25.3     -0.025    +4.7 ps   n/a       n/a     +0.9% (hold)
I    ef42a24     global route    +0.23     0         -39.8 ps  0         n/a     +0.3% (repair)
I    ef42a24     detailed route  n/a       n/a       n/a       0         27,866  iteration 0
I    ef42a24     detailed route  n/a       n/a       n/a       0         2,863   iteration 1
J    faebe20     tree, repair    -3.5      -0.0048   +0.45 ps  n/a       n/a     +0.8% (hold)
K    41f06f1     placement       +6.70     0         n/a       n/a       n/a     11,685
K    41f06f1     tree, repair    +0.56     0         -3.26 ps  n/a       n/a     +0.9% (hold)
K    41f06f1     global route    -419.9    -293.5    -80.3 ps  0         n/a     before repair
K    1982744     global route    -502.4    -302.0    -28.8 ps  0         n/a     +0.5% (repair)
K    1982744     detailed route  n/a       n/a       n/a       0         28,537  iteration 0
L    dcd2dab     placement       +22.17    0         n/a       n/a       n/a     n/a
L    dcd2dab     tree, repair    +3.59     0         +0.61 ps  n/a       n/a     305 hold buffers
L    dcd2dab     global route    -286.4    -145.7    -100 ps   0         n/a     before repair
L    dcd2dab     global route    -293.5    -197.6    -89.8 ps  0         n/a     +0.8% (hold)
L    8243ccd     detailed route  n/a       n/a       n/a       0         28,558  iteration 0
M    fa77334     placement       +3.25     0         n/a       n/a       n/a     n/a
M    fa77334     tree, repair    -11.01    -0.011    -2.10 ps  n/a       n/a     198 hold buffers
M    fa77334     global route    -55.8     -6.2      -7.6 ps   0         n/a     before repair
M    fa77334     global route    -55.8     -5.1      +4.98 ps  0         n/a     109 hold buffers
M    4739404     detailed route  n/a       n/a       n/a       0         26,060  iteration 0
M    68abc34     detailed route  n/a       n/a       n/a       0         0       iteration 6
M    68abc34     routed, extr.   -43.81    -0.698    -10.8 ps  0         0       before the ECO
M    7ced200     post-route ECO  +0.48     0         -6.07 ps  0         0       81 VT swaps
M    7ced200     sign-off        -0.13     -0.0001   -6.07 ps  0         0       13,858 cells
N    2231896     placement       +3.25     0         n/a       n/a       n/a     n/a
N    2231896     tree, repair    -4.76     -0.0048   -2.06 ps  n/a       n/a     686 hold buffers
N    2231896     global route    -42.65    -6.67     -8.22 ps  0         n/a     before repair
N    2231896     global route    -43.14    -6.91     +1.97 ps  0         n/a     111 hold buffers
N    2231896     detailed route  n/a       n/a       n/a       0         25,121  iteration 0
N    2231896     detailed route  n/a       n/a       n/a       0         0       iteration 4
N    2231896     routed, extr.   -64.14    -1.639    -9.33 ps  0         0       before the ECO
N    2231896     post-route ECO  +0.23     0         -5.75 ps  0         0       100 VT swaps
N    2231896     sign-off        +0.25     0         -5.75 ps  0         0       13,626
O    329e3c4     placement       +3.25     0         n/a       n/a       n/a     n/a
O    329e3c4     tree, repair    -4.76     -0.0048   +2.31 ps  n/a       n/a     680 hold buffers
O    329e3c4     global route    -41.72    -6.83     -30.1 ps  0         n/a     before repair
O    329e3c4     global route    -47.41    -7.93     -8.09 ps  0         n/a     1,345 hold buffers
P    671ac95     global route    -47.41    -7.93     -8.09 ps  0         n/a     as run O
P    671ac95     detailed route  n/a       n/a       n/a       0         25,785  iteration 0
P    671ac95     detailed route  n/a       n/a       n/a       0         0       iteration 6
P    671ac95     routed, extr.   -79.99    -1.926    -21.4 ps  0         0       before the ECO
P    671ac95     post-route ECO  -5.18     -0.018    -13.3 ps  0         0       161 VT swaps
P2   6f17d60     post-route ECO  +0.03     0         -4.88 ps  0         0       164 VT swaps
P2   6f17d60     sign-off        -0.35     -0.0013   -4.88 ps  0         0       13,775
Q    9d5f913     global route    -42.69    -6.93     -41.4 ps  0         n/a     before repair
Q    9d5f913     global route    -41.48    -7.17     +0.44 ps  0         n/a     383 + 8 hold cells
Q    9d5f913     detailed route  n/a       n/a       n/a       0         25,751  iteration 0
Q    9d5f913     detailed route  n/a       n/a       n/a       0         0       iteration 6
Q    9d5f913     routed, extr.   -66.47    -2.789    -8.22 ps  0         0       before the ECO
Q    9d5f913     post-route ECO  +3.00     0         +2.42 ps  0         0       162 VT swaps
Q    085ca31     sign-off        +3.31     0         +2.42 ps  0         0       13,865
R    1685913     global route    -31.77    -3.62     -12.3 ps  0         n/a     before repair
R    1685913     global route    -31.77    -3.15     +9.16 ps  0         n/a     335 hold buffers
R    1685913     detailed route  n/a       n/a       n/a       0         25,975  iteration 0
R    1685913     detailed route  n/a       n/a       n/a       0         0       iteration 6
R    1685913     routed, extr.   -7.64     -0.038    +0.87 ps  0         0       before the ECO
R    1685913     post-route ECO  +3.01     0         +2.91 ps  0         0       48 VT swaps
R    08fdcc2     sign-off        +3.00     0         +2.85 ps  0         0       14,185
S    7913776     global route    -61.37    -8.27     -12.0 ps  0         n/a     before repair
S    7913776     global route    -61.52    -8.03     +11.0 ps  0         n/a     193 hold buffers
S    7913776     detailed route  n/a       n/a       n/a       0         25,711  iteration 0
S    7913776     detailed route  n/a       n/a       n/a       0         0       iteration 6
S    7913776     routed, extr.   -31.90    -0.173    -14.6 ps  0         0       before the ECO
S    7913776     post-route ECO  +3.76     0         -1.21 ps  0         0       163 VT swaps
S    aef0c66     sign-off        +3.76     0         -2.42 ps  0         0       14,002
U    fbe0d6b     global route    -70.07    n/a       -25.0 ps  0         n/a     before repair
U    fbe0d6b     global route    -93.83    -20.03    +13.9 ps  0         n/a     1,021 + 59 cells
V    546bbd3     global route    -45.82    -2.21     -6.3 ps   0         n/a     before repair
V    546bbd3     global route    -45.82    -1.68     +14.3 ps  0         n/a     267 + 341 cells
V    546bbd3     detailed route  n/a       n/a       n/a       0         26,506  iteration 0
V    546bbd3     detailed route  n/a       n/a       n/a       0         0       iteration 6
V    546bbd3     routed, extr.   -38.61    -0.065    -6.15 ps  0         0       before the ECO
V    546bbd3     post-route ECO  +3.30     0         +4.03 ps  0         0       143 VT swaps
V    33c77e6     sign-off        +3.31     0         +4.03 ps  0         0       14,162
W    eacc8e3     tree, repair    -23.00    -0.048    +2.9 ps   n/a       n/a     2,676 hold buffers
W    eacc8e3     global route    -57.91    -5.18     -20.4 ps  0         n/a     before repair
W    eacc8e3     global route    -48.49    -6.18     +6.4 ps   0         n/a     203 + 165 cells
W    eacc8e3     detailed route  n/a       n/a       n/a       0         26,279  iteration 0
W    eacc8e3     detailed route  n/a       n/a       n/a       0         0       iteration 6
W    eacc8e3     routed, extr.   -35.64    -1.41     -2.59 ps  0         0       before the ECO
W    eacc8e3     post-route ECO  -3.56     -0.005    +4.22 ps  0         0       run V's ECO
W    f36955f     post-route ECO  +3.16     0         +4.22 ps  0         0       123 swaps, 3 gates
W    f36955f     sign-off        +3.16     0         +4.22 ps  0         0       14,293
X    c481e2c     tree, repair    +2.35     n/a       +1.95 ps  n/a       n/a     170 hold buffers
X    c481e2c     global route    -62.72    n/a       -6.4 ps   0         n/a     before repair
X    c481e2c     global route    -66.75    -8.59     +15.0 ps  0         n/a     618 + 992 cells
X    c481e2c     detailed route  n/a       n/a       n/a       0         27,907  iteration 0
X    c481e2c     detailed route  n/a       n/a       n/a       0         0       iteration 6
X    c481e2c     routed, extr.   -59.23    -1.98     -8.02 ps  0         0       before the ECO
X    c481e2c     post-route ECO  +3.50     0         +4.09 ps  0         0       258 VT swaps
X    91d4c51     sign-off        +3.01     0         +4.09 ps  0         0       13,902
===  ==========  ==============  ========  ========  ========  ========  ======  ==============

After the clock tree, slack is with propagated clocks and placement
parasitics, and hold is at the fast corner (FF) after repair. Run F's sign-off
row is the sign-off command's, with extracted parasitics: WNS is the worst of
both modes at SS, TNS the functional mode's at SS, and the DRC column the
router's count. Ft is the split-tree trial beside run F, from run E's
placement through repair and global route. From run H on, the RTL column gives
the commit of the flow; the RTL is de98c8f's up to run J, dd1e013's in runs K and L, 85bdf3c's in runs M to Q, 1685913's in run R, ba7c6f5's in run S, 5799f97's in run U and 546bbd3's in run V. Run N's post-route ECO row is from the
stage's path report, since its printed summary read a setup slack that no path
has (``run_n.rst``). Run Q's hold cells at global route are the repair's 383
buffers and the 8 delay cells of the hold mend; its sign-off row is under the
release bars, at commit 085ca31, whose flow files are 9d5f913's. Run R's sign-off row is from its recording run at commit 08fdcc2, whose RTL and flow files are 1685913's, run S's from its recording run at commit aef0c66, whose RTL and flow files are 7913776's, run V's from its recording run at commit 33c77e6, whose RTL and flow files are 546bbd3's, and run X's from its recording run at commit 91d4c51, whose RTL and flow files are c481e2c's. Global-route rows are
on the stage's own calibrated global-route parasitics; run H's row is from
before its repair, which was stopped.

Records: `run A <run_a.rst>`_, `run B <run_b.rst>`_, `run C <run_c.rst>`_,
`run C clock tree <run_c_cts.rst>`_, `run D <run_d.rst>`_, `run E <run_e.rst>`_,
`run F <run_f.rst>`_, `run G <run_g.rst>`_, `run H and run I <run_h.rst>`_, `run J <run_j.rst>`_, `run K <run_k.rst>`_,
`run L <run_l.rst>`_, `run M <run_m.rst>`_, `run N <run_n.rst>`_, `run O <run_o.rst>`_, `runs P and P2 <run_p.rst>`_, `run Q <run_q.rst>`_, `run R <run_r.rst>`_, `run S <run_s.rst>`_, `run U <run_u.rst>`_, `run V <run_v.rst>`_, `run W <run_w.rst>`_, `run X <run_x.rst>`_,
`post-route buffer ECO on run N <eco_route_study.rst>`_,
`group 0 clock skew at the tree stage <cts_group0.rst>`_,
`run M markers at placement <markers_m.rst>`_,
`global placement time <gp_time.rst>`_,
`write-buffer paths and useful skew <write_buffer_study.rst>`_,
`IR cases <ir_cases.rst>`_, `RC calibration <rc_calibration.rst>`_,
`checks seen failing <checks.rst>`_.

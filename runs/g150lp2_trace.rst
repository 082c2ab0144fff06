.. =============================================================================
.. g150lp2_trace.rst : east_ready setup and core_clk, releases 2.0 and 2.1
.. =============================================================================

=====================================================
Release 2.2 trace: east_ready setup and core_clk tree
=====================================================

1. Runs traced
==============

The trace compares three layouts of the 150 MHz grade on one floorplan, at
the slow corner (slow_1p08V_125C) in func mode: release 2.0 (flow variant
g150), release 2.1 run C (g150lp, power recovery without the clock tree) and
release 2.1 run D (g150lp as released, with 925 clock-tree cells one size
down). Each is timed from sign-off's own exported database, OpenRCX
parasitics and constraints by scripts/trace_clock.tcl, and
scripts/trace_paths.py makes the tables from the sign-off folders of release
2.1's release run (releases 2.0 and 2.1) and of run C's timing group::

   python3 scripts/trace_paths.py --out build/trace \
     --run 2.0=build/signoff/xte_150 \
     --run C=build/trace/signoff-runC \
     --run D=build/signoff/xte_150lp

The trace stops unless its worst setup, the arrival at every core_clk sink
(within 1 ps) and the slack of each east_ready endpoint agree with
sign-off's facts. All three runs agree, with worst setup +0.2085, +0.0625
and +0.0350 ns.

Run C kept no timing reports, so sign-off's timing group was run on its
final DEF and release 2.1's synthesized netlist, the inputs of run C's whole
sign-off, from a copy of the release 2.1 configuration. The group needs no
GDS. It reproduced run C's recorded figures::

   PASS  slack        39 of 39 items passed, 258 s
   PASS  clocks       16 of 16 items passed, 413 s
   figures: period_ns=6.6665 setup_slack_ns=0.062453 hold_slack_ns=0.10417 timed_endpoints=35395
   SIGNOFF PARTIAL xte_150lp_runC (not signed off): 8 passed; not run: ...

Arrivals in this trace are sign-off's, the mean of the early and late
arrival with OpenRCX parasitics. The clock figures of the run record are
taken on the router's parasitics and read lower (run D: 1.706, 1.862 and
2.126 ns there against 1.728, 1.896 and 2.188 ns here). The tree counts of
the record (1,024 and 1,462 cells) hold the 21 axi_clk buffers too. core_clk
alone has 1,003 buffers in release 2.0 and 1,441 buffers and inverters in
release 2.1, beside 110 and 124 clock gates.

2. east_ready setup
===================

2.1 Budget
----------

east_ready arrives 4.7 ns after the clock at sign-off's reference register,
the register nearest the mean arrival. In the setup check the reference
clock is taken late (derate 1.05) and the capture clock early (0.95). The
timer gives no reconvergence credit across the reference pin (CRPR is 0 on
every path), so the whole insertion of both registers is derated::

   slack = T - 4.7 - data + (capture early - reference late) - 0.22 - setup

With both registers at the mean insertion L, the derates alone cost 0.1 L,
so every 0.1 ns of insertion costs 10 ps on the east_ready paths.

2.2 Ten worst endpoints
-----------------------

The ten worst east_ready endpoints of each run are given in the following
tables. Port and buffer is the driving cell's step to the input buffer and
the buffer itself. Capture path counts the gates, inverters and buffers on
the capturing register's clock path. Data cells counts the cells, the
buffers and inverters among them and the largest fanout on the data path.
The input delay (4.7 ns), uncertainty (0.22 ns) and CRPR (0) are the same on
every path.

.. table:: Ten worst east_ready endpoints, release 2.0, slow corner (ns)

   ==========================  ======  =========  ===========  =====  =====  =====  ==========  =====  =============  ==============
   Endpoint                    Slack   Reference  Port and     Logic  Wires  Data   Capture     Setup  Capture path   Data cells
                               (ns)    late (ns)  buffer (ns)  (ns)   (ns)   (ns)   early (ns)  (ns)   gates/inv/buf  all/rep/fanout
   ==========================  ======  =========  ===========  =====  =====  =====  ==========  =====  =============  ==============
   u_out.skid_count[1]         +0.209  1.644      0.128        0.875  0.011  1.013  1.457       0.337  1 / 0 / 8      9 / 5 / 4
   u_out.east_tone[3]          +0.236  1.644      0.126        0.847  0.006  0.979  1.453       0.341  1 / 0 / 8      9 / 4 / 4
   u_out.east_coefficient[24]  +0.243  1.644      0.126        0.854  0.011  0.991  1.453       0.321  1 / 0 / 8      8 / 4 / 8
   u_out.east_coefficient[28]  +0.250  1.644      0.126        0.817  0.012  0.955  1.455       0.352  1 / 0 / 8      8 / 4 / 8
   u_out.east_path[3]          +0.253  1.644      0.126        0.828  0.008  0.962  1.458       0.346  1 / 0 / 8      8 / 4 / 8
   u_out.east_coefficient[3]   +0.254  1.644      0.128        0.823  0.013  0.964  1.453       0.337  1 / 0 / 8      10 / 5 / 8
   u_out.east_path[1]          +0.259  1.644      0.126        0.829  0.009  0.964  1.458       0.337  1 / 0 / 8      8 / 4 / 8
   u_out.east_tone[5]          +0.260  1.644      0.128        0.820  0.008  0.956  1.452       0.338  1 / 0 / 8      10 / 5 / 6
   u_out.east_tone[10]         +0.260  1.644      0.126        0.821  0.010  0.957  1.453       0.338  1 / 0 / 8      8 / 4 / 8
   u_out.east_tone[2]          +0.273  1.644      0.126        0.815  0.007  0.948  1.456       0.337  1 / 0 / 8      9 / 4 / 6
   ==========================  ======  =========  ===========  =====  =====  =====  ==========  =====  =============  ==============

In release 2.0 every east register is clocked behind u_out.u_clock_gate
through eight buffers, and the reference is u_regs.g_pilot[47].chips[17]
(1.644 ns late). The data paths take 0.95 to 1.01 ns.

.. table:: Ten worst east_ready endpoints, release 2.1 run C, slow corner (ns)

   ==========================  ======  =========  ===========  =====  =====  =====  ==========  =====  =============  ==============
   Endpoint                    Slack   Reference  Port and     Logic  Wires  Data   Capture     Setup  Capture path   Data cells
                               (ns)    late (ns)  buffer (ns)  (ns)   (ns)   (ns)   early (ns)  (ns)   gates/inv/buf  all/rep/fanout
   ==========================  ======  =========  ===========  =====  =====  =====  ==========  =====  =============  ==============
   u_out.east_tone[5]          +0.062  1.707      0.127        1.045  0.010  1.183  1.541       0.335  1 / 4 / 6      10 / 5 / 8
   u_out.east_path[4]          +0.067  1.707      0.127        1.055  0.010  1.192  1.553       0.333  1 / 4 / 6      10 / 5 / 8
   u_out.east_path[3]          +0.075  1.707      0.127        1.052  0.009  1.188  1.553       0.329  1 / 4 / 6      10 / 5 / 8
   u_out.east_tone[2]          +0.077  1.707      0.129        1.022  0.014  1.164  1.541       0.339  1 / 4 / 6      9 / 4 / 7
   u_out.east_coefficient[27]  +0.084  1.707      0.127        0.998  0.017  1.142  1.517       0.330  1 / 4 / 6      10 / 5 / 8
   u_out.east_path[2]          +0.085  1.707      0.127        1.042  0.010  1.179  1.553       0.329  1 / 4 / 6      10 / 5 / 8
   u_out.east_coefficient[31]  +0.085  1.707      0.127        1.043  0.010  1.180  1.555       0.329  1 / 4 / 6      10 / 5 / 8
   u_out.east_path[1]          +0.091  1.707      0.127        1.036  0.009  1.172  1.553       0.329  1 / 4 / 6      10 / 5 / 8
   u_out.east_coefficient[3]   +0.091  1.707      0.127        0.998  0.010  1.135  1.518       0.331  1 / 4 / 6      10 / 5 / 6
   u_out.east_coefficient[8]   +0.091  1.707      0.127        0.998  0.010  1.135  1.518       0.331  1 / 4 / 6      10 / 5 / 6
   ==========================  ======  =========  ===========  =====  =====  =====  ==========  =====  =============  ==============

In run C the data paths take 1.13 to 1.19 ns, about 0.2 ns more, and the
east registers are clocked through one gate, four inverters and six
buffers. The reference is u_regs.g_pilot[30].chips[16] (1.707 ns late).

.. table:: Ten worst east_ready endpoints, release 2.1 run D, slow corner (ns)

   ==========================  ======  =========  ===========  =====  =====  =====  ==========  =====  =============  ==============
   Endpoint                    Slack   Reference  Port and     Logic  Wires  Data   Capture     Setup  Capture path   Data cells
                               (ns)    late (ns)  buffer (ns)  (ns)   (ns)   (ns)   early (ns)  (ns)   gates/inv/buf  all/rep/fanout
   ==========================  ======  =========  ===========  =====  =====  =====  ==========  =====  =============  ==============
   u_out.east_tone[5]          +0.035  1.991      0.127        1.045  0.010  1.183  1.788       0.325  1 / 4 / 6      10 / 5 / 8
   u_out.east_tone[10]         +0.047  1.991      0.127        1.048  0.010  1.185  1.820       0.343  1 / 4 / 7      10 / 5 / 8
   u_out.east_tone[2]          +0.053  1.991      0.129        1.018  0.013  1.161  1.788       0.330  1 / 4 / 6      9 / 4 / 7
   u_out.east_path[4]          +0.056  1.991      0.127        1.055  0.010  1.192  1.811       0.318  1 / 4 / 6      10 / 5 / 8
   u_out.east_coefficient[27]  +0.057  1.991      0.127        0.993  0.016  1.136  1.768       0.330  1 / 4 / 6      10 / 5 / 8
   u_out.east_coefficient[3]   +0.057  1.991      0.127        0.998  0.010  1.135  1.768       0.331  1 / 4 / 6      10 / 5 / 6
   u_out.east_coefficient[8]   +0.058  1.991      0.127        0.998  0.010  1.134  1.768       0.331  1 / 4 / 6      10 / 5 / 6
   u_out.east_tone[8]          +0.060  1.991      0.127        1.042  0.010  1.179  1.827       0.343  1 / 4 / 7      10 / 5 / 8
   u_out.east_path[3]          +0.063  1.991      0.127        1.052  0.009  1.188  1.810       0.314  1 / 4 / 6      10 / 5 / 8
   u_out.east_coefficient[16]  +0.072  1.991      0.129        0.978  0.015  1.122  1.768       0.329  1 / 4 / 6      9 / 4 / 6
   ==========================  ======  =========  ===========  =====  =====  =====  ==========  =====  =============  ==============

Run D has run C's data paths within 6 ps, since recovery held them. Both
clocks moved later by about 0.25 ns, and the reference is now
u_out.g_prefetch[2].entry_word[61], behind two gates (1.991 ns late).

2.3 Loss by component
---------------------

The slack of u_out.east_tone[5], which is among the ten worst of every run,
is split by component in the following table, together with the steps from
release 2.0 to run C and from run C to run D. The rows without indent add
up to the slack. The clock row is split into the two arrivals and into the
nominal skew (capture less reference, both as mean of early and late) and
the derates.

.. table:: east_ready setup of u_out.east_tone[5] by component, slow corner (ns)

   =================================  ======  ======  ======  ========  ======
   Component                          2.0     C       D       2.0 to C  C to D
   =================================  ======  ======  ======  ========  ======
   period                             +6.667  +6.667  +6.667  +0.000    +0.000
   input delay                        -4.700  -4.700  -4.700  +0.000    +0.000
   data path                          -0.956  -1.183  -1.183  -0.227    +0.000
     port and input buffer            -0.128  -0.127  -0.127  +0.000    +0.000
     logic cells                      -0.820  -1.045  -1.045  -0.225    +0.000
     wires                            -0.008  -0.010  -0.010  -0.002    +0.000
   capture early less reference late  -0.192  -0.166  -0.203  +0.026    -0.037
     reference, late                  +1.644  +1.707  +1.991  +0.063    +0.284
     capture, early                   +1.452  +1.541  +1.788  +0.089    +0.247
     nominal skew                     -0.037  -0.004  -0.014  +0.034    -0.010
     derates                          -0.155  -0.162  -0.189  -0.008    -0.027
   clock uncertainty                  -0.220  -0.220  -0.220  +0.000    +0.000
   CRPR                               +0.000  +0.000  +0.000  +0.000    +0.000
   library setup                      -0.338  -0.335  -0.325  +0.003    +0.009
   slack                              +0.260  +0.062  +0.035  -0.198    -0.027
   =================================  ======  ======  ======  ========  ======

The same split over the mean of each run's ten worst endpoints is given in
the following table.

.. table:: east_ready setup of the ten worst endpoints by component, mean, slow corner (ns)

   =================================  ======  ======  ======  ========  ======
   Component                          2.0     C       D       2.0 to C  C to D
   =================================  ======  ======  ======  ========  ======
   period                             +6.667  +6.667  +6.667  +0.000    +0.000
   input delay                        -4.700  -4.700  -4.700  +0.000    +0.000
   data path                          -0.969  -1.167  -1.162  -0.198    +0.005
     port and input buffer            -0.127  -0.127  -0.128  -0.001    +0.000
     logic cells                      -0.833  -1.029  -1.023  -0.196    +0.006
     wires                            -0.010  -0.011  -0.011  -0.001    -0.001
   capture early less reference late  -0.190  -0.167  -0.200  +0.023    -0.033
     reference, late                  +1.644  +1.707  +1.991  +0.063    +0.284
     capture, early                   +1.455  +1.540  +1.792  +0.085    +0.251
     nominal skew                     -0.035  -0.005  -0.010  +0.030    -0.006
     derates                          -0.155  -0.162  -0.189  -0.007    -0.027
   clock uncertainty                  -0.220  -0.220  -0.220  +0.000    +0.000
   CRPR                               +0.000  +0.000  +0.000  +0.000    +0.000
   library setup                      -0.338  -0.332  -0.329  +0.007    +0.002
   slack                              +0.250  +0.081  +0.056  -0.169    -0.025
   =================================  ======  ======  ======  ========  ======

From release 2.0 to run C, u_out.east_tone[5] lost 0.198 ns, and 0.225 ns
of that is in the logic cells of the data path. The clock gained 0.026 ns,
since the east registers moved from 0.037 to 0.004 ns below the reference.
From run C to run D it lost 0.027 ns through the clock. The derates took
0.027 ns more on the 0.27 ns longer insertion, and the east register fell
0.010 ns further below the reference, while the setup time, with a slower
clock slew, gave back 0.009 ns. Of the 0.225 ns lost since release 2.0, the
data path thus took 0.227 ns and the clock 0.011 ns, and the setup time
gave back 0.013 ns.

2.4 Data path of u_out.east_tone[5]
-----------------------------------

The cells of the path of u_out.east_tone[5] after the input buffer are
compared in the following table. Runs C and D have the same cells.

.. table:: Data path of u_out.east_tone[5], slow corner (cell delay in ns)

   =====  ===================  =====  ===================  =====
   Stage  Release 2.0          Delay  Run C and run D      Delay
   =====  ===================  =====  ===================  =====
   1      nor2b_2 _39644_      0.108  nand2b_2 _59303_     0.142
   2      nor2_2 _45411_       0.084  inv_2 _59304_        0.050
   3      inv_2 _55365_        0.090  or2_1 _59311_        0.192
   4      inv_1 _55355_        0.114  inv_4 _72481_        0.088
   5      inv_4 rebuffer11088  0.089  inv_4 _59312_        0.087
   6      inv_4 rebuffer11089  0.074  inv_4 rebuffer10729  0.091
   7      nor2b_1 _55515_      0.107  nor2b_2 _59456_      0.057
   8      a21oi_1 _55516_      0.073  a21o_1 _59457_       0.167
   9      o21ai_1 _55517_      0.081  a21o_1 _59458_       0.171
   all                         0.820                       1.045
   =====  ===================  =====  ===================  =====

Both paths have nine cells, but synthesis of release 2.1 mapped the path
with non-inverting cells. The or2 and the two a21o take 0.530 ns where
release 2.0's nor2, a21oi and o21ai took 0.238 ns. The a21o cells are in
release 2.1's synthesized netlist (_59458_ takes
u_out.g_skid[1].entry_value[37] on one input), so placement, the timing ECO
and recovery did not make them. The cone of east_ready grew from 210 to 240
cells up to 56 registers and gates, and its repeater tree has one buffer
(release 2.0: two) ahead of two logic loads. The router put these paths
56 ps above sign-off in run D, so the flow saw +0.09 ns and left them.

2.5 Clock at the east registers
-------------------------------

The arrival at the ten worst east registers is compared with the reference
register and the mean of all flops in the following table.

.. table:: Clock arrival of the ten worst east registers and the reference register, slow corner (ns, mean of early and late)

   ===  =========  =========  ==============  =====  =====  =====  ==============
   Run  Mean of    Reference  Reference path  East   East   East   East mean
        all flops  register   gates/inv/buf   min    mean   max    less reference
   ===  =========  =========  ==============  =====  =====  =====  ==============
   2.0  1.566      1.566      1 / 0 / 8       1.529  1.531  1.535  -0.035
   C    1.626      1.626      1 / 4 / 7       1.597  1.621  1.637  -0.005
   D    1.896      1.896      2 / 8 / 3       1.861  1.886  1.923  -0.010
   ===  =========  =========  ==============  =====  =====  =====  ==============

The reference sits at the mean in every run, as sign-off chooses it. The
east registers sit 5 to 35 ps below it, which is small against the data
path's change. In run D the reference passes two gates and eight
inverters, and the derates take 0.095 ns on its late arrival and 0.094 ns
on the early arrival at u_out.east_tone[5].

2.6 Report lines
----------------

The figures above come from the following lines of sign-off's setup
reports at the slow corner. Release 2.0's report lists each group's five
worst paths only, so its east_ready lines are those of u_out.skid_count[1].

Release 2.0::

                       0.0583    0.0046    1.6444 ^ u_regs.g_pilot[47].chips[17]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                                 4.7000    6.3444 v input external delay
        2    8.6037    0.0299    0.1128    6.4721 v input1941/X (sg13g2_buf_8)
                       0.1038    0.0002    7.3579 ^ u_out.skid_count[1]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                       0.0730    0.0009    8.1231 ^ u_out.skid_count[1]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                                -0.3367    7.5664   library setup time
                                           0.2085   slack (MET)

Run C, from the timing group run for this trace::

                       0.0519    0.0054    1.7072 ^ u_regs.g_pilot[30].chips[16]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                                 4.7000    6.4072 ^ input external delay
        2   11.8571    0.0312    0.1104    6.5344 ^ input2274/X (sg13g2_buf_8)
                       0.0469    0.0003    7.5902 v u_out.east_tone[5]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_2)
                       0.0619    0.0011    8.2074 ^ u_out.east_tone[5]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_2)
                                -0.3348    7.6526   library setup time
                                           0.0625   slack (MET)

Run D::

        1    6.8040    0.0628    0.1910    1.0631 ^ u_out.u_clock_gate.u_cell/GCLK (sg13g2_slgcp_1)
        1    6.5036    0.0621    0.2220    1.5794 ^ u_out.g_prefetch[2].u_gate.u_cell/GCLK (sg13g2_slgcp_1)
                       0.1298    0.0019    1.9911 ^ u_out.g_prefetch[2].entry_word[61]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                                 4.7000    6.6911 ^ input external delay
        2   11.8866    0.0312    0.1104    6.8183 ^ input2274/X (sg13g2_buf_8)
                       0.0469    0.0003    7.8739 v u_out.east_tone[5]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_2)
        1    6.8040    0.0628    0.1728    7.6283 ^ u_out.u_clock_gate.u_cell/GCLK (sg13g2_slgcp_1)
                       0.0901    0.0011    8.4543 ^ u_out.east_tone[5]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_2)
                                -0.3253    7.9090   library setup time
                                           0.0350   slack (MET)

3. core_clk spread
==================

3.1 Arrival by gate level
-------------------------

The arrival at the 5,682 core_clk flops is given by gate levels on the
path in the following table. The last five columns split the mean arrival
into the tree above the first gate, the gates, and the inverters, buffers
and wires behind the first gate.

.. table:: core_clk flop arrival by gate level, slow corner (ns, mean of early and late)

   ===  ======  =====  =====  =====  =====  ======  =======  =====  =========  =======  ======
   Run  Gate    Sinks  Min    Mean   Max    Spread  Ungated  Gates  Inverters  Buffers  Wires
        levels                                      tree            behind     behind   behind
   ===  ======  =====  =====  =====  =====  ======  =======  =====  =========  =======  ======
   2.0  all     5682   1.463  1.566  1.629  0.166
        0       190    1.463  1.536  1.570  0.107   1.536    0.000  0.000      0.000    0.000
        1       5492   1.478  1.567  1.629  0.150   0.859    0.182  0.000      0.499    0.027
   C    all     5682   1.517  1.626  1.723  0.206
        0       190    1.535  1.609  1.648  0.113   1.609    0.000  0.000      0.000    0.000
        1       4468   1.517  1.626  1.723  0.206   0.989    0.166  0.301      0.140    0.031
        2       1024   1.569  1.627  1.692  0.123   0.665    0.370  0.426      0.126    0.040
   D    all     5682   1.728  1.896  2.188  0.460
        0       190    1.775  1.888  1.988  0.213   1.888    0.000  0.000      0.000    0.000
        1       4468   1.728  1.903  2.188  0.460   1.182    0.154  0.378      0.160    0.029
        2       1024   1.734  1.868  2.058  0.324   0.772    0.349  0.556      0.154    0.037
   ===  ======  =====  =====  =====  =====  ======  =======  =====  =========  =======  ======

The tree builder balanced the levels. In run C the means of levels 0, 1
and 2 lie within 18 ps, and in run D the two-level flops are 35 ps earlier
than the one-level flops. The second gate level therefore does not make the
spread. From release 2.0 to run C the mean rose by 0.060 ns and the spread
by 0.040 ns. From run C to run D the mean rose by 0.270 ns and the spread
from 0.206 to 0.460 ns.

The distribution is given in the following table, in bins of 0.1 ns.

.. table:: core_clk flop arrivals by bin and gate level, slow corner (count)

   ============  =======  =======  =======  =======  =======  =======  =======  =======  =======
   Arrival (ns)  2.0                        C                          D
                 level 0  level 1  level 2  level 0  level 1  level 2  level 0  level 1  level 2
   ============  =======  =======  =======  =======  =======  =======  =======  =======  =======
   1.4 to 1.5    25       107      0        0        0        0        0        0        0
   1.5 to 1.6    165      4431     0        43       1044     264      0        0        0
   1.6 to 1.7    0        954      0        147      3349     760      0        0        0
   1.7 to 1.8    0        0        0        0        75       0        10       845      295
   1.8 to 1.9    0        0        0        0        0        0        112      1329     329
   1.9 to 2.0    0        0        0        0        0        0        68       1573     296
   2.0 to 2.1    0        0        0        0        0        0        0        617      104
   2.1 to 2.2    0        0        0        0        0        0        0        104      0
   ============  =======  =======  =======  =======  =======  =======  =======  =======  =======

Release 2.0 and run C hold all their flops within 0.17 and 0.21 ns. Run D
spreads them over 0.46 ns, at every level alike.

3.2 Tree make-up
----------------

The core_clk tree cells are counted by the level of their branch in the
following table. A gate is counted at the level that it makes.

.. table:: core_clk tree cells by gate level and type

   ===  =====  =======  =========  =====  =====  ====
   Run  Level  Buffers  Inverters  Gates  Other  All
   ===  =====  =======  =========  =====  =====  ====
   2.0  0      132      0          0      0      132
        1      871      0          110    0      981
        all    1003     0          110    0      1113
   C    0      152      2          0      0      154
        1      163      933        110    0      1206
        2      3        188        14     0      205
        all    318      1123       124    0      1565
   D    0      152      2          0      0      154
        1      163      933        110    0      1206
        2      3        188        14     0      205
        all    318      1123       124    0      1565
   ===  =====  =======  =========  =====  =====  ====

Release 2.0's tree is buffers only. In release 2.1 the builder drove every
gated branch with inverters (933 at level 1 and 188 at level 2), and it
also made the root an inverter pair. Runs C and D have the same tree, since
recovery only resized it. The delay of one cell of each type is given in
the following table.

.. table:: Delay of one core_clk tree cell by type, slow corner (ns, input to output)

   ===  =======  ========  =====  =====  =====  =====
   Run  Branch   Type      Cells  Min    Mean   Max
   ===  =======  ========  =====  =====  =====  =====
   2.0  gated    buffer    871    0.119  0.170  0.224
   2.0  ungated  buffer    132    0.101  0.139  0.183
   2.0  ungated  gate      110    0.148  0.175  0.215
   C    gated    buffer    166    0.096  0.165  0.210
   C    gated    gate      14     0.155  0.183  0.210
   C    gated    inverter  1121   0.045  0.084  0.151
   C    ungated  buffer    152    0.089  0.132  0.188
   C    ungated  gate      110    0.129  0.157  0.233
   C    ungated  inverter  2      0.055  0.060  0.065
   D    gated    buffer    166    0.092  0.181  0.262
   D    gated    gate      14     0.142  0.184  0.206
   D    gated    inverter  1121   0.050  0.113  0.278
   D    ungated  buffer    152    0.091  0.147  0.253
   D    ungated  gate      110    0.130  0.152  0.234
   D    ungated  inverter  2      0.058  0.061  0.063
   ===  =======  ========  =====  =====  =====  =====

In run C a pair of inverters behind a gate takes 0.168 ns and a buffer
0.165 ns, so the inverter pairs cost no insertion there. After the
downsizing of run D a pair takes 0.226 ns against 0.181 ns for a buffer,
0.045 ns more. The arrival by the inverters on the path is given in the
following table.

.. table:: core_clk arrival by inverters on the path, slow corner (ns)

   =========  =====  =====  =====  =====  =====  =====
   Inverters  2.0           C             D
   on path    sinks  mean   sinks  mean   sinks  mean
   =========  =====  =====  =====  =====  =====  =====
   0          5682   1.566  0      --     0      --
   2          0      --     190    1.609  190    1.888
   4          0      --     1606   1.623  1606   1.870
   6          0      --     2977   1.637  2977   1.923
   8          0      --     909    1.596  909    1.857
   =========  =====  =====  =====  =====  =====  =====

The arrival does not rise steadily with the inverter count in either run,
because the builder balanced the branches.

3.3 Causes of the spread
------------------------

Each component's share in the variance of the arrival is given in the
following table. A share is the covariance of the component with the
arrival over the variance, so the shares of buffers, inverters, gates and
wires add up to one. Gate levels is the share of the level means, leaf
stage the share of the last cell and its wire. The last column is the share
of the change from the run before, where the flops are the same.

.. table:: Shares of the variance of the core_clk arrival, slow corner

   ===  =====  ======  =======  =========  =====  =====  =====  ===========
   Run  Sigma  Gate    Buffers  Inverters  Gates  Wires  Leaf   Change from
        (ns)   levels                                    stage  run before
   ===  =====  ======  =======  =========  =====  =====  =====  ===========
   2.0  0.031  3%      92%      0%         5%     3%     26%    --
   C    0.036  1%      112%     1%         3%     -15%   -7%    --
   D    0.095  2%      55%      50%        -6%    1%     -9%    75%
   ===  =====  ======  =======  =========  =====  =====  =====  ===========

The gate levels carry 1 to 3% of the variance in every run. The leaf
stages have a negative share in release 2.1, since the builder balanced
them against the branch above. In run D, 75% of the variance is the change
made by the downsizing, and the inverters carry half of it, where they
carried 1% in run C. The earliest and latest flops of each run are given
in the following table.

.. table:: Earliest and latest core_clk flops by component, slow corner (ns)

   ===  ========  ============================  =======  =====  =========  =======  =====  =========  =======  ======  ===========
   Run            Register                      Arrival  Gates  Inv / buf  Ungated  Gates  Inverters  Buffers  Wires   Leaf fanout
                                                                           tree            behind     behind   behind  / load (fF)
   ===  ========  ============================  =======  =====  =========  =======  =====  =========  =======  ======  ===========
   2.0  earliest  u_core_late.stages[0]         1.463    0      0 / 9      1.463    0.000  0.000      0.000    0.000   7 / 46.6
   2.0  latest    u_regs.g_pilot[34].chips[15]  1.629    1      0 / 8      1.034    0.172  0.000      0.394    0.029   8 / 67.5
   2.0  mean                                    1.566
   C    earliest  u_regs.g_path[6].victim[4]    1.517    1      4 / 6      1.140    0.167  0.200      0.000    0.010   6 / 42.8
   C    latest    u_regs.g_pilot[14].chips[11]  1.723    1      6 / 6      1.127    0.164  0.407      0.000    0.025   8 / 59.1
   C    mean                                    1.626
   D    earliest  u_search.tag_base[0]          1.728    1      4 / 7      0.736    0.161  0.226      0.562    0.043   8 / 59.0
   D    latest    u_regs.g_pilot[16].chips[28]  2.188    1      6 / 6      1.392    0.161  0.621      0.000    0.014   8 / 61.6
   D    mean                                    1.896
   ===  ========  ============================  =======  =====  =========  =======  =====  =========  =======  ======  ===========

The latest flop of run D (u_regs.g_pilot[16].chips[28]) arrives 0.485 ns
later than in run C. Its tree above the gate, where five buffers and one
inverter went from size 16 to 8, added 0.265 ns, and the four inverters
behind its gate, three of them taken from size 2 to 1, added 0.214 ns.

3.4 Downsizing, run C to run D
------------------------------

The tree cells that recovery resized in run D are given in the following
table with the change of their own delay.

.. table:: core_clk tree cells resized from run C to run D

   =============  ============  =====  ============  ===========
   Before         After         Cells  Cell delay    Cell delay
                                       change, mean  change, max
   =============  ============  =====  ============  ===========
   sg13g2_buf_16  sg13g2_buf_8  56     +0.041        +0.076
   sg13g2_buf_2   sg13g2_buf_1  17     +0.020        +0.056
   sg13g2_buf_4   sg13g2_buf_2  112    +0.009        +0.052
   sg13g2_inv_16  sg13g2_inv_8  72     +0.027        +0.055
   sg13g2_inv_2   sg13g2_inv_1  171    +0.034        +0.123
   sg13g2_inv_4   sg13g2_inv_2  489    +0.044        +0.127
   =============  ============  =====  ============  ===========

917 of the 925 resized cells are on core_clk (the other eight were not
traced). The change of the arrival by gate level is given in the following
table.

.. table:: core_clk arrival change from run C to run D by gate level (ns)

   =====  =====  ======  ======  ======  ======  ======  =============  =============
   Level  Sinks  Mean C  Mean D  Change  Change  Change  Resized cells  Resized cells
                                 min     mean    max     per path       on paths
   =====  =====  ======  ======  ======  ======  ======  =============  =============
   0      190    1.609   1.888   +0.229  +0.279  +0.370  6.1            32
   1      4468   1.626   1.903   +0.150  +0.277  +0.501  7.4            732
   2      1024   1.627   1.868   +0.141  +0.241  +0.382  7.5            171
   all    5682   1.626   1.896   +0.141  +0.270  +0.501                 917
   =====  =====  ======  ======  ======  ======  ======  =============  =============

Every flop moved later, by 0.141 to 0.501 ns. The change is split by
component in the following table.

.. table:: Mean core_clk arrival change from run C to run D by component (ns)

   =====  =====  =======  ======  =========  =======  ======  =======
   Level  Sinks  Ungated  Gates   Inverters  Buffers  Wires   Arrival
                 tree             behind     behind   behind
   =====  =====  =======  ======  =========  =======  ======  =======
   0      190    +0.279   +0.000  +0.000     +0.000   +0.000  +0.279
   1      4468   +0.193   -0.011  +0.077     +0.020   -0.003  +0.277
   2      1024   +0.107   -0.021  +0.130     +0.029   -0.003  +0.241
   all    5682   +0.181   -0.013  +0.084     +0.021   -0.003  +0.270
   =====  =====  =======  ======  =========  =======  ======  =======

Two thirds of the mean change (0.181 of 0.270 ns) is in the tree above the
gates, where 59 cells were resized, 31 of them size-16 buffers that every
flop below them shares. The rest is mostly in the 731 inverters resized
behind the gates. The change grows with the resized cells on the path, as
the following table shows.

.. table:: core_clk arrival change from run C to run D by resized cells on the path (ns)

   =======  =====  ======  ======  ======
   Resized  Sinks  Change  Change  Change
   cells           min     mean    max
   =======  =====  ======  ======  ======
   4        2      +0.180  +0.180  +0.180
   5        236    +0.141  +0.220  +0.278
   6        1369   +0.152  +0.214  +0.354
   7        1413   +0.173  +0.257  +0.372
   8        1665   +0.209  +0.295  +0.501
   9        797    +0.231  +0.341  +0.496
   10       200    +0.275  +0.329  +0.412
   =======  =====  ======  ======  ======

The same split from release 2.0 to run C, where the tree was built anew, is
given in the following table for the 5,390 flops of the same name.

.. table:: Mean core_clk arrival change from release 2.0 to run C by component (ns)

   =====  =====  =======  ======  =========  =======  ======  =======
   Level  Sinks  Ungated  Gates   Inverters  Buffers  Wires   Arrival
                 tree             behind     behind   behind
   =====  =====  =======  ======  =========  =======  ======  =======
   0      190    +0.073   +0.000  +0.000     +0.000   +0.000  +0.073
   1      4468   +0.095   -0.016  +0.301     -0.332   +0.006  +0.054
   2      732    -0.033   +0.177  +0.399     -0.484   +0.009  +0.069
   all    5390   +0.077   +0.011  +0.303     -0.341   +0.006  +0.057
   =====  =====  =======  ======  =========  =======  ======  =======

In run C the gated branches are faster than release 2.0's (inverters and
buffers together 0.03 to 0.04 ns less), but the tree above the gates is
longer by 0.077 ns, with 154 cells against 132.

3.5 Branch loads
----------------

The leaf stages are given in the following table: the leaf cells' fanout
and load, the arrival at the leaf cell's input and the delay from there to
the flop.

.. table:: Leaf stages of core_clk, min / mean / max, slow corner

   ===  ==========  =========  ==================  =====================  =====================
   Run  Leaf cells  Fanout     Load                Leaf input             Leaf stage
   ===  ==========  =========  ==================  =====================  =====================
   2.0  764         1 / 7 / 8  3.3 / 41.9 / 90.9   1.303 / 1.394 / 1.448  0.129 / 0.172 / 0.228
   C    854         1 / 7 / 8  3.3 / 38.4 / 108.9  1.404 / 1.529 / 1.628  0.051 / 0.097 / 0.201
   D    854         1 / 7 / 8  3.2 / 38.4 / 110.1  1.574 / 1.773 / 2.077  0.053 / 0.123 / 0.241
   ===  ==========  =========  ==================  =====================  =====================

The leaf loads are alike in all three runs (a mean of 38 to 42 fF and at
most eight flops). The leaf stage spreads by 0.10 to 0.19 ns in each run,
but the builder balanced it against the branch above, so it adds no
variance in release 2.1. The spread of run D is in the arrival at the leaf
cells' inputs (1.574 to 2.077 ns), that is in the resized cells above them.

3.6 Clock gates
---------------

The clock gates other than the register file's are listed in the following
table with their level, the flops that they clock directly, the mean
arrival at those flops and the tree cells above the gate and, as a mean,
below it.

.. table:: Clock gates of core_clk: level, flops, mean arrival (ns), tree cells above and below

   ==========================  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
   Gate                        2.0                                C                                  D
                               level  flops  mean   above  below  level  flops  mean   above  below  level  flops  mean   above  below
   ==========================  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
   u_bank0.u_capture_gate      1      48     1.523  6      2.0    1      48     1.618  8      4.0    1      48     1.969  8      4.0
   u_bank1.u_capture_gate      1      48     1.537  6      2.0    1      48     1.604  8      4.0    1      48     1.951  8      4.0
   u_bank2.u_capture_gate      1      48     1.547  6      2.0    1      48     1.571  7      4.0    1      48     1.862  7      4.0
   u_bank3.u_capture_gate      1      48     1.553  6      2.0    1      48     1.590  7      4.0    1      48     1.921  7      4.0
   u_ingest.u_clock_gate       1      487    1.558  4      4.0    1      487    1.562  6      6.0    1      487    1.794  6      6.0
   u_interp.u_clock_gate       1      643    1.550  4      4.0    1      160    1.599  5      6.0    1      160    1.785  5      6.0
   u_interp.u_derotate_gate    --     --     --     --     --     2      387    1.604  8      3.0    2      387    1.776  8      3.0
   u_interp.u_result_gate      --     --     --     --     --     2      24     1.578  9      4.0    2      24     1.823  9      4.0
   u_interp.u_step_gate        --     --     --     --     --     2      72     1.599  9      4.0    2      72     1.885  9      4.0
   u_out.g_prefetch[0].u_gate  --     --     --     --     --     2      64     1.665  8      4.0    2      64     2.030  8      4.0
   u_out.g_prefetch[1].u_gate  --     --     --     --     --     2      64     1.661  8      4.0    2      64     2.026  8      4.0
   u_out.g_prefetch[2].u_gate  --     --     --     --     --     2      64     1.643  8      4.0    2      64     1.917  8      4.0
   u_out.g_skid[0].u_gate      --     --     --     --     --     2      50     1.653  8      3.0    2      50     1.903  8      3.0
   u_out.g_skid[1].u_gate      --     --     --     --     --     2      50     1.656  8      3.0    2      50     1.950  8      3.0
   u_out.u_capture0_gate       1      64     1.501  5      3.0    1      64     1.651  8      4.0    1      64     1.893  8      4.0
   u_out.u_capture1_gate       1      64     1.500  5      3.0    1      64     1.622  8      4.0    1      64     1.869  8      4.0
   u_out.u_clock_gate          1      538    1.535  4      4.0    1      150    1.625  5      5.0    1      150    1.889  5      5.0
   u_out.u_first_gate          --     --     --     --     --     2      32     1.687  9      2.0    2      32     1.978  9      2.0
   u_out.u_word_gate           --     --     --     --     --     2      64     1.658  8      4.0    2      64     1.969  8      4.0
   u_regs.u_ctrl_gate          1      12     1.587  6      2.0    1      12     1.574  7      4.0    1      12     1.884  7      4.0
   u_result.u_capture_gate     1      65     1.596  6      3.0    1      65     1.614  7      4.0    1      65     2.055  7      4.0
   u_rotator.u_clock_gate      1      566    1.598  4      4.0    1      566    1.654  7      5.0    1      566    1.864  7      5.0
   u_search.u_best_gate        --     --     --     --     --     2      38     1.648  9      2.0    2      38     1.879  9      2.0
   u_search.u_clock_gate       1      585    1.539  3      4.0    1      432    1.624  5      6.0    1      432    1.787  5      6.0
   u_search.u_pass_gate        --     --     --     --     --     2      13     1.618  10     2.0    2      13     1.841  10     2.0
   u_search.u_result_gate      --     --     --     --     --     2      70     1.616  8      4.0    2      70     1.809  8      4.0
   u_search.u_score_gate       --     --     --     --     --     2      32     1.633  9      2.0    2      32     1.869  9      2.0
   u_sequencer.u_job_gate      1      36     1.527  6      2.0    1      36     1.549  7      4.0    1      36     1.831  7      4.0
   ==========================  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The register file's 96 gates are grouped in the following table. The
trace lists all 124 gates beside its tables (gates.rst).

.. table:: Register file gates of core_clk, grouped (ns)

   ===  =================  =====  =====  ========  =====  ========
   Run  Gates              Count  Flops  Min mean  Mean   Max mean
   ===  =================  =====  =====  ========  =====  ========
   2.0  u_regs.g_pilot[*]  64     2048   1.564     1.592  1.619
   2.0  u_regs.g_path[*]   32     192    1.519     1.539  1.567
   C    u_regs.g_pilot[*]  64     2048   1.567     1.644  1.703
   C    u_regs.g_path[*]   32     192    1.517     1.598  1.646
   D    u_regs.g_pilot[*]  64     2048   1.810     1.977  2.159
   D    u_regs.g_path[*]   32     192    1.762     1.840  1.941
   ===  =================  =====  =====  ========  =====  ========

The new gates of u_out (g_prefetch, g_skid, u_word_gate and u_first_gate)
are the latest groups of run D beside u_result.u_capture_gate and the
register file, between 1.90 and 2.03 ns. The east registers stay on
u_out.u_clock_gate, at level 1 (1.889 ns mean).

4. Fix
======

The trace puts the loss on the east_ready paths in the data path, with the
clock second. Rough gains at the worst east register, estimated from the
figures above and not yet seen in a run, are given in the following table.

.. table:: Estimated east_ready setup gain on run D, slow corner

   ============================================  ============  ===========================
   Measure                                       Gain (ns)     From
   ============================================  ============  ===========================
   release 2.0's data path cells                 up to +0.22   section 2.4
   no clock-tree downsizing (run C's tree)       +0.027        section 2.3, C to D
   tree above the gates kept at run C's sizes    about +0.013  derate on 0.125 ns of trunk
   buffers in place of inverter pairs            about +0.04   0.045 ns a pair, 1 against
                                                               1.8 pairs at the mean
   east registers at the reference               +0.010        section 2.5
   one gate level instead of two                 none          section 3.1
   ============================================  ============  ===========================

The data path needs a repair that sees it. The router reads these paths
56 ps too well, so the flow needs a margin of at least 60 ps on east_ready
before it works on them at all. Release 2.0's inverting forms of the same
stages (nor2, a21oi, o21ai) took 0.225 ns less than the or2 and a21o cells
of release 2.1, which is what there is to win.

The east registers already sit at the mean, 10 ps below the reference in
run D. One gate level in place of two, or a tighter skew bound, therefore
moves them against the reference by 10 ps at most, and the level means
differ by 35 ps only. The clock costs the east_ready paths mainly through
the insertion, because the derates act on the whole of both clock paths and
every 0.1 ns of insertion costs 10 ps of slack. Keeping the tree above the gates
and the inverters behind them at their run C sizes keeps the insertion near
1.63 ns. Buffers in place of the inverter pairs help only after downsizing,
and mainly because the east registers pass one pair where the average flop
passes 1.8. Clocking the east registers later on purpose gains one for one,
within their hold and their own outgoing paths.

5. Not checked
==============

Only the slow corner in func mode was traced. Shift mode, the typical and
fast corners and east_ready hold were not, and no gain in section 4 was
checked in a layout. The logic function of the east_ready cone of release
2.1 was not compared with release 2.0's beyond the cells on the worst
paths. Resized cells were matched by name between runs C and D only, since
release 2.0's tree is another build. The axi_clk tree was not traced.

The trace's own checks were seen to fail. With the setup uncertainty of a
copy of the constraints raised to 0.25 ns, trace_clock.tcl stopped on run C
with "worst setup 0.0325 ns, sign-off 0.0625 ns", and trace_paths.py stops
on a folder without sign-off timing.

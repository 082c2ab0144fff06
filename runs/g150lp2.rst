.. =============================================================================
.. g150lp2.rst : release 2.2, the low-power grade's tree and port margin
.. =============================================================================

==================================================
Release 2.2, the low-power grade's tree, runs
==================================================

1. Start
========

Release 2.2 is release 2.1's RTL and synthesized netlist (41,965 cells,
124 clock gates), laid out in the flow variant g150lp2 on the grade's
floorplan scripts (design plan, section 14). No RTL, bench or model file
changed, so release 2.1's lock, design, bench, coverage and mutant results
stand for it, and CI runs them on that RTL. The flow differs from release
2.1's in four settings, given in the following table.

.. table:: Flow settings of release 2.2 against release 2.1

   ======================  =============================  ==============================
   Setting                 Release 2.1                    Release 2.2
   ======================  =============================  ==============================
   flow constraints        xte_150.sdc                    xte_150_repair.sdc, which reads
                                                          xte_150.sdc and repairs
                                                          east_ready against 4.85 ns
   clock tree              inverters and buffers, 120 ps  buffers alone, 60 ps skew
                           skew bound                     bound, 120 ps slew at the
                                                          registers (slow corner)
   east registers          as the tree gives them         one sg13g2_buf_2 ahead of the
                                                          43 registers that east_ready's
                                                          paths end at
   recovery and ECO        50 ps setup in recovery, 0 in  70 ps in both, no tree cell
                           the ECO, tree cells of sizes   resized
                           16, 4 and 2 one size down
   ======================  =============================  ==============================

2. Trace
========

The trace of release 2.1's loss (Release 2.2 trace) found that 0.225 ns of
the 0.198 ns lost on east_ready between release 2.0 and run C is logic in
the data path, which synthesis mapped with an or2 and two a21o cells, and
that the router read those paths 56 ps above sign-off, so no stage repaired
them. The clock cost 0.027 ns more in run D through the derates on its
longer tree. The core_clk spread of run D (0.460 ns) came from the
downsizing of 925 tree cells after routing (75% of the variance), not from
the second gate level (1 to 3%). Release 2.2 therefore leaves the RTL alone,
builds a shorter buffer tree that is never resized, clocks the east_ready
capture registers later and has the flow repair east_ready against a longer
budget.

3. Tree candidates
==================

Tree settings were compared at the tree stage, each built on the same
placement, with the router's power estimate on release 2.1's activity (the
table of the design plan, section 14.2). Candidates T0 to T4 used release
2.1's placement, T5 to T7 release 2.2's. The figures read off each
candidate are given in the following table, as the router gave them after
the repair at both corners.

.. table:: Tree candidates, router's figures at the tree stage

   =====  ===========================  =====  ==============  ========  ==========
   Cand.  Settings                     Tree   Latency at      East      Tree power
                                       cells  build (ns)      ready     (mW)
                                                              (ns)
   =====  ===========================  =====  ==============  ========  ==========
   T0     release 2.1's                1,458  1.638 to 1.767  +0.020    5.676
   T1     buffers alone                1,059  1.678 to 1.836  +0.024    5.465
   T2     60 ps bound                  1,050  1.559 to 1.647  +0.066    5.886
   T4     buffers, 60 ps, slew aim     1,062  1.775 to 1.900  +0.025    4.671
          raised to 1.0
   T5     as T4                        1,097  1.760 to 1.837  -0.154     6.337
   T6     buffers, 60 ps, 120 ps slew  1,063  1.627 to 1.744  --        4.806
   T7     T6 with the east skew        1,071  1.627 to 1.744  -0.020    4.817
          buffers
   =====  ===========================  =====  ==============  ========  ==========

East_ready is the router's setup slack, against the grade's 4.7 ns for T0
to T4 and against the flow's 4.85 ns for T5 and T7 (add 0.150 ns to compare).
T6 was judged by its power alone. The latency is the builder's own figure.

4. Run A: slew aim as a share of the limit
==========================================

The first run of g150lp2 built T5. Without the skew buffers, the repair at
the tree stage left east_ready at -0.154 ns against 4.85 ns, 0.004 ns short
of the grade's budget, since sizing could not shorten the cone. With them
(45 registers behind sg13g2_buf_2), the tree stage ended at -0.002 ns. The
builder, given the same slew aim as a share of the libraries' limit as T4,
chose 854 buffers of size 8 on this placement, and the tree drew 6.34 mW,
1.67 mW more than T4's. Power recovery then stopped on its own hold guard::

   [ERROR FLW-0333] 1 endpoints fell under the hold margin: {u_coeff1.u_macro/A_DIN[18] 0.041 -> 0.036}

Run A was given up for its tree power. Its slew aim was replaced by a slew
in time units (T6), which held the builder's sizes on both placements.

5. Run B: the plan's tree
=========================

Run B built T7 and ran the rest of the flow. The router's figures by stage
are given in the following table, with setup at the slow corner against
the flow's constraints (east_ready against 4.85 ns) and hold at the fast
corner.

.. table:: Run B by stage, router's figures

   ============  ==========  =========  ======  ===========
   Stage         Setup WNS   Hold WNS   Cells   Utilization
                 (ns)        (ns)
   ============  ==========  =========  ======  ===========
   tree          -0.020      +0.100     49,529  53.2%
   global route  -0.004      +0.100     50,170  53.5%
   routed        -0.034      +0.025     50,171  53.5%
   recovered     -0.036      +0.047     50,171  53.3%
   timing ECO    -0.031      +0.105     50,239  53.3%
   final         -0.026      +0.104     50,239  53.3%
   ============  ==========  =========  ======  ===========

The global route check passed with no overflow and the detailed route with
no violation. Recovery resized 2,048 cells, added none, kept 944 on the
east_ready and SRAM capture paths and resized no clock cell. The timing ECO
changed 123 cells and brought hold back to +0.105 ns. It could not bring
the east_ready paths to its 70 ps margin by sizing, and they end at -0.026
ns against 4.85 ns, +0.124 ns against the grade's budget.

Sign-off gave SIGNOFF PASS (29 passed, with --record), setup +0.136 ns,
hold +0.095 ns at the fast corner, 27.574 mW, utilization 53.3%, static IR
drop 0.081%, 50,239 cells, every goal met::

   PASS  goals        7 of 7 items passed, 0 s
   figures: ... power_mw=27.574 period_ns=6.6665 setup_slack_ns=0.13607 hold_slack_ns=0.095295 ...
   SIGNOFF PASS xte_150lp2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ten worst setup endpoints at sign-off and the east_ready endpoints are
given in the following table beside the router's figures (make
g150lp2-router-signoff). The router times east_ready against the flow's
4.85 ns, so 150 ps of each east_ready difference is the budget, and the
rest (31 to 40 ps) is the router reading those paths low. On the register
paths the router reads 41 to 140 ps below sign-off, so the 70 ps margin of
case V2 is kept with room.

.. table:: Worst setup endpoints, router and sign-off, run B, slow corner

   ========================================  ========  ====  ======  ====  ==========
   Endpoint                                  Sign-off  Rank  Router  Rank  Difference
   ========================================  ========  ====  ======  ====  ==========
   u_search.g_lane[0].u_lane.sum_cosine[25]  +0.136    1     +0.031  50    -105 ps
   u_out.capture1[16]                        +0.139    2     +0.098  68    -41 ps
   u_rotator.second_low_3[32]                +0.145    3     +0.006  27    -139 ps
   u_rotator.second_low_3[27]                +0.146    4     +0.011  32    -135 ps
   u_rotator.second_low_3[29]                +0.149    5     +0.009  29    -140 ps
   u_out.capture1[24]                        +0.151    6     +0.103  70    -48 ps
   u_out.east_path[3]                        +0.155    7     -0.026  1     -181 ps
   u_out.capture1[21]                        +0.163    8     +0.117  78    -46 ps
   u_out.east_coefficient[2]                 +0.164    9     -0.024  3     -188 ps
   u_out.east_path[4]                        +0.164    10    -0.025  2     -190 ps
   ========================================  ========  ====  ======  ====  ==========

The worst paths before and after are given in the following table, from
sign-off at the slow corner.

.. table:: Worst setup paths, release 2.1 (run D) and release 2.2 (run B)

   ====  ==========================  ======  ========================================  ======
   Rank  Release 2.1                 Slack   Release 2.2                               Slack
   ====  ==========================  ======  ========================================  ======
   1     u_out.east_tone[5]          +0.035  u_search.g_lane[0].u_lane.sum_cosine[25]  +0.136
   2     u_out.east_tone[10]         +0.047  u_out.capture1[16]                        +0.139
   3     u_out.east_tone[2]          +0.053  u_rotator.second_low_3[32]                +0.145
   4     u_out.east_path[4]          +0.056  u_rotator.second_low_3[27]                +0.146
   5     u_out.east_coefficient[27]  +0.057  u_rotator.second_low_3[29]                +0.149
   ====  ==========================  ======  ========================================  ======

The east_ready paths at every corner of sign-off's timing, from make
g150lp2-port-margin, are::

   PASS  fast_1p32V_m40C: worst +1.0866 ns at u_out.east_coefficient[2]$_DFFE_PP0P_/D, 56 endpoints (76 s)
   PASS  slow_1p08V_125C: worst +0.1546 ns at u_out.east_path[3]$_DFFE_PP0P_/D, 56 endpoints (61 s)
   PASS  typ_1p20V_25C: worst +0.7500 ns at u_out.east_path[3]$_DFFE_PP0P_/D, 56 endpoints (65 s)
   port_margin: PASS, 3 corners at or above +0.150 ns

The east_ready target is met with 4.6 ps to spare. The router's timer reads
these paths 31 to 40 ps under sign-off in run B, where it read them 53 to
58 ps over sign-off in release 2.1, because the skew buffers' clock arrival
now differs between its parasitics and sign-off's. Its figure was not used
to decide.

6. Clock tree and power
=======================

The core_clk insertion delay from make clock-figures RELEASE=2.2 is given in
the following table beside release 2.1's, on the router's parasitics.

.. table:: core_clk insertion delay to the flops (ns)

   ===========  ======  =====  =====  =====  ======
   Release      Corner  Min    Mean   Max    Spread
   ===========  ======  =====  =====  =====  ======
   2.1 (run D)  slow    1.706  1.862  2.126  0.419
   2.2 (run B)  slow    1.492  1.577  1.706  0.214
   2.2 (run B)  fast    0.649  0.701  0.751  0.102
   ===========  ======  =====  =====  =====  ======

Release 2.2's spread includes the east skew buffers. The east port
registers arrive at 1.502 to 1.706 ns (mean 1.645 ns, 0.068 ns after the
flops' mean), the west ones at 1.498 to 1.575 ns. Sign-off's clock figures
are a mean latency of 1.591 ns and a skew of 0.200 ns (release 2.1: 1.896
and 0.460 ns).

Sign-off's power by group for release 2.1's runs C and D and for release
2.2 is given in the following table (scripts/power_groups.py on each
sign-off's per-instance report).

.. table:: Sign-off power by group (mW)

   ==========================  =====  ======  ======  =======  =======
   Group                       Run C   Run D   Run B  Cells D  Cells B
   ==========================  =====  ======  ======  =======  =======
   flops                       10.51  10.444  10.494    5,780    5,780
   SRAM macros                  5.44   5.438   5.438        7        7
   clock tree, root and trunk   2.18   1.790   1.227      121       50
   clock tree, mid-level        1.01   0.818   0.830      465      211
   clock tree, leaf, ungated    0.70   0.618   0.697       54       47
   clock tree, leaf, gated      1.49   1.299   1.782      822      763
   clock gates                  0.31   0.302   0.309      124      124
   logic and repair buffers     6.79   6.796   6.798   43,352   43,263
   total                       28.43  27.505  27.574       --       --
   ==========================  =====  ======  ======  =======  =======

Release 2.2's tree draws 4.536 mW, 0.846 mW less than run C's tree as built
and as much as run D's downsized one (4.525 mW), with 391 cells fewer. With
the SRAMs' clock states counted exactly (make g150lp2-macro-power) the block
draws 33.519 mW, under the goal of 34.10 mW (run D: 33.450 mW)::

   Block total: sign-off 27.574 mW, corrected 33.519 mW

The router's estimate by stage was 20.48 mW at placement, 24.62 mW at the
tree stage, 25.35 mW at global route, 24.24 mW routed, 24.06 mW recovered
and 24.23 mW final (make g150lp2-power).

7. Own checks
=============

On run B's layout the floorplan check passed (12 of 12), the outline is the
frozen one, and the reset X check and scan shift passed on the routed
netlist (eight chains of 811 to 812 flops and one of 98). The east_ready
margin check and the SRAM count passed as above. The east_ready check was
seen to fail on release 2.1's sign-off folder (make g150lp2-checks-fail)::

   FAIL  slow_1p08V_125C: worst +0.0350 ns at u_out.east_tone[5]$_DFFE_PP0P_/D, 56 endpoints (52 s)
   port_margin: FAIL, 1 of 3 corners below +0.150 ns or not timed

The SRAM count cannot fail on release 2.1's database, which draws 33.45 mW
by it, under the goal. It was seen to fail on release 2.1's run C
(34.38 mW) and on bad inputs in release 2.1's runs, and is unchanged.

8. Hand-off views
=================

The views of every release were rebuilt by the hand-off step from their
unchanged databases (integration notes, section 2). The parasitics are now
extracted by the open OpenROAD from the routed DEF, as sign-off extracts,
and equal sign-off's but for the date line, and each corner's constraints
are written in a session of their own after the parasitics are read, so
that they fold in sign-off's reference register. The output delays now fold
the late arrival into -max and the early one into -min, as the timer reads
a reference pin, which put release 2.1's outputs within 4 ps of sign-off
where they had been 0.19 ns short.

The view check now also times the grade's constraints flat as sign-off
reads them, and holds each port group's worst slack in the views within
20 ps of sign-off's at both corners. It fails on a port that the views make
kinder by more than 20 ps and on any negative slack in the views. The new
check, run once on release 2.1's views as built before (kept aside before
the rebuild), failed with 30 items, among them::

   FAIL  sdc func slow references: ... core_clk at u_regs.g_pilot[21].chips[10]$_DFFE_PP0P_/CLK in the file, sign-off's ...
   FAIL  signoff slow setup east_ready: the group's worst slack is +0.012 ns in the views and +0.041 ns at sign-off, -29.4 ps
   FAIL  signoff slow hold east_ready: ... +0.446 ns in the views and +0.420 ns at sign-off, +26.1 ps kinder
   SUMMARY  165 passed, 30 failed, 250 s

Its sign-off figure there is +0.041 ns rather than +0.035 ns, because the
check reads sign-off's way with those views' own parasitics. make
view-check-fail adds a case whose slow func file folds core_clk 80 ps late,
as release 2.1's did, and it fails at east_ready setup (-0.044 ns) for
every release. The rebuilt views of every release passed, 195 of 195 items
each, and the largest difference of a group's worst slack, views less
sign-off, and the least slack in the views are given in the following
table.

.. table:: Views against sign-off, both corners, after the rebuild

   =======  ==============  ==================================
   Release  Largest group   Least slack in the views
            difference
   =======  ==============  ==================================
   1.0      12.5 ps         +0.085 ns (scan_in, fast, hold)
   1.1      12.5 ps         +0.086 ns (scan_in, fast, hold)
   2.0      5.8 ps          +0.100 ns (scan_in, fast, hold)
   2.1      5.6 ps          +0.036 ns (east_ready, slow, setup)
   2.2      15.6 ps         +0.092 ns (west inputs, fast, hold)
   =======  ==============  ==================================

At one port, west_valid hold at the slow corner, the models of every
release read 28 to 45 ps less slack than flat timing, because the router's
timer wrote them. The check notes that port and passes it, since the group's
worst slack agrees and the difference costs margin only.

9. Release run
==============

The release run was made from a clean clone of the repository under /work,
with an empty build folder, at commit c599be4, moved to 35b9675 (which
only names release 2.2's folders earlier in the Makefile, so that the
hand-off finds them) before release 2.2's own checks. So that the new
release would be judged first within the session, the clone built the
layouts as make signoff does and then ran ``make g150lp-signoff``, ``make
g150lp2-signoff`` and ``make signoff``, each with
SIGNOFF_FLAGS=--release. The final DEFs came out as given in the following
table (sha256, first 12 digits).

.. table:: Final DEFs of the release run

   ===========  ============  ===============================
   Release      DEF           Reference
   ===========  ============  ===============================
   1.0          48d519e47af7  identical
   1.1          413b2313e286  identical
   2.0          ba1a9364b9a2  identical
   2.1          7c2830eda67a  identical
   2.2          98c63e51fc95  identical to run B
   ===========  ============  ===============================

The verdicts are given in the following table. Every own check named in
make signoff passed in each step, with the view check at 195 of 195 items
and the four failing cases of view-check-fail failing as they must for
every release, release 2.2's east_ready check at +0.1546 ns (and failing on
release 2.1's sign-off at +0.0350 ns), and its SRAM count at 33.519 mW.

.. table:: Sign-off in the release run (SIGNOFF_FLAGS=--release)

   =========  ==============================  =============================
   Release    Step                            Verdict
   =========  ==============================  =============================
   2.1        make g150lp-signoff             SIGNOFF PASS, 30 passed
   2.2        make g150lp2-signoff            SIGNOFF PASS, 30 passed
   1.0        make signoff                    SIGNOFF PASS, 30 passed
   1.1        make signoff                    SIGNOFF PASS, 31 passed
   2.0        make signoff                    SIGNOFF PASS, 30 passed
   2.1        make signoff                    SIGNOFF PASS, 30 passed
   2.2        make signoff                    not finished when the session
                                              ended (its own checks were
                                              running)
   =========  ==============================  =============================

So every release passed at the release bars in this run, release 2.2 in its
own step, but the single ``make signoff`` command had not reached its end.


10. Not checked
===============

Release 2.2's RTL is release 2.1's, so no new lock, bench, coverage or
mutant run was made beyond those of sign-off on release 2.2, which passed.
The trace covered only the slow corner in func mode. The east_ready target
holds with 4.6 ps to spare, and the router's timer reads those paths low
since the skew buffers went in, so a later layout change there needs
sign-off's timing. The flow's repair budget of 4.85 ns and the skew cell
were set from this run's figures, not derived from a sweep. The candidates
were compared with the router's power estimate, whose flop figures are
about half sign-off's, and only the chosen tree was taken to sign-off.

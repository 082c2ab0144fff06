.. =============================================================================
.. g150sp.rst : release 2.3, spare cells in the low-power grade
.. =============================================================================

==================================================
Release 2.3, spare cells in the low-power grade
==================================================

1. Start
========

Release 2.3 is release 2.2's RTL and synthesized netlist (41,965 cells),
laid out in the flow variant g150sp on release 2.2's floorplan scripts,
tree settings, skew buffers, repair budget and margins, with 43 spare cell
sets added at the end of global placement (design plan, section 15). No
RTL, bench or model file changed. The flow differs from release 2.2's as
given in the following table.

.. table:: Flow of release 2.3 against release 2.2

   ======================  ============================  ==================================
   Step                    Release 2.2                   Release 2.3
   ======================  ============================  ==================================
   end of global           channel opened, scan stitch   channel opened, 43 sets made on
   placement                                             rows and held in place, the
                                                         design placed again round them,
                                                         scan stitch
   placement repair        every cell free               the sets' logic, ties, tie nets
                                                         and reset nets held
   tree stage              as built, east skew buffers   the same, then every spare held
   recovery and ECO        70 ps setup margin            the same, spares untouched
   ======================  ============================  ==================================

2. Construction
===============

The sets were brought to their targets in the runs given in the following
table. Each row gives what failed and the fix that the next run carried.
Runs A to C stopped at placement or global route. Runs D to F went to the
final layout, and run D is the release.

.. table:: Runs of release 2.3

   ===  ====  =================================================  ===================================================
   Run  Sets  What was seen                                      Fix in the next run
   ===  ====  =================================================  ===================================================
   A    45    Early sign-off: 63 scan inputs after spare flops   The gate's enable is held low by the set's first
              unconstrained in both modes. The timer takes a     flop (D tied low, cleared by reset), so the timer
              clock gate with a tied enable as a constant, in    sees a clock at the spare flops.
              shift mode too. Recovery's incremental route left
              one congested edge.
   B    45    Global route: one edge over by a track at          The sets' logic, ties, tie nets and reset nets are
              (1278, 630) um. The spare check on the placement:  held from creation; the reset buffer is the
              placement repair had resized 36 reset buffers,     sg13g2_buf_1 that repair chooses.
              removed 7, moved the flops' resets onto its own
              buffers and merged two tie nets, so 2 of 45 sets
              were whole.
   C    45    Global route: one edge over at (1206, 601) um,     The sets' cells go onto rows and sites and stay
              120 um from the nearest set, where legalization    there, and the design is placed again round them
              had packed the cells that the sets displaced.      by an incremental global placement. Centres keep
              Reach 201.4 um at 6 sites, a set's cell 30.8 um    clear of the placement blockages and cover 190 um.
              from its centre.
   C2   53    Stopped at placement: 2.2% of the cells. The       Rows of centres spaced from the blockages' edge,
              first row of centres stood 36 um from the band's   not from the core's, and the sites under placement
              edge, so every gap in it needed a set of its own.  blockages no longer counted as sites to reach.
   D    43    Sign-off passed. 34.890 mW with the SRAMs' states  The clock gates were taken off the clock for the
              counted, over the goal: the tree builder gave the  tree build and hung on the built tree's nearest
              43 gates 15 leaf nets of their own, 370 um apart,  ungated net with room.
              and the tree drew 1.273 mW more than in 2.2.
   E    43    Flow's final timing -0.343 ns: a gate hung on an   Nets that clock an SRAM or a clock gate of the
              SRAM's leaf net made that SRAM's clock late, and   design are left out.
              its read paths failed.
   F    43    Global route -0.306 ns at u_bank2's read paths:    None. The release is run D, and the power goal by
              the gates on trunk nets (up to 553 um of wire)     the own count stands open (signoff/pending).
              delayed the SRAM's branch by 0.77 ns.
   ===  ====  =================================================  ===================================================

Runs D, E and F are three attempts at the power goal that differ in cause
and fix. A gate at the set needs a branch of the ungated tree of its own,
and a gate hung on the built tree moves the branch that it joins. Two ways
were not tried: a gate placed beside the nearest ungated sink (258 um from
its set on the median, up to 678 um, with the gated net to its flops quiet
in the functional mode but too long for one gate's drive), and a gate on a
gated leaf, which would clock the spare flops only when that unit runs.

3. Run D
========

Run D's DEF is 24f01110009b. The router's figures by stage are given in the
following table, with setup at the slow corner against the flow's
constraints and hold at the fast corner.

.. table:: Run D by stage, router's figures

   ============  ==========  =========  ======  ===========
   Stage         Setup WNS   Hold WNS   Cells   Utilization
                 (ns)        (ns)
   ============  ==========  =========  ======  ===========
   placement     +0.033      --         49,292  --
   tree          +0.004      +0.100     50,546  54.0%
   global route  +0.060      +0.100     51,129  54.4%
   routed        +0.077      +0.028     51,131  54.4%
   recovered     +0.072      +0.027     51,131  54.1%
   timing ECO    +0.072      +0.086     51,231  54.1%
   final         +0.032      +0.097     51,231  54.1%
   ============  ==========  =========  ======  ===========

Global route had no overflow and the detailed route no violation. The tree
stage put one sg13g2_buf_2 ahead of 52 east_ready capture registers on nine
leaf nets (release 2.2: 43). Recovery resized 2,749 cells, kept 949 on the
east_ready and SRAM capture paths and resized no clock cell, and the timing
ECO changed 139 cells.

Sign-off gave SIGNOFF PASS (29 passed, with --record), setup +0.164 ns,
hold +0.103 ns at the fast corner, 28.945 mW, utilization 54.1%, static IR
drop 0.070%, every goal met::

   PASS  goals        7 of 7 items passed, 0 s
   figures: ... power_mw=28.945 period_ns=6.6665 setup_slack_ns=0.16411 hold_slack_ns=0.10251 ... utilization=0.54123
   SIGNOFF PASS xte_150sp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The east_ready paths at every corner, from make g150sp-port-margin, are::

   PASS  fast_1p32V_m40C: worst +1.1077 ns at u_out.east_path[1]$_DFFE_PP0P_/D, 56 endpoints (75 s)
   PASS  slow_1p08V_125C: worst +0.1914 ns at u_out.east_path[1]$_DFFE_PP0P_/D, 56 endpoints (73 s)
   PASS  typ_1p20V_25C: worst +0.7708 ns at u_out.east_coefficient[7]$_DFFE_PP0P_/D, 56 endpoints (69 s)
   port_margin: PASS, 3 corners at or above +0.150 ns

The worst paths before and after are given in the following table, from
sign-off at the slow corner.

.. table:: Worst setup paths, release 2.2 (run B) and release 2.3 (run D)

   ====  ========================================  ======  ========================================  ======
   Rank  Release 2.2                               Slack   Release 2.3                               Slack
   ====  ========================================  ======  ========================================  ======
   1     u_search.g_lane[0].u_lane.sum_cosine[25]  +0.136  u_search.g_lane[0].u_lane.sum_cosine[25]  +0.164
   2     u_out.capture1[16]                        +0.139  u_out.capture1[13]                        +0.175
   3     u_rotator.second_low_3[32]                +0.145  u_search.g_lane[0].u_lane.sum_cosine[31]  +0.176
   4     u_rotator.second_low_3[27]                +0.146  u_interp.product[27]                      +0.183
   5     u_rotator.second_low_3[29]                +0.149  u_out.capture1[8]                         +0.185
   6     u_out.capture1[24]                        +0.151  u_out.east_path[1], from east_ready       +0.191
   ====  ========================================  ======  ========================================  ======

The worst setup endpoints at sign-off are given in the following table
beside the router's figures (make g150sp-router-signoff). The router times
east_ready against the flow's 4.85 ns, so 150 ps of each east_ready
difference is the budget, and the router reads those paths 14 to 18 ps
above sign-off (release 2.2: 31 to 40 ps below). On the register paths it
reads 30 to 151 ps below sign-off, so the 70 ps margin of case V2 holds.

.. table:: Worst setup endpoints, router and sign-off, run D, slow corner

   ========================================  ========  ====  ======  ====  ==========
   Endpoint                                  Sign-off  Rank  Router  Rank  Difference
   ========================================  ========  ====  ======  ====  ==========
   u_search.g_lane[0].u_lane.sum_cosine[25]  +0.164    1     +0.042  2     -122 ps
   u_out.capture1[13]                        +0.175    2     +0.143  81    -33 ps
   u_search.g_lane[0].u_lane.sum_cosine[31]  +0.176    3     +0.048  3     -129 ps
   u_interp.product[27]                      +0.183    4     +0.032  1     -151 ps
   u_out.capture1[8]                         +0.185    5     +0.155  92    -30 ps
   u_out.east_path[1]                        +0.191    6     +0.059  6     -132 ps
   u_rotator.second_high_3[23]               +0.192    7     +0.090  46    -101 ps
   u_out.east_coefficient[7]                 +0.193    8     +0.057  4     -136 ps
   u_search.g_lane[0].u_lane.sum_cosine[29]  +0.194    9     +0.057  5     -136 ps
   u_out.east_coefficient[1]                 +0.196    10    +0.060  8     -136 ps
   u_out.east_path[3]                        +0.197    11    +0.064  9     -133 ps
   u_out.east_coefficient[28]                +0.200    14    +0.065  10    -135 ps
   u_rotator.first_low_3[25]                 +0.203    16    +0.059  7     -144 ps
   ========================================  ========  ====  ======  ====  ==========

The own spare check on the final layout (make g150sp-spares) gave::

   PASS  sets         43 complete of 43 sets, mix sg13g2_sdfrbpq_1=2,sg13g2_slgcp_1=1,sg13g2_buf_1=1,...
   PASS  share        1.68% (860 spare of 51238 cells, target 1 to 2%), 287875 fill and decap cells excluded, 2 antenna cells counted
   PASS  reach        worst site 198.2 um from a set at (755.76, 977.13), 0 of 1010008 sites beyond 200 um
   PASS  extent       every cell within 22.9 um of its set's centre (set 0, limit 25 um)
   PASS  fanout       most loads: clock 2, reset 2, feeding 8 (limit 8, reset nets 7)
   PASS  connections  860 spare cells, 0 faults, reset root of the core_clk flops _42406_ Y (5637 of 5682)
   PASS  cone         east_ready cone 231 cells to 56 endpoints, nearest spare spare_27_tie_0 24.0 um from _72018_ (clearance 10 um)

Every spare clock and reset net drives its set's two flops. The nets that
feed the spare gates are the 15 leaf nets that the tree builder made for
them, with 2 to 7 loads, and the nets that feed the reset buffers carry
1 to 8 loads (build/g150sp/spare_nets.txt).

4. Clock tree and power
=======================

Sign-off's power by group for release 2.2 (run B) and release 2.3 (run D)
is given in the following table, from each sign-off's per-instance report.

.. table:: Sign-off power by group (mW)

   ============================  ======  ======  =======  =======
   Group                         2.2     2.3     Cells    Cells
                                 run B   run D   2.2      2.3
   ============================  ======  ======  =======  =======
   flops                         10.494  10.483    5,780    5,780
   SRAM macros                    5.438   5.438        7        7
   clock tree                     4.536   5.809    1,071    1,193
   clock gates                    0.309   0.312      124      124
   logic and repair buffers       6.798   6.797   43,263   43,272
   spare cells                       --   0.106       --      860
   total                         27.574  28.945       --       --
   ============================  ======  ======  =======  =======

The spare cells themselves draw 0.106 mW: 0.096 mW in their clock gates'
clock pins, 0.010 mW in their flops (mostly at the scan input, which
follows the flop before it on its chain) and nothing measurable in the
rest. The tree draws 1.273 mW more,
with 122 cells more, because the builder clustered the 43 gates into 15
leaf nets of their own, each spanning several sets. With the SRAMs' clock
states counted exactly (make g150sp-macro-power) the block draws::

   Block total: sign-off 28.945 mW, corrected 34.890 mW

which misses the goal of 34.10 mW by 0.79 mW. Sign-off's own power goal is
met. The miss stands in signoff/pending.

5. Own checks
=============

On run D's final layout: floorplan 12 of 12, outline, the spare check (8 of
8) and its two failing cases (release 2.2's layout, no sets; run D's layout
with set 20 taken out, a hole in the reach), reset X check, scan shift
through every chain (8 chains, 824 to 98 flops, the 86 spare flops
included), views and their check (195 of 195) and its four failing cases,
clock figures, east_ready margin (+0.191 ns). The SRAM power count fails as
above. Release 2.2's final DEF rebuilt to 98c63e51fc95 with the new hook of
global placement in place.

6. Metal-only trial
===================

The trial on run D's database is recorded in Release 2.3 metal-only trial.

7. Release run
==============

The release run was one ``make signoff SIGNOFF_FLAGS=--release`` from a
clean clone under /work with an empty build folder, started at commit
3bb2929 at 05:19 UTC. The clone was moved to b77fafe, which changes only
scripts/clock_figures.tcl (drivers that load nothing pass without
parasitics), before any release's own checks ran. The layouts took
1,026 s, and the own checks and sign-off runs 10,552 s, 11,580 s (3.2 h)
in all. The final DEFs are given in the following table.

.. table:: Final DEFs of the release run

   =======  ============  ===========================================
   Release  DEF (sha256)  Sign-off at the release bars
   =======  ============  ===========================================
   1.0      48d519e47af7  SIGNOFF PASS, 30 passed
   1.1      413b2313e286  SIGNOFF PASS, 31 passed
   2.0      ba1a9364b9a2  SIGNOFF PASS, 30 passed
   2.1      7c2830eda67a  SIGNOFF PASS, 30 passed
   2.2      98c63e51fc95  SIGNOFF PASS, 30 passed
   2.3      24f01110009b  see below
   =======  ============  ===========================================

Every own check of every release passed, the SRAM counts of releases 2.1
(33.450 mW) and 2.2 (33.519 mW) and the east_ready margins of releases 2.2
and 2.3 (+0.191 ns) included, except release 2.3's SRAM count (34.890 mW,
pending). Release 2.3's own checks gave the spare check 8 of 8 with both
failing cases, views 195 of 195, scan shift and reset X passing, and clock
figures with 516 unloaded spare outputs left unannotated. Its sign-off
gave::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for xte_150sp: run once with --record, and commit it
   SIGNOFF FAIL xte_150sp (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The clone predated the commit of run D's recorded row, and every other
check passed with run D's figures. Release 2.3's sign-off was run again at
the release bars in the same clone after it was moved to 14b9e64, which
adds that row and documents only::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS xte_150sp: 30 passed; not applicable: frozen, rebuilt, levels, faults

That run took 1,370 s and gave the same figures as run D (setup +0.164 ns,
hold +0.103 ns, 28.945 mW).
So the single make signoff did not give SIGNOFF PASS on all six releases
in one go.

8. Not checked
==============

The unit table of design plan section 15.5 rests on a lumped-load estimate
of the detour, not on a routed fix. No RTL fix was made through the spares,
so the cells of a real fix were not counted against the mix. The clock
figures and port slack of the integration notes are run D's. The router's
power estimate by stage (make g150sp-power) was not run.

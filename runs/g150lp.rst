.. =============================================================================
.. g150lp.rst : release 2.1, the grade's power recovered
.. =============================================================================

=========================================
Release 2.1, the grade's power, runs
=========================================

1. Start
========

Release 2.1 is the 150 MHz grade with the power patch (eco/power.patch) on
top of ECO 1's RTL, laid out in the flow variant g150lp on the grade's
floorplan scripts and constraints (design plan, section 13). The patch adds
fourteen register-group clock gates behind the unit gates of u_interp, u_out
and u_search and drives each SRAM's A_REN as enable and not write. On the
patched RTL the locked bench passed all 12 runs, with 2,080 cycles a path,
and sign-off's coverage and mutant groups passed: lines 100%, branches
97.0% (454 of 468, nine of the 14 misses being the hold branches behind the
new gates, which the gate never clocks), mutants 27 of 30 with no survivor
in the new logic. Synthesis at 6.6665 ns gave 41,965 cells, 124 clock gates
and 634,546 um2 (release 2.0: 41,815, 110 and 632,326 um2).

The runs are summarized in the following table. Slack is the router's, in
ns, with setup at the slow corner and hold at the fast one.

.. table:: Runs of release 2.1

   ===  ===========================  ==========  ========  ========  ========  ========  =========================
   Run  Change                       Placed WNS  GRT WNS   GRT       Routed    Routed    Result
                                     (ideal)               overflow  setup     hold
   ===  ===========================  ==========  ========  ========  ========  ========  =========================
   A    the grade's flow on the      +0.198      +0.055    7 edges   --        --        stopped at the route
        patched RTL                                                                      check
   B    placer's routing target      +0.203      +0.002    0         +0.044    +0.105    recovery after the ECO
        0.95                                                                             stopped under its margin
   C    recovery before the timing   +0.203      +0.002    0         +0.044    +0.105    SIGNOFF PASS, 28.43 mW;
        ECO                                                                              34.38 mW counted from the
                                                                                         SRAMs' states
   D    clock buffers of sizes 16,   +0.203      +0.002    0         +0.022    +0.102    SIGNOFF PASS (section 6)
        4 and 2 one size down                                                            and recorded
   ===  ===========================  ==========  ========  ========  ========  ========  =========================

2. Run A: the grade's flow
==========================

Placement met the grade with ideal clocks (+0.198 ns), and the placement
gate passed. The global route ended with overflow on seven gcell edges of
one track each, five of them in one cluster in the middle of the core, so
the route check stopped the run::

   violation type: Horizontal congestion
       srcs: ... net:u_regs.g_pilot\[34\].chips\[13\] net:u_regs.g_pilot\[50\].chips\[15\]
       comment: capacity:19 usage:20 congestion:1
       bbox = (892.8000, 633.6000) - (900.0000, 640.8000) on Layer -

The cluster is the register file's read-back of the pilot registers. In a
window of 100 x 110 um round it, run A placed 469 cells where release 2.0
placed 326, most of them a22oi, nand4 and and4 cells of the read
multiplexer. The global placer's own estimate showed it: its last routing
estimate put the top 1% of demand at 1.020 of its target, where release 2.0
ended at 0.966 and routed clean.

3. Run B: the placer aims lower
===============================

The global placer's routing target was set to 0.95 for this variant alone
(GLOBAL_PLACEMENT_ARGS), so that its cell inflation goes on until the
hottest 1% is under the demand that release 2.0 had. It took two rounds of
inflation (1.101, 1.044 and 1.048 of the new target). The first global
routes overflowed 2,267 tracks against 2,894 in run A, and the repair ended
with none. Detailed routing was clean, and the timing ECO changed 131 cells
(+0.044 ns).

Power recovery then ran on the ECO's database. It downsized 2,554 cells with
a setup margin of 50 ps, but the new wires took the worst setup from +0.044
to +0.013 ns, under its own margin, and the stage stopped there. The
recovery was moved ahead of the timing ECO, which repairs what the new wires
move.

4. Run C: recovery before the timing ECO
========================================

Recovery on run B's routed database downsized 2,531 cells, 965 cells on the
east_ready and SRAM capture paths being held, lost no endpoint's 40 ps of
hold and left no slew or load violation. It took the cell area from 801,566
to 793,357 um2 and the router's setup from +0.037 to +0.044 ns. The timing
ECO then changed 131 cells. Sign-off passed every check (29 passed) with
setup +0.062 ns, hold +0.104 ns and 28.43 mW, well under the goal of
34.10 mW.

The SRAM share of that figure fell from 10.18 to 5.44 mW, although the
reads and writes are the same and A_REN changes only idle clock edges
(0.21 mW, plan section 13.2). The macros' Liberty gives the A_CLK energy by
the state of A_MEN, A_WEN and A_REN (a read 37.8 pJ, a write 48.4 pJ, an
idle edge 0 to 1.5 pJ), and sign-off weights each state by the product of
the three pins' duties, as if they were independent. In release 2.0, A_REN
was the inverse of the write and high in most cycles, so the product came
close to the real read count. In release 2.1, A_REN is high only in reads,
and the product of A_MEN's and A_REN's duties counts a read in only a small
share of the cycles that have one. The project's own check
(scripts/macro_power.py) counts the states exactly from the workload's reads
and writes and reproduces sign-off's duty product within 0.5% for every
macro. Its figures are given in the following table.

.. table:: SRAM clock power, sign-off and exact states

   =========  ===========  ===========  ===========  ===========
   Release    Sign-off     Exact        Sign-off     Corrected
              macros       macros       block        block
   =========  ===========  ===========  ===========  ===========
   2.0        10.176 mW    11.591 mW    37.060 mW    38.474 mW
   2.1 run C   5.438 mW    11.383 mW    28.433 mW    34.378 mW
   =========  ===========  ===========  ===========  ===========

Counted exactly, run C saved 4.10 mW (10.7%), but drew 34.38 mW, over the
goal. The goal stays at 34.10 mW, and the own check is held to it as well,
so a further measure was needed.

5. Run D: clock buffers one size down
=====================================

The plan's sizing item covers the clock buffers too. On release 2.0's
routed layout, the recovery stage had taken the tree's buffers of sizes 16,
4 and 2 one size down with every check clean (router's estimate 1.09 mW
less), while size 8 took hold at the fast corner under the margin. Run D
does the same in the recovery stage. It downsized 3,468 cells, 925 of them
clock-tree inverters and buffers, and held every endpoint's hold margin.
The timing ECO changed 304 cells, mostly hold repair where the tree had
moved (+0.022 ns setup, +0.102 ns hold, 790,284 um2, 53.3%).

Its whole sign-off with ``--record`` gave the following::

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  goals        6 of 6 items passed
   figures: bench_path_cycles=2080 synth_cells=41965 cell_area_um2=7.9028e+05
     power_mw=27.505 period_ns=6.6665 setup_slack_ns=0.035048 hold_slack_ns=0.099912
     max_delays_ns=6.6665 utilization=0.53288
   SIGNOFF PASS xte_150lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own check (``make g150lp-macro-power``) counted the SRAMs' states on the
same run::

   Block total: sign-off 27.505 mW, corrected 33.450 mW

That is under the goal of 34.10 mW by 0.65 mW, and 13.1% under release
2.0's 38.47 mW counted the same way. The project's own checks passed on run
D's layout: floorplan (12 of 12), outline, reset X check, scan shift through
all eight chains, equivalence of the routed netlist with the patched RTL,
the views and their check (153 of 153, worst model difference -28.5 ps at
the slow corner and -13.9 ps at the fast one), the check's three failing
cases, and the clock figures.

Run D's routed layout is shown below (``make g150lp-picture``). The macro
arrangement, outline and keep-outs are the grade's.

.. image:: ../doc/images/g150lp_layout.png
   :width: 600

6. Power by group
=================

The power of release 2.0 and of run D by group is given in the following
table, from sign-off's per-instance reports (scripts/power_groups.py). The
SRAM row is given both as sign-off reports it and counted from the exact
access states.

.. table:: Power by group, release 2.0 and run D

   ===============================  ==========  ==========  ==========
   Group                            Release     Run D       Change
                                    2.0 (mW)    (mW)        (mW)
   ===============================  ==========  ==========  ==========
   flops                            13.167      10.444      -2.723
   clock tree, root and trunk        1.787       1.790      +0.003
   clock tree, mid-level             1.143       0.818      -0.325
   clock tree, leaf, ungated         0.673       0.618      -0.055
   clock tree, leaf, gated           2.810       1.299      -1.511
   clock gates                       0.272       0.302      +0.030
   logic and repair buffers          7.032       6.796      -0.236
   SRAM macros, sign-off            10.176       5.438      -4.738
   SRAM macros, exact states        11.591      11.383      -0.208
   total, sign-off                  37.060      27.505      -9.555
   total, exact states              38.474      33.450      -5.024
   ===============================  ==========  ==========  ==========

The tree of run D has 1,462 cells against 1,024, because the tree builder
drove the gated branches with inverter pairs, and the recovery took 925 of
them one size down. The three units that carry the new gates are given in
the following table against the plan's estimate of each (plan, section
13.3). Their flops and tree together gave 4.10 mW against an estimate of
3.79 mW, the tree's share including the clock downsizing.

.. table:: Units with new gates, release 2.0 and run D

   =========  ===============  ===============  ==========  ========  ==========
   Unit       Flops (mW)       Tree (mW)        Clocked     Saving    Estimate
              2.0 / run D      2.0 / run D      fraction    (mW)      (mW)
   =========  ===============  ===============  ==========  ========  ==========
   u_interp   2.203 / 0.827    0.954 / 0.285    0.60, 0.19  2.045     1.840
   u_out      2.416 / 1.555    0.804 / 0.423    0.51, 0.26  1.242     1.343
   u_search   2.726 / 2.260    0.866 / 0.524    0.51, 0.38  0.808     0.605
   =========  ===============  ===============  ==========  ========  ==========

Every other unit keeps its clocked fraction (u_ingest 0.34 for 8,193 west
transfers, u_rotator 0.51), and the enabled cycles of every macro are as in
release 2.0. The workload's energy is 4,432 nJ by sign-off and 5,390 nJ
counted exactly (release 2.0: 5,972 and 6,200 nJ). The sustained run
streams six paths (12,288 beats), so a streamed path costs 898 nJ counted
exactly, against 1,033 nJ in release 2.0.

The router's estimate (``make g150lp-power``, typical corner, on the
simulator's activity of release 2.1's synthesized netlist, 82 to 85% of pins
annotated) is compared with sign-off for run D's final layout in the
following table.

.. table:: Router's estimate and sign-off, run D, final layout

   ==============  ==========  ==========
   Group           Router      Sign-off
                   (mW)        (mW)
   ==============  ==========  ==========
   flops            6.836      10.444
   clock tree       4.654       4.525
   clock gates      0.295       0.302
   other logic      6.958       6.796
   SRAM macros      5.439       5.438
   total           24.182      27.505
   ==============  ==========  ==========

The router charges a flop about half sign-off's energy for a clock edge
with no data change, so its estimates are used only to compare stages of one
layout: 20.5 mW at placement (ideal clocks), 26.3 at global route, 25.2
after detailed routing, 24.0 after recovery and 24.2 final. Both tools
weight the SRAM states by duty products.

7. Timing of the patch
======================

The setup slack of each new gate's enable at the slow corner, in the
router's timer on the final layout with the flow's corner parasitics
(``make g150lp-paths``), is given in the following table with the gate's
clock arrival.

.. table:: Enables of the new gates, slow corner, run D

   ============================  ========  ==========
   Gate                          Slack     Clock (ns)
   ============================  ========  ==========
   u_interp.u_result_gate        +3.308    1.328
   u_interp.u_derotate_gate      +3.359    1.135
   u_interp.u_step_gate          +3.276    1.327
   u_out.u_first_gate            +2.873    1.678
   u_out.u_word_gate             +2.468    1.429
   u_out.g_prefetch[0..2]        +2.192    1.425 to 1.454
   u_out.g_skid[0..1]            +2.202    1.454
   u_search.u_score_gate         +2.231    1.515
   u_search.u_pass_gate          +3.904    1.597
   u_search.u_best_gate          +3.217    1.514
   u_search.u_result_gate        +1.833    1.255
   ============================  ========  ==========

The interpolator's add loops (case Q1) keep their time. The step registers
are clocked 0.12 ns after value_re and value_im (2.054 against 1.937 ns),
and the loops into value_re, value_im and phase have +0.512, +0.825 and
+1.010 ns. A_REN and A_MEN of every macro (case Q7) have at least +1.07 ns
of setup and +0.79 ns of hold at the slow corner, and +0.23 ns of hold at
the fast one (u_coeff0 A_REN).

Sign-off's five worst setup endpoints at the slow corner are all east
register paths from east_ready, which downsizing left alone. They are given
in the following table beside the router's figure (case W5).

.. table:: Worst setup endpoints of sign-off, slow corner, run D

   ============================  ==========  ========  ==========
   Endpoint                      Sign-off    Router    Difference
   ============================  ==========  ========  ==========
   u_out.east_tone[5]            +0.035      +0.091    +56 ps
   u_out.east_tone[10]           +0.047      +0.100    +53 ps
   u_out.east_tone[2]            +0.053      +0.107    +54 ps
   u_out.east_path[4]            +0.056      +0.114    +58 ps
   u_out.east_coefficient[27]    +0.057      --        --
   ============================  ==========  ========  ==========

On these port paths the router was up to 58 ps above sign-off, more than the
18 ps seen in release 2.0 on register paths, so its figures there must not
be read alone. The router's own ten worst endpoints are the search lane's
sum_cosine bits (-0.040 to +0.030 ns) and the rotator's third_low_3 bits,
all above +0.057 ns in sign-off, which reports only each group's five worst.
In release 2.0 the east_ready paths had +0.209 ns. The clock figures show
a longer core_clk tree (mean insertion 1.862 ns at the slow corner, 0.31 ns
more than release 2.0) and a wider spread at the east registers (0.077
against 0.037 ns). The cause of the lost 0.17 ns on these paths was not
traced further.

8. Release 2.1 run
==================

Release 2.1 is commit ad13ddf. From a clean clone of it under the project's
work folder, with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--release`` built the layout of release 1.0 beside the two
grade layouts, then ECO 1, ran the project's own checks on all four
(floorplan, outline, reset, scan shift, views and their check, the check's
failing cases, clock figures), signed off each at the release bars and ran
the own count of release 2.1's SRAM power, in 8,070 s::

   SIGNOFF PASS xte: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS xte_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS xte_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS xte_150lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   lock files 0 of 52 locked files are missing or changed
   Block total: sign-off 27.505 mW, corrected 33.450 mW

The view check passed 153 of 153 items on each release's views. The final
DEFs are compared with their references in the following table (SHA-256,
first 12 digits).

.. table:: Final DEFs of the release 2.1 run

   =========  ==============  ==============  ========================
   Layout     Release 2.1     Reference       Same
              run
   =========  ==============  ==============  ========================
   base       48d519e47af7    48d519e47af7    yes, release 1.1's run
   eco1       413b2313e286    413b2313e286    yes, release 1.1's run
   g150       ba1a9364b9a2    ba1a9364b9a2    yes, release 2.0
   g150lp     7c2830eda67a    7c2830eda67a    yes, run D
   =========  ==============  ==============  ========================

In this run mutant 23 was proved equivalent in the sign-offs of releases
1.0 and 2.1 (27 of 30) and stopped at its limit in those of ECO 1 and the
grade (26 of 30).

9. Not checked
==============

The power goal holds by sign-off's figure (27.51 mW) and by the project's
own count of the SRAM states (33.45 mW). The own check reproduces
sign-off's duty product for the macros within 0.5% and replaces only the
A_CLK state weights. It rests on the read counts of the flops that register
each read, and the other macro pins are still weighted by duty products.
Glitch power is left out by sign-off (zero-delay activity).

The router's ten worst endpoints are not all in sign-off's report, which
lists each path group's five worst. Release 2.0's flow was not rerun with
the clock downsizing. The hold-repair chains of the SRAM inputs were not
held out of downsizing; the ECO's hold repair after it and sign-off's hold
at both corners cover them. No proof of release 2.0's RTL against release
2.1's was made; the review's comparison on 400,000 random cycles stands in.
The hand-off's slow-corner constraints fold the reference register's late
arrival (2.071 ns) into every core_clk port delay, 0.2 ns later than the
east registers' mean, so a top timing the models with xte_func_slow.sdc sees
east_ready setup at -0.004 ns, where sign-off gives +0.035 ns against the
mean arrival.

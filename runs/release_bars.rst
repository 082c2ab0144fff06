.. =============================================================================
.. release_bars.rst : first sign-off at the release bars
.. =============================================================================

=====================================
Sign-off at the release bars
=====================================

1. Run
======

The run was made on commit 5c62d65, the frozen design with the outline now
held by the specification's locked limits. A clean clone was made and given
an empty build folder, and ``make signoff SIGNOFF_FLAGS=--release`` was run
in it. Synthesis, layout, the project's own checks on the routed design and
the whole sign-off at the release bars took 1,537 s (25.6 min) at eight
layout threads.

The layout came out as in the run at freeze, because its inputs were
unchanged. Global route had no overflow, with a setup WNS of +0.717 ns at
the slow corner and a hold WNS of +0.100 ns at the fast corner. Detailed
routing left no violation.

2. Verdict
==========

The verdict line and the figures line of the report were as follows::

   figures: bench_path_cycles=2080 synth_cells=41340 die_area_um2=2.6083e+06
     core_area_um2=2.4593e+06 cell_area_um2=7.8117e+05 wire_length_um=2.7322e+06
     power_mw=33.668 period_ns=7.27 setup_slack_ns=0.52113 hold_slack_ns=0.042028
     timed_endpoints=35265 exceptions=6 excepted_endpoints=11580 max_delays_ns=7.27
     utilization=0.52917
   SIGNOFF PASS xte: 30 passed; not applicable: frozen, rebuilt, levels, faults

No item failed, so no class (function, logic, timing, electrical, layout,
decks, project) needed a fix, and signoff/pending stays absent. The goals
check passed 5 of 5 items, the locked die-area goal among them. The figures
equal those of the sign-off at freeze, so runs/signoff.csv was not renewed.

The project's own checks on the routed design passed in the same run, as
follows.

.. table:: Own checks in the release-bar run

   ==========================  ===============================================
   Check                       Result
   ==========================  ===============================================
   floorplan and scan plan     12 of 12 passed, die 2,284.00 x 1,142.00 um
   scan shift                  8 chains of 809 to 810 flops and one of 98
   reset X check               8 control outputs known after reset
   ==========================  ===============================================

3. What the bars leave out
==========================

The report's notes name what was not judged. They are listed here so that
none of them is read as checked.

- The kit's extra DRC rules were not run, since a release of over 10,000
  cells leaves them out.
- The kit's density rules are not among the bars. They were run once on the
  same GDS, by the DRC check alone with density switched on in a scratch
  configuration, and failed: the block's own fill leaves the global density
  of Activ at 29.0% and of Metal1 to Metal5 at 22.7% to 31.4%, against a
  minimum of 35%, and 24 of the 800 x 800 um windows of Metal1 to Metal4 lie
  between 16.7% and 25.0%, against 25%. The block therefore relies on the
  chip's fill over its area, which the integration notes state.
- The SRAM macros are black boxes to DRC and LVS.
- 359 of 19,111 compare points of the RTL check (in u_interp.product) rest
  on 20,000 random cycles, not on a proof.
- Power uses activity from a run without cell delays, so glitch power is
  left out.
- Four mutants survived (4, 13, 17 and 30). They are the subject of the
  directed tests recorded in Mutant survivors.
- The hold margin at the fast corner is 42 ps. It is met, and no ECO was
  made.

4. Working bench build
======================

``make sim`` built the bench in over ten minutes, where the sign-off's own
build of the same bench takes about half a minute. The cause is the bench's
main process, which Verilator emits as one coroutine of some 50,000 lines.
A coroutine cannot be split into smaller functions, and the compiler spends
minutes optimizing it at any level above -O0.

The build now splits everything else into functions of at most 1,000
statements in four groups, compiled at -O1, and moves the file of that one
coroutine (the largest of the root class) into the group that is compiled
without optimization. The build then took 50 s on a loaded machine, and the
eleven runs of that time 14 s in all, the same as with everything at -O1.
Compiling everything at -O0 had given a 38 s build but 88 s of runs.

The builds were timed with four compile jobs, except the one at -O0, which
had eight, and the runs one after another. They are given in the following
table.

.. table:: Bench build of make sim

   ============================================  ==========  =========
   Build                                         Build time  Run time
   ============================================  ==========  =========
   one function, all at -O0 (before)             over 600 s  --
   split, all at -O1                             112 s       14 s
   split, all at -O0                             38 s        88 s
   split at -O1, main coroutine plain (now)      50 s        14 s
   ============================================  ==========  =========

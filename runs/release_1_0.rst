.. =============================================================================
.. release_1_0.rst : release run of XTE 1.0
.. =============================================================================

===============
Release 1.0
===============

1. Run
======

Release 1.0 is commit 3477ae9. It holds the frozen RTL and layout, the
outline in the locked limits, the directed tests for the surviving mutants,
the hand-off views and their check, and the clock figures. A clean clone
was made, its build folder was empty, and ``make signoff
SIGNOFF_FLAGS=--release`` was run in it. Synthesis, layout, the project's
own checks, the hand-off views and the whole sign-off at the release bars
took 1,940 s (32.3 min), with eight layout threads and four for the rest.

A first attempt gave ``--release --record`` together, and the sign-off
command refused it before any check ran, since a release compares its
figures with the record rather than writing it. It was started again from
an empty build folder with ``--release`` alone.

runs/signoff.csv was then renewed by a second whole sign-off with
``--record`` on the same build, since a release run may not write the
record. It took 1,353 s and ended in SIGNOFF PASS with 29 passed (record
not applicable, as it wrote the file). The file it wrote equals the one
committed before, figure for figure.

The layout came out as in the two runs before it, since its inputs are
unchanged since the freeze. Global route had no overflow, with a setup WNS
of +0.717 ns at the slow corner and a hold WNS of +0.100 ns at the fast
corner, and detailed routing left no violation.

2. Verdict
==========

The figures and verdict lines of the report were as follows::

   figures: bench_path_cycles=2080 synth_cells=41340 die_area_um2=2.6083e+06
     core_area_um2=2.4593e+06 cell_area_um2=7.8117e+05 wire_length_um=2.7322e+06
     power_mw=33.668 period_ns=7.27 setup_slack_ns=0.52113 hold_slack_ns=0.042028
     timed_endpoints=35265 exceptions=6 excepted_endpoints=11580 max_delays_ns=7.27
     utilization=0.52917
   SIGNOFF PASS xte: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing failed, so signoff/pending stays absent. The record check passed
with all 17 figures within 2% of runs/signoff.csv. The main figures are
given in the following table.

.. table:: Main figures of release 1.0

   ==============================  =====================================
   Figure                          Value
   ==============================  =====================================
   setup slack, slow corner        +0.521 ns
   hold slack, fast corner         +0.042 ns
   bench path cycles               2,080 (goal 2,100)
   power, sustained run            33.67 mW
   static IR drop                  0.092% of VDD (limit 3%)
   utilization                     52.9% (goal 51% to 55%)
   die area                        2,608,328 um2 (goal 2,582,000 to
                                   2,608,328 um2)
   cells, synthesized              41,340
   cell area, routed               781,170 um2
   coverage                        100% lines, 98.9% branches
   mutants caught                  26 of 30 (86.7%), control 20 of 20
   DRC, LVS                        clean (extra rules left out)
   ==============================  =====================================

Mutant 23 (a condition of u_search.write_prepare stuck at 0) counted as a
survivor in this run. In the release-bar run before it, its proof found it
equivalent to the RTL in 12.5 s. Here the same proof was stopped at its
19 s CPU limit while other checks ran beside it, so it had no verdict and
counted as surviving. In the record run that followed on the same build
the proof finished again and found it equivalent, and the mutants caught
were 27 of 30. A proved-equivalent mutant cannot be caught by any test, so
the release figure of 26 of 30 reflects the time limit, not the bench. It
leaves one mutant of margin to the bar.

3. Own checks
=============

The project's own checks ran on the routed design in the same make run.
Their results are given in the following table.

.. table:: Own checks of release 1.0

   ==========================  ==============================================
   Check                       Result
   ==========================  ==============================================
   floorplan and scan plan     12 of 12 passed
   reset X check               8 control outputs known after reset
   scan shift                  8 chains, 809 to 810 flops and one of 98
   hand-off views              10 files written
   view check                  140 of 140 passed in 101 s, model slack
                               -41.3 to +1.1 ps of flat timing (slow),
                               -16.3 to +0.2 ps (fast)
   view check on damaged       failed, as it must, on a LEF without
   views                       west_valid and on a fast model written with
                               both corners loaded
   clock figures               both corners, 39 s and 35 s
   ==========================  ==============================================

The clock figures and the views equal those from which the integration
notes were written, file for file for the Liberty models, the abstract and
the SDC. The notes therefore hold the release's figures.

4. Not judged
=============

The notes of the report and the project's own runs leave the following
unjudged or unmet, as in the release-bar run before (Sign-off at the
release bars, section 3).

- The kit's density rules are not met by the block alone and are not a
  release bar. The chip's fill must cover the block.
- The kit's extra DRC rules are left out above 10,000 cells. The SRAMs are
  black boxes to DRC and LVS.
- 359 of 19,111 compare points of the RTL check rest on 20,000 random
  cycles.
- Power leaves glitch power out.
- The view check does not compare clock insertion delay in the models or
  minimum pulse width.

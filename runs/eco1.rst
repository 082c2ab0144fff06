.. =============================================================================
.. eco1.rst : ECO 1, the accumulator overflow flag
.. =============================================================================

===========================
ECO 1: accumulator overflow
===========================

1. Change
=========

Release 1.1 adds STATUS bit 11, overflow, to the signed-off layout of
release 1.0 (design review case E1). The RTL change is eco/rtl.patch. The
ingest registers, with each accumulator sum, whether both operands of each
component are positive or both negative (16 registers), and in the write
cycle it flags a written sum whose sign differs from such a pair. The
register file holds the bit (one register), clears it on a write of 1, in
the first cycle of the clear engine and on core reset, and returns it in
STATUS. The check sits in the write cycle because the sum itself ends the
ingest's longest path, with 0.83 ns of slack at the slow corner in the
router's timing of 1.0.

The bench changes are eco/bench.patch, written from the interface
specification by another engineer than the RTL patch's. The new tests
fail on the 1.0 RTL as follows (``make eco-tests-fail``)::

   sustained:  ERROR sustained: overflow after the case, from a word across an end
   window:     ERROR overflow: before start_est / after a refused clear / after the job
   core_reset: ERROR overflow before the resets
   hazards:    ERROR banks: overflow wrong in 26 of 46 reads
               ERROR overflow race: no write of one left the bit set (-100) or no read returned it set (100)
               ERROR clear: overflow wrong in 2 of 3 reads

On the patched RTL all 12 runs pass in Verilator and in the four-state
simulator. ``make eco-tests-fail`` itself failed, as it must, when given
the RTL patch as well.

2. Logic patch
==============

The patched RTL was synthesized with the release 1.0 script (41,415 cells,
5,780 flops, against 41,340 and 5,763). ``make eco-patch`` compared it with
the routed 1.0 netlist by simulation from the registers' names and found
17 new registers and one changed register input, the D input of
u_regs.acknowledge_data[11]. It rebuilt their cones from 96 logic cells of
the new netlist, gave the new registers five leaf clock buffers, and took
every other input from nets of the 1.0 netlist with the same function. The
ECO's own estimate of the cells to add is therefore 118, and the sign-off
goal allows twice that.

The patch took four attempts to pass the partial sign-offs that judged it:

.. table:: Attempts

   ===  ==========================================  ============================================
   No.  Result                                      Cause and fix
   ===  ==========================================  ============================================
   1    equiv: u_regs.status_overflow differs       A write of 1 to STATUS bit 11 is rare on
                                                    random patterns, and its net matched a 1.0
                                                    net that is always 1. Nets that change in
                                                    fewer than 1 of 64 patterns are no longer
                                                    matched, and their cells are copied.
   2    frozen: except matched no change            Filler cells are not counted by the check,
                                                    so the filler exception was dropped.
   3    parasitics: 64 nets partial; fanout: 17     New register names were created without the
        pins over 8                                 database's escaped brackets, so their pins
                                                    were read as bus bits. New loads had been
                                                    added to full leaf clock nets and buffer
                                                    trees. Names keep the escaped form, each pin
                                                    takes an equivalent net with room or copies
                                                    its cell, and new registers get leaf
                                                    buffers of their own.
   4    slack +0.013 ns at acknowledge_data[11]     The replaced 1.0 gate still loaded the
                                                    read-back net across 490 um, and the new
                                                    chain zig-zagged. The six 1.0 cells that
                                                    drove only the replaced input are removed
                                                    and excepted in [frozen], the chain is
                                                    pulled together and long new nets upsized.
   ===  ==========================================  ============================================

3. Layout
=========

flow/eco_apply.tcl placed each new cell on the sites of abutting filler
cells nearest its target, so that no 1.0 cell moved, and joined each new
register to the scan chain of its nearest neighbour on the same clock
(chains 1 and 5 grew by 8 and 9 flops). It removed 604 filler cells
and added 100 single-site ones. The 236 nets whose pins changed were routed
again incrementally. At global route the layout had no overflow, with a
setup WNS of +0.669 ns at the slow corner and a hold WNS of +0.100 ns at the
fast corner, and detailed routing and the antenna check left no violation.
No repair was needed on what the ECO touched.

The new cells are marked in the following picture, in white, with the
removed ones in red. The ingest's four banks hold the 16 sign registers and
their logic, and the register file the flag and its read-back.

.. image:: ../doc/images/eco1_cells.png
   :width: 700

4. Sign-off
===========

The figures below come from the whole sign-off of signoff/xte_eco1.toml on
the development build (SIGNOFF FAIL only on the missing record row, which
the record run then wrote). The release run of section 5 repeats them.

.. table:: Before and after

   ==============================  ===================  ===================
   Figure                          Release 1.0          Release 1.1
   ==============================  ===================  ===================
   setup slack, slow corner        +0.521 ns            +0.467 ns
   hold slack, fast corner         +0.042 ns            +0.042 ns
   cells, synthesized              41,340               41,415
   registers                       5,763                5,780
   cell area, routed               781,170 um2          783,160 um2
   utilization                     52.9%                53.0%
   wire length                     2,732,200 um         2,748,916 um
   power, sustained run            33.67 mW             33.78 mW
   static IR drop                  0.092%               0.091%
   cells added / removed / moved   --                   118 / 6 / 0
   nets rerouted                   --                   293
   ==============================  ===================  ===================

The worst setup path at sign-off is now the new read-back of STATUS bit 11,
from u_regs.access_address through the 1.0 read multiplexer and the new
cells into acknowledge_data[11], at +0.467 ns. Release 1.0's worst path,
into u_result.capture[49], keeps +0.522 ns. The router's timer gives the
read-back +0.81 ns, so on this path it is 0.34 ns more optimistic than the
sign-off, against 0.07 ns on 1.0's worst path. The flag's own input has
+1.02 ns in the router's timing, and the new registers' hold slack is
+0.26 ns or more at the fast corner.

Equivalence proved the ECO's netlist equal to the resynthesized patched
RTL (equiv) and matched it to the patched RTL (rtl), with 359 of 19,162
compare points resting on 20,000 random cycles as in 1.0. The project's own
proof of the ECO netlist against the patched RTL (``make eco-equiv``)
returned EQUIVALENT. The frozen check compared the ECO's layout with the
final DEF of release 1.0, which the sign-off reads in place of the router's
database, and passed 6 of 6 items: ports, pins, pin order and outline are
unchanged, and placement only by the six excepted cells. The bench,
coverage and mutants ran on the patched RTL, and the gate-level runs passed
the whole bench, new tests included, on the resynthesized netlist and on
the ECO's routed netlist. Coverage stayed at 100% of lines and 98.9% of
branches. The mutants caught were 26 of 30 (13, 17, 23 and 30 survive, as
in 1.0) and 20 of 20 in control logic. The scan shift passed through all
eight chains, and the reset check passed on the ECO's netlist.

5. Release run
==============

Release 1.1 is commit 282c0a5. A clean clone was made, its build folder was
empty, and ``make signoff SIGNOFF_FLAGS=--release`` was run in it. It
rebuilt release 1.0 to GDS, ran the project's checks and the sign-off of
signoff/xte.toml, then ECO 1 and the sign-off of signoff/xte_eco1.toml, in
3,803 s (63.4 min) with eight layout threads and four for the rest. The
verdict lines were::

   SIGNOFF PASS xte: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS xte_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

The ECO's figures line was::

   figures: bench_path_cycles=2080 synth_cells=41415 cell_area_um2=7.8316e+05
     wire_length_um=2.7489e+06 power_mw=33.779 setup_slack_ns=0.46748
     hold_slack_ns=0.04203 utilization=0.52998

The ECO's final DEF and clock figures equal those of the development build
byte for byte, and the record check passed 18 of 18 figures. The floorplan,
scan shift, reset, view (140 of 140 on each release) and clock checks passed
on both layouts, the views' damaged copies failed the view check as they
must, and ``make eco-tests-fail`` found each new test's error on the 1.0
RTL. In this run mutant 23 was proved equivalent in the 1.0 sign-off (27 of
30) and stopped at its time limit in the ECO's (26 of 30).

The clone lay outside the folder that holds the locked limits, so the lock
check had nothing to compare there (not applicable). It was run alone on
the working checkout at the same commit and passed for both configurations,
and ``signoff lock`` gave LOCK PASS.

CI (``.ci/run`` on a clean clone with an empty HOME) passed 16 of 16 steps
in 775 s, with the release run beside it. The ECO added signoff-ci-eco1
(199 s) and eco-tests-fail (107 s).

6. Not checked
==============

- The kit's density rules and extra DRC rules, as in 1.0. The SRAMs are
  black boxes to DRC and LVS.
- The bench's own weaknesses: the event-wins test assumes that a write and
  a read of STATUS take effect at the same point, and a write of 1 with
  byte lane 1 off is not tested, since the specification does not say
  whether strobes gate W1C bits. An overflow in a later path of the same
  bank within one sample is not covered.
- The new registers' paths are timed, but not in isolation at the top:
  the top reads the block through its views as before.

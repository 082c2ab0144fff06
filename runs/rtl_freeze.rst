.. =============================================================================
.. rtl_freeze.rst : RTL freeze, frozen outline and the whole sign-off
.. =============================================================================

===============================================
RTL freeze and sign-off at the frozen outline
===============================================

1. Freeze
=========

RTL freeze is declared at commit e06eb1a. The RTL, the lane count (L = 1)
and the macro arrangement stay as they are from here on, and a later change
to them is an ECO.

The outline was fixed from the first full pass, rebuilt unchanged at the
start of this run. scripts/outline.py read its final DEF and printed the
following lines::

   standard cells                  49025
   standard-cell area             781406 um2
   macro area                     520250 um2
   core of the DEF               2246.88 x 1126.44 um
   utilization of the DEF           51.4 %
   die at 53% and 2:1          2284.00 x 1142.00 um, 2608328 um2
   core                          2243.52 x 1096.20 um, 52.9 %

The frozen outline is therefore a die of 2,284.00 x 1,142.00 um (2,608,328
um2), exactly 2:1 with the long side east-west, and a core of 2,243.52 x
1,096.20 um. The placed standard-cell area at the freeze was 0.781 mm2, so
the two-row macro arrangement holds (R5), with a gap of 266 um between the
rows and the 80 um east corridor. The flow now takes this outline as fixed,
the floorplan check holds the die to it, and the sign-off configuration
holds the die area and the utilization as goals until the outline joins the
locked limits. The floorplan check was seen to fail on a configuration whose
frozen die was 2,300 um wide::

   FAIL  outline                  die 2284.00 x 1142.00 um, 2.000:1, long side east-west, frozen die 0 0 2300 1142
   11 passed, 1 failed

2. Layout at the frozen outline
===============================

``make final`` took the unchanged netlist to GDS in 2 minutes 50 seconds on
4 threads. The stage figures are given in the following table (ns, slow
corner for setup).

.. table:: Stages at the frozen outline

   ==============  =======  ====  ================  =======  ===========
   Stage           WNS      TNS   Hold slow / fast  Cells    Utilization
   ==============  =======  ====  ================  =======  ===========
   place           +0.573   0     --                46,818   51.6%
   clock tree      +0.464   0     +0.197 / +0.100   48,331   52.8%
   global route    +0.717   0     +0.222 / +0.100   48,813   52.9%
   detailed route  +0.615   0     +0.209 / +0.069   48,817   52.9%
   final           +0.591   0     +0.227 / +0.083   48,817   52.9%
   ==============  =======  ====  ================  =======  ===========

The smaller core cost no slack. Global routing ended with no congestion on
any layer (R6), as its last report shows::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          184256         59533           32.31%             0 /  0 /  0
   Metal3          323171         86514           26.77%             0 /  0 /  0
   Metal4          444878        108683           24.43%             0 /  0 /  0
   Metal5          637250        118072           18.53%             0 /  0 /  0

Detailed routing started with 2 violations and ended with none. scan_en
reaches the 5,763 scan flops through a buffer tree of ten levels with a
fanout of at most 8.

.. image:: ../doc/images/xte_routed.png
   :width: 600

3. Whole sign-off
=================

``make signoff SIGNOFF_FLAGS=--record`` was run on commit 3365c87 and took
19 minutes. It gave::

   SIGNOFF PASS xte: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Each own check is also run on a damaged input by ``make checks-fail``, a CI
step, and must fail there: a cut scan chain, BVALID's flop without its
reset, a die off the frozen outline and a global route with congestion left.
The reset check does not fail when irq_done's flop loses its reset, because
axi_clk runs during reset and loads that flop with a known value before
release, so BVALID, whose flop holds its value, is the damaged output.

The project's own checks on the routed design passed: the floorplan check
(12 of 12, utilization 52.9%), the scan shift through all eight chains
(SCAN SHIFT PASS), and the four-state reset check, in which no control
output was unknown after reset (RESET XCHECK PASS). The main figures are
given in the following table and stand in runs/signoff.csv.

.. table:: Sign-off figures

   ==================================  ==========================================
   Figure                              Value
   ==================================  ==========================================
   setup slack, func, slow corner      +0.521 ns, u_result A_DOUT to its capture
   hold slack, func, fast corner       +0.042 ns, into u_coeff1 A_DIN
   hold slack, func, slow corner       +0.217 ns, into u_bank1 A_DIN
   hold slack, shift, fast corner      +0.088 ns
   static IR drop                      0.092% on VDD, 0.059% on VSS
   power, sustained run, typical       33.67 mW
   coverage                            100% of lines, 98.9% of branches
   mutants                             26 of 30 (86.7%), control 20 of 20
   die area                            2,608,328 um2
   utilization                         52.9%
   ==================================  ==========================================

The worst hold paths at both corners end at SRAM inputs (R7), and the fast
corner keeps 42 ps. The four surviving mutants were examined and none could
be shown at the ports by a test of the specification: a flop without reset
whose value is overwritten before use (u_sequencer.clear_write), the
capture of the result memory on a write cycle, which no reader samples
(u_result.read_pending), a stuck first stage of the AXI reset seen from the
core, whose effect the handshake masks, and bit 0 of BRESP while BVALID is
low. They are listed as weaknesses of the bench. The first of them was
later shown at the ports by a directed test, in which a core reset during a
clear leaves the clear engine running after release and its last word
returns an armed block to idle. The mutant check then caught 27 of 30 (Mutant
survivors at the frozen RTL, section 3).

4. Runs that failed
===================

The whole sign-off before the freeze, on the first full pass, gave SIGNOFF
OPEN with 28 checks passed. Mutants stood at 25 of 30, and the record had no
row yet. A second whole run, at the frozen outline while the testbench was
being extended, failed only because the pending row for the record had not
been removed after the record was written. Its mutants check stood at 25 of
30, because the equivalence proof of one redundant condition was cut off at
its 20 s limit while the layout checks ran beside it. The sign-off's
time-outs were doubled for that reason, and the proof then completed.

Power rose from 30.36 mW to 33.67 mW between the runs because its workload
changed from the basic run to the sustained run, as the specification asks.

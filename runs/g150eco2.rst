.. =============================================================================
.. g150eco2.rst : release 2.4, ECO 2 in release 2.3's metal layers
.. =============================================================================

==================================================
Release 2.4 runs
==================================================

1. Change and edit list
=======================

Release 2.4 is release 2.3 (run D, DEF 24f01110009b) with ECO 2 made on
its signal metals alone: CTRL bit 17 (acc_irq_enable), irq_done on
STATUS.acc_done, and the ID 0x5854_4502 (design plan, section 16). The RTL
patch eco/eco2.patch and the bench patch eco/eco2_bench.patch apply to
release 2.3's sources after the earlier patches. The change between its
fixed source nets (eco/eco2_change.sv) was synthesized onto the spare kinds
and mapped by scripts/eco2_edit_list.py onto sets 31, 25 and 30, whose
spare cells are counted by kind before any edit. The edit list
(eco/eco2_edit_list.txt) holds 37 pin moves on 15 cells, summarized in the
following table.

.. table:: Edit list of ECO 2

   ====================  =====  ==========================================================
   Cells                 Moves  Change
   ====================  =====  ==========================================================
   set 31: flop_1,       16     acc_irq_enable: D from the multiplexer of access_data[17]
   clock_gate, mux2_0,          and its Q on access_strobe[2], the gate's enable from the
   aoi22_0, nor2_0              CTRL gate's enable net; the interrupt sources; the PARAM
                                select of ID bit 0
   set 25: nand2_0,      13     CTRL bit 17 beside the result word's bit 17, gated by the
   nor2_0, aoi21_0,             completion select
   inv_0, inv_1
   set 30: aoi21_0       4      ID bit 1 from the ID select
   _72576_, _44789_,     5      the inputs of released cells moved to the new nets
   _43167_, _43687_
   ====================  =====  ==========================================================

The 20 source nets, of the change's 14 inputs and the CTRL gate's enable,
were each proved equal to their terms over every pattern of their cones (up to 131,072 patterns over 17 inputs for the CTRL gate's
enable). Every touched net has one driver and at most 8 loads. The new flop
keeps its set's reset net, whose 18 buffers and CTRL's 14 lead to the same
root (_06093_), so no reset pin moved. The list's check rejected a list in
which the first flop's Q also drove the enable (net _06450_ with two
drivers, spare_31_hold with none) and a list with an undriven net (make
g150eco2-edit-list-fail).

2. Attempts
===========

Three mappings were tried before the list above. Each was judged on the
path table before the edit (make g150eco2-estimate), and the third also on
sign-off's equivalence check of its layout. The attempts are given in the
following table.

.. table:: Attempts of ECO 2

   =====  ==========================================  ==========================================  ============
   Run    Cause                                       Fix                                         Worst setup
                                                                                                  (estimate)
   =====  ==========================================  ==========================================  ============
   A      ID bit 0 was taken as the ID-or-PARAM net   The PARAM select is made in set 31 from     -0.001 ns,
          less the ID select in set 30. The ID        two partial decodes beside the address      read bit 0
          select's nor2_1 then drove two more loads   decode (_06045_, net8660), and the ID
          100 um away and took 1.418 ns, and          select drives only set 30's a21oi.
          acknowledge_data[0] fell from +1.856 ns to
          -0.001 ns.
   B      Set 30's a21oi took the CTRL select from    A source may name its nets for one set.     +0.252 ns,
          the nearest driver, the far end of its      Set 30 takes net4807, the net that the      read bit 1
          buffer chain, and acknowledge_data[1] fell  released cell it replaces read.
          from +1.534 to +0.252 ns.
   C      The CTRL read-back entered the bit-17 tree  The read-back enters beside the result      +0.702 ns
          at a data input of pilot words 32 to 39.    word's bit 17 (_44789_ C1), gated by the    estimated;
          The tree qualifies those inputs with the    completion select (net4796), in set 25,     rejected by
          PILOT decode after that point, so a CTRL    with the inverted CTRL select so that the   sign-off's
          read returned 0. Sign-off's equivalence     decode's own net gains no load.             equivalence
          check found it (1 of 5,781 registers'
          next states differ: acknowledge_data[17]).
   =====  ==========================================  ==========================================  ============

The final list gives +0.683 ns of worst setup and +0.226 ns of worst hold
among the new and changed paths before the edit (design plan, section
16.3).

3. Metal-only route
===================

The list was applied to a copy of release 2.3's final DEF (make
g150eco2-layout, flow/eco2_edit.tcl), and the 38 nets whose pins moved were
routed again with every other net's wiring held and their new wiring
spliced into the DEF (flow/trial_route.tcl). The router ended with no
violation and no antenna fault. The held-net check gave::

   held nets          250
     east_ready cone  232
     east leaf clocks 18
   held nets changed  0
   nets rerouted      38
   layers changed     Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
   PASS: every held net keeps its wiring

and failed on a copy with one held wire moved (make g150eco2-held-fail).
The DEF that the route writes is not the final one, because the stage then
takes out the fill beside the rerouted wires (section 4). Release 2.4's
final DEF, after that trim, is d9c4e71944f9 (first 12 hex digits of the
SHA-256 of build/g150eco2/layout/6_final.def, as sha256sum prints it).
The following picture shows the part of the layout that the change
reached, with the cells of the edit list marked, the list's nets as
routed in the final DEF in magenta and the sets numbered (make
g150eco2-picture). Two of the 38 nets, _07649_ and net8775, lost their
only loads and carry no wiring.

.. image:: ../doc/images/g150eco2_used.png

4. Sign-off
===========

The whole sign-off of signoff/xte_150eco2.toml, with the [frozen] table on
release 2.3's DEF, first failed only its DRC: 15 spacings of 0.42 um
between metal fill and the rerouted wires (rules M2Fil.c to M5Fil.c). The
router keeps only its wire spacing from the fill that it is shown. The
layout stage now takes out every fill shape closer than the filler spacing
to a rerouted wire (scripts/trim_fill.py, 18 of 170,624 shapes on Metal2 to
Metal5). The DEF before the trim was recorded as 1907cf810d08. The trim
writes the final DEF over it, so it is not kept. Splicing the route's kept
edited.def and rerouted.def again with the route's own splice gives
8f4617b614e0, and scripts/trim_fill.py with the stage's arguments turns
that into d9c4e71944f9 byte for byte. The recorded 1907cf810d08 was not
reproduced. The sign-off run on the trimmed DEF gave::

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS xte_150eco2: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures were recorded in runs/signoff.csv (--record). The frozen check
found 0 cells added, removed, moved or resized, and the base layers, pins,
outline, TopMetal1 and TopMetal2 unchanged. Sign-off counts 39 nets
rerouted, the 38 routed again and net _07649_, whose only load moved. The
main figures against release 2.3 are given in the following table.

.. table:: Release 2.4 against release 2.3 at sign-off

   ==============================  ===============  ===============
   Figure                          Release 2.3      Release 2.4
   ==============================  ===============  ===============
   setup slack, slow corner        +0.164 ns        +0.164 ns
   hold slack, fast corner         +0.103 ns        +0.103 ns
   east_ready setup, slow corner   +0.191 ns        +0.191 ns
   power, sustained run            28.945 mW        28.948 mW
   power, SRAM states counted      34.890 mW        34.893 mW
   static IR drop                  0.070%           0.070%
   utilization                     54.1%            54.1%
   cells placed                    51,231           51,231
   coverage, lines and branches    100%, 97.0%      100%, 97.0%
   mutants caught                  27 of 30         26 of 30
   control mutants caught          20 of 20         20 of 20
   ==============================  ===============  ===============

The endpoints of the new and changed paths at sign-off are given in the
following table, with release 2.3's sign-off and the estimate before the
edit of the worst path through the change (design plan, section 16.3). An
endpoint's worst path at sign-off may run elsewhere than through the
change, and bounds the path through it.

.. table:: New and changed paths, estimate and sign-off

   ==============================  ===========  ======  ========  ========
   Endpoint                        Check        2.3     Estimate  2.4
                                                (ns)    (ns)      (ns)
   ==============================  ===========  ======  ========  ========
   new flop, D                     slow setup   new     +4.635    +4.643
                                   fast hold    new     +0.380    +0.368
   new flop's gate, enable         slow setup   new     +1.617    +1.712
                                   fast hold    new     +0.578    +0.577
   new flop, RESET_B               slow         +1.964  +1.964    +2.015
                                   recovery
                                   fast         +1.442  +1.442    +1.430
                                   removal
   irq_level, D                    slow setup   +3.370  +3.054    +2.928
                                   fast hold    +0.390  +0.500    +0.620
   acknowledge_data[17], D         slow setup   +1.137  +1.476    +1.123
                                   fast hold    +0.311  +0.504    +0.319
   acknowledge_data[0], D          slow setup   +0.408  +1.726    +0.327
   acknowledge_data[1], D          slow setup   +0.644  +0.683    +0.516
   ==============================  ===========  ======  ========  ========

Every new path meets the setup goal of +0.050 ns and holds after the 50 ps
margin. The read bits 0 and 1 lose 81 and 128 ps at their endpoints,
whose worst paths come from the address through the decode nets that now
also feed sets 31 and 30. The spare leaf clocks the new flop 0.113 ns
before CTRL's leaf at the slow corner (1.621 against 1.733 ns) and 0.040 ns
before it at the fast corner, against 0.123 and 0.041 ns in the estimate.

4.1 Existing paths beside the change
------------------------------------

The path table before the edit timed the paths through the moved pins
alone, and the read bits 0 and 1 lost 81 and 128 ps at sign-off unseen.
It now also times, for every fixed source net that the list gives new
loads, the worst paths through the loads that the net keeps, as release
2.3 stands and with the added pins and their estimated wire. With
ECO2_ROUTED set to the layout folder, flow/eco2_estimate.tcl times the
routed layout on its own extraction in the same way, and the table then
lists every endpoint that lost 20 ps or more against release 2.3. Both
ran on release 2.4's list (make g150eco2-estimate, and the routed pass
into build/g150eco2/estimate/routed), and the two endpoints are given in
the following table. The first three columns come from the router's
timer, on release 2.3's extraction, on the estimate and on the routed
layout's extraction.

.. table:: Read bits 0 and 1 at the slow corner, path table against sign-off

   ====================  ==========================  ======  ========  ======  ========  ========
   Endpoint, D           Worst path                  2.3     Estimate  Routed  Sign-off  Sign-off
                                                     (ns)    (ns)      (ns)    2.3 (ns)  2.4 (ns)
   ====================  ==========================  ======  ========  ======  ========  ========
   acknowledge_data[0]   through the moved pin       +1.856  +1.726    +1.598  \-        \-
                         through a fixed source net  +0.756  +0.671    +0.583  \-        \-
                         of the endpoint             +0.340  \-        +0.264  +0.408    +0.327
   acknowledge_data[1]   through the moved pin       +1.534  +0.683    +0.429  \-        \-
                         through a fixed source net  +0.705  +0.620    +0.429  \-        \-
                         of the endpoint             +0.561  \-        +0.429  +0.644    +0.516
   ====================  ==========================  ======  ========  ======  ========  ========

The estimate of the existing paths would not have shown the loss either,
since neither bit's worst path at sign-off is an existing path through a
source net. Bit 0's runs from the same register in both releases and
through no edited net. Its nand3 _43169_ drives net _07132_, beside which
the rerouted source net _08190_ now runs to set 30, and sign-off's
slow-corner extraction gives _07132_ 44.3 fF against 37.1 fF (15.4 fF of
it to _08190_, against 1.8 fF). Bit 1's is the changed path through set
30. There the routed _08190_ costs its driver 173 ps more than the
estimate (_44227_, 1.376 against 1.203 ns), and net _07656_ gains 15.3 fF
beside the new wire of out_shift[1]. Only the routed layout shows this:
its timing loses 76 and 132 ps at the two endpoints, against sign-off's
81 and 128 ps, so the routed pass must be read before sign-off.

The worst existing path through a fixed source net for sets 31, 25 and 30
is net8660's to acknowledge_data[26], +0.468 ns before the edit, +0.427 ns
estimated and +0.401 ns routed, and every candidate still meets its
budgets. The table had also read only the first path group of a report
with several, and the new gate's enable now shows its clock-gating check
(+1.617 ns estimated) where it showed the reset's maximum delay
(+1.851 ns). The table fails on a missing block of a source net, an
unreadable path, a bad block title and a cut source or endpoint list, and
the timing script stops on a list whose source net is not in the layout
(FLW-0422). No make target runs these failing cases yet.

5. Power
========

Release 2.4 draws 28.948 mW by sign-off and 34.893 mW with the SRAMs'
states counted (make g150eco2-macro-power), 3.3 uW more than release 2.3
(make g150eco2-macro-power-rise, at most 10 uW), and the goal of 34.10 mW
is missed as in release 2.3. The miss stands in signoff/pending. The
difference by group, from sign-off's per-instance power
(scripts/power_groups.py), is given in the following table.

.. table:: Power by group, release 2.4 against release 2.3

   ==========================  ===========  ===========  ==========
   Group                       Release 2.3  Release 2.4  Difference
                               (mW)         (mW)         (uW)
   ==========================  ===========  ===========  ==========
   flops                       10.4937      10.4936      -0.09
   SRAM macros                 5.4384       5.4384       0.00
   clock tree, root and trunk  1.9709       1.9731       +2.18
   clock tree, mid-level       1.1579       1.1579       +0.01
   clock tree, leaf, ungated   0.6334       0.6343       +0.95
   clock tree, leaf, gated     2.0466       2.0466       +0.01
   clock gates                 0.4072       0.4072       0.00
   logic and repair buffers    6.7972       6.7972       +0.03
   total                       28.945       28.948       +3.1
   ==========================  ===========  ===========  ==========

The rise lies in the tree's root, trunk and ungated leaves, whose nets
changed length by the rerouted wires near them, and in the new gate's
output. The new flop, its gate and the ten logic cells switch only on CTRL
writes and status changes.

6. Own checks
=============

Every own check of release 2.4 ran on its routed netlist and layout and
passed, and each check with a failing case failed on it, as given in the
following table.

.. table:: Own checks of release 2.4

   ====================================  ====================================  ====================================
   Check                                 Result                                Failing case
   ====================================  ====================================  ====================================
   edit list made again                  equal to eco/eco2_edit_list.txt       two drivers; no driver
   held nets (east_ready cone, east      250 kept, 38 rerouted                 one held wire moved
   leaf clocks)
   spare sets                            9 of 9; 11 cells used in sets 31,     (release 2.3's cases)
                                         25 and 30; 40 sets untouched
   equivalence, synthesized netlist      EQUIVALENT                            \-
   against the RTL
   equivalence, routed netlist against   EQUIVALENT                            release 2.3's netlist:
   the synthesized one                                                         NOT-EQUIVALENT
   gate-level reset of bit 17            PASS, four random starts with the     reset tied high; gate closed in
   (two-state)                           synchronizer low                      reset
   scan capture through set 31           19 patterns                           release 2.3's netlist
   scan shift                            8 chains                              (release 1.0's cases)
   reset X                               PASS                                  (release 1.0's cases)
   ECO 2's tests on release 2.3's RTL    11 labels fail as they must           \-
   release 2.3's bench on release 2.4    fails only where listed               one row taken out
   east_ready margin                     +0.191 ns, slow corner                (release 2.1's sign-off)
   views against sign-off                195 of 195, within 12.9 ps            four damaged views
   ====================================  ====================================  ====================================

Both parts of release 2.4 in make signoff ran end to end from make:
``make g150eco2-checks`` passed, and ``make g150eco2-judge`` gave SIGNOFF
PASS (31 passed, the record check against the row above included), the
east_ready margin, the SRAM count within 10 uW of release 2.3's, and the
SRAM count's goal reported as pending. That judge still ended with a
failure, because the pending check's shell variable overwrote the judge's
own status. The check now keeps its own, and was seen to pass a pending
miss and to fail a pass under a pending row and a miss without one.

The untouched sets reach every site within 328.7 um, and 6.6% of the sites
lie beyond 200 um of an untouched set's centre, around sets 31, 25 and 30.
Set 31 keeps its first flop, two nand2, an a21oi, an o21ai, an xor2, two
inverters and two buffers; set 25 its flops, gate, nand2, a22oi, o21ai,
mux2, xor2 and two buffers; and set 30 all but its a21oi.

7. Release run
==============

The release run was one ``make signoff SIGNOFF_FLAGS=--release`` from a
clean clone of main at 31aa888 under /work, with an empty build folder of
its own and FLOW_THREADS = 8, started at 20:13 UTC on an otherwise idle
machine. Every recorded row that it reads was committed before the clone.
The layouts of all seven releases took 1,166 s, and the own checks and
sign-off runs 13,446 s, 14,616 s (4.1 h) in all, within the five hours
that keep make signoff's sign-offs one after the other. make signoff ended
with status 0. Its summary::

   signoff: layouts built in 1166 s
   signoff: checks-1.0   0
   signoff: judge-1.0    0
   ...
   signoff: checks-2.4   0
   signoff: judge-2.4    0
   signoff: g150eco2-macro-power pending, in signoff/pending
   signoff: g150sp-macro-power pending, in signoff/pending
   signoff: own checks and sign-off runs took 13446 s
   make signoff status 0 wall 14616 s end 2026-12-25T00:16:39Z

The final DEFs and the sign-off of each release are given in the
following table.

.. table:: Final DEFs and sign-off of the release run

   =======  ============  ===========================================
   Release  DEF (sha256)  Sign-off at the release bars
   =======  ============  ===========================================
   1.0      48d519e47af7  SIGNOFF PASS, 30 passed
   1.1      413b2313e286  SIGNOFF PASS, 31 passed
   2.0      ba1a9364b9a2  SIGNOFF PASS, 30 passed
   2.1      7c2830eda67a  SIGNOFF PASS, 30 passed
   2.2      98c63e51fc95  SIGNOFF PASS, 30 passed
   2.3      24f01110009b  SIGNOFF PASS, 30 passed
   2.4      d9c4e71944f9  SIGNOFF PASS, 31 passed
   =======  ============  ===========================================

The DEFs of releases 1.0 to 2.3 are byte-identical to their references,
and release 2.4's to its final DEF of section 3 (d9c4e71944f9, after the
fill trim). Every own check of every release
passed, except the own SRAM counts of releases 2.3 (34.890 mW) and 2.4
(34.893 mW), which missed the power goal of 34.10 mW and were reported as
pending through their rows in signoff/pending. Release 2.4's sign-off
gave::

   PASS  frozen       5 of 5 items passed, 525 s
   PASS  power        4 of 4 items passed, 629 s
   PASS  drc          3 of 3 items passed, 1477 s
   PASS  lvs          12 of 12 items passed, 1485 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS xte_150eco2: 31 passed; not applicable: rebuilt, levels, faults

with setup +0.164 ns, hold +0.103 ns and 28.95 mW, as in section 4.
Its own checks around it gave::

   port_margin: setup from east_ready in build/signoff/xte_150eco2, func mode, at least +0.150 ns
   PASS  slow_1p08V_125C: worst +0.1911 ns at u_out.east_path[1]$_DFFE_PP0P_/D, 56 endpoints (78 s)
   Against build/g150sp/macro_power.txt: corrected 34.890 mW there, a rise of 3.3 uW (at most 10 uW)
   PENDING  g150eco2-macro-power: release 2.4 draws 34.893 mW with the SRAMs' states counted (goal 34.10 mW; ...

Release 2.4's own checks took 2,103 s and its sign-off 1,761 s; the
other releases' parts took 1,100 to 1,770 s each. This run is also the
first of release 2.4's judge end to end after the change that reports a
pending own check apart from the judge's status.

8. Not checked
==============

- The one-step equivalence of the routed netlist with the RTL ran out of
  its hour on 25 compare points of the interpolator's multipliers, so the
  proof is made in two steps through the synthesized netlist. Both steps
  free the registers (mode replace), as every release's routed checks do.
- The mutant draw of release 2.4 left survivor 23 (the compare's
  write_prepare), which release 2.3's run proved equivalent; its proof
  falls either way from run to run (runs/mutants.rst, section 5).
- The locked bench's expected failure on a write of 1 to bit 17 followed by
  irq_done on acc_done does not occur, since no locked run writes bit 17
  before an acc_done.
- The capture check exercises the CTRL gate's write term only; its reset
  term would need core_rst_n low, which also resets the flops.

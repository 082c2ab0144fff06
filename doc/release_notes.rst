.. =============================================================================
.. release_notes.rst : every release of XTE, its figures and open items
.. =============================================================================

=====================
XTE release notes
=====================

XTE is a flat hard block of a G.fast distribution-point vectoring chip on
IHP SG13G2 that estimates the crosstalk coupling of a line joining the
vectored group. It is released in two grades of the same function. The
137.5 MHz grade holds releases 1.0 to 1.3. The 150 MHz grade holds
releases 2.0 to 2.7, and from release 2.1 on it is the low-power grade.
Each release is one layout with its own sign-off configuration, and make
still rebuilds every one of them.

1. Releases
===========

The releases are given in the following table, with the commit of each, the
flow variant that lays it out and its sign-off configuration.

.. table:: Releases

   =======  =========  ====================================  =========  ==========  ========================
   Release  core_clk   Change                                Commit     Flow        Sign-off configuration
                                                                        variant
   =======  =========  ====================================  =========  ==========  ========================
   1.0      137.5 MHz  frozen RTL and layout                 3477ae9    base        signoff/xte.toml
   1.1      137.5 MHz  ECO 1, STATUS bit 11 (overflow), on   282c0a5    eco1        signoff/xte_eco1.toml
                       release 1.0's layout
   2.0      150 MHz    release 1.1's RTL laid out anew       cfcf211    g150        signoff/xte_150.toml
   2.1      150 MHz    power patch and power recovery        ad13ddf    g150lp      signoff/xte_150lp.toml
   2.2      150 MHz    clock tree rebuilt, east_ready        35b9675    g150lp2     signoff/xte_150lp2.toml
                       margin restored
   2.3      150 MHz    43 spare cell sets in the base        (14b9e64)  g150sp      signoff/xte_150sp.toml
                       layers
   2.4      150 MHz    ECO 2, the interrupt on acc_done, in  (31aa888)  g150sp,     signoff/xte_150eco2.toml
                       release 2.3's metal layers                       metal-only
   2.5      150 MHz    release 2.4's function laid out       (18285ff)  g150sp2     signoff/xte_150sp2.toml
                       anew, spares re-clocked
   1.2      137.5 MHz  ECO 3, the core reset seen at once    (1e53f25)  eco1,       signoff/xte_eco3.toml
                       by the AXI side, in release 1.1's                metal-only
                       metal layers, with the fall of
                       core_rst_n timed to axi_clk
   2.6      150 MHz    ECO 3 in release 2.5's metal layers   (1e53f25)  g150sp2,    signoff/xte_150eco3.toml
                                                                        metal-only
   1.3      137.5 MHz  ECO 4, the core reset taken on        (dfb9894)  eco1,       signoff/xte_eco4.toml
                       core_clk, in release 1.2's metal                 metal-only
                       layers
   2.7      150 MHz    ECO 4 in release 2.6's metal          (dfb9894)  g150sp2,    signoff/xte_150eco4.toml
                       layers, with east_valid gated by                 metal-only
                       spare cells
   =======  =========  ====================================  =========  ==========  ========================

No commit was named as release 2.3 or any later release, so the table
gives in parentheses the commit at which each one's release run passed.
Release 2.3's run started at 3bb2929 and its sign-off passed at 14b9e64
(section 7), release 2.4's run was made from a clean clone at 31aa888
(section 8), and the run of all ten releases from a clean clone at 18285ff
(section 14). Releases 1.2 and 2.6 were signed off again at the release
bars at dfd0026, with their layouts unchanged, once the fall of core_rst_n
had its phase, and the run of all ten from a clean clone at 1e53f25 passed
with them (Core reset fall runs). Releases 1.3 and 2.7 were signed off at
the release bars at dfb9894, each on its own, and no release run of all twelve
has finished yet (Release 1.3 and 2.7 runs). ``make handoff RELEASE=<release>`` builds a release's hand-off views,
and ``make handoff`` alone those of release 1.1.

RTL freeze was declared at commit e06eb1a with the outline of section 12.
The specification's locked limits hold the frozen die area (2,582,000 to
2,608,328 um2) as a goal, the sign-off configuration adds the utilization
goal, and the floorplan check holds the die to the outline and to 2:1. A
later change to the frozen design is made as an ECO.

2. Release 1.0
==============

Release 1.0 is commit 3477ae9 (Release 1.0 record). Its RTL, bench, model
and flow scripts are unchanged since, and make still rebuilds its database,
on which ECO 1's script runs. ``make handoff RELEASE=1.0`` builds its
views. Its insertion delays differ from release 1.1's by at most 2 ps
(section 3).

The following items were left open in release 1.0.

- 359 of 19,111 compare points of the RTL check rest on 20,000 random
  cycles rather than on a proof.
- Mutants 13, 17 and 30 survive, and the record gives why none of them can
  reach a port (Mutant survivors at the frozen RTL). Mutant 23 is covered
  in section 13.
- The hold margin at the fast corner is 42 ps, and no hold repair was
  made. Release 1.1 keeps it.

3. Release 1.1
==============

Release 1.1 is commit 282c0a5. It adds STATUS bit 11, overflow, which flags
an accumulator that wrapped, and was made as ECO 1 on the layout of release
1.0. No 1.0 cell moved, 118 cells were added and six replaced ones removed
(ECO 1: accumulator overflow). On a clean checkout with an empty build
folder, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt both releases and
gave SIGNOFF PASS at the release bars on the block and on the ECO, with the
project's own checks passing. ``make handoff`` builds its hand-off views.

Release 1.1's layout is release 1.0's with ECO 1's logic patch, 48,929
routed cells. Its 41,415 synthesized cells are those of its RTL
resynthesized, the reference of its equivalence, and not the netlist of
its layout.

The clock figures and port budgets that the chip top needs are in the
integration notes. In the release 1.1 run, ``make clock-figures`` measured
the insertion delays given in the following table. Release 1.0's differ by
at most 2 ps.

.. table:: Insertion delay of release 1.1

   ======  ========  ===========  ==============================
   Corner  Clock     Sinks        Insertion delay (ns)
   ======  ========  ===========  ==============================
   slow    core_clk  flops        1.382 to 1.529, mean 1.468
   slow    core_clk  SRAM clocks  1.305 to 1.400
   slow    axi_clk   flops        0.599 to 0.607
   fast    core_clk  flops        0.602 to 0.665
   fast    core_clk  SRAM clocks  0.573 to 0.614
   fast    axi_clk   flops        0.272 to 0.276
   ======  ========  ===========  ==============================

The following items were left open in release 1.1.

- 359 of 19,162 compare points of the RTL check rest on 20,000 random
  cycles rather than on a proof.
- Mutants 13, 17 and 30 survive, as in release 1.0.
- The worst setup path is the new read-back of STATUS bit 11 into
  acknowledge_data[11], at +0.467 ns. The router's timer gives it +0.81 ns,
  0.34 ns more than the sign-off, so the layout's own figures on that path
  must not be trusted alone.
- The ECO's logic patch is found by simulating both netlists from their
  registers' names, and only the equivalence proofs make it exact. The six
  release 1.0 cells that it removes are named in the ECO's sign-off
  configuration, which holds only while the 1.0 rebuild gives the same
  names.
- The ECO's tests assume that a write and a read of STATUS take effect at
  the same point, and do not cover a write of 1 with byte lane 1 off or an
  overflow in a later path of the same bank within one sample (ECO 1:
  accumulator overflow).

4. Release 2.0
==============

Release 2.0 is commit cfcf211, the 150 MHz grade. It is release 1.1's RTL
with core_clk at 150 MHz and axi_clk at 75 MHz, laid out anew on the same
die and macro arrangement in the flow variant g150, with its own
constraints (constraints/xte_150.sdc) and sign-off configuration
(signoff/xte_150.toml), whose limits are the specification's with only the
two periods changed. No RTL change was needed (The 150 MHz grade, runs). On
a clean checkout with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt all three releases and gave SIGNOFF PASS
at the release bars on each, with the project's own checks passing, and
release 1.0's and ECO 1's final DEFs came out byte-identical to those of
release 1.1's run. ``make handoff RELEASE=2.0`` builds the grade's views.

In release 2.0 the insertion delay of core_clk at the slow corner is 1.457
to 1.613 ns (mean 1.551 ns) to the flops and 1.397 to 1.460 ns to the
SRAMs, and that of axi_clk 0.640 to 0.648 ns, so the top must take the
grade's clock figures from its own section of the integration notes
(section 11).

The following items were left open in release 2.0.

- The frozen core is filled to 53.7%, within the project's utilization goal
  of 51 to 55% but above the 53% that the outline was sized for, because
  the grade's faster logic is 2% larger.
- The router's hold at the fast corner was up to 36 ps better than
  sign-off's, and its timing ECO keeps 40 ps.
- The per-macro and crossing slacks of the grade's record come from the
  router's timer on sign-off's parasitics, not from the sign-off command.
- The keep-outs that cleared the grade's global route have sizes chosen
  from its runs, not derived.

5. Release 2.1
==============

Release 2.1 is commit ad13ddf, the 150 MHz grade with its power recovered.
It is release 2.0's RTL with the power patch (eco/power.patch, fourteen
register-group clock gates and A_REN following each SRAM's enable), laid
out in the flow variant g150lp on the grade's floorplan scripts and
constraints, with power recovery by downsizing before the timing ECO. It is
signed off by signoff/xte_150lp.toml with a power goal of 34.10 mW (Release
2.1 runs, design plan section 13). On a clean checkout with an empty build
folder, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt all four releases
and gave SIGNOFF PASS at the release bars on each, with the project's own
checks and the own count of release 2.1's SRAM power (33.45 mW) passing,
and the final DEFs of releases 1.0, 1.1 and 2.0 came out byte-identical to
their references. ``make handoff RELEASE=2.1`` builds its views.

Release 2.1's core_clk tree is 0.31 ns longer at the slow corner than
release 2.0's, so the top takes its clock figures from section 12 of the
integration notes.

The following items were left open in release 2.1.

- The power goal of 34.10 mW is met by sign-off's figure (27.51 mW) and by
  the project's own count of the SRAM clock states (33.45 mW, ``make
  g150lp-macro-power``). Sign-off weights each SRAM clock state by the
  product of the pins' duties, and since A_REN follows the enable that
  counts few of the reads, so sign-off's figure is about 5.9 mW low on the
  SRAMs (about 1.4 mW low in release 2.0). The own check replaces only
  those state weights.
- Branch coverage is 97.0%. Nine of its 14 missed branches are the hold
  branches behind the new gates, which the gates never clock.
- No proof of release 2.0's RTL against release 2.1's was made. An
  independent comparison on 400,000 random cycles found no difference
  (XTE design plan review, section 1.3).
- The worst setup paths are east_ready into the east register (+0.035 ns),
  which the router times up to 58 ps better than sign-off. The first views
  gave east_ready -0.004 ns at the top, because their constraints folded in
  a reference register picked before the parasitics were read and their
  parasitics came from the router's extractor. The rebuilt views read
  +0.036 ns (integration notes, section 2).

6. Release 2.2
==============

Release 2.2 is commit 35b9675, release 2.1's RTL and netlist on a new
layout in the flow variant g150lp2. Its clock tree is built of buffers
alone at a 60 ps skew bound, sized in its own build and never resized, the
east_ready capture registers are clocked one buffer later, and recovery and
the timing ECO keep 70 ps of setup (Release 2.2 runs, Release 2.2 trace,
design plan section 14). It is signed off by signoff/xte_150lp2.toml,
which adds a goal of +0.050 ns on setup_slack_ns to the power goal. The
project's own checks hold its east_ready margin of +0.150 ns (``make
g150lp2-port-margin``), its SRAM power count and the top's timing of its
views. With this release, the hand-off views of every release came to be
made as sign-off reads the layout, and the view check to hold the top's
timing of them to sign-off's port slack (integration notes, section 2). ``make
handoff RELEASE=2.2`` builds its views.

The following items were left open in release 2.2.

- The east_ready target is met with 4.6 ps to spare (+0.155 ns against
  +0.150 ns). The router's timer reads those paths 31 to 40 ps under
  sign-off since the skew buffers went in, and the flow's repair budget of
  4.85 ns and the skew cell were set from run B's figures, not derived from
  a sweep.
- The west inputs' setup slack is +0.177 ns at the enable of the ingest's
  clock gate (release 2.1: +0.654 ns), whose clock pin sits near the root of
  the shorter tree.
- The configurations of releases 2.2 and 2.3 draw the same 30 mutants,
  whose survivors 14, 17 and 31 are the frozen draw's 13, 17 and 30. No
  port can see any of them (Mutant survivors at the frozen RTL, section
  4.4), so no test was added. The argument for survivor 14 on release
  2.1's RTL was made from the RTL and not simulated with the mutant.
- The trace of the release (Release 2.2 trace) covers the slow corner in
  func mode only.

7. Release 2.3
==============

Release 2.3 is release 2.2's RTL and netlist in the flow variant g150sp
with 43 spare cell sets in its base layers (Release 2.3 runs, design plan
section 15). Each set holds two scan flops behind their own clock gate and
reset buffer, twelve logic cells and four tie cells, and every placement
site lies within 200 um (x plus y) of a set's centre. It is signed off by
signoff/xte_150sp.toml, and an own check holds the sets' mix, share, reach,
fanouts and connections (``make g150sp-spares``). ``make handoff
RELEASE=2.3`` builds its views.

A metal-only trial on its routed database reconnects one set on Metal1 to
Metal4, keeps the base layers, TopMetal1 and TopMetal2 and the east_ready
paths' wiring as they were, and passes its own sign-off (``make
g150sp-trial-signoff``, Release 2.3 metal-only trial). The trial is not
released.

Release 2.3 passes sign-off but misses one target of its own. Its power
with the SRAMs' states counted is 34.890 mW against the goal of 34.10 mW,
because the clock tree that reaches the spare gates costs 1.27 mW. The miss
stands in signoff/pending.

One ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone took 3.2
hours and rebuilt every release, with the final DEFs of releases 1.0 to 2.2
byte-identical to their references, and gave SIGNOFF PASS at the release
bars on releases 1.0 to 2.2 with every own check passing. Release 2.3's
sign-off in that run failed only its record check, because the clone
predated the commit of its recorded row. It passed (SIGNOFF PASS, 30
passed) when run again at the release bars in the same clone once the row
was in (Release 2.3 runs, section 7).

The following items were left open in release 2.3.

- The power goal is missed by the own count of the SRAM states, 34.890 mW
  against 34.10 mW (sign-off's own figure, 28.945 mW, meets it). The 43
  spare clock gates, spread over the die, cost the clock tree 1.27 mW, and
  two ways of hanging them on the built tree instead failed timing (Release
  2.3 runs, section 2). The miss stands in signoff/pending.
- The reach counts to the centre of a set, whose cells all lie within
  25 um of it, and the sites under placement blockages are not counted.
- The mix is sized from the register file's cones and ECO 1's patch. At
  this release no fix had been made through the spares but the trial's.
- The spare clock gates take their enable from the set's first flop, held
  low by its tied D and by reset, not from a tie cell, because the timer
  reads a gate with a tied enable as a constant in both modes.
- The per-unit detour table (design plan, section 15.5) rests on a lumped
  estimate of a 400 um detour, and judges each unit by its worst path.
- The mutant survivors are release 2.2's (section 6).

8. Release 2.4
==============

Release 2.4 is release 2.3 with ECO 2 made on its signal metals alone:
CTRL bit 17 (acc_irq_enable), irq_done on STATUS.acc_done, and the ID
0x5854_4502 (design plan section 16, Release 2.4 runs). The change is a
patch of the RTL and bench (eco/eco2.patch, eco/eco2_bench.patch). An edit
list of 37 pin moves (eco/eco2_edit_list.txt) takes eleven spare cells of
sets 31, 25 and 30 into it. A script makes the list from the change
synthesized onto the spare kinds, with every source net proved equal to its
RTL term. Only the 38 nets whose pins moved are routed again, around every
other net's wiring (``make g150eco2-layout``).

It is signed off by signoff/xte_150eco2.toml, whose [frozen] table holds the
base layers, pins, outline, TopMetal1 and TopMetal2 to release 2.3's and
finds no cell added, removed, moved or resized. Sign-off gave SIGNOFF PASS,
with setup, hold and east_ready as in release 2.3. Its routed netlist is
proved equal to its RTL through its synthesized netlist (``make
g150eco2-equiv``). Release 2.4 misses the power goal by the own SRAM count,
as release 2.3 does, at 34.893 mW, 3.3 uW above release 2.3. The miss
stands in signoff/pending. ``make handoff RELEASE=2.4`` builds its views.

Release 2.4's layout holds release 2.3's netlist (41,965 cells synthesized,
51,231 placed) with eleven spare cells reconnected, so its cell count is
release 2.3's. The 41,906 cells recorded as its synthesized count are the
netlist of release 2.4's RTL, which is the reference of its equivalence and
is not laid out.

One ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone at 31aa888
with an empty build folder took 4.1 hours and rebuilt all seven releases,
with every final DEF byte-identical to its reference (release 2.4's
d9c4e71944f9). It gave SIGNOFF PASS at the release bars on all seven, with
every own check passing except the own SRAM counts of releases 2.3 and 2.4,
which it reported as pending (Release 2.4 runs, section 7).

The following items were left open in release 2.4.

- The power goal is missed by the own count of the SRAM states, 34.893 mW
  against 34.10 mW, 3.3 uW above release 2.3, since a metal-only change
  keeps release 2.3's spare clock tree. The miss stands in signoff/pending.
- The routed netlist is proved equal to the RTL in two steps through the
  synthesized netlist, since the one-step proof left 25 points of the
  interpolator's multipliers undecided after an hour. Both steps free the
  registers, as the earlier routed checks do.
- The mutant draw left survivor 23 as well as 14, 17 and 31 (26 of 30,
  against the bar of 85%). Mutant 23 is equivalent and its proof falls
  either way from run to run (section 13).
- After ECO 2, 40 of the 43 spare sets are untouched, and 6.6% of the
  placement sites lie beyond 200 um of an untouched set's centre, around
  sets 31, 25 and 30 (worst 328.7 um).
- The metal-only stage takes out the metal fill within the filler spacing
  of every rerouted wire, since the router keeps only its wire spacing from
  the fill. 18 fill shapes went in release 2.4.
- ECO 2's path table before the edit rests on the router's timer with the
  moved nets estimated from placement. The read bits 0 and 1 lost 81 and
  128 ps at sign-off on the decode nets they share with the change.
- The layout items of release 2.3 hold, since the base layers are release
  2.3's. What the locked bench and the capture check leave out is in
  Release 2.4 runs, section 8.

9. Release 2.5
==============

Release 2.5 is release 2.4's function laid out anew in the flow variant
g150sp2: release 2.3's RTL with ECO 2's patch as ordinary logic (ID
0x5854_4502), synthesized in a copy of its own, on release 2.3's floorplan,
tree plan, east_ready skew buffers, repair budget and margins, with 41
complete spare sets (design plan section 17, Release 2.5 runs). Each set's
clock gate stands beside the nearest flop or unit gate that core_clk
reaches without a gate, the spare flops join their gated nets only after
the tree is built, each gated net gets a tree of its own, and the tree's
leaves aim at 140 ps. The spare check takes the gates apart from their
sets (``make g150sp2-spares``, with seven failing cases in ``make
g150sp2-checks-fail``).

It is signed off by signoff/xte_150sp2.toml, which includes the grade's
limits file unchanged with the power goal and the setup goal of +0.050 ns.
Sign-off gave SIGNOFF PASS (29 passed) in its recorded run, with setup
+0.152 ns, hold +0.103 ns, east_ready +0.152 ns and 28.602 mW. Its own
count of the SRAM states is 34.547 mW, over the goal of 34.10 mW by
0.447 mW and 0.343 mW under release 2.3, and the miss stands in
signoff/pending. ``make handoff RELEASE=2.5`` builds its views, and the
view check passed on them (195 of 195 items).

The trace of release 2.3's tree put its 1.277 mW rise in the builder's
leaf sizes, above the gates and below the design's own gates, with 0.118
mW in buffers that drive only spare gates. Release 2.5's spares cost
0.02 mW of tree, but its netlist placed without any spare already costs
1.45 mW more than release 2.2's tree, and ten trees of the candidates at
the tree stage cost 0.78 to 2.18 mW more. The power patch of the logic
measures (eco/power2.patch, 0.48 mW estimated) drew a tree 1.0 mW dearer
on its own placement and is not in the release.

The following items are open in release 2.5.

- The power goal is missed by the own count of the SRAM states, 34.547 mW
  against 34.10 mW. What limits it is the builder's leaf sizing on a new
  placement, which neither the spare construction nor the slew aim holds
  and which a change of the netlist draws anew.
- East_ready keeps +0.152 ns, 2 ps above its target.
- The metal-only trial on release 2.5's layout passed its own sign-off
  (Release 2.5 runs, section 7) and stands outside make signoff.
- A spare flop is clocked 0.33 ns after its neighbours at the slow corner
  (set 24 against CTRL's interrupt enables), which a metal fix must time
  with.
- The first global route leaves two edges one track over, which the later
  routes clear, and the route check allows two such edges for release 2.5.
- The spare check's bound on a gate's distance from its sink is 100 um, a
  leaf's span, since the sinks move after the gates are placed (worst
  86.6 um).
- Mutants 14, 17, 23 and 31 survive, as in release 2.4, and 359 of 19,165
  compare points of the RTL check rest on random cycles.

10. Release 1.2
===============

Release 1.2 is release 1.1 with ECO 3 made in its signal metals. The AXI
side sees a core reset as soon as core_rst_n falls: from the fall the
slave's ready outputs are low, an access in flight is answered SLVERR and
irq_done falls at the next axi_clk edge (interface specification, section
3.2; design plan, section 18; Release 1.2 and 2.6 runs). In releases 1.0
and 1.1 the slave took the fall two or three axi_clk edges late, so it
could accept an access during a core reset and answer OKAY for an access
whose register the reset cleared. The ports, registers, ID and the rest of
the cycle behaviour are release 1.1's. While axi_rst_n is high, the top
must launch the fall of core_rst_n on a rising edge of axi_clk and present
it within 4.0 ns (interface specification, section 3.2; integration notes,
section 17.1).

The change is a patch of the RTL and bench (eco/reset.patch,
eco/reset_bench.patch). Its edit list (eco/eco3_edit_list_1_2.txt) moves
three pins of the two flops of the AXI side's core-reset chain and adds no
cell, and only the three nets whose pins moved are routed again (``make
eco3-layout``). The new tests fail on release 1.1's RTL with 14 errors and
pass on release 1.2's, and release 1.1's bench passes on release 1.2's RTL.

It is signed off by signoff/xte_eco3.toml, whose [frozen] table holds the
base layers, pins, outline, TopMetal1 and TopMetal2 to release 1.1's.
Sign-off gave SIGNOFF PASS (30 passed) in its recorded run, with setup
+0.469 ns, hold +0.042 ns and 33.78 mW, and at the release bars in the
release run of all ten releases (section 14). Its routed netlist is proved equal
to its RTL (``make eco3-equiv``), and release 1.1's is found to differ.
``make handoff RELEASE=1.2`` builds its views, and the view check passed
on them (195 of 195 items).

Sign-off's timer does not follow a clear pin to the flop's output, so the
fall of core_rst_n at its phase is timed by ``make reset-fall``, with the
timer's clear arcs enabled (design plan, section 18.2; Core reset fall
runs). Its worst slack is +1.543 ns at s_axi_wready for setup at the slow
corner and +0.801 ns for hold at the fast corner. The same check fails on a
fall launched one core_clk period after the axi_clk edge.

The following items are open in release 1.2.

- The timing models carry no arc for the fall of core_rst_n, so the top
  must hold its own path to the pin to the 4.0 ns budget.
- The items of release 1.1 stay open: mutants 13, 17 and 30 survive, 359
  compare points of the RTL check rest on random cycles, the hold margin is
  42 ps, and ECO 1's logic patch is made exact only by the equivalence
  proofs.

11. Release 2.6
===============

Release 2.6 is release 2.5 with ECO 3 made in its signal metals, as
release 1.2 is release 1.1 with it (section 10). Its edit list
(eco/eco3_edit_list_2_6.txt) moves the same three pins, only two nets are
routed again, and no spare cell is used. The ports, registers, ID
(0x5854_4502) and the rest of the cycle behaviour are release 2.5's.

It is signed off by signoff/xte_150eco3.toml, whose [frozen] table holds
the base layers, pins, outline, TopMetal1 and TopMetal2 to release 2.5's.
Sign-off gave SIGNOFF PASS (30 passed) in its recorded run, with setup
+0.152 ns, hold +0.103 ns, east_ready +0.152 ns and 28.602 mW, and at the
release bars in the release run (section 14). Its own
count of the SRAM states is 34.547 mW, release 2.5's, and the miss stands
in signoff/pending. Its routed netlist is proved equal to its RTL through
its synthesized netlist (``make g150eco3-equiv``), and release 2.5's is
found to differ. ``make handoff RELEASE=2.6`` builds its views, and the
view check passed on them (195 of 195 items). The fall of core_rst_n is
timed as in release 1.2, with +1.999 ns at s_axi_wready for setup at the
slow corner and +0.287 ns for hold at the fast corner.

The following items are open in release 2.6.

- The power goal is missed by the own count of the SRAM states, 34.547 mW
  against 34.10 mW, as in release 2.5.
- East_ready keeps +0.152 ns, 2 ps above its target.
- The timing models carry no arc for the fall of core_rst_n, as in
  release 1.2 (section 10).
- The other items of release 2.5 stay open (section 9): the spare flop
  clocked 0.33 ns late, the route check's two allowed edges, the gate
  distance bound, mutants 14, 17 and 31, and the compare points on random
  cycles.

12. Targets and results
=======================

The targets of the specification and the measured results of the twelve
releases are given in the following table. The figures of releases 1.0 and
1.1 come from release 1.1's run, those of release 2.0 from its own, those
of release 2.1 from its run D, those of release 2.2 from its run B, those
of release 2.3 from its run D, those of release 2.4 from its recorded run,
those of release 2.5 from its recorded run c140, and those of releases 1.2,
1.3, 2.6 and 2.7 from their recorded runs. Each but those of releases 1.3
and 2.7 was reproduced byte for byte by a release run (Release 2.1 runs,
Release 2.2 runs, Release 2.3 runs, Release 2.4 runs, Release 1.2 and 2.6
runs), and the main ones stand in runs/signoff.csv.

.. table:: Targets and results of every release

   ===========================  ===================  ===================  ===================  ===================  ===================  ===================  ===================  ===================  ===================  ===================  ===================  ===================  ===================
   Target                       Specification        Release 1.0          Release 1.1          Release 1.2          Release 2.0          Release 2.1          Release 2.2          Release 2.3          Release 2.4          Release 2.5          Release 2.6          Release 1.3          Release 2.7
   ===========================  ===================  ===================  ===================  ===================  ===================  ===================  ===================  ===================  ===================  ===================  ===================  ===================  ===================
   core_clk, setup slack        7.27 ns (2.x:        +0.521 ns, slow      +0.467 ns, slow      +0.469 ns, slow      +0.209 ns, slow      +0.035 ns, slow      +0.136 ns, slow      +0.164 ns, slow      +0.164 ns, slow      +0.152 ns, slow      +0.152 ns, slow      +0.469 ns, slow      +0.152 ns, slow
                                6.667 ns; 2.2 on:    corner               corner               corner               corner               corner               corner               corner               corner               corner               corner               corner               corner
                                +0.050 ns)
   hold, every corner and mode  0 ns after 50 ps     +0.042 ns, fast      +0.042 ns, fast      +0.042 ns, fast      +0.087 ns, fast      +0.100 ns, fast      +0.095 ns, fast      +0.103 ns, fast      +0.103 ns, fast      +0.103 ns, fast      +0.103 ns, fast      +0.042 ns, fast      +0.103 ns, fast
                                                     corner               corner               corner               corner               corner               corner               corner               corner               corner               corner               corner               corner
   reset bound                  one core period      7.27 ns              7.27 ns              7.27 ns              6.6665 ns            6.6665 ns            6.6665 ns            6.6665 ns            6.6665 ns            6.6665 ns            6.6665 ns            7.27 ns              6.6665 ns
   throughput                   2,100 cycles a path  2,080                2,080                2,080                2,080                2,080                2,080                2,080                2,080                2,080                2,080                2,080                2,080
   utilization                  53%                  52.9%                53.0%                53.0%                53.7%                53.3%                53.3%                54.1%                54.1%                54.6%                54.6%                53.0%                54.6%
   outline                      2,582,000 to         2,284.00 x 1,142.00  unchanged            unchanged            unchanged            unchanged            unchanged            unchanged            unchanged            unchanged            unchanged            unchanged            unchanged
                                2,608,328 um2, 2:1   um, 2,608,328 um2
   static IR drop               3% a rail            0.092% (VDD)         0.091% (VDD)         0.091% (VDD)         0.074% (VSS)         0.067%               0.081%               0.070%               0.070%               0.079%               0.079%               0.091% (VDD)         0.079%
   DRC and LVS                  clean                clean, extra rules   clean, extra rules   clean, extra rules   clean, extra rules   clean, extra rules   clean, extra rules   clean, extra rules   clean, extra rules   clean, extra rules   clean, extra rules   clean, extra rules   clean, extra rules
                                                     left out             left out             left out             left out             left out             left out             left out             left out             left out             left out             left out             left out
   coverage                     90% lines, branches  100%, 98.9%          100%, 98.9%          100%, 98.9%          100%, 98.9%          100%, 97.0%          100%, 97.0%          100%, 97.0%          100%, 97.0%          100%, 97.0%          100%, 97.0%          100%, 98.9%          100%, 97.0%
   mutants caught               85% of 30            90.0% (27 of 30)     86.7% (26 of 30)     90.0% (27 of 30)     86.7% (26 of 30)     90.0% (27 of 30)     90.0% (27 of 30)     90.0% (27 of 30)     86.7% (26 of 30)     86.7% (26 of 30)     90.0% (27 of 30)     90.0% (27 of 30)     90.0% (27 of 30)
   control mutants caught       70% of 20            100% (20 of 20)      100% (20 of 20)      100% (20 of 20)      100% (20 of 20)      100% (20 of 20)      100% (20 of 20)      100% (20 of 20)      100% (20 of 20)      100% (20 of 20)      100% (20 of 20)      100% (20 of 20)      100% (20 of 20)
   standard cells               about 31,000         41,340 synthesized,  41,415 synthesized,  41,418 synthesized   41,815 synthesized,  41,965 synthesized,  41,965 synthesized,  41,965 synthesized,  41,906 synthesized   41,906 synthesized,  41,891 synthesized   41,346 synthesized   41,933 synthesized
                                                     48,817 routed        48,929 routed        (reference), 48,929  49,909 routed        50,721 routed        50,239 routed        51,231 routed        (reference), 51,231  52,114 routed        (reference), 52,114  (reference), 48,929  (reference), 52,114
                                                                                               routed (1.1's)                                                                                           routed (2.3's)                            routed (2.5's)       routed (1.2's)       routed (2.5's)
   power, sustained run         2.1 on: 34.10 mW     33.67 mW             33.78 mW             33.78 mW             37.06 mW             27.51 mW             27.57 mW             28.95 mW             28.95 mW             28.60 mW             28.60 mW             33.78 mW             28.60 mW
   power, SRAM states counted   2.1 on: 34.10 mW     --                   --                   --                   38.47 mW             33.45 mW             33.52 mW             34.89 mW, missed     34.89 mW, missed     34.55 mW, missed     34.55 mW, missed     --                   34.55 mW, missed
   east_ready setup, sign-off   2.2 on: +0.150 ns    +0.693 ns, slow      +0.692 ns, slow      +0.692 ns, slow      +0.209 ns, slow      +0.035 ns, slow      +0.155 ns, slow      +0.191 ns, slow      +0.191 ns, slow      +0.152 ns, slow      +0.152 ns, slow      +0.692 ns, slow      +0.153 ns, slow
                                                     corner               corner               corner               corner               corner               corner               corner               corner               corner               corner               corner               corner
   views against sign-off       20 ps                12.5 ps, least       12.5 ps, least       12.5 ps, least       5.8 ps, least        5.6 ps, least        15.6 ps, least       13.0 ps, least       12.9 ps, least       8.8 ps, least        8.8 ps, least        13.1 ps, least       9.9 ps, least
                                                     +0.085 ns            +0.086 ns            +0.086 ns            +0.100 ns            +0.036 ns            +0.092 ns            +0.095 ns            +0.095 ns            +0.098 ns            +0.098 ns            +0.086 ns            +0.098 ns
   spare cells                  2.3: 1% to 2% of     --                   --                   --                   --                   --                   --                   1.68%, 860 in 43     11 used in 3 sets,   1.57%, 820 in 41     1.57%, 820 in 41     --                   5 used in 3 sets,
                                the cells                                                                                                                                          sets                 40 untouched         sets                 sets, none used                           38 untouched
   spare reach                  2.3: 200 um, x plus  --                   --                   --                   --                   --                   --                   198.2 um at the      328.7 um, untouched  198.2 um at the      198.2 um at the      --                   344.2 um, untouched
                                y                                                                                                                                                  worst site           sets (recorded)      worst site           worst site                                sets (recorded)
   ECO: cells moved, added      ECO 1: 0, at most    --                   0, 118 (6 removed)   0, 0 (3 pin moves)   --                   --                   --                   --                   0, 0 (37 pin moves)  --                   0, 0 (3 pin moves)   0, 0 (5 pin moves)   0, 0 (14 pin moves)
                                236; ECO 2: none
   ===========================  ===================  ===================  ===================  ===================  ===================  ===================  ===================  ===================  ===================  ===================  ===================  ===================  ===================

The clock targets of releases 2.0 to 2.7 are the grade's (6.667 and
13.333 ns). Releases 2.1 to 2.7 add the power goal, releases 2.2 to 2.7
their setup and east_ready margins, and releases 2.3, 2.5, 2.6 and 2.7 the
spare cells' share and reach. Releases 2.4 and 2.7 use 11 and 5 spare
cells and record the reach of the untouched sets, and release 2.6 uses
none.
Every other target is the same.

The east_ready row is sign-off's worst setup from that input. The views
row is the view check after the December 2026 rebuild of the views
(integration notes, section 2), which gives the largest difference of a
port group's worst slack, views less sign-off, and the least slack in the
views, at both corners. The power row is sign-off's figure. The row below
it counts the SRAMs' clock energy from their exact access states
(scripts/macro_power.py), because sign-off weights the states by products
of the pins' duties, which counts few reads once A_REN follows the enable.

The six ECO releases (1.1, 1.2, 1.3, 2.4, 2.6 and 2.7) are made on the
layout of the release before them. Their synthesized counts are those of
their own RTL, the reference of their equivalence, and their routed counts
those of their layouts (sections 3, 8, 10, 11, 15 and 16). Mutant 23 was proved equivalent
in the recorded runs of releases 1.2 and 2.6 and counted as a survivor in
those of releases 1.1, 2.4 and 2.5 (section 13).

13. Items open in every release
===============================

Every check of the sign-off command passed at the release bars. The
following items hold for every release, or for the stated ones, and are
written down so that none of them is read as checked.

- The kit's density rules are not met by the block alone (global density of
  Activ 29.0% and of Metal1 to Metal5 22.7% to 31.4%, against 35%). They
  are not among the release bars, and the chip's fill must cover the block
  (Sign-off at the release bars).
- The kit's extra DRC rules are left out above 10,000 cells, as at every
  release. The SRAMs are black boxes to DRC and LVS.
- Two port budgets are the project's own, since the specification leaves
  them open: west_ready at 3.3 ns, and the scan ports at 2.0 ns in both
  modes.
- The cell count is a third over the specification's estimate of about
  31,000 and within the sign-off's size bar. The outline was fixed from the
  measured area.
- In releases 1.0 to 1.2 and 2.0 to 2.6, west_ready, east_valid and
  east_data fall with core_rst_n through the core's reset tree and the
  clear pins of their flops, at a time unrelated to core_clk. A neighbour
  can therefore take one more beat on the next core_clk edge, and on the
  east side that beat can carry partly cleared fields. At the phase of
  core_rst_n of releases 1.2 and 2.6 they miss the next edge's budget by up
  to 6.696 ns and 6.370 ns at the slow corner (Core reset fall runs).
  Releases 1.3 and 2.7 mend it (sections 15 and 16).
- The view check compares each port group's worst slack with sign-off's.
  At one port, west_valid hold at the slow corner, the models of every
  release read 28 to 45 ps less slack than flat timing, because the
  router's timer wrote them. The check notes that difference without
  failing on it, since it costs margin only.
- Mutant 23 (the compare's write_prepare) is equivalent to the RTL, and
  its proof either finishes in 8 to 21 s or is stopped at its limit of 19 s
  of CPU, from run to run with the same RTL. The configuration's patience
  does not reach that limit, so the mutant figure is 26 or 27 of 30 as the
  proof falls (Mutant survivors at the frozen RTL, section 5). In the
  release 2.1 run it was proved on releases 1.0 and 2.1 and stopped on 1.1
  and 2.0.

14. Sign-off and CI
===================

``make signoff`` rebuilds every release from a clean checkout. The layouts
are built first. Each release's own checks and its sign-off run with the
own checks that read it are then parts of their own, which run two at once
(SIGNOFF_JOBS), since one sign-off run of release 2.5 peaked at 15.7 GB and
16 busy threads. Release 2.2's judge waits for release 2.1's, whose
sign-off folder its failing case reads, and the judges of releases 2.4,
2.6 and 2.7 for those of releases 2.3, 2.5 and 2.6, whose SRAM counts their
rise checks read. ``make signoff SIGNOFF_FLAGS=--release`` judges all twelve at the
release bars, and
``SIGNOFF_FLAGS=--record`` renews runs/signoff.csv. The run reports each
part's status and the whole run's peak memory and busy threads. The steps of each
release are given in the following table.

.. table:: What make signoff runs for each release

   =======  ========================================  ============================================================
   Release  Layout and configuration                  Checks
   =======  ========================================  ============================================================
   1.0      rebuilt to GDS from a clean checkout,     floorplan, scan shift and reset checks on the routed design,
            signoff/xte.toml                          the hand-off views (``make handoff``) and their check against
                                                      the RTL ports and flat timing (``make view-check``, and
                                                      ``make view-check-fail`` on damaged views, which must fail),
                                                      the clock figures (``make clock-figures``), then the whole
                                                      sign-off
   1.1      ECO 1: the patches in eco/ on a copy of   the same checks, the new tests on the 1.0 RTL (which must
            the RTL, bench and model, the             fail) and the 1.1 views
            resynthesis, the logic patch and its
            layout on the 1.0 database,
            signoff/xte_eco1.toml
   2.0      ``make g150-final``, built beside         the grade's checks and sign-off
            release 1.0's, signoff/xte_150.toml
   2.1      ``make g150lp-final``, following the      the own count of its SRAM power held to the goal (``make
            grade's layout, signoff/xte_150lp.toml    g150lp-macro-power``)
   2.2      ``make g150lp2-final``,                   the east_ready margin (``make g150lp2-port-margin``, which
            signoff/xte_150lp2.toml                   must fail on release 2.1's sign-off, ``make
                                                      g150lp2-checks-fail``) and the SRAM count (``make
                                                      g150lp2-macro-power``)
   2.3      ``make g150sp-final``,                    the spare check (``make g150sp-spares``, which must fail on
            signoff/xte_150sp.toml                    release 2.2's layout and on release 2.3's with one set taken
                                                      out), the east_ready margin and the SRAM count
   2.4      ``make g150eco2-layout`` on release       the edit list made again and its failing cases, the
            2.3's layout, signoff/xte_150eco2.toml    held-net check, the spare check on the untouched sets, scan
                                                      shift and capture, the gate-level reset test, its
                                                      equivalence, ECO 2's tests on release 2.3's RTL and the
                                                      locked bench on release 2.4's, the east_ready margin and
                                                      the SRAM count against release 2.3's
   2.5      ``make g150sp2-final``,                   the spare check with the gates apart (``make
            signoff/xte_150sp2.toml                   g150sp2-spares``) and its seven failing cases, the east_ready
                                                      margin and the SRAM count
   1.2      ``make eco3-layout`` on release 1.1's     the edit list made again and its failing cases, the
            layout, built after it beside the         held-net check, scan shift and reset checks, its
            grade's layouts, signoff/xte_eco3.toml    equivalence and release 1.1's netlist found to differ,
                                                      ECO 3's tests on release 1.1's RTL and the locked bench on
                                                      release 1.2's, the views and their check, and the fall of
                                                      core_rst_n at its phase (``make reset-fall``, and ``make
                                                      reset-fall-fail`` at a late phase and without clear arcs,
                                                      which must fail)
   2.6      ``make g150eco3-layout`` on release       the same checks as release 1.2 on release 2.5's layout,
            2.5's layout, signoff/xte_150eco3.toml    the spare check, the east_ready margin and the SRAM count
                                                      against release 2.5's
   1.3      ``make eco4-layout`` on release 1.2's     the checks of release 1.2 with ECO 4's edit list and its
            layout, built after it beside the         failing cases, ECO 4's tests on release 1.2's RTL and the
            grade's layouts, signoff/xte_eco4.toml    locked bench on release 1.3's, and the core reset timing
                                                      check with the stream outputs judged, which must also
                                                      fail on release 1.2's views
   2.7      ``make g150eco4-layout`` on release       the same checks as release 1.3 on release 2.6's layout,
            2.6's layout, signoff/xte_150eco4.toml    the spare check on the untouched sets, the east_ready
                                                      margin and the SRAM count against release 2.6's
   =======  ========================================  ============================================================

One ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone at 1e53f25
with an empty build folder took 2.6 hours and rebuilt all ten releases, with
every final DEF byte-identical to its reference (release 1.2's
65131a176705, release 2.5's 40eb502e62d8 and release 2.6's 002f0aafbe07).
It gave SIGNOFF PASS at the release bars on all ten, and every own check
passed but the own SRAM counts of releases 2.3 to 2.6, which it reported
as pending. The clone had no lock folder beside it, so sign-off's lock
check had nothing to compare there. It peaked at 32.2 GB and 15 busy
threads (Core reset fall runs, section 4). The run before it, at 18285ff,
took 3.2 hours with the same results.

Releases 1.3 and 2.7 joined ``make signoff`` after that run. Their own
checks passed, and each gave SIGNOFF PASS in its recorded run and at the
release bars at dfb9894, on its own. Then a release run of all twelve releases, ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone at 2d79014 beside the lock
folder, with an empty build folder, built the layouts of all twelve in 960
s, every final DEF byte-identical to its reference (release 1.3's
acc55859c6a5 and release 2.7's a6b0b8b6f710 among them). The judges of
releases 1.0 to 1.3, 2.0 to 2.3 and 2.5 gave SIGNOFF PASS at the release
bars with the lock check passing, and the own checks of releases 1.0 to
1.2 and 2.0 to 2.6 passed, the SRAM counts reported as pending. The run
was stopped after 3.1 hours, before the judges of releases 2.4, 2.6 and
2.7 and the own checks of releases 1.3 and 2.7 had ended, so that the
session could land; it peaked at 31.6 GB and 15 of 15 busy threads. No release run of all twelve has yet finished (Release 1.3 and 2.7 runs,
section 4).

The own SRAM counts of releases 2.3 to 2.7 miss the power goal,
stand in signoff/pending, and are reported as pending rather than failed. The view
check of every release times the views as the top would and holds them to
sign-off's port slack. ``make g150sp-trial-signoff`` builds release 2.3's
metal-only trial and runs its whole sign-off (signoff/xte_150sp_trial.toml).
It stands outside ``make signoff``, since the trial is not released.

CI (``make ci``) runs release 1.0's and release 2.5's flows through
placement with their gates, early sign-off, floorplan check and
equivalence, the spare check on release 2.5's placement, the documents'
check, release 1.0's and release 2.7's lock, design, bench, coverage and
mutant groups, ECO 4's new tests on release 2.6's RTL (``make
g150eco4-tests-fail``, which must fail) and release 2.6's bench on release
2.7's RTL (``make g150eco4-locked``, which must fail only as listed). The
edit lists, layouts and equivalence of ECOs 3 and 4 need the final
netlists of the releases below them, which CI does not build, and so does
the core reset timing check. CI took 694 s (24 steps passed) from a clean clone at commit 379a886
with an empty HOME and nothing beside it.

Earlier steps left CI to keep it near 20 minutes, and ``make signoff``
still runs each of them. Release 2.0's and release 2.2's placements and
groups left first, since releases 2.1 and 2.3 place with the same scripts
and constraints and release 2.0's RTL is release 1.1's. When release 2.4's
steps joined, CI took 1,729 s on an unloaded machine, and the following
left it as well.

- Release 1.1's groups and ECO 1's tests on release 1.0's RTL, since
  release 2.4's RTL carries ECO 1.
- Release 2.1's groups, since release 2.4's RTL is release 2.1's with ECO 2
  alone.
- Release 2.1's placement, whose scripts release 2.3's placement also runs.
- Release 2.3's placement, when release 2.5's joined, since release 2.5
  places with the same scripts, constraints and spare sets.
- Release 2.4's groups, ECO 2's tests on release 2.3's RTL and release
  2.3's bench on release 2.4's RTL, when release 2.6's joined, since
  release 2.6's RTL and bench carry ECO 2's patches.
- Release 2.6's groups, ECO 3's tests on release 2.5's RTL and release
  2.5's bench on release 2.6's RTL, when release 2.7's joined, since
  release 2.7's RTL and bench carry ECO 3's patches.

15. Release 1.3
===============

Release 1.3 is release 1.2 with ECO 4 made in its signal metals. The core
takes the fall of core_rst_n on core_clk, through both stages of its reset
synchronizer, as it takes the release, so west_ready and east_valid fall
from a core_clk edge within their output budgets. The stream ports can
transfer on the first two core_clk edges at which the synchronizer holds
the fall, a coefficient exactly as presented, and on none from the third
(interface specification, section 3.2; design plan, section 19; Release
1.3 and 2.7 runs). In the earlier releases those outputs fell with the pin,
so a neighbour could take one more sample that the ingest never took, or a
coefficient with some fields cleared. The AXI slave's behaviour in a core
reset, the ports, registers, ID and the rest of the cycle behaviour are
release 1.2's.

The change is a patch of the RTL and bench (eco/core_reset.patch,
eco/core_reset_bench.patch). Its edit list (eco/eco4_edit_list_1_3.txt)
moves five pins and adds no cell: three of the synchronizer's two flops, and
the reset pins of the flops of west_ready and east_valid, which take the
root of the core's reset tree in place of their leaves. Only the five nets
whose pins moved are routed again (``make eco4-layout``), and its final DEF
is acc55859c6a5. The new bench
fails on release 1.2's RTL in the three runs with a core reset and passes
on release 1.3's, and release 1.2's bench fails on release 1.3's RTL only
at its rule that the ports are low from the second edge of a core reset.

It is signed off by signoff/xte_eco4.toml, whose [frozen] table holds the
base layers, pins, outline, TopMetal1 and TopMetal2 to release 1.2's.
Sign-off gave SIGNOFF PASS in its recorded run, with setup +0.469 ns, hold
+0.042 ns and 33.78 mW, and at the release bars. Its routed netlist is proved
equal to its RTL (``make eco4-equiv``), and release 1.2's is found to
differ. ``make handoff RELEASE=1.3`` builds its views, and the view check
passed on them (195 of 195 items).

``make reset-fall`` judges the stream outputs from the synchronizer's
second flop, with the timer's clear arcs enabled: the fall of west_ready
has +1.278 ns and that of east_valid +0.395 ns at the slow corner, and
every stream output holds with +0.569 ns at the fast corner. The same
check fails on release 1.2's views, where the pin reaches every stream
output.

The following items are open in release 1.3.

- The timing models carry no arc for the fall of core_rst_n or for the
  clear paths to the stream outputs, so the top must hold its own path to
  the pin to the 4.0 ns budget, as in release 1.2.
- A fall of core_rst_n that reaches the synchronizer's first stage before
  that stage's own clock edge is taken one edge early. The check reports
  the first stages' hold (+0.090 ns at the fast corner) and does not judge
  it, since the interface specification allows either edge.
- No simulation with delays was run; the timing check and the bench's
  zero-delay runs stand for it.
- The items of release 1.2 stay open (section 10).

16. Release 2.7
===============

Release 2.7 is release 2.6 with ECO 4 made in its signal metals, as
release 1.3 is release 1.2 with it (section 15), and with one more RTL
change: east_valid at the port is also held low by the synchronizer's
output (eco/core_reset_gate.patch), since at 150 MHz no clear of its flop
can meet the port's 4.7 ns budget. Its edit list
(eco/eco4_edit_list_2_7.txt) moves 14 pins: the synchronizer's three, the
reset pin of west_ready's flop, which takes the tree's root through a
spare buffer, and ten on east_valid's port buffer and four spare cells (a
buffer, an inverter and a NOR). Twelve nets are routed again, spare
sets 24, 31 and 33 are used, and its final DEF is a6b0b8b6f710. The ports, registers, ID (0x5854_4502) and the
rest of the cycle behaviour are release 2.6's, and in test mode east_valid
also follows the synchronizer's scan-loaded flop.

It is signed off by signoff/xte_150eco4.toml, whose [frozen] table holds
the base layers, pins, outline, TopMetal1 and TopMetal2 to release 2.6's.
Sign-off gave SIGNOFF PASS in its recorded run, with setup +0.152 ns, hold
+0.103 ns, east_ready +0.153 ns and 28.602 mW, and at the release bars. Its own count
of the SRAM states is 34.547 mW, release 2.6's, and the miss stands in signoff/pending. Its
routed netlist is proved equal to its RTL through its synthesized netlist
(``make g150eco4-equiv``), and release 2.6's is found to differ. ``make
handoff RELEASE=2.7`` builds its views, and the view check passed on them
(195 of 195 items). In the check of the stream outputs the fall of
west_ready has +0.901 ns and that of east_valid, through the NOR, +0.558 ns
at the slow corner, and every stream output holds with +0.286 ns at the
fast corner.

The following items are open in release 2.7.

- The power goal is missed by the own count of the SRAM states, as in
  release 2.6.
- The first stages of the core's synchronizers see a fall of core_rst_n at
  its earliest phase before their own clock edge (hold -0.492 ns at the
  slow corner, reported and not judged), so such a fall is taken one edge
  early, which the interface specification allows.
- The east port registers' spread at the slow corner is 0.229 ns, with the
  synchronizer's flop among them (integration notes, section 18.2).
- The other items of release 2.6 stay open (section 11).

.. =============================================================================
.. eco3.rst : releases 1.2 and 2.6, ECO 3 in the metal layers
.. =============================================================================

==========================
Release 1.2 and 2.6 runs
==========================

1. Cause and change
===================

With core_rst_n low and axi_rst_n high, the AXI slave of releases 1.1 and
2.5 kept its ready outputs high for up to four core_clk cycles after the
fall, accepted an access during the reset and answered it SLVERR seven or
eight cycles later. An access accepted two or three cycles before the fall
was answered OKAY two to four cycles into the reset, although the register
that it wrote was reset. The AXI side learned of the core reset only
through u_core_seen, a plain two-stage synchronizer of core_rst_n on
axi_clk, and until its output rose the slave took the register file's
acknowledge, which stays up until six core_clk stages after the fall, as an
OKAY answer.

ECO 3 builds u_core_seen as a reset synchronizer on axi_clk, cleared by
core_rst_n (eco/reset.patch, design plan section 18). The slave is
unchanged: its ready outputs, its idle condition, its SLVERR branch and
irq_done already follow that output, which now rises with the fall. In the
netlist the chain keeps its two flops, and three pins move, as given in the
following table. No cell is added, removed, moved or resized.

.. table:: Edit lists of ECO 3

   =======  ============================  =======  ==========  ==========
   Release  Cell                          Pin      Old net     New net
   =======  ============================  =======  ==========  ==========
   1.2      u_core_seen.stages[0]         D        net10906    net1268
   1.2      u_core_seen.stages[0]         RESET_B  net1268     net10906
   1.2      u_core_seen.stages[1]         RESET_B  net1288     net10906
   2.6      u_core_seen.stages[0]         D        net2643     net930
   2.6      u_core_seen.stages[0]         RESET_B  net930      net2643
   2.6      u_core_seen.stages[1]         RESET_B  net930      net2643
   =======  ============================  =======  ==========  ==========

net10906 and net2643 are the core_rst_n nets that stage 0's D was on,
ten and three buffers from the pin. net1268, net1288 and net930 are
tie-high nets. scripts/reset_edit_list.py writes each list from the final
netlist of release 1.1 or 2.5 and fails on a netlist whose reset net passes
an inverter or whose reset pin is on a buffer's output (make
eco3-edit-list-fail, make g150eco3-edit-list-fail).

2. Tests
========

The bench patch eco/reset_bench.patch adds 48 trials to the core_reset
run, each a CTRL access driven on the pins against a core_rst_n that falls
0.5 ns after a core_clk edge: 0 to 5 cycles after the offer, and 0 to 8
cycles after the acceptance with the response ready high or held low until
the release, for a write and for a read. Each trial checks the ready
outputs at every sample in the reset, that nothing is accepted in the
reset, the one response and its kind, the read data and CTRL after the
release. The results are given in the following table.

.. table:: Bench runs of ECO 3

   ===========================================  ===================================  =========
   Run                                          Result                               Target
   ===========================================  ===================================  =========
   new bench on release 1.1's RTL               core_reset fails with its 14 new     make
                                                errors, the other 11 runs pass       eco3-tests-fail
   new bench on release 2.5's RTL               the same 14 errors, 11 runs pass     make g150eco3-tests-fail
   release 1.1's bench on release 1.2's RTL     12 of 12 runs pass                   make eco3-locked
   release 2.5's bench on release 2.6's RTL     12 of 12 runs pass                   make g150eco3-locked
   new bench on releases 1.2 and 2.6            12 of 12 runs pass, and in the       sign-off's bench
                                                four-state simulator                 and gatesim
   ===========================================  ===================================  =========

On the old RTL a fall 0 to 3 cycles after the offer leaves a ready output
high at one sample in the reset, and the access is accepted four cycles
after the fall and answered SLVERR, so the write is lost. A fall 2 or 3
cycles after the acceptance gives OKAY where SLVERR is due. A fall 4 to 8
cycles after the acceptance meets a response already presented, which both
RTLs hold until it is taken. The synchronizers are modelled as exact
two-stage chains, so no trial exercises a fall inside a setup window.

3. Layouts and sign-off
=======================

The metal-only stage of release 2.4 applied each list to a copy of the
final layout, routed only the changed nets around every other net's
wiring, and took out the fill shapes within the filler spacing of the new
wires (19 in release 1.2, 12 in release 2.6). The held-net check found
every other net's wiring unchanged. The figures before and after are given
in the following table.

.. table:: Releases 1.2 and 2.6 against 1.1 and 2.5

   ==============================  ============  ============  ============  ============
   Figure                          Release 1.1   Release 1.2   Release 2.5   Release 2.6
   ==============================  ============  ============  ============  ============
   nets rerouted                   --            3             --            2
   setup slack, slow (ns)          +0.467        +0.469        +0.152        +0.152
   hold slack (ns)                 +0.042        +0.042        +0.103        +0.103
   east_ready setup (ns)           +0.692        +0.692        +0.152        +0.152
   timed endpoints                 35,367        35,369        35,811        35,813
   reset pins' recovery (ns)       --            +5.155        --            +5.921
   power, sign-off (mW)            33.78         33.78         28.602        28.602
   power, SRAM states (mW)         --            --            34.547        34.547
   views against sign-off          12.5 ps       12.5 ps       8.8 ps        8.8 ps
   ==============================  ============  ============  ============  ============

Release 2.6's sign-off (signoff/xte_150eco3.toml, recorded run) gave
SIGNOFF PASS with 30 checks passed, and its frozen check found the base
layers, pins, outline and the supply straps on TopMetal1 and TopMetal2 as
release 2.5 left them::

   PASS  frozen       5 of 5 items passed, 335 s
   PASS  lvs          12 of 12 items passed, 916 s
   figures: ... power_mw=28.602 period_ns=6.6665 setup_slack_ns=0.15181 hold_slack_ns=0.1032 timed_endpoints=35813
   SIGNOFF PASS xte_150eco3: 30 passed; not applicable: rebuilt, levels, faults, record

Its east_ready margin is +0.1518 ns at the slow corner (make
g150eco3-port-margin), and its own count of the SRAM states is 34.547 mW,
release 2.5's, over the goal of 34.10 mW, which stands in signoff/pending.
The two new timed endpoints are the chain's reset pins.

Release 1.2's sign-off (signoff/xte_eco3.toml, recorded run) gave SIGNOFF
PASS with 30 checks passed::

   PASS  frozen       5 of 5 items passed, 316 s
   PASS  lvs          12 of 12 items passed, 883 s
   figures: ... power_mw=33.78 period_ns=7.27 setup_slack_ns=0.46887 hold_slack_ns=0.04203 timed_endpoints=35369
   SIGNOFF PASS xte_eco3: 30 passed; not applicable: rebuilt, levels, faults, record

Its worst setup slack is 1.4 ps above release 1.1's recorded +0.4675 ns,
which was not traced. Mutant 23 was proved equivalent in both runs, so
both caught 27 of 30 (survivors 13, 17 and 30 in release 1.2, 14, 17 and
31 in release 2.6, as in releases 1.1 and 2.5). Coverage is 100% of lines
and 98.9% of branches in release 1.2, 97.0% in release 2.6. The static IR
drop is 0.091% (VDD) and 0.079% (VSS).

4. Own checks
=============

Both releases passed the own checks of their make targets (make
eco3-checks, make g150eco3-checks): the floorplan and outline, the edit
list made again against the committed one and its two failing cases, the
held-net check and its failing case, the reset X check and the scan shift
on the routed netlists, the equivalence of each routed netlist with its
RTL (release 1.2 in one step, release 2.6 through its synthesized netlist)
with the earlier release's routed netlist found to differ, the new tests on
the old RTL and the locked benches, and the views with their check (195 of
195 items each). Release 2.6's spare check found all 41 sets as in release
2.5.

5. Release run
==============

The first release run with ten releases, from a clean clone at ef0b258,
was stopped after its layouts: release 1.2's judge started before anything
had built release 1.2's patched copy and synthesized netlist, and failed on
the missing design file. make signoff now builds the synthesized netlists
of releases 1.2, 2.4 and 2.6 with the layouts, and the judges of releases
1.2 and 2.6 name theirs as prerequisites.

One ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone at 18285ff
with an empty build folder then took 11,511 s (3.2 hours): 836 s for the
layouts and 10,673 s for the parts, two at once. Every final DEF came out
byte-identical to its reference, as given in the following table, and all
20 parts ended with status 0::

   signoff: judge-1.2    0
   signoff: judge-2.6    0
   signoff: g150eco3-macro-power pending, in signoff/pending
   signoff: peak memory 32.1 GB, peak busy threads 15.0 of 15 (machine), 2292 samples every 5 s

.. table:: Final DEFs of the release run

   =======  ============  =======  ============
   Release  DEF           Release  DEF
   =======  ============  =======  ============
   1.0      48d519e47af7  2.2      98c63e51fc95
   1.1      413b2313e286  2.3      24f01110009b
   1.2      65131a176705  2.4      d9c4e71944f9
   2.0      ba1a9364b9a2  2.5      40eb502e62d8
   2.1      7c2830eda67a  2.6      002f0aafbe07
   =======  ============  =======  ============

Sign-off gave SIGNOFF PASS at the release bars on all ten releases, 31
checks passed on the four ECO releases (their frozen checks included) and
30 on the others. The own SRAM counts of releases 2.3 to 2.6 were reported
as pending, and release 2.6's count came out 0.2 uW under release 2.5's in
its rise check. Judges 2.2, 2.4 and 2.6, which wait for the judges before
them, ran last, after every own-checks part, since make starts the parts
in the order given once their prerequisites allow.

6. Open items
=============

- The fall of core_rst_n reached the ready outputs and the slave's
  registers at a time unrelated to axi_clk, on paths that no check timed.
  It was later given a phase of axi_clk and timed by an own check (Core
  reset fall runs).
- The bench's older monitor of the ready outputs in a core reset still
  allows three axi_clk samples. The new trials hold the ready outputs low
  at every sample, but only for CTRL accesses.

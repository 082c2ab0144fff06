.. =============================================================================
.. core_reset.rst : releases 1.3 and 2.7, ECO 4 in the metal layers
.. =============================================================================

==========================
Release 1.3 and 2.7 runs
==========================

1. Cause and change
===================

In releases 1.2 and 2.6 the core's reset synchronizer is cleared by
core_rst_n, and the core's reset tree clears the flops behind west_ready
and east_valid at the time of the pin. With the fall at its stated phase,
up to 4.0 ns after an axi_clk edge, the ports then changed while a
neighbour was sampling them for the next core_clk edge: ``make
reset-fall`` reported the paths from the pin to the stream outputs missing
that edge's budget by up to 6.696 ns (release 1.2) and 6.370 ns (release
2.6) at the slow corner. A neighbour could take one more sample, which the
ingest, already in reset, never took, and on the east side a coefficient
with some fields cleared.

ECO 4 makes the core take the fall on core_clk, through both stages of its
synchronizer (eco/core_reset.patch, design plan section 19). Every change
of the stream outputs then starts from a core_clk edge: the ports can
transfer on the first two edges at which the synchronizer holds the fall,
and on none from the third (interface specification, section 3.2). The
AXI slave, which sees the reset at once through its own chain, is
unchanged.

2. Layout
=========

The change is made in the metal layers of each release, by the edit lists
that scripts/core_reset_edit_list.py writes from the final netlists
(eco/eco4_edit_list_1_3.txt and eco/eco4_edit_list_2_7.txt), with the
metal-only stage of release 2.4. The synchronizer's first flop takes
core_rst_n on D and both flops the tie-high on their reset pins. The
reset tree is 11 to 19 cells deep at the port flops, so their clear must be
taken near its root. The trials that led to the committed lists are given
in the following table, with the router's worst setup of the final stage
and the check's slack of the fall at the slow corner.

.. table:: Trials of the port flops' clear

   =========  =======================================  ===========  ===========  ===========
   Release    Port flops' clear                        Router WNS   west_ready   east_valid
   =========  =======================================  ===========  ===========  ===========
   1.3        both from the root (inverter, size 4)    +0.591 ns    +1.278 ns    +0.395 ns
   2.7 a      both from the root (inverter, size 2)    -0.454 ns    --           --
   2.7 b      both from the root's other branch        -0.038 ns    +0.200 ns    -0.928 ns
   2.7 c      each through a spare buffer of size 4    -0.012 ns    +0.761 ns    -0.287 ns
   2.7 d      west_ready as c, east_valid's port       -0.011 ns    +0.901 ns    +0.558 ns
              gated by a spare NOR
   =========  =======================================  ===========  ===========  ===========

Release 1.2's and release 2.6's own final stages read +0.591 ns and -0.012
ns in the router's timing, which sign-off reads as +0.469 ns and +0.152 ns.
In trial a the root's load delayed the reset's paths into the bank read
registers, which had 0.72 ns of slack, past their edge. In trial c the
clear of east_valid's flop and the port's buffer alone took 0.76 ns of the
1.97 ns that the 4.7 ns budget leaves at 150 MHz, so no clear of that flop
can meet it. Release 2.7's RTL therefore also holds the port low with the
synchronizer's output (eco/core_reset_gate.patch). A spare multiplexer as
that gate, on the test-mode multiplexer's output, left the port 0.139 ns
late in the router's timing, and a NOR there 0.028 ns late, since that
multiplexer is slow under the added load; a NOR fed through a spare
inverter and a spare buffer from the multiplexer's functional input met it
(trial d).

Only the changed nets were routed again, 5 in release 1.3 and 12 in
release 2.7, with 54 and 83 fill shapes trimmed beside them, and the
held-net check found every other net's wiring unchanged. Release 2.7 uses
five cells of spare sets 24, 31 and 33, and the spare check passes on the
other 38.

3. Tests and checks
===================

The bench patch (eco/core_reset_bench.patch) holds the stream outputs to
change only on a rising edge of core_clk and to be low from the third
edge of a core reset. On the RTL of releases 1.2 and 2.6 it fails in the
three runs that hold a core reset (core_reset, registers and hazards) with
"stream outputs changed between core_clk edges", and every other run
passes (``make eco4-tests-fail``, ``make g150eco4-tests-fail``). The bench
passes all 12 runs on the new RTL. Release 1.2's and 2.6's own benches fail
on the new RTL only at their rule that the ports are low from the second
edge of a core reset, in the same three runs, as listed in the make files.

``make reset-fall`` now judges the stream outputs in releases 1.3 and 2.7
(design plan, section 19.2). It passed on both, as given in the following
lines of release 2.7, and it fails on the views of releases 1.2 and 2.6,
where the pin reaches all 51 stream outputs (worst -6.696 ns and -6.370 ns
at the slow corner).

.. code-block:: text

   PASS  slow setup stream outputs from core_rst_n: none reached from the fall of the pin
   PASS  slow setup fall of east_valid: slack +0.558 ns, arrival 2.892 ns from u_core_reset.stages[1]$_DFF_PN0_ through spare_33_nor2_0/A
   PASS  slow setup fall of west_ready: slack +0.901 ns, arrival 3.950 ns from u_core_reset.stages[1]$_DFF_PN0_
   PASS  fast hold stream outputs: worst +0.286 ns at east_valid, 51 outputs from u_core_reset.stages[1]$_DFF_PN0_

The changed nets of release 2.7 are drawn in the following picture (``make
g150eco4-picture``): the synchronizer's two flops near the middle, the
flop of west_ready on the left and east_valid's flop on the right, with
the wires to the spare cells of sets 24, 31 and 33. Release 1.3's is
doc/images/eco4_changed.png.

.. image:: ../doc/images/g150eco4_changed.png
   :width: 600

4. Sign-off and own checks
==========================

Both releases were signed off twice, first with ``--record``, which wrote
rows xte_eco4 and xte_150eco4 of runs/signoff.csv (30 checks passed on
each, the record not applicable), and then at the release bars at commit
dfb9894, which also hold every figure to those rows (runs table, rows 60
to 63). The results at the release bars are given in the following table,
with the lines of 1.3's crossing, frozen and record checks and 2.7's
below it.

.. table:: Sign-off of releases 1.3 and 2.7

   =======  =========================  ========  ========  =========  ========  ==========
   Release  Verdict                    Setup     Hold      Power      Mutants   east_ready
   =======  =========================  ========  ========  =========  ========  ==========
   1.3      SIGNOFF PASS, 31 passed    +0.469    +0.042    33.78 mW   27 of 30  +0.692
   2.7      SIGNOFF PASS, 31 passed    +0.152    +0.103    28.602 mW  27 of 30  +0.153
   =======  =========================  ========  ========  =========  ========  ==========

.. code-block:: text

   PASS  crossings    5 of 5 items passed, 90 s
   PASS  frozen       5 of 5 items passed, 275 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS xte_eco4: 31 passed; not applicable: rebuilt, levels, faults

   PASS  crossings    5 of 5 items passed, 103 s
   PASS  frozen       5 of 5 items passed, 300 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS xte_150eco4: 31 passed; not applicable: rebuilt, levels, faults
   port_margin: PASS, 3 corners at or above +0.150 ns
   Against build/g150eco3/macro_power.txt: corrected 34.547 mW there, a rise of 0.4 uW (at most 10 uW)

The own checks of both releases passed (``make eco4-checks``, ``make
g150eco4-checks``): the edit lists made again and their three failing
cases, the held-net check, the spare check of release 2.7 on the 38
untouched sets, scan shift and the four-state reset check on the routed
netlists, the equivalence of each routed netlist with its RTL and the
release below found to differ, the new tests and the locked benches, the
views and their check (195 of 195 items), the clock figures, and the core
reset timing check with its three failing cases. Release 2.7's east_ready
margin passed (+0.153 ns at the slow corner), its own SRAM count is 34.547
mW against the goal of 34.10 mW (pending, as in release 2.6), and it rose
by 0.4 uW against release 2.6's.

The own checks of both releases first failed at the core reset timing
check's case without clear arcs, which looked for the line of releases 1.2
and 2.6. On releases 1.3 and 2.7 the check also reaches the synchronizers'
data pins without clear arcs, so the case now looks for the unreached
ready outputs, and it passed when run again. The last change to the check,
which leaves the two handshake outputs out of the data outputs that it
notes, came after the own checks: ``make reset-fall`` passed again on both
releases with it, and ``make reset-fall-fail`` failed in all three cases
on both, as it must.

A release run of all twelve releases, ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone at 2d79014 beside the lock
folder, with an empty build folder, built the layouts of all twelve in 960
s, every final DEF byte-identical to its reference (release 1.3's
acc55859c6a5 and release 2.7's a6b0b8b6f710 among them). The judges of
releases 1.0 to 1.3, 2.0 to 2.3 and 2.5 gave SIGNOFF PASS at the release
bars with the lock check passing, and the own checks of releases 1.0 to
1.2 and 2.0 to 2.6 passed, the SRAM counts reported as pending. The run
was stopped after 3.1 hours, before the judges of releases 2.4, 2.6 and
2.7 and the own checks of releases 1.3 and 2.7 had ended, so that the
session could land; it peaked at 31.6 GB and 15 of 15 busy threads.

5. Open items
=============

- The timing models carry no arc for the fall of core_rst_n or for the
  clear paths from the synchronizer to the stream outputs; the own check
  stands in for sign-off's timer there.
- A fall of core_rst_n at its earliest phase reaches the first stage of
  the core's synchronizers before their own clock edge in release 2.7
  (-0.492 ns at the slow corner, -0.211 ns at the fast corner; +0.315 ns
  and +0.090 ns in release 1.3). Such a fall is taken one edge early, which
  the interface specification allows, so the check reports it without
  judging it.
- No simulation with delays was run; the timing check and the bench's
  zero-delay runs stand for it.
- In release 2.7 east_valid's port follows the synchronizer's scan-loaded
  second flop in test mode, and the east port registers' spread grows to
  0.229 ns at the slow corner with that flop among them.
- The release run of all twelve releases was stopped before the judges of
  releases 2.4, 2.6 and 2.7 and the own checks of releases 1.3 and 2.7
  ended (section 4). Release 2.7's judge and the own checks of releases 1.3
  and 2.7 passed in this record's own runs at the working checkout, the
  judges of releases 2.4 and 2.6, which did not change, last passed in the
  release run at 1e53f25, and no release run has yet finished with all
  twelve.

.. =============================================================================
.. reset_fall.rst : releases 1.2 and 2.6, the fall of core_rst_n timed
.. =============================================================================

======================
Core reset fall runs
======================

1. Cause and change
===================

ECO 3 clears u_core_seen straight from core_rst_n, and the chain's output
gates the AXI slave's ready outputs and its accept logic (Release 1.2 and
2.6 runs). Its fall therefore reached the slave at the time of the pin, not
of an axi_clk edge, and no check timed it. A fall late in an axi_clk cycle
reached the slave's registers before the next edge, but the ready outputs
after the master had sampled them within its 5.8 ns budget. The master
then completed a handshake that the slave had already refused, and no
response came. The integration notes had advised a fall on a core_clk edge
that is not an axi_clk edge, which leaves one core_clk period for the path
and the output budget together, and that is too short in both releases.

A slave that refuses every transfer from the fall on must see the fall
before the edge at which the master samples the ready outputs, so the fall
needs a phase of axi_clk whatever the structure. With the phase stated,
ECO 3's structure meets it with margin in both releases, so neither the
RTL nor the layouts change. While axi_rst_n is high, the top launches the
fall on a rising edge of axi_clk and presents it within 4.0 ns, counted as
the AXI input budgets are (interface specification, section 3.2;
constraints/xte_core_reset.sdc). The release, and a fall with axi_rst_n or
while it is low, stay untimed.

2. Check
========

Sign-off's timer does not follow a clear pin to the flop's output, so
``make reset-fall`` (scripts/check_reset_fall.py and .tcl) times the fall
with the timer's clear arcs enabled. It reads the hand-off netlist and
parasitics of the release, one corner a session, and the mode's SDC with
the reset bound taken off for core_rst_n and the phase added. It judges
the three ready outputs against the AXI output budget and every functional
data pin of the registers on axi_clk for setup and hold, and fails where a
ready output or any register is not reached, where a session does not end,
or where a line is not read. The stream outputs are reported and not
judged (section 4).

Before and after the phase, the check gave the worst setup slack at the
slow corner given in the following table. The late phase is one core_clk
period after the axi_clk edge, which is what the integration notes had
advised (``make reset-fall-fail``, commit dfd0026).

.. table:: Worst setup slack of the fall, slow corner

   =======  ======================  ======================  ===========
   Release  Late phase              4.0 ns                  Endpoint
   =======  ======================  ======================  ===========
   1.2      -1.727 ns (7.27 ns)     +1.543 ns               s_axi_wready
   2.6      -0.668 ns (6.6665 ns)   +1.999 ns               s_axi_wready
   =======  ======================  ======================  ===========

At 4.0 ns the check passed on both releases, as the following lines of
release 1.2 show. All 95 endpoints, the three ready outputs and 92 register
pins, are reached through the chain, at both corners and in both checks.

.. code-block:: text

   PASS  slow setup: worst +1.543 ns at s_axi_wready, 95 endpoints, 95 through u_core_seen
   PASS  slow hold: worst +2.210 ns at u_core_seen.stages[1]$_DFF_P_/D, 95 endpoints, 95 through u_core_seen
   PASS  fast setup: worst +3.375 ns at s_axi_wready, 95 endpoints, 95 through u_core_seen
   PASS  fast hold: worst +0.801 ns at u_core_seen.stages[1]$_DFF_P_/D, 95 endpoints, 95 through u_core_seen

Release 2.6 read +1.999 and +0.789 ns at the slow corner and +2.786 and
+0.287 ns at the fast corner. With the clear arcs left off the check finds
no path and fails, on both releases.

3. Sign-off and own checks
==========================

The layouts, netlists and SDCs of both releases are unchanged, and the
crossing entries of both sign-off configurations now state the phase. Both
were signed off again at the release bars, which also hold every figure to
the recorded row, at commit dfd0026 with the documents beside it. The
results are given in the following table.

.. table:: Sign-off at the release bars

   =======  =========================  ========  ========  =========  ========
   Release  Verdict                    Setup     Hold      Power      Mutants
   =======  =========================  ========  ========  =========  ========
   1.2      SIGNOFF PASS, 31 passed    +0.469    +0.042    33.78 mW   27 of 30
   2.6      SIGNOFF PASS, 31 passed    +0.152    +0.103    28.602 mW  27 of 30
   =======  =========================  ========  ========  =========  ========

.. code-block:: text

   PASS  crossings    5 of 5 items passed, 85 s
   PASS  frozen       5 of 5 items passed, 263 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS xte_eco3: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS xte_150eco3: 31 passed; not applicable: rebuilt, levels, faults

The own checks of both releases (``make eco3-checks``, ``make
g150eco3-checks``) passed, the new check and its two failing cases among
them. Release 2.6's east_ready margin passed (+0.1518 ns at the slow
corner), and its own SRAM count is 34.547 mW, as before, against the goal
of 34.10 mW (pending). Its rise check against release 2.5's count did not
run, since it reads release 2.5's sign-off, which only make signoff builds
before it, so it failed.

4. Release run
==============

One ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone at commit
1e53f25, with an empty build folder, took 9,403 s: 909 s for the layouts of
both grades side by side and 8,493 s for the 20 parts, two at once. Every
part ended with status 0, and it peaked at 32.2 GB and 15 of 15 busy
threads. All ten final DEFs came out byte-identical to their references,
release 1.2's 65131a176705 and release 2.6's 002f0aafbe07 among them.
Sign-off gave SIGNOFF PASS at the release bars on all ten, with 30 checks
passed on each ECO release and 29 on the others. The clone had no lock
folder beside it, so the lock check had nothing to compare (N/A), where it
passed in the runs of section 3. The own checks passed on every release
but the SRAM counts of releases 2.3 to 2.6, reported as pending, and
release 2.6's count rose by -0.2 uW against release 2.5's. The core reset
timing check read the figures of section 2 again on both releases.

.. code-block:: text

   signoff: layouts built in 909 s
   signoff: own checks and sign-off runs took 8493 s
   signoff: peak memory 32.2 GB, peak busy threads 15.0 of 15 (machine), 1873 samples every 5 s
   SIGNOFF PASS xte_eco3: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS xte_150eco3: 30 passed; not applicable: lock, rebuilt, levels, faults

5. Open items
=============

- The timing models carry no arc for the fall of core_rst_n, so the top
  must hold its own path to the pin to the 4.0 ns budget.
- The bench drives core_rst_n 0.5 ns after a core_clk edge, also after one
  that is not an axi_clk edge. In a simulation without delays the slave
  takes either fall on the same edge, so the trials stand, but no
  simulation with delays was run at the stated phase.
- West_ready, east_valid and east_data fall with core_rst_n through the
  core's reset tree and the clear pins of their flops, in every release.
  The check reports them without judging them: at the 4.0 ns phase they
  miss the next core_clk edge's budget by up to 6.696 ns (release 1.2,
  east_data[33]) and 6.370 ns (release 2.6, east_data[3]) at the slow
  corner. A neighbour can take one more beat on that edge, and on the east
  side the beat can carry partly cleared fields. The streams carry no
  response, and the reset abandons the job in any case. This was found by
  reasoning and left alone here; releases 1.3 and 2.7 mend it (Release 1.3
  and 2.7 runs).

.. =============================================================================
.. g150sp_trial.rst : release 2.3's metal-only trial
.. =============================================================================

==================================================
Release 2.3 metal-only trial
==================================================

1. Change
=========

The trial puts one spare set of release 2.3 (run D, DEF 24f01110009b) to
use without changing the function, on the signal metals alone
(make g150sp-trial, flow/trial_edit.tcl, trial_route.tcl and
trial_report.tcl). The set is chosen away from the east port, and the nets
by their slack at both corners on the release's own extraction. The edits
are given in the following table.

.. table:: Edits of the trial

   =====================  ==========================================================
   Edit                   What the script chose
   =====================  ==========================================================
   spare set              25, centre (1315.16, 637.68) um
   spare buffer           spare_25_buffer_0, input moved from spare_25_low_3 to
                          net1612 (setup +2.000 ns, hold +0.668 ns), and the load
                          _72264_/A2 moved to the buffer's new net
                          spare_25_buffered, 10.8 um of detour
   clock gate enable      spare_25_clock_gate/GATE moved from spare_25_hold to
                          u_regs.g_pilot[42].chips[16] (setup at GATE +5.478 ns,
                          hold +0.236 ns)
   second flop's D        spare_25_flop_1/D moved from spare_25_low_0 to
                          u_regs.g_pilot[56].chips[21] (setup at D +5.477 ns, hold
                          +0.218 ns)
   second flop's output   its scan chain load alone (u_regs.g_pilot[49].chips[29],
                          SCD), so the function does not change
   =====================  ==========================================================

No cell was added, removed, moved or resized, fill included. The routed
netlist differs from release 2.3's at those five pins.

2. Routing
==========

Only the nets whose pins changed were routed again. In a scratch session
from the edited DEF every other net was made special, with its shapes as
special wires, and the fill near the changed nets became routing
obstructions. The changed nets were routed, checked for antennas, and
their new wiring was spliced into the edited DEF. The router reported no
violation and no antenna fault. The own held-net check
(scripts/check_held_nets.py) gave::

   held nets          250
     east_ready cone  232
     east leaf clocks 18
   held nets changed  0
   nets rerouted      7
   layers changed     Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
   PASS: every held net keeps its wiring

The rerouted nets are net1612, spare_25_buffered, spare_25_hold,
spare_25_low_0, spare_25_low_3, u_regs.g_pilot[42].chips[16] and
u_regs.g_pilot[56].chips[21], with 323 um of new wire (Metal2 147, Metal3
128, Metal4 47 um). Metal1 changed only in via enclosures. The check fails,
as it must, on a copy of the trial DEF with one held net's wire moved by
0.48 um (make g150sp-trial-check-fail).

3. Sign-off
===========

The trial's whole sign-off (make g150sp-trial-signoff,
signoff/xte_150sp_trial.toml with --record) gave SIGNOFF PASS, 30 checks
passed, its [frozen] table included::

   PASS  frozen       5 of 5 items passed, 513 s
   figures: ... power_mw=28.945 period_ns=6.6665 setup_slack_ns=0.16411 hold_slack_ns=0.10251 timed_endpoints=35827 ...
   SIGNOFF PASS xte_150sp_trial: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found no change in the base layers, the pins, the outline,
TopMetal1 or TopMetal2, no cell added, removed, resized or moved, and 7
nets rerouted. The trial's timing beside release 2.3's is given in the
following table, from each sign-off.

.. table:: Release 2.3 (run D) and its trial, sign-off

   ===================================  ===========  ===========
   Figure                               Release 2.3  Trial
   ===================================  ===========  ===========
   worst setup, slow corner (ns)        +0.164       +0.164
   worst hold, fast corner (ns)         +0.103       +0.103
   east_ready, slow corner (ns)         +0.191       +0.191
   timed endpoints                      35,825       35,827
   power, sustained run (mW)            28.945       28.945
   spare_25_flop_1/D setup, slow (ns)   --           +5.473
   spare_25_clock_gate/GATE, slow (ns)  --           +5.479
   ===================================  ===========  ===========

The two new endpoints are the second flop's D and the gate's enable, which
the tie nets and the holding flop left untimed in release 2.3. The
east_ready margin on the trial's timing (own check, case S5) is::

   PASS  slow_1p08V_125C: worst +0.1914 ns at u_out.east_path[1]$_DFFE_PP0P_/D, 56 endpoints (83 s)
   PASS  fast_1p32V_m40C: worst +1.1077 ns at u_out.east_path[1]$_DFFE_PP0P_/D, 56 endpoints (79 s)

The trial's sign-off ran before the release run's sign-off runs, and its
last minute overlapped the start of release 1.0's.

4. Not checked
==============

The trial changes no function, so the bench's results stand for it by
sign-off's own runs alone. The held-net check compares wiring, not
coupling to the rerouted nets. The trial is not released and no hand-off
views were made for it.

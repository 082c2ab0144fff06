.. =============================================================================
.. power2_note.rst : logic power measures of release 2.5
.. =============================================================================

================================
XTE logic power of release 2.5
================================

Release 2.5 is release 2.4's function on a new layout, and it must keep the
grade's goal of at most 34.10 mW in the sustained run with the SRAMs' states
counted. Its logic power is reduced by two RTL measures in a power patch of
its own (eco/power2.patch), applied after ECO 2's patches. Three registers
that change only between paths get clock gates of their own, and each SRAM's
write enable follows its memory enable, as its read enable has done since
release 2.1. Neither measure changes the function at the ports or any cycle
of a job.

The activity figures below come from the sustained test on release 2.5's
synthesized netlist over sign-off's window (161,142 ns, 6.6665 ns a cycle),
once without the patch (``make g150sp2-activity``) and once with it (the
same target with ``SP2_DIR=build/power2-try`` and the patch added to
``SP2_PATCHES``). Both runs sent the same 12,288 beats, with 2,080 cycles a
path and the workload ending at 161,094 ns. A unit's clocked cycles are the
rising edges of its unit gate's output in that window, and a group's enabled
cycles are those of its own gate. Both counts include the 23 edges of the
reset at the start of the window, in which every gate is open.

1. Register groups
==================

The registers ``remaining`` in u_interp and u_search and ``later_paths`` in
u_out hold the paths still to be worked on. Each loads when a job starts and
once a path, yet it was clocked in every clocked cycle of its unit. Each now
sits behind a gate of its own, an instance of the clock-gate wrapper clocked
by the unit's gated clock, at the same level as the existing register
groups. Each enable is a superset of its register's loads and is forced open
by scan_en. The search gate leaves out the bank grant and opens on a path's
last read whether or not that read is granted yet, as the pass gate does.

A flop of these registers draws 41.7 fJ a clocked cycle in release 2.3's
sign-off power (typical corner, sustained run, same registers and clocking),
and its leaf clock net about 11 fJ more (design plan, section 13.3). The
saving of a group is its flop and leaf power times the share of its unit's
clocked cycles in which its gate is closed, less 2.5 uW for the new gate.
The groups continue the design plan's numbering and are given in the
following table.

.. table:: Register groups of release 2.5

   =====  ===========  ========  =====  ===========================  =======  ======  ======
   Group  Register     Unit      Flops  Enable                       Enabled  Unit    Saving
                                                                     cycles   cycles  (mW)
   =====  ===========  ========  =====  ===========================  =======  ======  ======
   I4     remaining    u_interp     32  job_start, path_select            30  14,457   0.148
   S5     remaining    u_search     32  job_start, tone 31 of the         30  12,386   0.127
                                        path's last pass
   O8     later_paths  u_out        32  job_start, split_push on          30  14,472   0.149
                                        the last tone
   total                            96                                                  0.424
   =====  ===========  ========  =====  ===========================  =======  ======  ======

Each gate opens in seven cycles after reset, one for the job and one for
each of the run's six paths. path_select is the cycle in which the
interpolator takes its next path, so it also replaces the same condition in
the fetch sequence.

2. Write enables
================

The wrappers drove A_WEN from the write request alone. The coefficient
buffers request a write in every even cycle, so their A_WEN was high in half
of all cycles and toggled in every cycle, with A_MEN low in most of them.
A_WEN is now the enable and the write, a gate beside those of A_MEN and
A_REN. With A_MEN low the macro ignores A_WEN, so the stored words and the
read data are unchanged. The banks and the result memory request a write
only with their enable, so their A_WEN does not change.

The Liberty (typical corner) charges 0.527 pJ for a clock edge of a
coefficient buffer with A_MEN and A_REN low and A_WEN high, and nothing with
A_WEN low. The access cycles of the sustained run are given in the following
table.

.. table:: Write enables of the SRAMs in the sustained run

   ===========  =======  ======  ===========  ==========  ======
   Macro        Enabled  Writes  A_WEN high   A_WEN high  Saving
                                 before       after       (uW)
   ===========  =======  ======  ===========  ==========  ======
   u_bank0       12,639   3,328        3,328       3,328     0
   u_bank1-3      4,384   1,280        1,280       1,280     0
   u_coeff0, 1    6,144   3,072       12,098       3,072    29.5
                                                            each
   u_result          24       6            6           6     0
   total                                                    59.0
   ===========  =======  ======  ===========  ==========  ======

The 9,026 idle edges with A_WEN high are removed from each coefficient
buffer, and its A_WEN toggles 6,144 times instead of 24,152, which saves
about 0.6 uW more on each buffer's pin.

Sign-off weights each clock state of an SRAM by the product of its pins'
duties. With the coefficient buffers' A_WEN duty down from 0.50 to 0.13,
that product counts fewer of their writes, so sign-off's figure of the two
buffers falls by about 1.7 mW though their writes are unchanged. The goal is
judged by the own count of the SRAMs' exact states, which reads the new
A_WEN duty as it stands.

3. Estimate and checks
======================

The two measures are estimated at 0.483 mW together, 0.424 mW on the
register groups and 0.059 mW on the write enables. The register figure
leaves out the new gates' share of the clock tree, which the tree builder
rebuilds below each gate, so it is judged at the tree stage with the
router's power estimate and finally by sign-off's power check and the own
count of the SRAMs' states.

The patch was checked on the stacked RTL in a folder of its own
(``SP2_DIR=build/power2-try``), with the results given in the following
table.

.. table:: Checks of the power patch

   ==========================================  ================================
   Check                                       Result
   ==========================================  ================================
   patch stack applied with no fuzz            applies
   lint of the stacked RTL                     passes, no new warning
   locked bench with ECO 2's tests             12 of 12 runs pass
   synthesis, standard cells                   41,903 (41,906 without the
                                               patch)
   synthesis, clock gates and flops            127 and 5,781 (124 and 5,781)
   equivalence of the synthesized netlist      equivalent
   with the stacked RTL
   bench with each new enable cut to           each fails 11 of 12 runs
   job_start alone (three mutants)
   ==========================================  ================================

A mutant that widens a new enable only clocks a register that holds its
value, so sign-off's mutant proofs class it as equivalent, as for release
2.1's groups.

Timing was not checked, because it needs the layout. The new enables come
from a few levels of logic on unit registers and meet the gate one level
below the unit gate, as the existing groups' enables do. A_WEN of the
coefficient buffers is now a nor2 of the write pointer's bank bit and the
inverse of write_now, where it was an inverter of the cycle flag. Its
shortest path is still one gate from a register, so its hold is repaired
with the flow's margin of 0.1 ns like that of A_MEN, whose setup and hold in
the Liberty are within 8 ps of A_WEN's. The worst path of synthesis' own
timing (slow corner, before layout) is now u_interp.phase_step to phase at
-0.890 ns, against -0.773 ns for the worst path and -0.710 ns for this one
without the patch. The patch does not change that path, so the layout's
repair and sign-off's timing decide. The scan and gate-level reset checks of
the routed netlist were not run either.

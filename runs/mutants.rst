.. =============================================================================
.. mutants.rst : directed tests for the surviving mutants
.. =============================================================================

=====================================
Mutant survivors at the frozen RTL
=====================================

1. Starting point
=================

The mutant check of the whole sign-off at the frozen outline caught 26 of 30
mutants drawn over all modules (86.7%, bar 85%) and 20 of 20 in the control
logic. The RTL and the draw are unchanged here, so the same 30 mutants were
drawn again. The four survivors are listed in the following table.

.. table:: Survivors of the whole sign-off

   ====  ===========================  ==================================================================
   No.   Place                        Change
   ====  ===========================  ==================================================================
   4     rtl/xte_sequencer.sv:197     u_sequencer.clear_write is never reset
   13    rtl/xte_result_port.sv:95    '~write' stuck at 1 in 'enable & ~write' (u_result.read_pending)
   17    rtl/xte_sync.sv:16           u_axi_seen.stages[0] stuck at 1
   30    rtl/xte_axi_slave.sv:157     s_axi_bresp[0] stuck at 1 when a read completes
   ====  ===========================  ==================================================================

2. Directed tests
=================

Three directed tests were written from the interface specification, one for
each of the first three survivors. The bench takes at most twelve runs and
eleven were in use, so the three tests are run one after the other, with
both resets between them, in the twelfth run (``+test=hazards``). Each can
also be run alone by its own name. The tests are listed in the following
table.

.. table:: Directed tests of the hazards run

   ============  ==================================================  ==================================================
   Test          Stimulus                                            Checks
   ============  ==================================================  ==================================================
   clear_reset   core_rst_n alone asserted while a clear runs, with  start_acc taken within 16 cycles, the block armed
                 start_acc presented on the release edge. Then       and still armed 296 cycles on, then acc_done and
                 core_rst_n asserted one cycle after a clear write   DROPPED after a one-period window. The cut clear
                 is accepted, with a clear presented on the release  answered SLVERR, the new clear run once with
                 edge.                                               nothing refused, and the reference results from a
                                                                     case with no further clear.
   result_race   RESULT of the path searched next read back to back  Each read returns the value before or after the
                 during an 11-path job, shifted by 0 to 7 axi_clk    write and never goes back, every path is read
                 cycles at each path. Then a job of the last path    before and after its write, and the reference
                 alone, read from its start.                         results stand, also 6,000 cycles after the job.
   axi_pulse     axi_rst_n alone low for exactly 16 core_clk cycles  The access at the release taken within 8 axi_clk
                 and released between edges, with no access in       cycles and answered correctly, no response to the
                 flight, with a start_acc write taken by the core,   cut access, STATUS idle or armed and never refused
                 and with a RESULT read and a PATH read taken by     (no replay), and CTRL, PATH and PILOT as written.
                 the core.
   ============  ==================================================  ==================================================

Mutant 30 has no test, for the reason given in section 4.

The RESULT reads were placed from the ports alone, so a copy of the RTL
with a monitor in the result port was run to see where they fell. In the
11-path job a register read was waiting in the write cycle itself, and was
granted in the next, for paths 0 and 25, and one more waited behind the
interpolator's read two cycles after the write of path 5. In the job of the
last path alone the read was waiting in the cycle of the write. The monitor
is not part of the bench, so a later change of timing would move the reads
off the write cycle without a failure.

Each test was seen to fail on a faulty copy of the RTL. clear_reset fails on
mutant 4 (section 3). result_race fails when the register port is granted
in a write cycle (``only 10 of 11 paths read before and after their
write``). axi_pulse fails when the slave's waiting flag keeps its value
through the AXI reset (``read of 00c: no response after 4000 axi_clk
cycles``). The hazards run also passed on the routed netlist from all ones
and from three random starts, run by hand as the sign-off's gate simulation
runs it.

3. Results
==========

The mutant check gave::

   PASS  mutants      2 of 2 items passed, 176 s
   90 % (at least 85), 27 of 30 caught (3 others proved equivalent, 2 set aside)
   100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

Mutant 4 is caught by the hazards run. The mutated flop holds its value
through the reset, because clear_address is held at zero and the clear
never reaches its last word. After release the clear engine runs again for
256 cycles from word 0 while STATUS shows no clear, and its last word
returns the armed block to idle, so the window that follows never sets
acc_done. The core reset test had reset the block during a job and during
accumulation, but never during a clear. The hazards run fails with::

   [cycle 401] ERROR armed after the cut clear: STATUS 00000000, expected 00000002 under mask 0000070f
   [cycle 5377] ERROR window after the core reset: STATUS 00000000 after 40 reads, waiting for 00000200 under mask 0000070f

The figures before and after are given in the following table.

.. table:: Mutants, coverage and bench time

   ==============================  ======================  ======================
   Figure                          Whole sign-off          Hazards run added
   ==============================  ======================  ======================
   mutants over all modules        26 of 30 (86.7%)        27 of 30 (90.0%)
   control mutants                 20 of 20                20 of 20
   survivors                       4, 13, 17, 30           13, 17, 30
   line coverage                   100% (1,115 of 1,115)   100% (1,115 of 1,115)
   branch coverage                 98.9% (446 of 451)      98.9% (446 of 451)
   bench runs                      11                      12
   bench time, all runs            10.9 s                  9.9 s
   ==============================  ======================  ======================

The hazards run takes 1.8 s, and the bench stays well inside its budget of
40 s. The two bench times come from different machine loads. The five
branches that coverage misses are the same as before.

4. Remaining survivors
======================

In the following, cycle n is the core_clk cycle that ends with edge n.

4.1 Mutant 13, read capture on a search write
---------------------------------------------

The mutant loads read_pending in a write cycle as well, so the result
capture register takes one extra load. Let the search write in cycle n.

* In cycle n the register file and the interpolator are both refused the
  port, because each grant is gated by ~write. The macro writes the word.
* In cycle n+1 read_pending is high in the mutant only, and the capture
  register loads the macro output at the end of the cycle.
* From cycle n+2 the extra value stands until the next load.

Both readers take the capture exactly two cycles after a grant. A grant in
cycle g loads the capture at the end of g+1, and result_delay[1] or
result_wait[1] takes it in cycle g+2. The extra load would reach a reader
only if it were the last load before some cycle g+2, that is if n+1 = g+1,
but no grant is given in a write cycle. Any later grant reloads the
capture before its own use. The RESULT reads that waited in a write cycle
(section 2) returned the right value with the mutant applied by hand, as
expected. The mutant only adds a clock pulse to the capture register.

4.2 Mutant 17, the core's view of the AXI reset
-----------------------------------------------

The mutant stops the core from seeing axi_rst_n, so the register file no
longer abandons its side of an access, nor forces irq_level low, during an
AXI reset. Let axi_rst_n fall just after axi_clk edge A, which is also core
edge A, and rise at R, at least 16 core cycles later.

* Edge A accepts the last access that can be accepted. write_ready and
  read_ready fall with axi_rst_n, so no request rises after it.
* The core takes the request at edge A+1 and performs a write at A+2. The
  original sees the reset only in the cycle after edge A+2, so both
  versions perform the same writes. Reads change no register.
* In the mutant a RESULT read completes by edge A+6 at the latest (two
  cycles behind a search write and an interpolator read, two more to the
  data). acknowledge may rise, but waiting, BVALID and RVALID are held low
  by the slave's own reset, so no response is given.
* crossing_clear is high from the third axi_clk edge after the fall (A+6)
  and clears the request at edge A+8, if the acknowledge has not cleared
  it before. acknowledge falls at A+9. From here the core side is idle in
  both versions.
* After R the original ends its abandon at the second core edge and
  restores irq_level at the third. The slave leaves reset at the second
  axi_clk edge after R, accepts an access only after the third, when
  crossing_clear falls, and loads irq_done at the third at the earliest,
  five core edges after R. By then both versions hold the same values.

Every difference is therefore confined to cycles in which the slave is in
reset and ignores the core, and ends at least 7 core cycles before the
release. The shortest reset that the specification allows leaves this
margin, and axi_pulse, which applies it with accesses of each kind taken by
the core, passes with the mutant applied by hand.

4.3 Mutant 30, BRESP while BVALID is low
----------------------------------------

When a read completes, the mutant sets BRESP[0] to 1 instead of holding
BRESP. A read completes only while waiting is high, and the slave accepts a
new access only with BVALID low, so BVALID is low at that edge. BRESP keeps
the changed bit until the next write response, which loads both bits in the
edge where BVALID rises. BRESP therefore differs only while BVALID is low.
The AXI protocol specification makes BRESP meaningful only while BVALID is
high, so no master can observe the change, and the mutant is recorded as
unobservable at the ports. No test or assertion was added for it.

4.4 Release 2.2's survivor 14
-----------------------------

Release 2.2's configuration draws its own 30 mutants, and its survivor 14
is '~write' stuck at 1 in 'enable & ~write' (u_result.read_pending), the
change of mutant 13 above at the same line of rtl/xte_result_port.sv.
Neither eco/rtl.patch nor eco/power.patch touches that file, so the result
port is the frozen one. The power patch gives the interpolator's result
registers a clock gate enabled by result_wait[1], and result_wait still
takes 'result_request & result_grant', so the interpolator, like the
register file, still takes the capture exactly two cycles after its own
grant. The argument of section 4.1 holds unchanged, no port can see the
mutant, and no test was added. The argument was not checked by simulation
of the mutant on release 2.2's RTL.

Release 2.3's configuration, on the same RTL, drew the same mutants, and its
sign-off left the same three survivors: 14 (section 4.1), 17 (the frozen
draw's mutant 17, section 4.2) and 31 (the frozen draw's mutant 30, BRESP[0]
set on a read's completion, section 4.3). None is new.

4.5 Release 2.4's draw
----------------------

Release 2.4's configuration, on release 2.3's RTL with ECO 2's patch, drew
no mutant in the new logic, and its sign-off left survivors 14, 17, 23 and
31 (26 of 30). Survivors 14, 17 and 31 are release 2.3's (sections 4.1 to
4.4). Mutant 23 was proved equivalent in release 2.3's run and stopped at
its limit in this one (section 5). The control draw caught 20 of 20. No
test was added.

5. Mutant 23 and the proof's time limit
=======================================

From release 1.1 on, mutant 23 of the draw is the compare's write_prepare
with the condition 'stage_valid[STAGES] & stage_last[STAGES]' stuck at 0
(rtl/xte_search.sv). It differs from the RTL only if the last tag of a pass
reaches stage 6 in the cycle in which the compare is at its last lane. Pass
ends are 32 issued reads apart and the compare takes one cycle at L = 1, so
that never happens (the RTL's own compare_done assertion). The mutant is
equivalent, and every run that finished its proof proved it so.

Each mutant's proof has three steps with limits of 20, 19 and 20 s of CPU.
Mutant 23's second step must relate the 5-bit tone counter to the six-stage
valid and last pipeline inside a model of 2,901 flops. The logs of the
release 2.0 run, of the CI runs and of two timed runs of the ECO's
configuration show two outcomes from run to run with the same RTL. Either
the solver leaves its second step within a second and proves the property
in 8 to 21 s, or it stays there until the limit and the mutant is counted as
a survivor. The base RTL took the first way in 9 of 13 logged runs, the
ECO's patched RTL in 2 of about 14.

The configuration's patience does not reach these limits. The timed runs
at patience 2 and 4 both read 19 and 20 s of CPU in the proof logs. No
patience therefore gives the proof the time it needs, and the configurations
keep patience = 2, with a comment that says so. The mutant figure of each
configuration is 26 or 27 of 30 (86.7 or 90.0%) as the proof falls, against
the bar of 85%, so the margin is one mutant. Release 2.1's run of its own
RTL proved the mutant equivalent (27 of 30, no survivor in the new logic).

6. Not checked
==============

The hazards run was simulated on the routed netlist by hand, but not on the
synthesis netlist, and no whole sign-off was run. The placement of the
RESULT reads on the write cycles was confirmed only with the monitor copy
(section 2).

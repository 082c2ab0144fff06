.. =============================================================================
.. design_review.rst : failing cases found in the plan and their fixes
.. =============================================================================

======================
XTE design plan review
======================

The XTE design plan was reviewed before design work began. The review was
independent of the plan and worked from the requirements and the plan alone.
A second review of the plan found the further cases S1 to S5.

1. Cases
========

Each case, its fix and the testbench or flow run that covers it are given in
the following table.

.. table:: Review cases

   ====  ========  ============================================  ============================================  ==============================
   Case  Severity  Failing case                                  Fix                                           Covered by
   ====  ========  ============================================  ============================================  ==============================
   R1    high      The search of path p+1 started with the       The search runs ahead. It starts each path    Sustained testbench run
                   interpolation of path p, so at L = 1 the      on the cycle after the last read of the path  (figure path_cycles) at L = 1
                   period was the sum of both. With slots 0 and  before and keeps its results in u_result.     and at the chosen L, with two
                   4 enabled in one bank, 2,048 reads, 32 lost   The period is the longer of search and        consecutive enabled paths in
                   slots, the drain and a 20-cycle switch came   interpolation, at most 2,090 cycles at        one bank: 2,080 cycles (trial
                   to about 2,107 cycles. The budget was also    L = 1, and the path switch is prefetched.     synthesis record).
                   summed wrongly.

   R2    high      The toggle handshake between the clocks kept  Either reset clears both sides of the         Testbench runs test=core_reset
                   state on both sides, each reset by its own    handshake. The AXI ready outputs rise only    and test=axi_reset.
                   domain. A core reset alone made the core      once both domains are out of reset. An
                   replay the last access, and an AXI reset      access in flight at core reset is not
                   alone made it perform an access from          performed and is answered SLVERR.
                   reset-valued address and data. An access in
                   flight at core reset was lost but answered
                   OKAY.

   R3    medium    clear and start_est did not wait for the      A command takes effect only after the ingest  Testbench run test=commands.
                   ingest. A sample accepted just before         has drained, with west_ready low meanwhile.
                   start_est still had read-modify-writes in     clear is refused during estimation.
                   flight, so the 64 candidate scores were
                   computed on different data. After a clear
                   during accumulation a held write could still
                   land.

   R4    medium    Handing over a whole coefficient buffer at a  Each buffer is written and read on alternate  east_valid assertion of the
                   time lost about 24 cycles a path.             cycles and handed over word by word, which    testbench, and path_cycles of
                                                                 is a zero row of the throughput budget.       the sustained run.

   R5    medium    The two macro rows need a placed              The plan states the minimum and a second      RTL freeze record: 0.781 mm2
                   standard-cell area of at least 0.56 mm2 at    arrangement, chosen at RTL freeze from the    routed, so the two rows hold,
                   53% and 2:1. A smaller netlist closes the     measured area.                                with a 266 um gap. The
                   only north-south channel.                                                                   floorplan check holds macro
                                                                                                               places, orientations, halos
                                                                                                               and pin sides.

   R6    medium    u_result with an east corridor of 150 um did  u_result lies low in the east band above      RTL freeze record: global
                   not fit in the east band and crossed the gap  u_coeff1, with a channel of 60 um and a       route with no congestion on
                   column, closing Metal1 to Metal4 there.       corridor of 80 um.                            any layer, and the layout
                                                                                                               picture. The floorplan check
                                                                                                               holds the corridor.

   R7    low       SRAM hold was budgeted at the address         Hold repair is sized from each pin's Liberty  RTL freeze sign-off run: the
                   figure. The data inputs need 1.05 to 1.09     value at both corners, or the SRAM clocks     worst hold paths end at SRAM
                   ns, so about 840 delay cells are needed, not  are delayed within the read slack.            inputs, +0.042 ns fast and
                   460.                                                                                        +0.217 ns slow.

   S1    high      The accumulation window was not held to       The ingest selects samples by sync-symbol     Model test of the window
                   whole 32-symbol pilot periods, so a start in  count. The window opens on the first sample   alignment, and testbench run
                   mid-period let other disturbers leak in.      after start_acc whose count is a multiple of  test=window.
                   With hA = 10 and hB = 300, tones 1,024 to     32 and closes after acc_periods whole
                   1,984 held 33 symbols and path A summed to    periods, the same for every tone and line.
                   630 or 30 instead of 320.                     start_est is taken only after the window has
                                                                 closed.

   S2    high      Asynchronous assertion of one reset changed   Registers sampled across the boundary have    Testbench runs test=core_reset
                   crossing registers within the setup window    no asynchronous reset. Each domain sees the   and test=axi_reset, and the
                   of the other domain, which was still          other reset through a plain synchronizer and  crossing check of the sign-off
                   running, so a register word could capture a   stops sampling. The source registers are      run.
                   mix of old and new bits.                      cleared synchronously only after a longer
                                                                 chain of three axi_clk or six core_clk
                                                                 stages.

   S3    medium    start_acc was not refused during estimation,  Both start commands are refused during        Testbench run test=commands.
                   so new samples could change the accumulators  estimation and set STATUS.refused. start_acc
                   being searched. start_acc during a clear was  during a clear is held until the clear ends.
                   undefined.                                    The full command table is in the XTE
                                                                 interface specification, section 5.3.

   S4    medium    A path enable changed during estimation made  start_est copies the 32 enables and           Testbench run test=reconfig.
                   the interpolator use a missing search result  out_shift, and the search, interpolator and
                   or wait forever.                              output stage use only the copies. Later
                                                                 writes apply to the next job.

   S5    medium    done was not defined against the east port,   done, and the end of the busy state, is the   Testbench runs test=reconfig
                   so software could enable the new              acceptance of the last coefficient of the     and test=window (empty job).
                   coefficients while up to 1,024 tones were     last enabled path at the east port. A job
                   still inside the block.                       with no path enabled sets done at once.
   ====  ========  ============================================  ============================================  ==============================

1.1 After release 1.0
---------------------

One case was found in the released interface specification. It changes one
register bit and not the architecture, so it is made as an ECO on the
released layout (release 1.1). It is given in the following table.

.. table:: Case after release 1.0

   ====  ========  ============================================  ============================================  ==============================
   Case  Severity  Failing case                                  Fix                                           Covered by
   ====  ========  ============================================  ============================================  ==============================
   E1    medium    An accumulator wrapped with no sign when a    STATUS bit 11, overflow, is set by any        Testbench runs test=window
                   line reported a tone more than once in a      accumulator update whose real or imaginary    (the failing case, bit-exact
                   symbol. With acc_periods = 127, one line      24-bit sum overflows, in any bank and lane.   with the model's wrapped
                   reporting tone 0 twice a symbol with          It is cleared by a write of 1, by the clear   RESULT), test=hazards (each
                   error_re = 2047 and all pilot chips +1, the   engine and by core reset, and an overflow in  bank and end, write of 1,
                   sum reached 2 x 4,064 x 2,047 = 16.6 million  the cycle of a write of 1 wins. The sum       clear, the race with a write),
                   against 2^23 - 1, wrapped, and the search     still wraps. Made as an all-layer ECO on the  test=core_reset and
                   returned a delay, score and phase from a      1.0 layout.                                   test=sustained, each seen to
                   corrupted estimate while STATUS showed                                                      fail on the 1.0 RTL, and the
                   nothing.                                                                                    ECO's sign-off
                                                                                                               (runs/eco1.rst).
   ====  ========  ============================================  ============================================  ==============================

1.2 The 150 MHz grade
---------------------

The grade's plan (design plan, section 12) was reviewed twice. The first
review worked from the released design's figures before the section was
written and found cases G1 to G4. In the second, two reviewers worked from
the requirements and the plan alone, once the section and its fixes were
written and before any layout work on the fixes, and found cases P1 to P10.
The plan was then corrected. They are given in the
following table.

.. table:: Cases of the 150 MHz grade

   ====  ========  ============================================  ============================================  ==============================
   Case  Severity  Failing case                                  Fix                                           Covered by
   ====  ========  ============================================  ============================================  ==============================
   G1    high      Release 1.1's worst path is the STATUS        Misses of release 1.1 at 6.6665 ns listed by  The grade's first placed and
                   read-back into acknowledge_data[11] at        kind with a fix each (plan, section 12.4):    routed run at 6.6665 ns
                   +0.467 ns, -0.136 ns at 6.667 ns, not an      new synthesis and placement at the grade's    (runs/g150.rst, run A), and
                   SRAM path. About 0.25 ns is quoted as         clock for the read-back and the ingest        its final record, which lists
                   needed. Sign-off's +0.467 ns gives a          split, placement and repair on sign-off's     those endpoints again.
                   minimum period of 6.803 ns; the 6.920 ns      parasitics for the SRAM reads. No RTL
                   figure is not reproduced by the data.         change was needed.
   G2    medium    The 256x48 banks are slower than the          Each macro budgeted from its own Liberty      Per-macro read-path slack in
                   5.52 ns used for every macro: 5.59 to         table at its load and slew (plan, section     the plan (section 12.2) and in
                   5.65 ns with the derate, leaving 0.80 to      12.2). A clock advance, if any, is sized per  the final record
                   0.86 ns before a setup of about 0.33 ns.      macro from a timing run after the change.     (runs/g150.rst).
   G3    medium    The minimum period covers paths within one    The difference is budgeted, not balanced.     core_clk to axi_clk and
                   clock. The axi_clk tree is 0.86 ns shorter    Both directions are reported on their own,    axi_clk to core_clk setup and
                   than core_clk's at the slow corner, so every  setup and hold, at both corners (plan,        hold at both corners in
                   core_clk to axi_clk path loses 0.86 ns.       section 12.3).                                runs/g150.rst and the
                                                                                                               integration notes.
   G4    low       The reset bound is written as 7.27 ns in the  The grade's bound is one core period of the   The grade's sign-off figure
                   constraints and would stay so in the grade.   grade, 6.6665 ns.                             max_delays_ns.
   P1    high      The port budgets of section 12.1 leave out    Budgets count from the mean clock arrival at  Sign-off's port budgets and
                   the tree. The east register's clock arrives   the port registers, as sign-off times them;   port skew on the grade, and
                   at about 1.54 ns, so with its clock-to-Q      the plan now says so, and the integration     the hand-off models' check
                   east_data is valid at about 1.99 ns against   notes give the insertion delays by which the  (make view-check RELEASE=2.0).
                   a budget of 1.75 ns.                          top delivers the clocks early.
   P2    medium    A clock advance by moving A_CLK above its     An advance is decided per macro from a        Not used: every read path met
                   leaf buffer gains less than the buffer's      timing run after the change (read path,       after routing (per-macro table
                   delay. A_CLK sees the slower slew of the net  input setup and hold at both corners, A_CLK   in runs/g150.rst).
                   above: the 64x64's clock to A_DOUT grows by   slew, parent fanout). Plan section 12.4.
                   up to 0.085 ns, so u_result gains 0.065 ns
                   against a miss of 0.082 ns, and its A_ADDR
                   hold rises by up to 0.26 ns.
   P3    medium    Sign-off's factors on the flow's extraction,  Hold is repaired with margins of 0.1 ns in    Router and sign-off hold at
                   which is about 6% above sign-off's own,       the flow's stages and 40 ps in the timing     the fast corner side by side
                   bound setup but make hold optimistic by a     ECO (plan, section 12.7).                     in runs/g150.rst.
                   few picoseconds (8 ps at the slow corner on
                   an A_DIN path with two delay cells).
   P4    low       Setup slack of the axi_clk to core_clk        Crossing hold is repaired like any path and   As G3.
                   paths was used to cover their hold. A         reported per direction at both corners. The
                   request register launched 0.86 ns before its  top's allowance must fit in that hold slack.
                   capture clock needs delay cells.
   P5    low       One delay cell on an SRAM address input       Two cells on each address input in the        Routed hold at both corners.
                   leaves 31 ps at the slow corner before skew.  estimate (897 cells). The flow sizes the
                                                                 repair from each pin's Liberty value.
   P6    low       u_coeff1's read budget did not add up         Corrected.                                    Plan, section 12.2.
                   (0.913 ns for 6.6665 - 0.22 - 5.462).
   P7    low       The quoted minimum period of 6.920 ns does    The plan gives 6.803 ns from sign-off's       As G1.
                   not match a worst slack of -0.137 ns at       +0.467 ns, with every endpoint that misses
                   6.6665 ns (6.804 ns).                         at 6.6665 ns listed.
   P8    medium    The gains of section 12.4 are in sign-off's   Decisions on a register stage or a clock      Router and sign-off slack of
                   terms, but the flow times with factors that   advance are taken from sign-off's timing of   the ten worst paths side by
                   start the read-back path at -0.25 ns, so a    the routed grade (plan, section 12.4).        side in runs/g150.rst.
                   flow report alone would call for an RTL
                   change on a path that sign-off passes.
   P9    medium    The die is fixed and the grade had no area    Synthesis at 6.6665 ns measured before        Sign-off's utilization goal on
                   budget. 53% of the core leaves 0.3% of the    layout (632,326 um2, 1% above release 1.1);   the grade.
                   standard-cell area in hand, and faster        routed area held to the 51 to 55% goal
                   synthesis, pessimistic repair and the new     (plan, section 12.5).
                   keep-out all add area.
   P10   low       A register stage in the read-back would       It would be a patch of its own on top of      Not used (runs/g150.rst).
                   change the RTL that section 12 calls          ECO 1's, with its own bench runs and
                   release 1.1's, and its equivalence check.     equivalence reference.
   ====  ========  ============================================  ============================================  ==============================

1.3 Power of the grade
----------------------

The power plan of release 2.1 (design plan, section 13) was reviewed twice
before layout work. A first review of its first form, with release 2.0's
sign-off power, activity and Liberty data, found cases W1 to W5, and the
plan's measures and goal were set from them. A second reviewer, who had no
part in the measures, worked from the requirements, the plan and the power
patch with the RTL that it applies to, and found cases Q1 to Q9. Its
comparison of release 2.0's and 2.1's interpolator, output stage and search
on 400,000 random cycles (five seeds, random resets and scan_en pulses)
found no difference, and one narrowed enable in each unit was caught by it.
The cases are given in the following table.

.. table:: Cases of the power plan

   ====  ========  ============================================  ============================================  ==============================
   Case  Severity  Failing case                                  Fix                                           Covered by
   ====  ========  ============================================  ============================================  ==============================
   W1    high      Gating a whole unit by the sequencer's state  Dropped. Unit gates stay, and every new       The locked bench on the
                   saves nothing (u_ingest clocked in 8,267 of   gate's enable covers every load of its        patched RTL (DROPPED in the
                   24,172 cycles for 8,193 west transfers) and   registers.                                    commands run), and each unit's
                   breaks DROPPED: a sample sent during                                                        clocked fraction in
                   estimation would complete its handshake                                                     runs/g150lp.rst.
                   without being registered.
   W2    medium    The SRAM accesses are at the algorithm's      A_REN follows the enable, sized at 0.21 mW.   Accesses per macro in the plan
                   minimum, so the macros give nothing but the   RESULT reads of disabled paths stay.          (section 13.2), macro power
                   idle read enable: A_REN high on a clock with                                                before and after in
                   A_MEN low costs 0.25 to 0.31 pJ.                                                            runs/g150lp.rst.
   W3    medium    Moving unit gates down to leaf clusters       Tree item dropped. New gates sit at the root  Clock-tree power by level
                   would leave the 74 mid-level buffers          of their flops, behind the unit gate.         before and after in
                   ungated (about +1.07 mW). 609 of 786 leaf                                                   runs/g150lp.rst.
                   nets already drive the fanout limit of 8.
   W4    medium    Operand isolation in u_search and u_rotator   Dropped. Register groups sized one by one     Per-group estimate (plan,
                   gives nothing, since their stages load only   from the activity, goal set at 8%.            section 13.3) against the
                   on valid. The ceiling of register enables is                                                per-unit result in
                   about 2.46, 1.31 and 0.91 mW in u_interp,                                                   runs/g150lp.rst.
                   u_out and u_search.
   W5    medium    The timing ECO repairs setup to 0, and the    Downsizing keeps 50 ps of setup in the        Router and sign-off setup of
                   router's setup was up to 18 ps above          router's timer and leaves the east_ready and  the ten worst endpoints side
                   sign-off's in release 2.0, so downsizing to   SRAM capture paths' data cells alone.         by side in runs/g150lp.rst.
                   the router's 0 would sign off at -18 ps.      Release 2.1's run D also downsized 925 clock  Corrected by case V2
                                                                 tree cells, which moved the clock paths of    (section 1.4).
                                                                 those paths too and took east_ready from
                                                                 +0.062 to +0.035 ns at sign-off.
   Q1    medium    The step and de-rotation gates clock          Kept (0.30 mW). The loops are timed by        Sign-off's slow-corner slack
                   step_re, step_im, phase_step and slot_base    sign-off like any path, and their slack with  of the paths into value_re,
                   one gate deeper than value_re, value_im and   the clock arrival at each end is listed in    value_im and phase, with clock
                   phase, which they feed every add cycle. A     the record.                                   arrivals, in runs/g150lp.rst.
                   late leaf on the step side costs the loop
                   that time.
   Q2    medium    Downsizing protected setup but not hold: a    Downsizing runs before the timing ECO, which  The recovery and ECO stages'
                   smaller load speeds up its driver, which can  repairs hold to 40 ps after it. Downsizing    before and after figures and
                   sit on an SRAM input's hold chain.            fails on any hold loss before its route and   sign-off's hold at both
                                                                 on slew or load violations. Release 2.1's     corners. Release 2.2 resizes
                                                                 run D resized clock-tree cells of sizes 16,   no tree cell after the tree
                                                                 4 and 2 one size down in the same stage,      is built (section 1.4).
                                                                 timed at both corners only by the ECO's
                                                                 report that followed.
   Q3    medium    The patch's function was argued from the      The locked bench on the patched RTL, the      runs/g150lp.rst (bench, scan,
                   superset of each enable only. An enable       gate-level reset and scan checks on the       reset, equivalence and mutant
                   mutant that widens a gate cannot be caught    routed netlist, equivalence of each netlist   figures).
                   by any test.                                  with the patched RTL, and sign-off's mutant
                                                                 proofs, which class such mutants as
                                                                 equivalent. A proof of release 2.0's RTL
                                                                 against 2.1's was not made.
   Q4    low       Release 2.0's activity has no data for the    The router's estimate takes activity from     The estimate's annotation
                   new gated clocks.                             release 2.1's own netlist in the sustained    count in runs/g150lp.rst.
                                                                 run.
   Q5    low       The prefetch and skid entries and the split   No constraint, script or bench names them.    CI's early sign-off on the
                   registers take new names.                                                                   placed design.
   Q6    low       Some savings count load-cycle energy, 15      Plan texts corrected; downsizing counted      Sign-off power.
                   bits of the result word are constant, the     from its trial on release 2.0 (0.23 mW).
                   bank minimum's text was wrong at L = 1, and
                   the downsizing figure had no basis.
   Q7    low       A_REN now comes from the enable logic, not    A_REN setup and hold are timed by sign-off    Sign-off slack at the macro
                   from a register.                              at both corners like A_MEN's.                 pins.
   Q8    low       The new gate level may move core_clk's        Insertion delays and crossings are taken      Integration notes, release 2.1
                   insertion delay and the crossings' budget.    from release 2.1's tree.                      section.
   Q9    low       About 520 hold multiplexers behind gates      Kept, so that each register block reads as    Synthesis cell count.
                   whose enable equals the load can never        in release 2.0.
                   select hold.
   ====  ========  ============================================  ============================================  ==============================

1.4 The low-power grade's clock tree
------------------------------------

The plan of release 2.2 (design plan, section 14) was reviewed once before
any work on it, by one reviewer who had only the requirements and the plan,
against its timing, power and clock-tree budgets. It found cases V1 to V5,
and the plan was corrected. No requirement was eased. Release 2.2 does not
change the RTL, so no review of an RTL patch was needed. The cases are given
in the following table with the runs that cover them.

.. table:: Cases of the plan of release 2.2

   ====  ========  ============================================  ============================================  ==============================
   Case  Severity  Failing case                                  Fix                                           Covered by
   ====  ========  ============================================  ============================================  ==============================
   V1    high      The reference register did not explain the    The difference was split on release 2.1's     The split (design plan,
                   views' gap from sign-off: a reference 0.209   database first. The reference was sign-off's  section 14.6) and the port
                   ns late should have given -0.174 ns at the    nearest register but picked before the        tables of views against
                   top, not -0.004 ns, so about 0.17 ns came     parasitics were read (-0.080 ns), the check   sign-off for every release at
                   from another cause.                           left out the input drivers (-0.014 ns), and   both corners (integration
                                                                 the hand-off parasitics were extracted with   notes, section 2).
                                                                 the flow's per-micron layer values (+0.055
                                                                 ns). The derates were in the files. Each
                                                                 corner's file now carries sign-off's
                                                                 reference and derate, and the view check
                                                                 holds the views within 20 ps of sign-off's
                                                                 port slack and fails on a negative port
                                                                 slack.
   V2    medium    A 50 ps recovery margin in the router's       Recovery and the timing ECO keep 70 ps in     Router and sign-off setup of
                   timer guarantees only about +0.032 ns at      the router's timer; east_ready and the SRAM   the ten worst endpoints on
                   sign-off.                                     capture paths are left alone; no tree cell    release 2.2's final layout
                                                                 is resized after the tree is built.           (Release 2.2 runs, section 5).
   V3    medium    Run C's 0.28 mW gap is on an unbalanced       Each tree candidate was counted in cells and  Tree cells and power by level
                   tree. Balancing pads the early branches, and  power by level at its branches' activity      of every candidate (design
                   0.22 mW buys only about 70 tree cells.        before the choice; the chosen buffer tree     plan, section 14.2), and the
                                                                 has 387 cells fewer than release 2.1's and    final power by group by both
                                                                 draws 0.86 mW less. No reserve gate was       counts (Release 2.2 runs).
                                                                 needed.
   V4    medium    A configuration of the grade's limits and     The configuration has a goal on               make signoff on release 2.2,
                   the power goal alone would pass release       setup_slack_ns of at least 0.050 ns. The      and the own checks seen to fail
                   2.1's run D, which misses both new setup      east_ready margin, the SRAM-state count and   on release 2.1's database
                   targets, and nothing would time the views.    the views' timing are own checks in make      (Release 2.2 runs, section 6).
                                                                 signoff.
   V5    low       Rebuilding every release's views with new     The final DEFs and sign-off of releases 1.0   DEF hashes and sign-off of
                   constraints contradicted the earlier          to 2.1 rebuild byte for byte; only their      every release in the release
                   releases rebuilding byte for byte.            views are rebuilt, from those databases, by   run (Release 2.2 runs,
                                                                 the hand-off step.                            section 7).
   ====  ========  ============================================  ============================================  ==============================

1.5 Spare cells in the low-power grade
--------------------------------------

The plan of release 2.3 (design plan, section 15) was reviewed once before
any work on it, by one reviewer who had the requirements, the plan, the
records of release 2.2 and ECO 1 and the sign-off command's notes on fixes,
against its budgets and at mode changes. It found cases S1 to S5, and the
plan was corrected. No requirement was eased. Release 2.3 changes no RTL.
The cases are given in the following table with the runs that cover them.

.. table:: Cases of the plan of release 2.3

   ====  ========  ============================================  ============================================  ==============================
   Case  Severity  Failing case                                  Fix                                           Covered by
   ====  ========  ============================================  ============================================  ==============================
   S1    high      Clocked spare flops were costed at the        Every spare flop sits behind its set's own    Spare power by kind (design
                   block's average of 1.8 uW. A spare flop on    clock gate, whose enable is held low, so in   plan, section 15.4) and power
                   an ungated leaf is clocked every cycle, 7.5   the functional mode only the gate's clock     by group by both counts on the
                   to 9.3 uW, and 72 to 145 of them would cost   pin sees the clock. The cost was counted per  final layout (Release 2.3
                   0.54 to 1.35 mW against the 0.58 mW left      clock edge of each branch before the mix was  runs, section 4).
                   under the goal.                               fixed.
   S2    high      A flop tied off at the base cannot be         Every spare flop is clocked from its set's    The fanout of every spare
                   joined to a clock or a reset in metal: leaf   own gate (two loads), reset from its set's    clock and reset net in the
                   nets and reset buffers are at the fanout      own buffer (two loads), on scan_en and on a   record (Release 2.3 runs,
                   limit of 8, and ECO 1's third attempt failed  chain at the base; each set has two spare     section 3), the own spare
                   on 17 clock pins over the limit.              buffers for new loads on a full net.          check in make signoff, and the
                                                                                                               metal-only trial.
   S3    medium    Spares held from the start stop the tree      Spares are created at the end of global       Scan shift through every chain
                   builder on a dont_touch flop, the stitch on   placement and before the stitch, with their   on release 2.3's routed
                   a scan flop whose clock traces to no root,    clocks on the root and scan enable on         netlist (own check in make
                   and a scan enable tied off makes every flop   scan_en. Flops, clock gates and reset         signoff), and the early
                   after it on its chain shift a constant.       buffers stay free through the tree build;     sign-off of the placed design
                                                                 the rest is held from creation, since         in CI.
                                                                 placement repair rebuilt the reset nets and
                                                                 merged tie nets when left free (Release 2.3
                                                                 runs, section 2).
   S4    medium    A spare spliced into a path goes out to its   Each unit's worst setup on sign-off's         The per-unit detour table
                   set and back, 400 um at a reach of 200 um,    parasitics is set against a 400 um detour     (design plan, section 15.5).
                   and u_out.capture1[16] and east_ready sit     through a spare gate, and the plan states
                   near the goal, with no cell to resize or      which units a metal-only fix can serve. No
                   move in metal.                                set is placed within 35 um of a cell of
                                                                 east_ready's cone.
   S5    medium    East_ready met its target by 4.6 ps, and the  A construction is accepted on sign-off's      The own east_ready check on
                   router reads those paths 31 to 40 ps away     east_ready figure, and the trial holds        release 2.3 in make signoff
                   from sign-off, so a new placement or a        east_ready's cone and the east leaf clock     and on the trial (Release 2.3
                   reroute can lose the target unseen.           nets unchanged.                               runs, sections 3 and 6).
   ====  ========  ============================================  ============================================  ==============================

1.6 ECO 2 in the metal layers of release 2.3
--------------------------------------------

The plan of release 2.4 (design plan, section 16) was reviewed in one round
before any work on it, by two reviewers side by side who had the plan,
release 2.3's register file, interrupt, flow and spare-cell records, the
equivalence script and the detour table, each looking for faults in
ordinary operation, at reset and mode changes and against the budgets.
They found cases M1 to M9, two of them (M1 and M3) found by both, and the
plan was corrected. No requirement was eased. The cases are given in the
following table with the runs and tests that cover them.

.. table:: Cases of the plan of release 2.4

   ====  ========  ============================================  ============================================  ==============================
   Case  Severity  Failing case                                  Fix                                           Covered by
   ====  ========  ============================================  ============================================  ==============================
   M1    high      CTRL's gate also opens while reset_n is low,  The spare gate's enable is the CTRL gate's    Bench test of bit 17's reset
                   so that gated flops see edges during reset.   enable net (the write or reset_n low), and    from a random start in a
                   A spare gate enabled by the write alone       D is a multiplexer of access_data[17] and     two-state gate-level run with
                   leaves the new flop at its random value in a  its own Q on access_strobe[2].                the core reset synchronizer
                   start where the core reset synchronizer's                                                   low (make g150eco2-gate-reset,
                   output begins low, which the four-state                                                     on the routed netlist, and its
                   reset check does not see.                                                                   failing case); equivalence.
   M2    high      Each set's first flop holds its gate's        The register is the second flop; the gate's   The edit-list check, seen to
                   enable low, so the register on the first      enable pin moves off the first flop's Q,      fail on a doubly driven net
                   flop opens its own gate, and a new driver on  which stays on its chain; the edit-list       (make g150eco2-edit-list-fail);
                   the enable pin without cutting the old one    check fails on a net with two drivers or      scan capture through the used
                   gives the net two drivers.                    none.                                         set (make
                                                                                                               g150eco2-scan-capture, and its
                                                                                                               failing case on release 2.3).
   M3    medium    Every set's reset buffer hangs on the core    The flop keeps its set's reset net, checked   The edit-list script's reset
                   register reset root, so moving the flop's     to come from the root that resets CTRL; no    check and the fanout of every
                   reset pin onto CTRL's reset leaf adds a       reset pin moves and no clock or reset net     edited net in its report;
                   ninth load to a leaf built to 8, with         gains a load.                                 recovery and removal by
                   recovery and removal untimed.                                                               sign-off (Release 2.4 runs,
                                                                                                               section 3).
   M4    medium    Three paths are new and the lumped 0.721 ns   Each new and changed path is estimated for    The path table before the edit
                   detour assumes a nand2 source and no skew     candidate sets from the timer on release      (design plan, section 16.3)
                   between the spare leaf and CTRL's leaf, 0.56  2.3's extraction, with the moved nets         against sign-off's timing
                   ns more than u_regs' worst path has.          estimated from placement, before any edit.    after (Release 2.4 runs,
                                                                                                               section 3).
   M5    medium    Release 2.4 inherits release 2.3's missed     Release 2.4's SRAM count may exceed release   make g150eco2-macro-power-rise
                   power goal by the own SRAM count with no      2.3's by at most 10 uW, given by group, and   in make signoff; power by group
                   bound of its own.                             its miss stands in signoff/pending.           in the run record.
   M6    low       Software that writes all ones to CTRL, or     The specification states that reserved bits   The locked bench's run on
                   carries a stale 1 in a read-modify-write,     are written as 0, and the integration notes   release 2.4 with its listed
                   now enables the interrupt on acc_done.        give the change to software.                  failures (make
                                                                                                               g150eco2-locked).
   M7    medium    The project's ECO patch step never matches a  The script takes the touched nets as fixed    The edit-list script's table
                   net that is 1 or 0 in fewer than 1 of 64      sources, each proved equal to its term over   of sources with their proofs
                   patterns and copies its cells instead, and    every pattern of its cone, and counts the     and its count of spares by
                   every source of this change is such a net,    spare cells by kind against the chosen sets   kind (make g150eco2-edit-list).
                   so copied decodes would take 15 to 25 cells   before any edit.
                   in series over several sets.
   M8    medium    Equivalence pairs registers by name, so a     The equivalence step renames the used spare   make g150eco2-equiv on the
                   spare-named flop that drives read-back bit    flop to the RTL register that the edit list   routed netlist, and make
                   17 and irq_level leaves acc_irq_enable        names, in the checked copy only.              g150eco2-equiv-fail on release
                   without a partner, and renaming it in the                                                   2.3's netlist.
                   database breaks the frozen check.
   M9    medium    A registered term breaks the stated           Only points of insertion that keep the        Bench tests of irq_done's
                   latency: irq_done a cycle late after          latency: the read-back at a data input of     latency from acc_done and done
                   acc_done, a CTRL select after the perform     the bit-17 tree, the interrupt ahead of the   and of bit 17's read-back
                   cycle, or logic on the axi_clk to core_clk    handshake-stop gating, nothing on the         timing (hazards run); the path
                   crossing.                                     crossing.                                     table.
   ====  ========  ============================================  ============================================  ==============================

1.7 The next all-layer release (release 2.5)
--------------------------------------------

The plan of release 2.5 (design plan, section 17) was reviewed in one round
before any work on it, against the requirements, the plan and the records of
releases 2.2 to 2.4, looking for faults against the budgets, at mode changes
and in ordinary operation. Cases N1 to N5 were found and the plan was
corrected. No requirement was eased. The cases are given in the following
table with the runs and checks that cover them.

.. table:: Cases of the plan of release 2.5

   ====  ========  ============================================  ============================================  ==============================
   Case  Severity  Failing case                                  Fix                                           Covered by
   ====  ========  ============================================  ============================================  ==============================
   N1    high      Release 2.3's whole tree rise of 1.273 mW     The trace splits the rise by clock and        The trace (Release 2.5 runs,
                   was booked to the spares' branches, with      level; the budget of 0.47 mW covers the       section 2); the tree-stage
                   0.12 mW kept for a new tree's variation,      whole tree's rise over release 2.2's; the     cost table of the candidates
                   while 0.59 mW of it lay below the design's    reserve comes from the trace and is at least  (section 3); make
                   own gates, where no spare sits. A new         0.10 mW; logic measures are planned from      g150sp2-macro-power, which
                   placement that repeats it misses the goal     the start if the variation is near 0.59 mW.   misses and stands in
                   even with spares that cost nothing.                                                         signoff/pending.
   N2    high      Downsizing is already the flow's recovery,    Logic measures are a power patch of their     The power patch's bench,
                   and register-group gates and A_WEN following  own on top of ECO 2's patch, with its own     lint, synthesis and
                   the enable change the netlist against         equivalence, bench, mutants and coverage;     equivalence (Release 2.5 runs,
                   release 2.4's RTL.                            downsizing is no measure.                     section 3); not in the release.
   N3    medium    Sets sited beside ungated sinks cannot keep   Candidate a is costed with the share and      The candidates' table (section
                   the share and the reach, and a spare gate on  reach in force; register-group gates count    3: 73 sets, 2.82%, 6,799 of
                   a gated leaf would lose a fix's writes        as gated sinks; no spare gate takes its       18,458 sample sites out of
                   outside a job and its clearing in reset.      clock from a gated leaf.                      reach); make g150sp2-spares.
   N4    medium    Release 2.2's judge reads release 2.1's       Parts that read another release's results     make signoff's parts and their
                   sign-off folder, which a run empties, and     keep their order; the rest run side by side.  order; the release run with
                   release 2.4's rise check reads release 2.3's                                                every part's status (Release
                   count; side by side both fail.                                                              1.2 and 2.6 runs, section 5).
   N5    low       A gate placed beside its nearest ungated      A set means its flops and logic; the gate     make g150sp2-spares with
                   sink moves its set's centre and puts cells    and its buffers are checked apart for         --gate-apart and its six
                   outside the extent, so the spare check fails  attach point, fanout, span and distance;      failing cases (make
                   on most sets, and the nearest sink can be an  SRAM clock pins and register-group gates are  g150sp2-checks-fail).
                   SRAM's clock pin.                             never attach points.
   ====  ========  ============================================  ============================================  ==============================

2. Requirements
===============

No case was closed by relaxing a requirement. Each fix changes the design or
the plan, and every requirement of the specification stands as it was
written.

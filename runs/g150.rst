.. =============================================================================
.. g150.rst : the 150 MHz grade, its runs and release
.. =============================================================================

==========================
The 150 MHz grade, runs
==========================

1. Start
========

The grade is release 1.1's RTL laid out anew in the flow variant g150 at
core_clk 6.6665 ns and axi_clk 13.333 ns (design plan, section 12). Release
1.1's layout timed at 6.6665 ns with sign-off's parasitics had 17 failing
endpoints, worst -0.137 ns on the register read-back into
u_regs.acknowledge_data[11]. Synthesis at the grade's clock gave 41,815
cells and 632,326 um2 (release 1.1: 41,415 cells), with an estimated worst
slack of -0.889 ns on the interpolator's phase accumulator before any
layout or repair. Every stage of the grade times with sign-off's corner
factors on its parasitics (plan, section 12.7), a bound that is about 70 ps
pessimistic for setup.

The runs are summarized in the following table. Slack is the flow's, in ns,
with setup at the slow corner and hold at the fast one.

.. table:: Runs of the grade

   ===  ==========================  ==========  ========  ========  ========  ========  =======================
   Run  Change                      Placed WNS  GRT WNS   GRT       Routed    Routed    Result
                                    (ideal)               overflow  setup     hold
   ===  ==========================  ==========  ========  ========  ========  ========  =======================
   A    release 1.1's floorplan     +0.213      +0.109    2 edges   --        --        stopped at the route
                                                                                        check
   B    keep-out strip at           +0.197      +0.066    2 edges   --        --        stopped at the route
        u_result's west end                                                             check
   C    channel under u_result      +0.066      +0.062    0         +0.096    +0.012    sign-off: slack passed,
        kept free                                                                       electrical failed
   D    channel kept free in        +0.196      +0.119    1 edge    --        --        stopped at the route
        global placement only                                                           check
   E    and a zone round the west   +0.158      +0.160    0         +0.170    +0.023    signed off, 30 ps of
        end, in global placement                                                        hold kept by the ECO
   F    timing ECO keeps 40 ps of   +0.158      +0.160    0         +0.170    +0.023    signed off (section 7)
        hold                                                                            and recorded
   ===  ==========================  ==========  ========  ========  ========  ========  =======================

2. Run A: release 1.1's floorplan
=================================

Placement met the grade with ideal clocks (+0.213 ns), and the tree and the
repair at global route left +0.109 ns. The global route, however, ended with
overflow on two gcell edges after its repairs, so the route check stopped
the run before detailed routing::

   violation type: Vertical congestion
       comment: capacity:5 usage:7 congestion:2
       bbox = (1396.8000, 194.4000) - (1404.0000, 201.6000) on Layer -
   violation type: Horizontal congestion
       comment: capacity:19 usage:20 congestion:1
       bbox = (1389.6000, 273.6000) - (1396.8000, 280.8000) on Layer -

Every overflow edge of the route's passes lay in the two gcell columns at the
west end of u_result (x 1389.6 to 1404.0 um), from the channel under it up
to the top of its keep-out. The nets on them were the rotator's. The first
diagnosis was the cells placed against that end, whose pins take Metal2.

3. Run B: keep-out strip at u_result's west end
===============================================

A keep-out of two gcells (14.4 um) on the west end of u_result, from
u_coeff1 up to the top of u_result's keep-out, gave the same overflow on the
same gcells (two edges after the repairs), so the cells at that end were not
the cause. Counting the placed cells by area showed the cause. In release
1.1 the channel between u_coeff1 and u_result holds 3 cells. In run B it held
330 buffers and unnamed cells and 25 of the rotator's registers, which the
global placer had put there at the grade's clock. Their wires run north to
the rest of the rotator, and the only way past u_result is its west end.

4. Run C: channel kept free
===========================

The keep-out was widened to the whole channel, from u_coeff1's top edge to
u_result's bottom edge and from the strip to u_result's east end. The global
route then had no overflow and +0.062 ns, detailed routing ended with no
violation, and the routed design had +0.096 ns of setup and +0.012 ns of
hold at the fast corner. The timing ECO on the routed database repaired hold
to its 30 ps margin (126 cells changed or moved, 236 nets routed again,
setup +0.079 ns, hold +0.082 ns). After the fill the flow's final report
gave -0.009 ns of setup.

The whole sign-off of run C passed slack (every mode and corner) but failed
the electrical check, in every mode and corner::

   fail slew/func/slow_1p08V_125C: 8 pins over; worst u_coeff1.u_macro/A_DIN[30]
        1.234 ns (at most 0.5952), u_coeff1.u_macro/A_DIN[22] 1.173 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_coeff1.u_macro/A_DOUT[29]
        68.48 fF (at most 64), u_coeff1.u_macro/A_DOUT[25] 68.45 fF (at most 64)

Both come from the channel's keep-out. The ECO's hold buffers for u_coeff1's
data inputs could not be placed next to the pins, so the legalizer put them
above u_result (hold13367 at 1,822, 289 um driving 0.145 pF to A_DIN[30] at
1,820, 141 um). The load buffers of A_DOUT went to the east corridor, 400 um
from the pins. The fix is to keep the channel free during global placement
only, which keeps the rotator out of it, and to open it for repair and
legalization, so that buffers of u_coeff1's pins can stand in it.

5. Run D: channel kept free in global placement only
====================================================

The keep-out of the channel was kept for the global placer alone and taken
out before the resizer, so that repair and legalization could place
u_coeff1's buffers in it. The placed channel then held 4 cells. The global
route ended with one edge over, again at u_result's west edge
(1396.8, 259.2 to 1404.0, 266.4 um), and the route check stopped the run.
The placed cells showed why. Kept out of the channel, the rotator had moved
onto the west end of u_result (the middle 80% of its cells at x 1,128 to
1,819 um and y 246 to 507 um, against 1,496 to 1,890 um and 336 to 699 um in
release 1.1), so its own nets ran along that end.

6. Run E: a zone round the west end as well
===========================================

A second keep-out for the global placer alone, eight gcells (57.6 um) wide
west of the strip, from u_coeff1's top edge to eight gcells above u_result's
keep-out, moved the rotator off the end. The global route had no overflow
at all, in its first pass and after every repair (tightest area 89% of what
detailed routing can fill), and +0.160 ns. Detailed routing ended with no
violation. The timing ECO on the routed database repaired hold at the fast
corner from +0.023 ns to its margin (86 cells changed or moved, 162 nets
routed again, no violation after routing). The flow's figures by stage are
given in the following table.

.. table:: Run E by stage, flow's timing

   ===============  ========  ========  ========  =======  ===========
   Stage            Setup     Hold      Hold      Cells    Cell area
                    slow      slow      fast               (um2)
   ===============  ========  ========  ========  =======  ===========
   placed (ideal)   +0.158    --        --        --       --
   clock tree       +0.109    +0.286    +0.100    49,139   788,242
   global route     +0.160    +0.221    +0.104    49,846   798,976
   routed           +0.170    +0.160    +0.023    49,848   798,987
   timing ECO       +0.171    +0.245    +0.089    49,893   799,328
   final, filled    +0.165    +0.258    +0.093    49,893   799,328
   ===============  ========  ========  ========  =======  ===========

The run repeats exactly: built again in another work folder at the same
thread count, its final DEF was byte-identical. Its whole sign-off gave
SIGNOFF PASS with 29 passed, at +0.209 ns of setup and +0.087 ns of hold.

.. image:: ../doc/images/g150_layout.png
   :width: 600

7. Run F: 40 ps of hold in the timing ECO
=========================================

Run E's routed design was timed in the router's timer on the flow's own
parasitics and compared with its sign-off, endpoint by endpoint. At the
fast corner the router's hold was better than sign-off's by up to 36 ps
(mean +2 ps over 5,134 endpoints within 0.3 ns), more than the ECO's margin
of 30 ps. The ECO's hold margin became 40 ps. Run F is run E's route with
that ECO: 123 cells changed or moved and 229 nets routed again, with no
violation. Setup was unchanged (+0.165 ns in the flow after the fill, 49,909
cells, 799,455 um2, 53.7%). Its whole sign-off with ``--record`` gave the
following::

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   figures: bench_path_cycles=2080 synth_cells=41815 cell_area_um2=7.9946e+05
     power_mw=37.06 period_ns=6.6665 setup_slack_ns=0.2085 hold_slack_ns=0.0867
     max_delays_ns=6.6665 utilization=0.5366
   SIGNOFF PASS xte_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

8. Router against sign-off
==========================

The router's timer, on the flow's final extraction with the slow corner's
factor, and sign-off's timing of run F are compared for the ten worst
setup endpoints of sign-off in the following table.

.. table:: Ten worst setup endpoints, slow corner, run F

   ==========================================  ===========================  ========  ========  ==========
   Endpoint                                    Start                        Router    Sign-off  Difference
   ==========================================  ===========================  ========  ========  ==========
   u_out.skid_count[1]                         east_ready                   +0.186    +0.209    -23 ps
   u_out.east_tone[3]                          east_ready                   +0.223    +0.236    -13 ps
   u_out.east_coefficient[24]                  east_ready                   +0.238    +0.243    -5 ps
   u_out.capture1[27]                          u_coeff1 A_DOUT[27]          +0.242    +0.249    -7 ps
   u_out.east_coefficient[28]                  east_ready                   +0.241    +0.250    -9 ps
   u_out.east_path[3]                          east_ready                   +0.245    +0.253    -8 ps
   u_out.east_coefficient[3]                   east_ready                   +0.238    +0.254    -16 ps
   u_out.east_path[1]                          east_ready                   +0.252    +0.259    -7 ps
   u_out.capture1[13]                          u_coeff1 A_DOUT[13]          +0.269    +0.260    +9 ps
   u_out.east_tone[5]                          east_ready                   +0.245    +0.260    -15 ps
   ==========================================  ===========================  ========  ========  ==========

Over the 728 register endpoints within 1 ns, the router's setup slack was
42 ps below sign-off's on average, and at most 18 ps above it. For hold at
the fast corner, over the 5,134 endpoints within 0.3 ns, it was 2 ps above
on average and at most 35 ps above (u_coeff1 A_DIN[32], +0.141 against
+0.106 ns), inside the ECO's 40 ps. The worst hold endpoint is u_coeff0's
A_WEN at +0.087 ns in sign-off and +0.093 ns in the router.

9. Release 1.1's misses
=======================

Every endpoint of release 1.1 that missed 6.6665 ns (design plan, section
12.4) has slack in the grade, as given in the following table (sign-off,
slow corner, run F). No RTL change and no SRAM clock advance was needed.

.. table:: Release 1.1's misses in the grade

   ===========================================  ==================  ================
   Endpoint                                     Release 1.1 at      Grade, run F
                                                6.6665 ns
   ===========================================  ==================  ================
   u_regs.acknowledge_data[11]                  -0.137              +1.044
   u_result.capture[49]                         -0.082              +0.357
   u_bank3.read_data[31]                        -0.066              +0.356
   u_regs.acknowledge_data[30]                  -0.042              +1.242
   u_out.capture1[16]                           -0.039              +0.301
   u_ingest.remaining_negative[4]               -0.032              +0.704
   u_regs.acknowledge_data[28]                  -0.023              +1.065
   u_ingest.remaining_negative[21]              -0.022              +0.659
   u_ingest.remaining_negative[5]               -0.020              +0.657
   u_ingest.remaining_negative[13]              -0.016              +0.684
   u_ingest.split_error_re[11]                  -0.015              +0.694
   u_ingest.split_tone[1]                       -0.011              +0.561
   u_ingest.split_error_re[5]                   -0.010              +0.646
   u_regs.acknowledge_data[3]                   -0.005              +1.396
   u_ingest.remaining[2]                        -0.001              +0.713
   u_ingest.remaining[26]                       -0.001              +0.657
   u_ingest.split_error_re[4]                   -0.001              +0.524
   ===========================================  ==================  ================

The worst read path of each macro, with the worst setup and hold of its
inputs, is given in the following table (router's timer on sign-off's
parasitics of run F). The SRAM clocks arrive 0.135 ns before the mean of
the flops at the slow corner (1.416 against 1.551 ns), as the tree built
them.

.. table:: SRAM paths of the grade

   ========  ===========  ===========  ===========  ===========
   Macro     Read, slow   Inputs       Inputs       Read, fast
                          setup, slow  hold, fast   (setup)
   ========  ===========  ===========  ===========  ===========
   u_bank0   +0.389       +2.692       +0.114       +4.240
   u_bank1   +0.268       +2.518       +0.122       +4.195
   u_bank2   +0.350       +2.684       +0.118       +4.227
   u_bank3   +0.296       +2.223       +0.121       +4.206
   u_result  +0.310       +3.183       +0.127       +4.172
   u_coeff0  +0.408       +3.692       +0.087       +4.231
   u_coeff1  +0.244       +3.334       +0.091       +4.139
   ========  ===========  ===========  ===========  ===========

The paths between the clocks, register to register, are given in the
following table (same timer and parasitics).

.. table:: Paths between core_clk and axi_clk, run F

   ======================  ==========  ==========  ==========  ==========
   Direction               Setup slow  Hold slow   Setup fast  Hold fast
   ======================  ==========  ==========  ==========  ==========
   core_clk to axi_clk     +2.826      +1.701      +4.994      +0.642
   axi_clk to core_clk     +3.032      +0.501      +5.069      +0.184
   ======================  ==========  ==========  ==========  ==========

10. Release 2.0 run
===================

Release 2.0 is commit cfcf211. From a clean clone of it under the project's
work folder, with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--release`` built the layouts of release 1.0 and of the grade
side by side, then ECO 1, ran the project's own checks (floorplan, outline,
reset, scan shift, views and their check, clock figures) on all three, and
signed off each at the release bars in 5,997 s::

   SIGNOFF PASS xte: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS xte_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS xte_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   lock files 0 of 52 locked files are missing or changed
   figures (xte_150): setup_slack_ns=0.20852 hold_slack_ns=0.086725 power_mw=37.06
     max_delays_ns=6.6665 utilization=0.53661 bench_path_cycles=2080

The final DEFs are compared with release 1.1's run and with run F in the
following table (SHA-256, first 12 digits).

.. table:: Final DEFs of the release 2.0 run

   =========  ==============  ==============  ========================
   Layout     Release 2.0     Reference       Same
   =========  ==============  ==============  ========================
   base       48d519e47af7    48d519e47af7    yes, release 1.1's run
   eco1       413b2313e286    413b2313e286    yes, release 1.1's run
   g150       ba1a9364b9a2    ba1a9364b9a2    yes, run F
   =========  ==============  ==============  ========================

In this run mutant 23 (a proof that finishes equivalent when it has time)
was stopped at its limit in all three sign-offs, so each caught 26 of 30.
The grade's view check passed 140 of 140 items, with worst model differences
of -41.1 ps at the slow corner and -16.3 ps at the fast one.

11. Not checked
===============

The per-macro and crossing tables come from the router's timer reading
sign-off's parasitics, not from the sign-off command itself, which reports
the worst path of each mode and corner only. The correlation tables compare
run F's sign-off with the router's timer on its own extraction, and the 1.12
factor was chosen from release 1.1's endpoints, not from the grade's. The
hold margin of 40 ps covers the 36 ps seen on run E, and a later layout may
see more. The keep-outs round u_result are placed by fixed sizes (two and
eight gcells) that were chosen from runs B to E, not derived.

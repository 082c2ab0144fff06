.. =============================================================================
.. g150.rst : the 150 MHz grade, runs A to E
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

   ===  ==========================  ==========  ========  =======  ========  ========  =======================
   Run  Change                      Placed WNS  GRT WNS   GRT      Routed    Routed    Result
                                    (ideal)               overflow setup     hold
   ===  ==========================  ==========  ========  =======  ========  ========  =======================
   A    release 1.1's floorplan     +0.213      +0.109    2 edges  --        --        stopped at the route
                                                                                       check
   B    keep-out strip at           +0.197      +0.066    2 edges  --        --        stopped at the route
        u_result's west end                                                            check
   C    channel under u_result      +0.066      +0.062    0        +0.096    +0.012    sign-off: slack passed,
        kept free                                                                      electrical failed
   D    channel kept free in        +0.196      +0.119    1 edge   --        --        stopped at the route
        global placement only                                                          check
   E    and a zone round the west   +0.158      +0.160    0        +0.170    +0.023    signed off (section 7)
        end, in global placement
   ===  ==========================  ==========  ========  =======  ========  ========  =======================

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
thread count, its final DEF was byte-identical.

.. image:: ../doc/images/g150_layout.png
   :width: 600

.. =============================================================================
.. integration.rst : what the chip top provides to and receives from XTE
.. =============================================================================

=========================
XTE integration notes
=========================

XTE is a flat hard block on IHP SG13G2 with seven single-port SRAM macros.
It takes error samples at its west edge, streams crosstalk coefficients to
the precoder from its east edge, and is controlled by software through an
AXI4-Lite slave on its north edge. Its ports, registers and behaviour are
given in the XTE interface specification. These notes give what the chip
top level must provide to the block and what it receives with it. The
measured figures of sections 1 to 7 come from the release 1.0 run. Release
1.1 is an ECO on that layout, and section 10 gives what it changed for the
top, with the figures of its own run. Release 2.0, the 150 MHz grade, is a
new layout of release 1.1, and section 11 gives its figures. Release 2.1,
the grade with its power recovered, is a new layout again, and section 12
gives its figures. Release 2.2, release 2.1 with its clock tree rebuilt, is
another new layout, and section 13 gives its figures. Release 2.3, release
2.2 with spare cells in its base layers, is laid out anew again, and section
14 gives its figures. Releases 2.4 and 2.5 follow in sections 15 and 16,
releases 1.2 and 2.6 in section 17, and releases 1.3 and 2.7, the current
releases of the two grades, in section 18.

1. Block
========

The outline was fixed at RTL freeze. The block's size is given in the
following table.

.. table:: Size of the block

   ============================  ============================================
   Item                          Value
   ============================  ============================================
   die                           2,284.00 x 1,142.00 um (2,608,328 um2), long
                                 side east-west
   core                          2,243.52 x 1,096.20 um
   SRAM macros                   7, 520,250 um2
   standard cells, synthesized   41,340, of which 5,763 flops
   standard cells, routed        48,817 (fill and decap left out),
                                 781,170 um2
   utilization of the core       52.9%
   ============================  ============================================

The routed count includes the clock tree, the repair buffers and the scan
multiplexers. It is about a half more than the plan's estimate of 31,000,
and within the sign-off's size bar.

2. Hand-off views
=================

``make handoff`` writes the views below into build/handoff/ from the routed
database of release 1.1 that sign-off checked, and ``make handoff
RELEASE=1.0`` writes those of release 1.0 into build/handoff-1.0/ (and
RELEASE=2.0, 2.1, 2.2 or 2.3 those of the grade's releases). They are given in
the following table.

.. table:: Hand-off views

   ===========================  ==================================================
   File                         Contents
   ===========================  ==================================================
   xte.gds                      layout, merged with the kit's cells and SRAMs
   xte.lef                      abstract: outline, signal pins, supply pins on
                                TopMetal2, obstructions on every layer in use
   xte.v                        routed netlist with the scan chains and the
                                physical-only cells
   xte_timing.v                 the same without fill, decap and antenna cells,
                                for the top's timing
   xte_slow_1p08V_125C.spef     parasitics at maximum RC
   xte_fast_1p32V_m40C.spef     parasitics at minimum RC
   xte_slow_1p08V_125C.lib      timing model, 1.08 V and 125 C
   xte_fast_1p32V_m40C.lib      timing model, 1.32 V and -40 C
   xte_func_slow.sdc            constraints in functional mode, slow corner
   xte_func_fast.sdc            constraints in functional mode, fast corner
   xte_shift_slow.sdc           constraints in scan shift mode, slow corner
   xte_shift_fast.sdc           constraints in scan shift mode, fast corner
   ===========================  ==================================================

Each timing model is written in a session with its own corner alone, from
the block's constraints in functional mode without a driving cell, so that
no arc carries a driver's delay, the clock pins' included. The models carry
the 5% on-chip variation in their check arcs but not in their delay arcs, so
the top must apply the same derate to the block instance. The kit
characterizes the SRAM fast views at 1.32 V and -55 C, and they are used at
the fast corner as they are.

The parasitics are extracted by OpenROAD from the routed DEF, on the kit's
LEF files and with its extraction rules, as sign-off extracts them. The
rules hold one nominal model, so the SPEF files are that extraction with the
capacitance scaled by 1.12 and 0.88, as sign-off does. The files of every
release equal sign-off's but for their date line. The router's own
extractor, which wrote the files before the December 2026 rebuild, gave
east_ready of release 2.1 55 ps more setup slack at the slow corner than
sign-off's parasitics.

The four SDC files read alone and source nothing, and each one is right at
one mode and one corner only. The block's own constraints count every port
budget from the clock arrival at a reference register, the register nearest
the mean arrival of its clock. A top that reads the block as one cell has no
such register, so each file gives the budgets as numbers from the clock
pins, with its own corner's arrival at that register folded in. Inputs add
the arrival and outputs subtract it, the late arrival in the maximum delays
and the early one in the minimum delays, as the timer reads a reference
pin. The insertion delay of core_clk differs by about 0.8 ns between the
corners, so a file must not be used at the other corner. Timed at the slow
corner with the fast corner's arrivals, as the single file of releases 1.0
to 2.0 gave them at first, east_ready of release 1.1 shows a hold slack of
-0.459 ns where the block has +0.370 ns. The files go with the modes and
corners as given in the following table.

.. table:: Hand-off constraints

   ==================  ======  ======  =======================================
   File                Mode    Corner  Timed with
   ==================  ======  ======  =======================================
   xte_func_slow.sdc   func    slow    xte_slow_1p08V_125C.lib and .spef
   xte_func_fast.sdc   func    fast    xte_fast_1p32V_m40C.lib and .spef
   xte_shift_slow.sdc  shift   slow    xte_slow_1p08V_125C.lib and .spef
   xte_shift_fast.sdc  shift   fast    xte_fast_1p32V_m40C.lib and .spef
   ==================  ======  ======  =======================================

Each file is written as sign-off reads the block's constraints, by OpenROAD
on the routed DEF, in a session with its own corner alone, with the
parasitics read before the SDC and the clock tree taken as built. The
reference register and the arrival folded in are therefore sign-off's. The
header of each file names its corner, the reference register of each clock
and the early and late arrival folded in. The func files' registers are
given in the following table, from the views of the December 2026 rebuild.

.. table:: Reference registers of the func files

   =======  ======  ========  ==================================================  ===============
   Release  Corner  Clock     Reference register pin                              Early/late (ns)
   =======  ======  ========  ==================================================  ===============
   1.0      slow    core_clk  u_regs.g_pilot[33].chips[18]$_DFFE_PP0P_/CLK        1.4535/1.6065
   1.0      slow    axi_clk   u_axi.s_axi_rdata[19]$_DFFE_PP0P_/CLK               0.6133/0.6778
   1.0      fast    core_clk  u_rotator.real_4[10]$_DFFE_PP0P_/CLK                0.6218/0.6873
   1.0      fast    axi_clk   u_axi.request_data[0]$_SDFFE_PP0P_/CLK              0.2814/0.3111
   1.1      slow    core_clk  u_regs.g_pilot[26].chips[30]$_DFFE_PP0P_/CLK        1.4546/1.6077
   1.1      slow    axi_clk   u_axi.s_axi_rdata[19]$_DFFE_PP0P_/CLK               0.6151/0.6798
   1.1      fast    core_clk  u_result.capture[45]$_DFF_PP0_/CLK                  0.6222/0.6877
   1.1      fast    axi_clk   u_axi.request_data[0]$_SDFFE_PP0P_/CLK              0.2824/0.3121
   2.0      slow    core_clk  u_regs.g_pilot[47].chips[17]$_DFFE_PP0P_/CLK        1.4878/1.6444
   2.0      slow    axi_clk   u_axi.request_address[2]$_SDFFE_PP0P_/CLK           0.6220/0.6875
   2.0      fast    core_clk  u_regs.g_pilot[42].chips[3]$_DFFE_PP0P_/CLK         0.6397/0.7070
   2.0      fast    axi_clk   u_axi.request_data[31]$_SDFFE_PP0P_/CLK             0.2794/0.3088
   2.1      slow    core_clk  u_out.g_prefetch[2].entry_word[61]$_DFFE_PP0P_/CLK  1.8015/1.9911
   2.1      slow    axi_clk   u_axi.s_axi_rdata[25]$_DFFE_PP0P_/CLK               0.5728/0.6331
   2.1      fast    core_clk  u_rotator.re_2[28]$_DFFE_PP0P_/CLK                  0.7247/0.8010
   2.1      fast    axi_clk   u_axi.s_axi_rdata[0]$_DFFE_PP0P_/CLK                0.2383/0.2634
   2.2      slow    core_clk  u_regs.g_pilot[28].chips[22]$_DFFE_PP0P_/CLK        1.5117/1.6709
   2.2      slow    axi_clk   u_axi.request$_SDFFE_PP0P_/CLK                      0.5875/0.6493
   2.2      fast    core_clk  u_ingest.write_data[125]$_DFFE_PP0P_/CLK            0.6332/0.6999
   2.2      fast    axi_clk   u_axi.request_data[9]$_SDFFE_PP0P_/CLK              0.2598/0.2872
   =======  ======  ========  ==================================================  ===============

Files written with both corners loaded and the SDC read before the
parasitics took other registers. Release 2.1's slow file folded in 2.071 ns
at core_clk, 80 ps later than sign-off's register.

Every input of the files keeps the block's sg13g2_buf_4 driving cell, the
clock pins included. The models hold no driver's delay, so a top that times
them with the files counts each driver once, and the arrivals folded in
hold the clock pin driver's delay as sign-off's do. Timed without the
drivers on the clock pins, release 2.1's ports read about 60 ps off
sign-off at the slow corner, kinder in input hold and output setup.

The view check (``make view-check``) reads the abstract, both models and
both netlists in a fresh session and holds their ports to the RTL top by
name, direction and width. At each corner it then times the routed block
flat with the release's own SDC, read as sign-off reads it, which gives
sign-off's port slack and reference registers. Each func file must name the
same reference registers and fold in their arrivals within 1 ps. The models
are then timed in a wrapper with the func file and its drivers, as a top
times them. No port may show negative slack there or be more than 20 ps
kinder than at sign-off, and the worst slack of each port group must lie
within 20 ps of sign-off's either way. A port that the views make less kind
costs margin only and is noted. The check also compares the models with
flat timing of the same func file without drivers, where a model slack may
exceed the flat one by at most 20 ps and fall short of it by at most 50 ps,
and it holds every budget to the same value at both corners. The results of
the view check of each release after the December 2026 rebuild of its views
are given in the following table.

.. table:: View check

   =======  ==========  =======================  =======================  ================
   Release  Items       Views against sign-off,  Views against sign-off,  Models against
            passed      worst port, slow         worst port, fast         flat, slow/fast
   =======  ==========  =======================  =======================  ================
   1.0      195 of 195  -44.9 ps (west_valid)    -18.8 ps (west_valid)    -41.1/-16.3 ps
   1.1      195 of 195  -44.9 ps (west_valid)    -18.8 ps (west_valid)    -41.1/-16.3 ps
   2.0      195 of 195  -43.7 ps (west_valid)    -17.8 ps (west_valid)    -40.9/-16.3 ps
   2.1      195 of 195  -30.5 ps (west_valid)    -15.3 ps (west_valid)    -28.5/-14.1 ps
   =======  ==========  =======================  =======================  ================

Every worst port is west_valid in hold, where the views give less slack
than sign-off. The models are short by as much against flat timing of the
same file, because the router's timer wrote them and its delays on that
short path differ from OpenSTA's. Every other port lies within 13 ps of
sign-off, no port is kinder in the views by more than 11 ps, and no port
shows negative slack. The port slack of each release is given with the
release (sections 4, 10, 11.2 and 12.3).

The check failed, as it must, and each time at the item under test, on an
abstract without west_valid, on a fast model written with both corners
loaded, whose minimum periods were the slow corner's, on the slow func file
given for the fast corner, and on a slow func file with core_clk's arrival
folded in 80 ps late, where east_ready reads -0.044 ns of setup slack. On
release 2.1's views as they were before the rebuild, it failed at the
budgets, at the reference registers of both func files and at east_ready,
whose setup slack read +0.012 ns in the views against +0.041 ns at sign-off
on the same parasitics.

3. Clocks
=========

The block has two clock pins. axi_clk must be core_clk divided by two, with
its rising edges coincident with every other rising edge of core_clk. The
clocks are given in the following table.

.. table:: Clocks

   ==========  =====================  ==================
   Pin         Functional mode        Scan shift mode
   ==========  =====================  ==================
   core_clk    137.5 MHz (7.27 ns)    25 MHz (40 ns)
   axi_clk     68.75 MHz (14.54 ns)   25 MHz (40 ns)
   ==========  =====================  ==================

In shift both clocks run at the same 25 MHz, so the divider of the top must
be bypassed in that mode. Both clocks must also run while either reset is
asserted (section 5).

The paths between the two domains are timed at one core_clk period with
both clocks' rising edges aligned at the block pins. The top must deliver
them so. Skew between the two pins counts in full against those paths, and
the block's worst slack (hold, +0.042 ns at the fast corner) covers at most
40 ps of it in either direction. The block's own trees are already in its
timing. The insertion delays from each clock pin, measured by
``make clock-figures`` from the mean of the early and late arrival, are
given in the following table.

.. table:: Insertion delay

   ======  ========  ===========  =====  =========  =========  =========
   Corner  Clock     Sinks        Count  Min (ns)   Mean (ns)  Max (ns)
   ======  ========  ===========  =====  =========  =========  =========
   slow    core_clk  flops        5,665  1.382      1.467      1.529
   slow    core_clk  SRAM clocks  7      1.305      1.348      1.400
   slow    axi_clk   flops        98     0.597      0.603      0.605
   fast    core_clk  flops        5,665  0.600      0.636      0.665
   fast    core_clk  SRAM clocks  7      0.573      0.590      0.614
   fast    axi_clk   flops        98     0.272      0.274      0.275
   ======  ========  ===========  =====  =========  =========  =========

axi_clk clocks no SRAM. Its tree is about 0.86 ns shorter than that of
core_clk at the slow corner and 0.36 ns shorter at the fast one. The
spread of the clock arrival among the registers at each interface's ports
is given in the following table.

.. table:: Clock spread at the port registers

   =========  ========  =========  ==================  ==================
   Interface  Clock     Registers  Slow, spread (ns)   Fast, spread (ns)
   =========  ========  =========  ==================  ==================
   west       core_clk  51         0.082               0.032
   east       core_clk  56         0.067               0.009
   AXI        axi_clk   92         0.007               0.003
   scan       core_clk  14         0.072               0.029
   scan       axi_clk   2          0.006               0.002
   =========  ========  =========  ==================  ==================

4. Port budgets
===============

The budgets that the top must meet at the block pins are given in the
following table. An input budget is the time after the clock edge by which
the top must present the signal. An output budget is the time that the top
may use from the pin to its capturing register, including its setup time.
The block's constraints count each budget from the mean clock arrival at its
registers, and the hand-off SDC gives it from the pins (section 2). Every
minimum delay is zero. The block is timed with an sg13g2_buf_4 driving each
input and a load of 10 fF on each output.

.. table:: Port budgets

   ==============================  =====  ========  ===========
   Ports                           Dir    Clock     Top budget
   ==============================  =====  ========  ===========
   west_valid, west_data           in     core_clk  3.3 ns
   west_ready                      out    core_clk  3.3 ns
   east_data, east_valid           out    core_clk  4.7 ns
   east_ready                      in     core_clk  4.7 ns
   s_axi_* inputs                  in     axi_clk   5.8 ns
   s_axi_* outputs                 out    axi_clk   5.8 ns
   irq_done                        out    axi_clk   7.3 ns
   scan_in                         in     core_clk  2.0 ns
   scan_out                        out    core_clk  2.0 ns
   ==============================  =====  ========  ===========

The same budgets hold in scan shift, against the 40 ns period of both
clocks.

The worst slack of each port group of release 1.0, in the top's timing of
the views and at sign-off (section 2), from the view check of release 1.0
after the December 2026 rebuild of its views, is given in the following
table. Slack is in ns and the difference, views less sign-off, in ps.

.. table:: Port slack of release 1.0

   ============================  ======  ========  ========  ======  ========  ========  ======
   Ports                         Corner  Setup     Setup     Setup   Hold      Hold      Hold
                                         views     sign-off  diff    views     sign-off  diff
   ============================  ======  ========  ========  ======  ========  ========  ======
   west_valid, west_data         slow    +0.974    +0.971    +3.2    +0.311    +0.323    -11.3
   west_valid, west_data         fast    +2.692    +2.690    +2.1    +0.104    +0.108    -4.1
   west_ready                    slow    +2.458    +2.462    -3.9    +0.992    +0.989    +3.6
   west_ready                    fast    +3.280    +3.283    -2.7    +0.326    +0.324    +2.2
   east_ready                    slow    +0.697    +0.693    +3.5    +0.390    +0.394    -3.9
   east_ready                    fast    +1.683    +1.681    +1.9    +0.119    +0.121    -2.3
   east_valid, east_data         slow    +1.559    +1.564    -5.3    +0.471    +0.467    +4.0
   east_valid, east_data         fast    +2.031    +2.035    -3.2    +0.171    +0.169    +2.2
   s_axi_* inputs                slow    +6.139    +6.135    +4.0    +0.313    +0.318    -4.7
   s_axi_* inputs                fast    +7.580    +7.577    +2.7    +0.097    +0.100    -3.0
   s_axi_* outputs               slow    +7.233    +7.239    -6.0    +0.448    +0.444    +4.3
   s_axi_* outputs               fast    +8.019    +8.023    -3.4    +0.152    +0.149    +2.6
   irq_done                      slow    +6.453    +6.458    -5.8    +0.455    +0.451    +4.3
   irq_done                      fast    +6.793    +6.797    -3.3    +0.153    +0.150    +2.6
   scan_in                       slow    +2.748    +2.760    -12.5   +0.338    +0.342    -3.7
   scan_in                       fast    +4.190    +4.198    -8.3    +0.085    +0.088    -2.6
   scan_out                      slow    +3.908    +3.912    -4.1    +0.525    +0.521    +4.1
   scan_out                      fast    +4.623    +4.626    -2.9    +0.191    +0.189    +2.2
   ============================  ======  ========  ========  ======  ========  ========  ======

west_valid alone reads 44.9 ps less hold slack in the views than at
sign-off at the slow corner, which the group's worst does not show
(section 2).

The specification gives west_ready no budget. The block gives it the west
inputs' 3.3 ns, and its clock to output from the pin, taken from the timing
models at 10 fF, is given in the following table.

.. table:: west_ready clock to output

   ======  ==========================  ==========================
   Corner  Max / min (ns)              Max / min with 5% derate
   ======  ==========================  ==========================
   slow    2.825 / 2.667               2.967 / 2.533
   fast    1.121 / 1.062               1.177 / 1.009
   ======  ==========================  ==========================

scan_in and scan_out are timed in both modes, against core_clk. In
functional mode scan_out is a functional register's output, and the chain
clocked by axi_clk is timed against core_clk as well, since the two share
their rising edges. scan_en and test_mode are held low in functional mode
and high in shift.

5. Resets
=========

Both resets are active low and asserted asynchronously. Each must be held for
at least 16 core_clk cycles with both clocks running, and they may be
released in either order. The release is synchronized inside the block, so
neither release is timed to a clock at the top. In releases 1.2, 1.3, 2.6
and 2.7 the fall of core_rst_n is timed to axi_clk while axi_rst_n is high
(section 17.1), and in the earlier releases it may come at any time. From
releases 1.3 and 2.7 the core takes that fall on core_clk, and the stream
ports stop from the third core_clk edge after it (section 18.1). The effect of each reset
alone, and the time until the slave accepts an access after release, are
given in the XTE interface specification, section 3.2.

The block's constraints bound each reset pin to one core_clk period
(7.27 ns) from the pin to every register that it reaches, whatever the clock
latency. A timing model cannot carry that bound, so the top must keep the
reset net from its own synchronizer or pad to each block pin within its own
budget, and must hold both resets inactive while the chains shift. In shift
test_mode bypasses the synchronizers, so the tester drives both resets
directly.

6. Layout
=========

The pins are placed by interface as given in the following table.

.. table:: Pin sides

   ========================================================  ======
   Pins                                                      Edge
   ========================================================  ======
   west_valid, west_ready, west_data, scan_in                west
   east_valid, east_ready, east_data, scan_out               east
   s_axi_*, irq_done                                         north
   core_clk, axi_clk, core_rst_n, axi_rst_n, scan_en,        south
   test_mode
   ========================================================  ======

The north and south pins lie in the gap between the macros of each row, and
the east pins lie in a corridor along the east edge. Signals use Metal2 to
Metal5 inside the block, and its power grid uses TopMetal1 and TopMetal2.
The abstract blocks every layer in use over the whole die, so the top may
route over the block on none of Metal1 to Metal5 and none of the top
metals, and routes around it.

The supply pins are VDD (16 shapes) and VSS (17 shapes) on TopMetal2, and
the top-level grid joins them there. The static IR drop inside the block,
fed at those pins, is 0.092% of VDD at 33.67 mW on the sustained workload,
against a limit of 3% a rail. That is the block's share alone, and the
drop in the top-level grid adds to it.

The abstract carries the antenna figures of each signal pin: the gate area
behind each input, the diffusion area behind each output and the partial
metal areas inside the block, on the pin's layer. The four unread address
inputs (s_axi_awaddr[1:0] and s_axi_araddr[1:0]) reach no gate and carry
none. The top's antenna check must read the abstract with these figures, so
that a long top-level wire to a block input is judged against the gate that
it charges inside the block, and must put an antenna diode (sg13g2_antennanp)
on each net that it reports.

The block contains metal fill of its own on Metal1 to Metal5, but it does
not meet the kit's density rules alone. On the release GDS the global
density of Activ is 29.0% and that of Metal1 to Metal5 lies between 22.7%
and 31.4%, against a minimum of 35%, and 24 of the 800 x 800 um windows of
Metal1 to Metal4 lie between 16.7% and 25.0%, against 25%. The chip's fill
must therefore cover the block's area, and density is judged on the chip.

7. Test
=======

Every flop of the block is a mux-D scan flop. The flops form eight chains
between scan_in[7:0] and scan_out[7:0], seven of 809 or 810 flops clocked by
core_clk and one of 98 flops clocked by axi_clk (5,763 in all). The order of
the chains is fixed when they are stitched and is given by the routed
netlist.

In shift, scan_en and test_mode are both high and both clocks run at 25 MHz.
scan_en forces every clock gate open and holds every SRAM disabled, so the
memory contents are not disturbed. Capture is timed with the functional
constraints. The BIST ports of the SRAM macros are tied inactive inside the
block and are not available at its ports.

8. Software sequence
====================

A job follows the steps in the following table. The registers and fields are
given in the XTE interface specification, sections 4.2 and 5.

.. table:: Software sequence

   ====  ============================================  ===========================
   Step  Action                                        Register
   ====  ============================================  ===========================
   1     configure victims, enables and pilot chips    PATH, PILOT_LO, PILOT_HI
   2     set out_shift, acc_periods, irq_enable        CTRL
   3     clear the accumulators                        CMD.clear
   4     arm the accumulation window                   CMD.start_acc
   5     wait for the window to close                  STATUS.acc_done
   5a    check that no accumulator overflowed          STATUS.overflow (1.1)
   6     start estimation                              CMD.start_est
   7     wait for the end of the job                   STATUS.done or irq_done
   8     read the search results                       RESULT_LO, RESULT_HI
   ====  ============================================  ===========================

A command that arrives in the wrong state is refused and sets STATUS.refused,
which software should check after each command. From release 1.1, a set
STATUS.overflow at step 5a means that an accumulator wrapped, so the
estimate of that window must not be used. Software then clears the
accumulators, which also clears the bit, and accumulates again with fewer
periods or without the line that repeats a tone.

9. Status
=========

The block is signed off as release 1.0, and as release 1.1 after ECO 1.
The release runs and their figures are recorded in Release 1.0 and ECO 1,
and the project README names their commits.

10. Release 1.1
===============

Release 1.1 adds STATUS bit 11, overflow (XTE interface specification,
sections 4.2 and 5.2), as an all-layer ECO on the release 1.0 layout. No
1.0 cell moved, and the ports, pins, pin order and outline are unchanged, as
the sign-off's frozen check confirms. The changes that the top sees are
given in the following table, from the ECO's run (ECO 1).

.. table:: Changes in release 1.1

   ============================  =======================  =======================
   Item                          Release 1.0              Release 1.1
   ============================  =======================  =======================
   STATUS bit 11                 0                        overflow, write 1 to
                                                          clear
   standard cells, routed        48,817                   48,929 (118 added,
                                                          6 removed)
   flops                         5,763                    5,780
   cell area                     781,170 um2              783,160 um2
   scan chains, core_clk         809, 809, 809, 810,      809, 817, 809, 810,
                                 809, 809, 810            809, 818, 810
   core_clk flops, slow corner   1.382 / 1.467 / 1.529    1.382 / 1.468 / 1.529
   (min / mean / max, ns)
   setup slack, slow corner      +0.521 ns                +0.467 ns
   hold slack, fast corner       +0.042 ns                +0.042 ns
   power, sustained run          33.67 mW                 33.78 mW
   static IR drop                0.092%                   0.091%
   ============================  =======================  =======================

The 17 new flops are scan flops on the core_clk chains, so the top's test
program must take the new chain lengths from the routed netlist of 1.1. The
new flops hang on five new leaf buffers of the core_clk tree, fed from
existing parent nets. The insertion delays of both clocks move by at most
2 ps. The earliest west port register now sees core_clk 26 ps later at the
slow corner and 9 ps later at the fast one, so the spread at the west
registers falls from 0.082 to 0.056 ns and from 0.032 to 0.022 ns. The other
interfaces' spreads are unchanged. The port budgets, the reset bound, the
pins and the supply pins are unchanged.

The worst slack of each port group of release 1.1, in the top's timing of
the views and at sign-off, from the view check of release 1.1 after the
December 2026 rebuild of its views, is given in the following table. Slack
is in ns and the difference, views less sign-off, in ps.

.. table:: Port slack of release 1.1

   ============================  ======  ========  ========  ======  ========  ========  ======
   Ports                         Corner  Setup     Setup     Setup   Hold      Hold      Hold
                                         views     sign-off  diff    views     sign-off  diff
   ============================  ======  ========  ========  ======  ========  ========  ======
   west_valid, west_data         slow    +0.972    +0.969    +3.2    +0.312    +0.324    -11.4
   west_valid, west_data         fast    +2.691    +2.689    +2.1    +0.104    +0.108    -4.1
   west_ready                    slow    +2.430    +2.434    -4.0    +0.992    +0.988    +3.7
   west_ready                    fast    +3.271    +3.274    -2.8    +0.326    +0.324    +2.2
   east_ready                    slow    +0.696    +0.692    +3.5    +0.391    +0.395    -3.9
   east_ready                    fast    +1.682    +1.680    +1.9    +0.119    +0.121    -2.3
   east_valid, east_data         slow    +1.560    +1.565    -5.4    +0.470    +0.466    +4.0
   east_valid, east_data         fast    +2.032    +2.035    -3.2    +0.170    +0.168    +2.2
   s_axi_* inputs                slow    +6.139    +6.135    +4.1    +0.313    +0.318    -4.7
   s_axi_* inputs                fast    +7.580    +7.577    +2.8    +0.096    +0.099    -3.0
   s_axi_* outputs               slow    +7.233    +7.239    -6.1    +0.448    +0.444    +4.3
   s_axi_* outputs               fast    +8.019    +8.023    -3.5    +0.152    +0.149    +2.6
   irq_done                      slow    +6.453    +6.458    -5.8    +0.455    +0.451    +4.3
   irq_done                      fast    +6.793    +6.797    -3.4    +0.153    +0.150    +2.6
   scan_in                       slow    +2.746    +2.759    -12.5   +0.339    +0.343    -3.7
   scan_in                       fast    +4.190    +4.198    -8.3    +0.086    +0.088    -2.6
   scan_out                      slow    +3.909    +3.913    -4.2    +0.524    +0.520    +4.1
   scan_out                      fast    +4.624    +4.627    -2.9    +0.190    +0.188    +2.2
   ============================  ======  ========  ========  ======  ========  ========  ======

11. The 150 MHz grade, release 2.0
==================================

Release 2.0 is the 150 MHz grade of the block: release 1.1's function,
ports, pins, memories and outline, laid out anew at core_clk 150 MHz and
axi_clk 75 MHz (design plan, section 12). Its views are built by ``make
handoff RELEASE=2.0`` into build/handoff-2.0, beside those of release 1.1,
and pass the view check (section 2). The figures of this section come from
the release 2.0 run, whose layout is that of the grade's run F
(runs/g150.rst), and from its sign-off.

11.1 Clocks
-----------

The clocks are given in the following table. The constraints take core_clk
at 6.6665 ns, half a picosecond inside 150 MHz, so that axi_clk is exactly
two core periods. The top's divider must keep the rising edges coincident,
as in release 1.1.

.. table:: Clocks of the grade

   ==========  =========================  ==================
   Pin         Functional mode            Scan shift mode
   ==========  =========================  ==================
   core_clk    150 MHz (6.6665 ns)        25 MHz (40 ns)
   axi_clk     75 MHz (13.333 ns)         25 MHz (40 ns)
   ==========  =========================  ==================

The insertion delays from each clock pin, from ``make clock-figures
RELEASE=2.0``, are given in the following table.

.. table:: Insertion delay of the grade

   ======  ========  ===========  =====  =========  =========  =========
   Corner  Clock     Sinks        Count  Min (ns)   Mean (ns)  Max (ns)
   ======  ========  ===========  =====  =========  =========  =========
   slow    core_clk  flops        5,682  1.457      1.551      1.613
   slow    core_clk  SRAM clocks  7      1.397      1.416      1.460
   slow    axi_clk   flops        98     0.640      0.643      0.648
   fast    core_clk  flops        5,682  0.673      0.710      0.744
   fast    core_clk  SRAM clocks  7      0.639      0.657      0.716
   fast    axi_clk   flops        98     0.301      0.308      0.311
   ======  ========  ===========  =====  =========  =========  =========

The axi_clk tree is 0.91 ns shorter than that of core_clk at the slow corner
and 0.40 ns shorter at the fast one. The difference is not balanced but is
in the timing of every path between the two clocks, whose worst slack in
each direction is given in the following table (register to register,
router's timer on sign-off's parasitics).

.. table:: Paths between the clocks

   ======================  ==========  ==========  ==========  ==========
   Direction               Setup slow  Hold slow   Setup fast  Hold fast
   ======================  ==========  ==========  ==========  ==========
   core_clk to axi_clk     +2.826 ns   +1.701 ns   +4.994 ns   +0.642 ns
   axi_clk to core_clk     +3.032 ns   +0.501 ns   +5.069 ns   +0.184 ns
   ======================  ==========  ==========  ==========  ==========

Skew between the two clock pins counts in full against these paths. The
grade takes core_clk up to 0.18 ns later than axi_clk (axi_clk to core_clk
hold at the fast corner) and axi_clk up to 0.64 ns later than core_clk
(core_clk to axi_clk hold at the fast corner). Skew inside one clock does
not touch them. The spread of the clock arrival at each interface's port
registers is given in the following table.

.. table:: Clock spread at the port registers of the grade

   =========  ========  =========  ==================  ==================
   Interface  Clock     Registers  Slow, spread (ns)   Fast, spread (ns)
   =========  ========  =========  ==================  ==================
   west       core_clk  51         0.043               0.037
   east       core_clk  56         0.037               0.014
   AXI        axi_clk   92         0.006               0.008
   scan       core_clk  14         0.110               0.052
   scan       axi_clk   2          0.002               0.000
   =========  ========  =========  ==================  ==================

11.2 Port budgets
-----------------

The port budgets of section 4 hold unchanged in ns, counted from the mean
clock arrival at each interface's registers. The worst slack of each port
group, in the top's timing of the views and at sign-off, from the view check
of release 2.0 after the December 2026 rebuild of its views, is given in the
following table. Slack is in ns and the difference, views less sign-off,
in ps.

.. table:: Port slack of release 2.0

   ============================  ======  ========  ========  ======  ========  ========  ======
   Ports                         Corner  Setup     Setup     Setup   Hold      Hold      Hold
                                         views     sign-off  diff    views     sign-off  diff
   ============================  ======  ========  ========  ======  ========  ========  ======
   west_valid, west_data         slow    +0.797    +0.795    +2.5    +0.378    +0.379    -1.1
   west_valid, west_data         fast    +2.178    +2.176    +1.5    +0.106    +0.107    -1.6
   west_ready                    slow    +1.766    +1.769    -3.5    +0.927    +0.925    +2.6
   west_ready                    fast    +2.649    +2.651    -2.0    +0.321    +0.320    +1.3
   east_ready                    slow    +0.211    +0.209    +2.2    +0.429    +0.432    -2.5
   east_ready                    fast    +1.125    +1.124    +1.0    +0.139    +0.141    -1.2
   east_valid, east_data         slow    +1.077    +1.081    -4.2    +0.424    +0.421    +3.0
   east_valid, east_data         fast    +1.478    +1.480    -2.1    +0.150    +0.148    +1.3
   s_axi_* inputs                slow    +4.509    +4.506    +2.9    +0.356    +0.361    -4.6
   s_axi_* inputs                fast    +6.187    +6.185    +1.9    +0.112    +0.115    -3.1
   s_axi_* outputs               slow    +6.396    +6.402    -5.7    +0.435    +0.430    +4.4
   s_axi_* outputs               fast    +6.955    +6.958    -3.6    +0.149    +0.146    +2.7
   irq_done                      slow    +5.278    +5.284    -5.8    +0.427    +0.423    +4.3
   irq_done                      fast    +5.598    +5.601    -3.5    +0.143    +0.140    +2.7
   scan_in                       slow    +2.309    +2.306    +3.9    +0.380    +0.384    -3.4
   scan_in                       fast    +3.612    +3.610    +2.4    +0.100    +0.102    -1.6
   scan_out                      slow    +3.092    +3.096    -3.5    +0.482    +0.479    +3.0
   scan_out                      fast    +3.945    +3.947    -2.4    +0.168    +0.167    +1.3
   ============================  ======  ========  ========  ======  ========  ========  ======

The reset pins are bounded to one core period of the grade (6.6665 ns) from
the pin to every register that they reach.

11.3 Power and supply
---------------------

The sign-off of the grade gives 37.06 mW at the typical corner on the
sustained run, with the bench's core_clk at 6.668 ns (its 1 ps step above
6.6665 ns). The static IR drop inside the block, fed at the TopMetal2 supply
pins, is 0.071% on VDD and 0.074% on VSS, against a limit of 3% a rail. That
is the block's share alone, and the drop in the top-level grid adds to it.
The supply pins, the abstract's antenna figures and the density of the fill
are as given in section 6.

11.4 Changes for the top
------------------------

The changes that the top sees against release 1.1 are given in the following
table.

.. table:: Release 2.0 against release 1.1

   ============================  =======================  =======================
   Item                          Release 1.1              Release 2.0
   ============================  =======================  =======================
   core_clk, axi_clk             7.27 ns, 14.54 ns        6.6665 ns, 13.333 ns
   reset bound                   7.27 ns                  6.6665 ns
   standard cells, routed        48,929                   49,909
   cell area                     783,160 um2              799,455 um2
   scan chains, core_clk         809, 817, 809, 810,      811, 812, 812, 811,
                                 809, 818, 810            812, 812, 812
   core_clk flops, slow corner   1.382 / 1.468 / 1.529    1.457 / 1.551 / 1.613
   (min / mean / max, ns)
   axi_clk flops, slow corner    0.597 / 0.603 / 0.605    0.640 / 0.643 / 0.648
   setup slack, slow corner      +0.467 ns                +0.209 ns
   hold slack, fast corner       +0.042 ns                +0.087 ns
   power, sustained run          33.78 mW                 37.06 mW
   static IR drop                0.091%                   0.074%
   ============================  =======================  =======================

The pins, pin order, supply pins, outline and abstract are those of release
1.1. The layout is new, so the scan chain order and every instance name come
from the grade's routed netlist, and the top must take its test program, its
clock latencies and its timing views from release 2.0 alone. The insertion
delay of core_clk is 0.08 ns longer at the slow corner, and the top must
start core_clk that much earlier than for release 1.1 to keep the same port
timing.

12. The grade with its power recovered, release 2.1
===================================================

Release 2.1 is the 150 MHz grade with its power recovered: release 2.0's
function, ports, pins, memories, outline, clocks and constraints, with
fourteen register-group clock gates in the interpolator, the output stage
and the search, A_REN of each SRAM following its enable, and a new layout
(design plan, section 13). Its views are built by ``make handoff
RELEASE=2.1`` into build/handoff-2.1 and pass the view check (section 2).
The figures of this section come from its run D (runs/g150lp.rst) and its
sign-off.

12.1 Power and supply
---------------------

Sign-off gives 27.51 mW at the typical corner on the sustained run. Sign-off
weights each SRAM clock state by the product of the pins' duties, which
counts few of the reads once A_REN follows the enable, so the SRAMs' share
is counted again from their exact access states. The power by group, with
that count, is given in the following table.

.. table:: Power of release 2.1 by group

   ===============================  ==========  ==========
   Group                            Release     Release
                                    2.0 (mW)    2.1 (mW)
   ===============================  ==========  ==========
   flops                            13.17       10.44
   clock tree                        6.41        4.53
   clock gates                       0.27        0.30
   logic and repair buffers          7.03        6.80
   SRAM macros, exact states        11.59       11.38
   total, exact states              38.47       33.45
   total, sign-off                  37.06       27.51
   ===============================  ==========  ==========

By unit, counted the same way, the interpolator draws 1.12 mW (release 2.0:
3.16), the output stage 2.02 (3.22) and the search 2.79 (3.59). Every other
unit is within 0.3 mW of release 2.0, the rotator and the ingest being
0.29 and 0.17 mW lower after downsizing. The supply current at 1.2 V is about
27.9 mA on the exact count. The static IR drop inside the block, fed at the
TopMetal2 supply pins, is 0.067%, against a limit of 3% a rail.

12.2 Clocks
-----------

The insertion delays from each clock pin, from ``make clock-figures
RELEASE=2.1``, are given in the following table.

.. table:: Insertion delay of release 2.1

   ======  ========  ===========  =====  =========  =========  =========
   Corner  Clock     Sinks        Count  Min (ns)   Mean (ns)  Max (ns)
   ======  ========  ===========  =====  =========  =========  =========
   slow    core_clk  flops        5,682  1.706      1.862      2.126
   slow    core_clk  SRAM clocks  7      1.682      1.726      1.748
   slow    axi_clk   flops        98     0.563      0.587      0.616
   fast    core_clk  flops        5,682  0.750      0.811      0.908
   fast    core_clk  SRAM clocks  7      0.737      0.759      0.792
   fast    axi_clk   flops        98     0.252      0.265      0.279
   ======  ========  ===========  =====  =========  =========  =========

The core_clk tree is 0.31 ns longer at the slow corner than release 2.0's,
because of the new gate level and the downsized tree buffers, and the
axi_clk tree is 0.06 ns shorter. The two clocks' trees now differ by 1.28 ns
at the slow corner and 0.55 ns at the fast one, and every path between them
is in sign-off's timing. The clock spread at the port registers is 0.086 ns
(west), 0.077 ns (east) and 0.053 ns (AXI) at the slow corner.

12.3 Port slack
---------------

The worst slack of each port group, in the top's timing of the views and at
sign-off, from the view check of release 2.1 after the December 2026 rebuild
of its views, is given in the following table. Slack is in ns and the
difference, views less sign-off, in ps.

.. table:: Port slack of release 2.1

   ============================  ======  ========  ========  ======  ========  ========  ======
   Ports                         Corner  Setup     Setup     Setup   Hold      Hold      Hold
                                         views     sign-off  diff    views     sign-off  diff
   ============================  ======  ========  ========  ======  ========  ========  ======
   west_valid, west_data         slow    +0.656    +0.654    +1.3    +0.429    +0.434    -5.6
   west_valid, west_data         fast    +2.197    +2.195    +1.3    +0.131    +0.133    -1.7
   west_ready                    slow    +1.785    +1.787    -2.5    +0.910    +0.909    +1.4
   west_ready                    fast    +2.642    +2.644    -2.1    +0.315    +0.314    +1.5
   east_ready                    slow    +0.036    +0.035    +1.2    +0.445    +0.446    -1.5
   east_ready                    fast    +1.038    +1.037    +1.0    +0.173    +0.174    -1.3
   east_valid, east_data         slow    +0.921    +0.925    -3.5    +0.477    +0.475    +2.1
   east_valid, east_data         fast    +1.434    +1.436    -2.3    +0.154    +0.152    +1.5
   s_axi_* inputs                slow    +4.727    +4.730    -2.9    +0.354    +0.356    -1.3
   s_axi_* inputs                fast    +6.299    +6.299    -0.1    +0.115    +0.116    -0.7
   s_axi_* outputs               slow    +6.287    +6.289    -1.6    +0.425    +0.424    +1.3
   s_axi_* outputs               fast    +6.912    +6.913    -1.3    +0.146    +0.146    +0.7
   irq_done                      slow    +5.307    +5.309    -2.3    +0.405    +0.404    +1.3
   irq_done                      fast    +5.605    +5.606    -1.2    +0.137    +0.137    +0.7
   scan_in                       slow    +1.141    +1.144    -3.6    +0.433    +0.436    -2.2
   scan_in                       fast    +3.252    +3.255    -2.6    +0.120    +0.121    -1.3
   scan_out                      slow    +2.889    +2.893    -3.7    +0.504    +0.502    +2.1
   scan_out                      fast    +3.902    +3.903    -1.9    +0.166    +0.164    +1.5
   ============================  ======  ========  ========  ======  ========  ========  ======

east_ready has the least setup slack of the block's ports, +0.036 ns in the
views and +0.035 ns at sign-off. The views built before the rebuild read
-0.004 ns there. Their slow file folded in a core_clk arrival 80 ps later
than sign-off's, and their parasitics gave the path 55 ps more slack than
sign-off's (section 2).

12.4 Changes for the top
------------------------

The changes that the top sees against release 2.0 are given in the following
table.

.. table:: Release 2.1 against release 2.0

   ============================  =======================  =======================
   Item                          Release 2.0              Release 2.1
   ============================  =======================  =======================
   core_clk flops, slow corner   1.457 / 1.551 / 1.613    1.706 / 1.862 / 2.126
   (min / mean / max, ns)
   axi_clk flops, slow corner    0.640 / 0.643 / 0.648    0.563 / 0.587 / 0.616
   standard cells, routed        49,909                   50,721
   cell area                     799,455 um2              790,284 um2
   setup slack, slow corner      +0.209 ns                +0.035 ns
   hold slack, fast corner       +0.087 ns                +0.100 ns
   power, sustained run          37.06 mW (38.47 exact)   27.51 mW (33.45 exact)
   static IR drop                0.074%                   0.067%
   ============================  =======================  =======================

The pins, pin order, supply pins, outline and abstract are those of release
2.0, and so are the function and the register interface. The layout is new,
so the scan chain order and every instance name come from release 2.1's
routed netlist. The insertion delay of core_clk is 0.31 ns longer at the
slow corner, and the top must start core_clk that much earlier than for
release 2.0 to keep the same port timing.

13. The low-power grade's tree and port margin, release 2.2
===========================================================

Release 2.2 is release 2.1's function, RTL, ports, pins, memories, outline,
clocks and constraints on a new layout, whose clock tree is built of
buffers to a 60 ps skew bound and is never resized, and whose east_ready
capture registers are clocked one buffer later (design plan, section 14).
Its views are built by ``make handoff RELEASE=2.2`` into build/handoff-2.2
and passed the view check (195 of 195 items, section 2). The figures of this section come
from its run B (Release 2.2 runs), which its release run reproduced byte
for byte, and from its sign-off.

13.1 Power and supply
---------------------

Sign-off gives 27.57 mW at the typical corner on the sustained run. With the
SRAMs' clock states counted exactly, as for release 2.1, the power by group
is given in the following table.

.. table:: Power of release 2.2 by group

   ===============================  ==========  ==========
   Group                            Release     Release
                                    2.1 (mW)    2.2 (mW)
   ===============================  ==========  ==========
   flops                            10.44       10.49
   clock tree                        4.53        4.54
   clock gates                       0.30        0.31
   logic and repair buffers          6.80        6.80
   SRAM macros, exact states        11.38       11.38
   total, exact states              33.45       33.52
   total, sign-off                  27.51       27.57
   ===============================  ==========  ==========

By unit, sign-off gives the interpolator 1.15 mW, the output stage 2.13 mW
and the search 2.89 mW, each within 0.12 mW of release 2.1. The supply
current at 1.2 V is about 27.9 mA on the exact count. The static IR drop
inside the block, fed at the TopMetal2 supply pins, is 0.081%, against a
limit of 3% a rail.

13.2 Clocks
-----------

The insertion delays from each clock pin, from ``make clock-figures
RELEASE=2.2``, are given in the following table.

.. table:: Insertion delay of release 2.2

   ======  ========  ===========  =====  =========  =========  =========
   Corner  Clock     Sinks        Count  Min (ns)   Mean (ns)  Max (ns)
   ======  ========  ===========  =====  =========  =========  =========
   slow    core_clk  flops        5,682  1.492      1.577      1.706
   slow    core_clk  SRAM clocks  7      1.515      1.527      1.536
   slow    axi_clk   flops        98     0.607      0.611      0.614
   fast    core_clk  flops        5,682  0.649      0.701      0.751
   fast    core_clk  SRAM clocks  7      0.679      0.690      0.702
   fast    axi_clk   flops        98     0.277      0.284      0.291
   ======  ========  ===========  =====  =========  =========  =========

The core_clk tree is 0.285 ns shorter at the slow corner than release
2.1's and 0.026 ns longer than release 2.0's. Its spread of 0.214 ns holds
the 56 east port registers, which are clocked on purpose 0.068 ns after the
flops' mean (1.502 to 1.706 ns at the slow corner), so that the east_ready
paths keep their margin. The
clock spread at the port registers is 0.076 ns (west), 0.205 ns (east) and
0.007 ns (AXI) at the slow corner.

13.3 Port slack
---------------

The worst slack of each port group, in the top's timing of the views and at
sign-off, from the view check of release 2.2, is given in the following
table. Slack is in ns and the difference, views less sign-off, in ps. Each
corner is timed with its own files.

.. table:: Port slack of release 2.2

   ============================  ======  ========  ========  ======  ========  ========  ======
   Ports                         Corner  Setup     Setup     Setup   Hold      Hold      Hold
                                         views     sign-off  diff    views     sign-off  diff
   ============================  ======  ========  ========  ======  ========  ========  ======
   west_valid, west_data         slow    +0.178    +0.177    +1.6    +0.328    +0.337    -8.9
   west_valid, west_data         fast    +2.014    +2.012    +1.2    +0.092    +0.095    -3.0
   west_ready                    slow    +1.901    +1.903    -2.2    +0.886    +0.885    +1.8
   west_ready                    fast    +2.678    +2.680    -1.6    +0.308    +0.307    +1.2
   east_ready                    slow    +0.156    +0.155    +1.4    +0.604    +0.605    -1.8
   east_ready                    fast    +1.087    +1.087    +0.8    +0.220    +0.221    -1.0
   east_valid, east_data         slow    +0.951    +0.955    -3.7    +0.556    +0.553    +2.5
   east_valid, east_data         fast    +1.438    +1.439    -1.7    +0.192    +0.191    +1.3
   s_axi_* inputs                slow    +3.584    +3.587    -3.3    +0.357    +0.359    -1.6
   s_axi_* inputs                fast    +5.952    +5.955    -2.2    +0.113    +0.114    -1.1
   s_axi_* outputs               slow    +6.018    +6.021    -2.7    +0.444    +0.442    +1.7
   s_axi_* outputs               fast    +6.818    +6.820    -1.3    +0.153    +0.151    +1.1
   irq_done                      slow    +5.284    +5.287    -2.7    +0.423    +0.421    +1.7
   irq_done                      fast    +5.594    +5.596    -1.4    +0.147    +0.146    +1.1
   scan_in                       slow    +2.250    +2.266    -15.6   +0.369    +0.371    -1.9
   scan_in                       fast    +3.610    +3.621    -11.1   +0.109    +0.111    -1.3
   scan_out                      slow    +3.252    +3.255    -2.6    +0.607    +0.605    +2.3
   scan_out                      fast    +3.992    +3.994    -1.7    +0.214    +0.213    +1.3
   ============================  ======  ========  ========  ======  ========  ========  ======

The east_ready paths keep +0.155 ns at the slow corner. The west inputs'
setup slack fell to +0.177 ns (release 2.1: +0.654 ns), at the enable of the
ingest's clock gate (u_ingest.u_clock_gate), whose clock pin sits near the
root of the tree, while the budget counts from the registers' mean arrival.
The budget of 3.3 ns holds with that margin.

13.4 Changes for the top
------------------------

The changes that the top sees against release 2.1 are given in the following
table.

.. table:: Release 2.2 against release 2.1

   ============================  =======================  =======================
   Item                          Release 2.1              Release 2.2
   ============================  =======================  =======================
   core_clk flops, slow corner   1.706 / 1.862 / 2.126    1.492 / 1.577 / 1.706
   (min / mean / max, ns)
   axi_clk flops, slow corner    0.563 / 0.587 / 0.616    0.607 / 0.611 / 0.614
   standard cells, routed        50,721                   50,239
   cell area                     790,284 um2              790,589 um2
   setup slack, slow corner      +0.035 ns                +0.136 ns
   east_ready setup, slow        +0.035 ns                +0.155 ns
   hold slack, fast corner       +0.100 ns                +0.095 ns
   power, sustained run          27.51 mW (33.45 exact)   27.57 mW (33.52 exact)
   static IR drop                0.067%                   0.081%
   ============================  =======================  =======================

The pins, pin order, supply pins, outline and abstract are those of release
2.1, and so are the function and the register interface. The layout is new,
so the scan chain order and every instance name come from release 2.2's
routed netlist. The insertion delay of core_clk is 0.285 ns shorter at the
slow corner, and the top must start core_clk that much later than for
release 2.1 to keep the same port timing, or take the delays above.

14. Spare cells in the low-power grade, release 2.3
===================================================

Release 2.3 is release 2.2's RTL and netlist with 43 spare cell sets in its
base layers, so that a later fix of a few tens of gates can be made on the
signal metals alone (design plan, section 15). The sets are placed after
global placement and before the scan stitch, and the design is placed again
round them on release 2.2's floorplan, tree plan, skew buffers, repair
budget and margins. Its views are built by ``make handoff RELEASE=2.3``
into build/handoff-2.3 and passed the view check (195 of 195 items, section
2). The figures of this section come from its layout and its sign-off.

14.1 Spare inventory
--------------------

Every set holds the same 20 cells. The cells of set k are named
``spare_<k>_`` followed by their instance name in the set (spare_0_flop_0,
for example). The mix is given in the following table.

.. table:: Mix of the spare sets

   ======================  ================  =======  ==========
   Instances in set k      Cell              Per set  43 sets
   ======================  ================  =======  ==========
   flop_0, flop_1          sg13g2_sdfrbpq_1  2        86
   clock_gate              sg13g2_slgcp_1    1        43
   reset_buffer            sg13g2_buf_1      1        43
   nand2_0, nand2_1        sg13g2_nand2_1    2        86
   nor2_0                  sg13g2_nor2_1     1        43
   aoi21_0                 sg13g2_a21oi_1    1        43
   aoi22_0                 sg13g2_a22oi_1    1        43
   oai21_0                 sg13g2_o21ai_1    1        43
   mux2_0                  sg13g2_mux2_1     1        43
   xor2_0                  sg13g2_xor2_1     1        43
   inv_0, inv_1            sg13g2_inv_1      2        86
   buffer_0, buffer_1      sg13g2_buf_4      2        86
   tie_0 to tie_3          sg13g2_tielo      4        172
   all                                       20       860
   ======================  ================  =======  ==========

The 860 cells take 13,653 um2 and are 1.68% of the block's cells, fill and
decap left out. Every placement site lies within 198.2 um (x plus y) of a
set's centre, against a reach of 200 um, and every spare cell lies within
22.9 um of its set's centre. The centres, from the die's lower left
corner, are given in the following table.

.. table:: Centres of the spare sets

   =====  =========  =========  =====  =========  =========  =====  =========  =========
   Set    x (um)     y (um)     Set    x (um)     y (um)     Set    x (um)     y (um)
   =====  =========  =========  =====  =========  =========  =====  =========  =========
   0      1,275.16   37.68      15     35.16      497.68     30     775.16     797.68
   1      35.16      177.68     16     395.16     497.68     31     1,135.16   797.68
   2      395.16     177.68     17     775.16     497.68     32     1,495.16   797.68
   3      775.16     177.68     18     1,135.16   497.68     33     1,875.16   797.68
   4      1,135.16   177.68     19     1,495.16   497.68     34     2,235.16   797.68
   5      1,495.16   177.68     20     1,875.16   497.68     35     2,235.16   817.68
   6      1,875.16   177.68     21     2,175.16   517.68     36     215.16     957.68
   7      2,235.16   177.68     22     215.16     637.68     37     575.16     957.68
   8      215.16     337.68     23     575.16     637.68     38     955.16     957.68
   9      575.16     337.68     24     955.16     637.68     39     1,315.16   957.68
   10     955.16     337.68     25     1,315.16   637.68     40     1,675.16   957.68
   11     1,315.16   337.68     26     1,675.16   637.68     41     2,055.16   957.68
   12     1,675.16   337.68     27     2,055.16   637.68     42     1,355.16   1,057.68
   13     2,055.16   337.68     28     35.16      797.68
   14     2,235.16   437.68     29     395.16     797.68
   =====  =========  =========  =====  =========  =========  =====  =========  =========

The sets are drawn in yellow over the routed layout below, each numbered at
its centre.

.. image:: images/g150sp_spares.png
   :width: 600

A fix takes the cells of the sets nearest its logic and reconnects them on
the signal metals (design plan, section 15.7). Every input of a logic cell
is on one of its set's tie nets (``spare_<k>_low_0`` to ``_3``) and every
output is open, so a gate is put to use by moving its inputs onto the fix's
nets and wiring its output. A spare flop is put to use by driving its D and
the enable (GATE) of its set's clock gate in metal. At the base the enable
is held low by the set's flop_0, whose D is tied low and which the reset
clears, so the gate passes no clock edge in the functional mode. Every
spare flop is on a scan chain and shifts with it, since the gate also opens
on scan_en. The flops are reset by their set's reset buffer, which takes
the core reset, and clocked by their set's gate, which is a sink of the
core_clk tree. The gate drives only the set's two flops and has room for
six more loads within the fanout limit of 8. The reset buffer drives the
same two flops and has the same room.

14.2 Power and supply
---------------------

Sign-off gives 28.95 mW at the typical corner on the sustained run, 1.37 mW
more than release 2.2. With the SRAMs' clock states counted exactly, as for
release 2.1, the power by group is given in the following table.

.. table:: Power of release 2.3 by group

   ===============================  ==========  ==========
   Group                            Release     Release
                                    2.2 (mW)    2.3 (mW)
   ===============================  ==========  ==========
   flops                            10.49       10.49
   clock tree                        4.54        5.81
   clock gates                       0.31        0.41
   logic and repair buffers          6.80        6.80
   SRAM macros, exact states        11.38       11.38
   total, exact states              33.52       34.89
   total, sign-off                  27.57       28.95
   ===============================  ==========  ==========

On the exact count the block draws 34.89 mW, 0.79 mW over the goal of
34.10 mW (design plan, section 15), and the count of the SRAM states
(``make g150sp-macro-power``) fails on it. Sign-off's power check passes on
its own figure.

The 860 spare cells draw 0.106 mW by sign-off's per-instance power. Their
43 clock gates take 0.096 mW at their clock pins and the 86 flops 0.010 mW,
and the logic and tie cells draw leakage alone. Most of the rise is in the
clock tree, which draws 1.27 mW more than release 2.2's. The core_clk tree
above the clock gates reaches 350 sinks against 307, the 43 spare gates
among them, with 132 buffers against 78, and draws 2.31 mW against
1.63 mW. Eight of its buffers drive only spare gates and draw 0.118 mW. The
axi_clk tree and the trees below the design's own gates draw the remaining
0.59 mW of the rise on the new placement. By unit, sign-off gives the
interpolator 1.32 mW, the output stage 2.32 mW and the search 2.90 mW, the
first two 0.17 and 0.19 mW above release 2.2 in their clock trees.

The supply current at 1.2 V is about 29.1 mA on the exact count. The static
IR drop inside the block, fed at the TopMetal2 supply pins, is 0.070%,
against a limit of 3% a rail.

14.3 Clocks
-----------

The insertion delays from each clock pin, from ``make clock-figures
RELEASE=2.3``, are given in the following table. The flops include the 86
spare flops.

.. table:: Insertion delay of release 2.3

   ======  ========  ===========  =====  =========  =========  =========
   Corner  Clock     Sinks        Count  Min (ns)   Mean (ns)  Max (ns)
   ======  ========  ===========  =====  =========  =========  =========
   slow    core_clk  flops        5,768  1.580      1.656      1.775
   slow    core_clk  SRAM clocks  7      1.584      1.624      1.677
   slow    axi_clk   flops        98     0.667      0.682      0.693
   fast    core_clk  flops        5,768  0.698      0.738      0.788
   fast    core_clk  SRAM clocks  7      0.693      0.728      0.760
   fast    axi_clk   flops        98     0.309      0.316      0.320
   ======  ========  ===========  =====  =========  =========  =========

The core_clk tree is 0.079 ns longer at the slow corner than release 2.2's,
because it also reaches the 43 spare clock gates, and sign-off's mean
latency rose by 0.076 ns (1.667 against 1.591 ns). The core_clk spread of
0.195 ns holds the 56 east port registers, which are clocked 0.099 ns after
the flops' mean (1.588 to 1.775 ns at the slow corner). The clock spread at
the port registers is 0.050 ns (west), 0.187 ns (east) and 0.026 ns (AXI)
at the slow corner.

14.4 Port slack
---------------

The worst slack of each port group, in the top's timing of the views and at
sign-off, from the view check of release 2.3, is given in the following
table. Slack is in ns and the difference, views less sign-off, in ps. Each
corner is timed with its own files.

.. table:: Port slack of release 2.3

   ============================  ======  ========  ========  ======  ========  ========  ======
   Ports                         Corner  Setup     Setup     Setup   Hold      Hold      Hold
                                         views     sign-off  diff    views     sign-off  diff
   ============================  ======  ========  ========  ======  ========  ========  ======
   west_valid, west_data         slow    +0.392    +0.384    +7.8    +0.378    +0.391    -13.0
   west_valid, west_data         fast    +2.097    +2.090    +6.5    +0.106    +0.115    -8.9
   west_ready                    slow    +1.953    +1.963    -10.1   +0.851    +0.843    +8.1
   west_ready                    fast    +2.698    +2.706    -7.6    +0.296    +0.290    +5.8
   east_ready                    slow    +0.199    +0.191    +7.1    +0.557    +0.565    -8.1
   east_ready                    fast    +1.114    +1.108    +5.9    +0.200    +0.206    -6.6
   east_valid, east_data         slow    +0.888    +0.899    -11.1   +0.474    +0.466    +8.2
   east_valid, east_data         fast    +1.405    +1.412    -7.5    +0.165    +0.159    +5.7
   s_axi_* inputs                slow    +3.532    +3.535    -3.2    +0.351    +0.352    -0.7
   s_axi_* inputs                fast    +5.941    +5.943    -2.0    +0.111    +0.112    -0.5
   s_axi_* outputs               slow    +5.992    +5.993    -1.2    +0.452    +0.452    +1.0
   s_axi_* outputs               fast    +6.812    +6.813    -1.1    +0.153    +0.152    +0.5
   irq_done                      slow    +5.273    +5.275    -1.8    +0.432    +0.431    +1.0
   irq_done                      fast    +5.596    +5.597    -0.9    +0.146    +0.145    +0.6
   scan_in                       slow    +1.691    +1.701    -10.5   +0.389    +0.397    -8.8
   scan_in                       fast    +3.423    +3.431    -8.2    +0.095    +0.103    -7.3
   scan_out                      slow    +3.342    +3.352    -10.8   +0.499    +0.490    +8.2
   scan_out                      fast    +4.035    +4.043    -7.7    +0.174    +0.168    +5.8
   ============================  ======  ========  ========  ======  ========  ========  ======

The east_ready paths keep +0.191 ns at the slow corner (release 2.2:
+0.155 ns), above their target of +0.150 ns. The west inputs' setup slack
is +0.384 ns at sign-off (release 2.2: +0.177 ns). Every port group lies
within 13 ps of sign-off in the views, and no port shows negative slack.

14.5 Changes for the top
------------------------

The changes that the top sees against release 2.2 are given in the following
table.

.. table:: Release 2.3 against release 2.2

   ============================  =======================  =======================
   Item                          Release 2.2              Release 2.3
   ============================  =======================  =======================
   core_clk flops, slow corner   1.492 / 1.577 / 1.706    1.580 / 1.656 / 1.775
   (min / mean / max, ns)
   axi_clk flops, slow corner    0.607 / 0.611 / 0.614    0.667 / 0.682 / 0.693
   spare cell sets               none                     43 (860 cells)
   standard cells, routed        50,239                   51,231
   cell area                     790,589 um2              810,830 um2
   setup slack, slow corner      +0.136 ns                +0.164 ns
   east_ready setup, slow        +0.155 ns                +0.191 ns
   hold slack, fast corner       +0.095 ns                +0.103 ns
   power, sustained run          27.57 mW (33.52 exact)   28.95 mW (34.89 exact)
   static IR drop                0.081%                   0.070%
   ============================  =======================  =======================

The pins, pin order, supply pins, outline and abstract are those of release
2.2, and so are the function and the register interface. The layout is new,
so the scan chain order and every instance name come from release 2.3's
routed netlist. The seven core_clk chains hold 824 flops each, the 86 spare
flops among them, and the axi_clk chain 98. The names of the spare cells
(section 14.1) are a stable interface, since every later metal fix of
release 2.3 will name its cells by them. The insertion delay of core_clk is
0.079 ns longer at the slow corner, and the top must
start core_clk that much earlier than for release 2.2 to keep the same port
timing, or take the delays above.

15. ECO 2 in the metal layers, release 2.4
==========================================

Release 2.4 is release 2.3 with ECO 2 made on its signal metals alone: the
interrupt on STATUS.acc_done, enabled by CTRL bit 17 (design plan, section
16). Eleven spare cells of sets 31, 25 and 30 were reconnected, and no cell
was added, removed, moved or resized. Its views are built by ``make handoff
RELEASE=2.4`` into build/handoff-2.4 and passed the view check (195 of 195
items, section 2). The figures of this section come from its layout and its
sign-off.

15.1 Software and the top
-------------------------

The register and interrupt changes that software sees are given in the
following table. Everything else at the ports and registers is release
2.3's.

.. table:: Changes of release 2.4 for software

   ============  =====================================  =====================================
   Item          Release 2.3                            Release 2.4
   ============  =====================================  =====================================
   CTRL bit 17   reads 0, writes ignored                acc_irq_enable, RW, reset 0, written
                                                        with byte 2
   irq_done      STATUS.done and CTRL.irq_enable        also STATUS.acc_done and
                                                        CTRL.acc_irq_enable, with the timing
                                                        of STATUS.done (interface
                                                        specification, section 4.3)
   ID            0x5854_4501                            0x5854_4502
   ============  =====================================  =====================================

Software that writes all ones to CTRL, or carries a 1 in bit 17 through a
read-modify-write, enables the interrupt on acc_done in release 2.4.
Reserved bits must be written as 0 (interface specification, register
map). Software that reads ID 0x5854_4502 may wait on irq_done for the end
of the accumulation window instead of polling STATUS.acc_done, and must
clear acc_done by its W1C write to drop the interrupt. The pins, pin order,
supply pins, outline, abstract and scan chain order are release 2.3's, so
the top's wiring and test program need no change.

15.2 Spares used and left
-------------------------

The spare cells that ECO 2 used are given in the following table, by set.
Their instance names stay the spare names of section 14.1, and the new
register acc_irq_enable is spare_31_flop_1.

.. table:: Spare cells used by ECO 2

   ===  ===================================================  =====
   Set  Cells                                                Count
   ===  ===================================================  =====
   31   flop_1, clock_gate, mux2_0, aoi22_0, nor2_0          5
   25   nand2_0, nor2_0, aoi21_0, inv_0, inv_1               5
   30   aoi21_0                                              1
   ===  ===================================================  =====

Forty sets are untouched, and the spare check passes on them. They reach
every placement site within 328.7 um (x plus y), and 6.6% of the sites,
around sets 31, 25 and 30, lie beyond 200 um of an untouched set's centre.
Sets 25 and 30 keep both flops and their gate, so a later fix can still
take a register from them, and set 31 keeps eleven of its logic and tie
cells.

15.3 Power, clocks and port slack
---------------------------------

Sign-off gives 28.948 mW on the sustained run, 3 uW more than release 2.3,
and 34.893 mW with the SRAMs' states counted, which misses the goal of
34.10 mW as release 2.3 does. The groups differ from release 2.3's by at
most 2.2 uW (Release 2.4 runs, section 5). The static IR drop is 0.070%.

The insertion delays are release 2.3's within 1 ps (``make clock-figures
RELEASE=2.4``: core_clk 1.580 to 1.775 ns to the flops at the slow corner,
axi_clk 0.668 to 0.693 ns). The port slack of the views and of sign-off is
release 2.3's within 1 ps at every port group (east_ready +0.191 ns at the
slow corner, and the views within 12.9 ps of sign-off), so the top's
timing of release 2.3 holds for release 2.4.

15.4 Changes for the top
------------------------

The changes that the top sees against release 2.3 are given in the
following table.

.. table:: Release 2.4 against release 2.3

   ============================  =======================  =======================
   Item                          Release 2.3              Release 2.4
   ============================  =======================  =======================
   ID                            0x5854_4501              0x5854_4502
   irq_done sources              done                     done, acc_done
   layers changed                \-                       Metal1 to Metal5, Via1
                                                          to Via4
   spare sets untouched          43                       40
   setup slack, slow corner      +0.164 ns                +0.164 ns
   hold slack, fast corner       +0.103 ns                +0.103 ns
   power, sustained run          28.945 mW (34.890        28.948 mW (34.893
                                 exact)                   exact)
   ============================  =======================  =======================

A top that is built on release 2.3 takes release 2.4's GDS, LEF and timing
views in their place. Their pins and outline are unchanged, and the views'
port slack is release 2.3's within 1 ps. The netlist for the top's
gate-level runs is release 2.4's, since the register file's read and
interrupt logic changed.

16. ECO 2 in the logic and the spares re-clocked, release 2.5
=============================================================

Release 2.5 is release 2.4's function laid out anew, with ECO 2 as ordinary
logic and a full set of 41 spare cell sets whose clock gates stand beside
ungated sinks of the tree (design plan, section 17). Its views are built by
``make handoff RELEASE=2.5`` into build/handoff-2.5 and passed the view
check (195 of 195 items, section 2). The figures of this section come from
its layout and its sign-off (Release 2.5 runs, sections 4 to 6).

16.1 Software and the top
-------------------------

The ports, registers and interrupt are release 2.4's, ID 0x5854_4502
included, so software needs no change from release 2.4. The pins, pin
order, supply pins, outline and abstract are those of releases 2.2 to 2.4.
The layout is new, so the scan chain order and every instance name come
from release 2.5's routed netlist: seven core_clk chains of 823 or 824
flops, the 82 spare flops among them, and the axi_clk chain of 98.

16.2 Spare inventory
--------------------

Every set holds the mix of section 14.1, and the cells of set k keep the
names ``spare_<k>_``. The 41 sets take 820 cells, 1.57% of the block's
cells, fill and decap left out. Every placement site lies within 198.2 um
(x plus y) of a set's centre, and every cell of a set but its clock gate
within 22.9 um of the centre. The set's clock gate stands beside the
nearest flop or unit gate that core_clk reaches without a gate, 224 um from
its set on average and 741 um at most, within 86.6 um of that sink, and
hangs on one of 19 leaf nets of the tree. Its gated net runs to the set's
two flops through a tree of its own (51 buffers in all). A fix that uses a
spare flop drives its D and its gate's enable, which the set's flop_0
holds low, as in release 2.3. The sets are drawn in yellow over the routed
layout below, each numbered at its centre, with the gates as the yellow
marks away from the sets.

.. image:: images/g150sp2_spares.png
   :width: 600

A spare flop is clocked later than its neighbours: set 24, the one nearest
CTRL's interrupt enables, by 0.328 ns at the slow corner and 0.159 ns at
the fast corner against those registers. A fix that puts a register into
it must time its paths out with that much less setup, and its paths in
against that much later a capture edge.

16.3 Power, clocks and port slack
---------------------------------

Sign-off's power by group against release 2.2's and release 2.3's is given
in the following table.

.. table:: Power of release 2.5 by group (mW)

   ===============================  ===========  ===========  ===========
   Group                            Release 2.2  Release 2.3  Release 2.5
   ===============================  ===========  ===========  ===========
   flops                            10.49        10.49        10.42
   clock tree                        4.54         5.81         5.36
   clock gates                       0.31         0.41         0.41
   logic and repair buffers          6.80         6.80         6.97
   SRAM macros, exact states        11.38        11.38        11.39
   total, exact states              33.52        34.89        34.55
   total, sign-off                  27.57        28.95        28.60
   ===============================  ===========  ===========  ===========

On the exact count the block draws 34.55 mW, 0.45 mW over the goal of
34.10 mW, and the count of the SRAM states fails on it. Sign-off's power
check passes on its own figure. The spare cells draw 0.097 mW, most of it
in their gates' clock pins. The tree's leaves are larger than release
2.2's on this placement, as they were on release 2.3's. The supply current
at 1.2 V is about 28.8 mA on the exact count, and the static IR drop is
0.079%.

The insertion delays from each clock pin (``make clock-figures
RELEASE=2.5``) are given in the following table. The flops include the 82
spare flops, which set the maximum of core_clk.

.. table:: Insertion delay of release 2.5

   ======  ========  ===========  =====  =========  =========  =========
   Corner  Clock     Sinks        Count  Min (ns)   Mean (ns)  Max (ns)
   ======  ========  ===========  =====  =========  =========  =========
   slow    core_clk  flops        5,765  1.585      1.677      2.210
   slow    core_clk  SRAM clocks  7      1.565      1.607      1.632
   slow    axi_clk   flops        98     0.621      0.627      0.631
   fast    core_clk  flops        5,765  0.691      0.732      0.976
   fast    core_clk  SRAM clocks  7      0.679      0.706      0.736
   fast    axi_clk   flops        98     0.295      0.297      0.299
   ======  ========  ===========  =====  =========  =========  =========

The port registers' clock spreads at the slow corner are 0.065 ns (west),
0.190 ns (east) and 0.009 ns (AXI). The worst slack of each port group, in
the top's timing of the views and at sign-off, from the view check of
release 2.5, is given in the following table (slack in ns, difference,
views less sign-off, in ps).

.. table:: Port slack of release 2.5

   ============================  ======  ========  ========  ======  ========  ========  ======
   Ports                         Corner  Setup     Setup     Setup   Hold      Hold      Hold
                                         views     sign-off  diff    views     sign-off  diff
   ============================  ======  ========  ========  ======  ========  ========  ======
   west_valid, west_data         slow    +0.456    +0.450    +6.2    +0.349    +0.355    -7.0
   west_valid, west_data         fast    +2.087    +2.082    +5.1    +0.108    +0.115    -6.9
   west_ready                    slow    +1.909    +1.917    -8.5    +0.859    +0.852    +6.9
   west_ready                    fast    +2.677    +2.683    -5.9    +0.305    +0.300    +4.5
   east_ready                    slow    +0.157    +0.152    +5.6    +0.429    +0.436    -6.5
   east_ready                    fast    +1.094    +1.089    +4.5    +0.136    +0.142    -5.0
   east_valid, east_data         slow    +0.849    +0.858    -8.7    +0.557    +0.550    +6.9
   east_valid, east_data         fast    +1.378    +1.384    -6.1    +0.198    +0.194    +4.4
   s_axi_* inputs                slow    +4.606    +4.606    -0.3    +0.364    +0.369    -5.5
   s_axi_* inputs                fast    +6.230    +6.231    -1.3    +0.116    +0.120    -3.8
   s_axi_* outputs               slow    +6.376    +6.383    -6.8    +0.449    +0.444    +5.2
   s_axi_* outputs               fast    +6.937    +6.941    -4.1    +0.153    +0.150    +3.2
   irq_done                      slow    +5.237    +5.244    -6.9    +0.466    +0.461    +5.3
   irq_done                      fast    +5.580    +5.585    -4.1    +0.159    +0.156    +3.2
   scan_in                       slow    +1.994    +1.997    -3.1    +0.381    +0.388    -7.4
   scan_in                       fast    +3.536    +3.538    -2.7    +0.098    +0.103    -5.6
   scan_out                      slow    +3.202    +3.211    -8.8    +0.481    +0.474    +7.0
   scan_out                      fast    +3.959    +3.965    -5.9    +0.184    +0.179    +4.5
   ============================  ======  ========  ========  ======  ========  ========  ======

The east_ready paths keep +0.152 ns at the slow corner, above their target
of +0.150 ns by 2 ps. Every port group lies within 9 ps of sign-off in the
views, and no port shows negative slack.

16.4 Changes for the top
------------------------

The changes that the top sees against release 2.4 are given in the
following table.

.. table:: Release 2.5 against release 2.4

   ============================  =======================  =======================
   Item                          Release 2.4              Release 2.5
   ============================  =======================  =======================
   core_clk flops, slow corner   1.580 / 1.656 / 1.775    1.585 / 1.677 / 2.210
   (min / mean / max, ns)
   axi_clk flops, slow corner    0.667 / 0.682 / 0.693    0.621 / 0.627 / 0.631
   spare cell sets               40 untouched of 43       41 (820 cells)
   standard cells, routed        51,231                   52,114
   setup slack, slow corner      +0.164 ns                +0.152 ns
   east_ready setup, slow        +0.191 ns                +0.152 ns
   hold slack, fast corner       +0.103 ns                +0.103 ns
   power, sustained run          28.95 mW (34.89 exact)   28.60 mW (34.55 exact)
   ============================  =======================  =======================

The top must take release 2.5's clock figures above, since its core_clk
flops are clocked 0.021 ns later on the mean and its axi_clk flops 0.055
ns earlier than release 2.4's at the slow corner. The maximum of core_clk
is a spare flop's and times no port.

17. ECO 3 in the metal layers, releases 1.2 and 2.6
====================================================

Releases 1.2 and 2.6 are releases 1.1 and 2.5 with ECO 3 made in their
signal metals (design plan, section 18). The AXI slave sees a core reset
as soon as core_rst_n falls. Their views are built by ``make handoff
RELEASE=1.2`` and ``make handoff RELEASE=2.6`` into build/handoff-1.2 and
build/handoff-2.6, and each passed the view check (195 of 195 items,
section 2).

17.1 Software and the top
-------------------------

The ports, registers, ID and interrupt are those of releases 1.1 and 2.5,
and so are the pins, pin order, supply pins, outline, abstract, scan chain
order and instance names. The behaviour of the AXI slave in a core reset
changes, as given in the following table, and with it the timing that the
top must give the fall of core_rst_n.

.. table:: Core reset seen by the AXI slave

   ================================  =================================  =================================
   Item                              Releases 1.1 and 2.5               Releases 1.2 and 2.6
   ================================  =================================  =================================
   AXI ready outputs                 high for up to four core_clk       low from the fall of core_rst_n
                                     cycles after the fall
   access offered at the fall        can be accepted in the reset and   accepted after the release
                                     answered SLVERR
   access in flight, no response     OKAY where the core acknowledged   SLVERR
   yet                               before the fall
   irq_done                          low two or three axi_clk edges     low from the first axi_clk edge
                                     after the fall                     after the fall
   ================================  =================================  =================================

The ready outputs fall with core_rst_n through the clear of the chain's
flops and a few gates, so the fall must be timed to axi_clk as an AXI
input is. While axi_rst_n is high the top must launch it on a rising edge
of axi_clk, from a register on that clock or on core_clk at an axi_clk
edge, and must present it at the pin within the budget of the following
table. The release of core_rst_n, and a fall together with axi_rst_n or
while axi_rst_n is low, need no timing. The budget counts, as the port
budgets of section 4 do, from the mean clock arrival at the block's
registers, and every minimum delay is zero.

.. table:: Budget of the fall of core_rst_n

   ================  =====  ========  ===========  ===========================
   Port              Dir    Clock     Top budget   Launched on
   ================  =====  ========  ===========  ===========================
   core_rst_n, fall  in     axi_clk   4.0 ns       a rising edge of axi_clk
   ================  =====  ========  ===========  ===========================

A fall later in the cycle reaches the slave's registers before the next
edge but the ready outputs after the master has sampled them, and an access
is then lost. A fall launched one core_clk period after the axi_clk edge,
on a core_clk edge that is not an axi_clk edge, misses the AXI output
budget by 1.73 ns in release 1.2 and 0.67 ns in release 2.6 (``make
reset-fall-fail`` at commit dfd0026). Neither the
timing models nor the hand-off SDCs carry this budget, since the timer does
not follow a clear pin to the flop's output, so the top must hold its own
path to the pin to it.

17.2 Timing and power
---------------------

The chain's reset pins are held to the reset bound of section 5, with
+5.155 ns (release 1.2) and +5.921 ns (release 2.6) of recovery slack at
the slow corner. The fall of core_rst_n at its budget is timed by ``make
reset-fall`` from the hand-off netlist and parasitics, with the timer's
clear arcs enabled, against the AXI output budget at the ready outputs and
setup and hold at every register on axi_clk that it reaches. Its worst
slack in that check at commit dfd0026 is given in the following table.

.. table:: Slack of the fall of core_rst_n

   =======  ======  ==========================  ==========================
   Release  Corner  Setup, worst endpoint       Hold, worst endpoint
   =======  ======  ==========================  ==========================
   1.2      slow    +1.543 ns, s_axi_wready     +2.210 ns, the chain
   1.2      fast    +3.375 ns, s_axi_wready     +0.801 ns, the chain
   2.6      slow    +1.999 ns, s_axi_wready     +0.789 ns, the chain
   2.6      fast    +2.786 ns, s_axi_wready     +0.287 ns, the chain
   =======  ======  ==========================  ==========================

Every other figure that the top takes is that of release
1.1 (section 10) or release 2.5 (section 16): the clock insertion delays
and port-register spreads are the same to the picosecond, and the view
check's port slack differs from theirs by at most 0.1 ps. Sign-off's power
is 33.78 mW and 28.60 mW, and release 2.6 draws 34.55 mW on the exact
count of the SRAM states, as release 2.5 does.


18. ECO 4 in the metal layers, releases 1.3 and 2.7
====================================================

Releases 1.3 and 2.7 are releases 1.2 and 2.6 with ECO 4 made in their
signal metals (design plan, section 19). The core takes the fall of
core_rst_n on core_clk, through its reset synchronizer, and west_ready and
east_valid fall from a core_clk edge. Their views are built by ``make
handoff RELEASE=1.3`` and ``make handoff RELEASE=2.7`` into
build/handoff-1.3 and build/handoff-2.7, and each passed the view check (195
of 195 items, section 2).

18.1 Software and the top
-------------------------

The ports, registers, ID and interrupt are those of releases 1.2 and 2.6,
and so are the pins, pin order, supply pins, outline, abstract, scan chain
order and instance names. The AXI slave's behaviour in a core reset and the
budget of the fall of core_rst_n are those of section 17.1. The stream
ports in a core reset change as given in the following table.

.. table:: Stream ports in a core reset

   ==============================  ===================================  ===================================
   Item                            Releases 1.2 and 2.6                 Releases 1.3 and 2.7
   ==============================  ===================================  ===================================
   west_ready, east_valid          fall with core_rst_n, at a time      fall after the second core_clk edge
                                   unrelated to core_clk                at which the core sees the fall, E2,
                                                                        within their output budgets
   transfers                       one more can be taken on the next    can take place on E1 and E2, as
                                   edge, an east one with fields        presented, and on no edge from E3
                                   partly cleared
   east_data                       cleared with core_rst_n              cleared after E2, while east_valid
                                                                        is low
   ==============================  ===================================  ===================================

With the fall at its phase, E1 is the axi_clk edge that launches it or the
core_clk edge after it, so a neighbour sees no transfer from the third
core_clk edge after the launching edge. A neighbour that counts on the
ports stopping at the fall itself must allow for these two edges; the job
in progress is abandoned in any case (interface specification, section
3.2). In test mode release 2.7's east_valid also follows the scan-loaded
second flop of the synchronizer.

18.2 Timing and power
---------------------

The clear paths from the synchronizer's second flop to the stream outputs
are timed by ``make reset-fall`` with the timer's clear arcs enabled (design
plan, section 19.2), and none of them is in the timing models, which carry
the ports' ordinary paths. Release 2.7's east_valid port now passes a
spare inverter and NOR before its buffer, and the east group's worst
setup in the view check is +0.550 ns at the slow corner and +1.276 ns at
the fast corner, against release 2.6's +0.849 ns and +1.378 ns. The
synchronizer's flop joins the east port registers, whose spread at the
slow corner becomes 0.229 ns from 0.190 ns. Every other figure that the top
takes is that of release 1.2 or 2.6: the clock insertion delays differ by
at most 1 ps, and the view check's other port slack by at most 0.1 ps.

.. =============================================================================
.. integration.rst : what the chip top provides to and receives from XTE
.. =============================================================================

=========================
XTE integration notes
=========================

XTE is a flat hard block on IHP SG13G2 with about 31,000 standard cells and
seven single-port SRAM macros. It takes error samples at its west edge,
streams crosstalk coefficients to the precoder from its east edge, and is
controlled by software through an AXI4-Lite slave on its north edge. Its
ports, registers and behaviour are given in the XTE interface specification.
These notes give what the chip top level must provide to the block and what
it receives with it.

1. Deliverables
===============

The hand-off target of the Makefile (``make handoff``) writes the views below
into build/handoff/. They are given in the following table.

.. table:: Hand-off views

   ===============  ============================================  =====================
   View             Contents                                      Corners
   ===============  ============================================  =====================
   GDS              layout of the block, merged with the kit
                    cells and SRAM macros
   LEF              outline, pins, obstructions and supply pins
   gate netlist     routed Verilog netlist with scan chains
   Liberty          timing model of the block                     slow, fast
   SPEF             parasitics of the routed block
   SDC              constraints of the block
   ===============  ============================================  =====================

The slow corner is 1.08 V and 125 C. The fast corner is 1.32 V and -40 C for
the standard cells. The kit characterizes its SRAM fast views at -55 C, and
these are used as they are.

The outline was fixed at RTL freeze: a die of 2,284.00 x 1,142.00 um
(2,608,328 um2) with the long side east-west. The supply pins lie on
TopMetal2, and the block's signal routing stays on Metal1 to Metal5.

2. Clocks
=========

The block has two clock pins. axi_clk must be core_clk divided by two, with
its rising edges coincident with every other rising edge of core_clk. The
paths between the two domains are timed at one core_clk period, so the top
must deliver both clocks to the block pins with their rising edges aligned,
and the skew between the pins counts against those paths. The clocks are
given in the following table.

.. table:: Clocks

   ==========  =====================  ==================
   Pin         Functional mode        Scan shift mode
   ==========  =====================  ==================
   core_clk    137.5 MHz (7.27 ns)    25 MHz (40 ns)
   axi_clk     68.75 MHz (14.54 ns)   25 MHz (40 ns)
   ==========  =====================  ==================

In shift both clocks run at the same 25 MHz, so the divider of the top must
be bypassed in that mode. Both clocks must also run while either reset is
asserted (section 4).

3. Port budgets
===============

The budgets the top must meet at the block pins are given in the following
table. An input budget is the time after the clock edge by which the top must
present the signal at the pin. An output budget is the time that the top may
use from the pin to its capturing register, including its setup time. Every
budget counts from the mean clock arrival at the block pins, and every
minimum delay is zero. The block is timed with an sg13g2_buf_4 driving each
input and a load of 10 fF on each output.

.. table:: Port budgets in functional mode

   ==============================  =====  ========  ==============
   Ports                           Dir    Clock     Top budget
   ==============================  =====  ========  ==============
   west_valid, west_data           in     core_clk  3.3 ns
   east_data, east_valid           out    core_clk  4.7 ns
   east_ready                      in     core_clk  4.7 ns
   s_axi_* inputs                  in     axi_clk   5.8 ns
   s_axi_* outputs                 out    axi_clk   5.8 ns
   irq_done                        out    axi_clk   7.3 ns
   ==============================  =====  ========  ==============

west_ready has no budget in the specification. Its delay from core_clk is
given in the Liberty views.

scan_in and scan_out are timed against core_clk in shift mode only. scan_en
and test_mode are held static in functional mode. core_rst_n and axi_rst_n
are asynchronous and are synchronized inside the block.

4. Resets
=========

Both resets are active low and asserted asynchronously. Each must be held for
at least 16 core_clk cycles with both clocks running, and they may be
released in either order. The AXI ready outputs rise only once both domains
are out of reset. Either reset may also be asserted alone. The effect of each
reset alone, and the time until the slave accepts an access after release,
are given in the XTE interface specification, section 3.2.

5. Pins and power
=================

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

The north and south pins lie in the gap column between the macros of each row,
and the east pins lie in a corridor along the east edge. Signals use Metal1 to
Metal5 inside the block, and its power grid uses TopMetal1 and TopMetal2.
Every routing layer is therefore in use over the block, and top-level signals
should be routed around it.

The supply pins are on TopMetal2 and connect to the top-level grid there.
The static IR drop inside the block is held within 3% on each rail. This is
the share of the block alone, and the drop in the top-level grid adds to it,
so the chip budget must allow for both.

6. Test
=======

Every flop of the block is a mux-D scan flop. The flops form eight chains
between scan_in[7:0] and scan_out[7:0], seven clocked by core_clk and one by
axi_clk. The order and length of the chains are fixed when they are stitched
and are given with the gate netlist.

In shift, scan_en and test_mode are both high and both clocks run at 25 MHz.
scan_en forces every clock gate open and holds every SRAM disabled, so the
memory contents are not disturbed. test_mode bypasses the reset synchronizers,
so the tester controls both resets directly. Capture is timed with the
functional constraints. The BIST ports of the SRAM macros are tied inactive
inside the block and are not available at its ports.

7. Software sequence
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
   6     start estimation                              CMD.start_est
   7     wait for the end of the job                   STATUS.done or irq_done
   8     read the search results                       RESULT_LO, RESULT_HI
   ====  ============================================  ===========================

A command that arrives in the wrong state is refused and sets STATUS.refused,
which software should check after each command.

8. Status
=========

The block is not signed off. No layout of it has been completed, and the
sizes in these notes are the plan's estimates. The current sign-off state is
kept in the project README.

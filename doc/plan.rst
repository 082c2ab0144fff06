.. =============================================================================
.. plan.rst : units, budgets, floorplan and clocking of the block
.. =============================================================================

=====================
XTE design plan
=====================

XTE is a flat hard block of a G.fast distribution-point vectoring chip on
IHP SG13G2, closed at 137.5 MHz. When a line joins the vectored group it
estimates that line's coupling with up to 16 in-service lines in both
directions, in 32 path slots. Error samples are accumulated into
least-squares estimates at every 64th of 2,048 tones. Each enabled path is
then searched for its delay over 64 candidates, de-rotated, interpolated
linearly to every tone, re-rotated, rounded and sent to the precoder's
coefficient memory at one coefficient a cycle. The ports, registers and
arithmetic are specified in the XTE interface specification. This document
gives the structure that implements them, with the throughput, timing, area
and floorplan budgets that the structure is built to.

1. Units
========

The block is built from the units below, one module per file. Every unit
that holds more than a few registers has its own clock gate, enabled while
the unit has work.

.. table:: Units

   ===================  =======================  =========================================================
   Instance             Module                   Function
   ===================  =======================  =========================================================
   u_axi                xte_axi_slave            AXI4-Lite channels on axi_clk, request side of the
                                                 register handshake, irq_done register
   u_regs               xte_regfile              registers on core_clk, response side of the handshake,
                                                 path and pilot tables clock-gated word by word
   u_sequencer          xte_sequencer            command rules, state, drains, clear engine, job start
                                                 and end
   u_ingest             xte_ingest               west register, decode, window, victim match, pilot sign,
                                                 read-modify-write with same-word forwarding
   u_bank0 to u_bank3   xte_bank_port            arbitration, SRAM wrapper, read capture register
   u_search             xte_search               path order, candidate passes, best-score compare,
                                                 result write
   u_lane0 ...          xte_search_lane          complex multiply by a twiddle, sum, L1 metric
   u_result             xte_result_port          u_result SRAM wrapper, write and read arbitration
   u_interp             xte_interp               de-rotation, complex step and phase accumulators,
                                                 path switch prefetch
   u_rotator            xte_rotator              sine lookup, complex multiply, rounding, saturation
   u_out                xte_outstage             coefficient buffer ping-pong, prefetch queue, skid
                                                 buffer, east register
   u_coeff0, u_coeff1   xte_sram_256x64          coefficient buffer wrappers
   ===================  =======================  =========================================================

The wrappers are listed in the following table. A wrapper holds the kit cell
or macro and nothing that the function needs, so that it can be swapped for
another kit.

.. table:: Wrappers

   ===================  ==================================================================
   Module               Contents
   ===================  ==================================================================
   xte_sram_256x48      RM_IHPSG13_1P_256x48_c2_bm_bist as u_macro
   xte_sram_64x64       RM_IHPSG13_1P_64x64_c2_bm_bist as u_macro
   xte_sram_256x64      RM_IHPSG13_1P_256x64_c2_bm_bist as u_macro
   xte_clock_gate       sg13g2_slgcp_1, scan_en on its test input
   xte_reset_sync       two-stage reset synchronizer, asynchronous assertion, bypassed
                        in test mode
   xte_sync             plain synchronizer of a level, STAGES flip-flops
   ===================  ==================================================================

Each SRAM wrapper ties A_BM high, the BIST inputs low and A_DLY high, and
holds A_MEN low while scan_en is high. Its ports are clock, enable, write,
address, write data and read data (clk, enable, write, address, write_data,
read_data). A read is enabled with write low.

2. Memories
===========

The seven macros and their contents are given in the following table.

.. table:: Memories

   ============  ===========================  =================================================
   Instance      Macro                        Contents
   ============  ===========================  =================================================
   u_bank0..3    256 x 48, 596.5 x 118.8 um   accumulators, bank = path[1:0],
                                              word = {path[4:2], k}, data = {im[23:0], re[23:0]}
   u_result      64 x 64, 784.5 x 64.4 um     search result of path p at word p (words 32 to
                                              63 unused)
   u_coeff0, 1   256 x 64, 784.5 x 118.8 um   coefficient buffer, two tones a word,
                                              {coefficient(t+1), coefficient(t)}
   ============  ===========================  =================================================

A read issued in cycle c (the request is sampled by the macro at the end of
cycle c) is in the bank port's capture register, and usable, in cycle c+2.
The macro's clock-to-output leaves no room for logic before the capture
register (section 7.1).

3. Datapath
===========

3.1 Ingest
----------

west_data is registered at the west edge. The next stage decodes the tone,
reads the 32 pilot chips at index count modulo 32 from the register file,
and compares the line with the 32 victims, giving a 32-bit match mask. The
window rules of the interface specification decide whether the sample is
used. A used sample becomes up to eight read-modify-writes a bank, and the
four banks work in parallel. Each bank reads in even cycles and writes in odd
cycles (a free-running parity), so one read-modify-write takes two bank
cycles and the read of the next one on the same word is forwarded from the
pending write data. The next sample is taken once every bank has issued its
last read. west_ready is low while a sample is being split, while the
sequencer drains for a command, and in reset.

3.2 Search
----------

The search takes the job's enabled paths in slot order. For a path it makes
ceil(64 / L) passes of 32 reads, one accumulator a cycle, and lane l of pass
q works on candidate d = q L + l (lanes with d above 63 idle). Each lane
multiplies by W((d k) modulo 64), keeps B_d(k) at full width, and sums 32 of
them. At the end of a pass each lane's score is compared with the best so
far, lower d first, and only a larger score replaces it. The next pass reads
on the cycle after the last read of the one before, and the next path on the
cycle after the path's last read, while the lanes drain. The result word
{phase_step, score, delay} is written to u_result at word p, and a count of
finished paths goes to the interpolator.

The search's read of a bank loses to the interpolator's read of the same
bank in the same cycle and is retried on the next cycle. It never loses to
ingest or clear, which do not run during estimation.

3.3 Interpolator
----------------

The interpolator starts a path once the search has finished it. It reads the
result word, then A(0) and A(1), and de-rotates them with W((d k) modulo 64)
as the search does. During gap k it reads and de-rotates A(k+1). Its complex
accumulator V holds six fraction bits. At j = 0 it loads 64 B(k) and the
step B(k+1) - B(k) (zero for k = 31), and each further tone adds the step.
The phase accumulator loads zero at the start of a path and adds phase_step
each tone. Each accumulator has one adder and one pre-decoded select of
load, hold and add, fed by registered controls. The next path's result word
and first two accumulators are fetched during the last gap, so a path
follows the one before with no idle cycle when its result is ready.

The interpolator stalls only on the output stage's registered buffer-full
signal. east_ready never reaches it.

3.4 Rotator
-----------

The rotator is a fixed-latency pipeline with no stall. It looks up S(n) and
C(n) from the quarter-wave table, forms the complex product with V, and
rounds and saturates as the interface specification gives.

3.5 Output stage
----------------

The two coefficient buffers form one queue of 512 words. Word w lies in
buffer w[8] at address w[7:0], so each 512-tone segment alternates between
them. Writes take even cycles and reads odd cycles, and a word may be
written as soon as it has been read, so a buffer is handed over word by word.
The buffer-full signal is registered and leaves room for every coefficient
still in the interpolator and rotator. Read words pass a prefetch queue, are
split into coefficients, and reach the east register through a two-entry
skid buffer. The output stage numbers the coefficients itself (path from the
job's enables, tone from a counter) and reports the acceptance of the job's
last coefficient to the sequencer. east_ready reaches only the skid buffer
and the east register.

4. Control
==========

4.1 Sequencer
-------------

The sequencer keeps the state of the interface specification (idle,
clearing, armed, accumulating, estimating) and applies the command table.
It drains the ingest before a command takes effect, runs the clear engine
(256 cycles, all banks at once), arms and abandons the accumulation window,
and copies the path enables and out_shift at start_est. It starts the
search, interpolator and output stage together and ends the job on the
output stage's last acceptance.

4.2 Register handshake and resets
---------------------------------

A register access crosses from axi_clk to core_clk as a four-phase
handshake in these steps:

1. u_axi raises a request with the address, data and strobes held steady.
2. u_regs performs the access and raises an acknowledge with the read data
   and response.
3. u_axi drops the request.
4. u_regs drops the acknowledge.

Every path between the domains is timed at one core_clk period.

The reset of one domain must not disturb the other. Registers that the other
domain samples therefore have no asynchronous reset. These are the request,
address, data and strobes on the AXI side, and the acknowledge, read data,
response and interrupt level on the core side. The core side learns of an
AXI reset through a plain two-stage synchronizer of axi_rst_n, and from then
on ignores the handshake. The AXI side learns of a core reset as soon as
core_rst_n falls. The pin clears a two-stage chain on axi_clk (u_core_seen),
built as a reset synchronizer and released through both stages once the pin
rises. From the fall the slave's ready outputs are low, an access that waits
for its acknowledge is answered SLVERR at the next axi_clk edge whatever the
acknowledge shows, and irq_done falls at that edge. The chain's output is
data on the AXI side, so the fall is timed to axi_clk: while axi_rst_n is
high it is launched on an axi_clk rising edge (interface specification,
section 3.2), and reaches the ready outputs within the AXI output budget
and the slave's registers before the next edge (section 18.2). Releases
1.0, 1.1 and 2.0 to 2.5 have a plain synchronizer there as well (section
18). The core takes its own reset through its two-stage synchronizer
(u_core_reset) on core_clk, the fall as well as the release, so that the
clear of its registers starts from a core_clk edge and west_ready and
east_valid fall on paths timed from that edge (section 19). Releases 1.0 to
1.2 and 2.0 to 2.6 clear that synchronizer, and with it the core, as soon as
core_rst_n falls. Each domain
clears its own crossing registers synchronously only after a longer chain
(three axi_clk stages on the AXI side, six core_clk stages on the core side),
by which time the other domain has stopped sampling them. The handshake is
cleared on both sides by either reset, so no access is replayed, lost
unanswered or invented.

5. Clocks and modes
===================

The two sign-off modes are given in the following table. Capture uses the
functional constraints.

.. table:: Modes

   ======  ==========  ==========  ==============================
   Mode    core_clk    axi_clk     Case analysis
   ======  ==========  ==========  ==============================
   func    7.27 ns     14.54 ns    scan_en = 0, test_mode = 0
   shift   40 ns       40 ns       scan_en = 1, test_mode = 1
   ======  ==========  ==========  ==============================

axi_clk enters as its own port and is defined with the same rising edges as
every other core_clk rising edge, so every path between the two is timed at
one core period.

6. Throughput
=============

A path must end every 2,100 cycles or fewer in a sustained run with
east_ready held high, counted between the east beats with last set. The
search runs ahead of the interpolator. It starts each path on the cycle after
the last read of the path before, and its results wait in u_result until the
interpolator takes them. The path period is therefore the longer of the two
sides, not their sum.

The budget of one path at L = 1 is given in the following table.

.. table:: Cycles per path at L = 1

   ============  ===========================================================  ======
   Side          Item                                                         Cycles
   ============  ===========================================================  ======
   interpolator  2,048 tones at one a cycle                                    2,048
   interpolator  path switch (result word, A(0) and A(1)) fetched during          0
                 the last gap of the path before
   interpolator  rotator refill, hidden because the next path's parameters        0
                 are ready before its first tone
   interpolator  coefficient buffer handed over word by word                      0
   search        accumulator reads, 32 ceil(64 / L)                             2,048
   search        slots lost to the interpolator in a shared bank                  32
   search        prefetch of the next path's A(0) and A(1)                         2
   search        lane drain and result write, overlapped with the next path       8
   ============  ===========================================================  ======

The interpolator side totals 2,048 cycles and the search side at most 2,090.
The drain is counted in full although it overlaps the next path, so 2,090 is
an upper bound. Slots are lost only when the interpolator and the search work
in the same bank, which happens when the path being searched and the path
being interpolated have equal slot bits 1:0 (slots 0 and 4, for example).

Each zero row is a requirement on the design, not an estimate. At L of 2 or
more the interpolator sets the period, so the sustained testbench run must
measure 2,048 cycles per path, and a cycle lost in any zero row shows there.
At L = 1 the search sets the period where the path being searched shares its
bank with the path before it, and the interpolator waits for it. Such a path
takes 2,080 cycles, and the east stream pauses for 32 cycles before it. Any
other path takes 2,048 cycles with no pause. The 2,090 cycles of the table
stay the budget.

The period for each accepted lane count is given in the following table.

.. table:: Path period by lane count

   ===  =============  ===========  ======  ================
   L    Search reads   Search side  Period  East idle cycles
   ===  =============  ===========  ======  ================
   1    2,048          2,090        2,080   32
   2    1,024          1,066        2,048   0
   3    704            746          2,048   0
   4    512            554          2,048   0
   ===  =============  ===========  ======  ================

7. Timing budgets
=================

7.1 Ports and macros
--------------------

Budgets are taken at the slow corner (1.08 V, 125 C) with a 5% derate early
and late and a setup uncertainty of 0.22 ns. Hold is taken at the slow and
fast corners with an uncertainty of 0.05 ns. The SRAM clock-to-output is
5.26 ns at the slow corner, or 5.52 ns with the late derate. The budgets that
fix the structure at the block edges and around the macros are given in the
following table.

.. table:: Edge and macro budgets

   ===============================  =======================  =========  ==========================================
   Path                             Derivation               Budget     Structure
   ===============================  =======================  =========  ==========================================
   SRAM A_DOUT to capture register  7.27 - 0.22 - 5.52       1.53 ns    capture register at the macro edge with
                                                                        no logic in front
   west_* to first register         7.27 - 3.3 - 0.22        3.75 ns    register at the west edge
   east register to east_*          7.27 - 4.7 - 0.22        2.35 ns    register at the east edge with no logic
                                                                        after it
   east_ready to skid buffer        7.27 - 4.7 - 0.22        2.35 ns    seen by the output stage only, about
                                                                        130 loads
   s_axi_* in and out               14.54 - 5.8 - 0.22       8.52 ns    axi_clk registers at the north edge
   irq_done                         14.54 - 7.3 - 0.22       7.02 ns    axi_clk register
   ===============================  =======================  =========  ==========================================

About 1.3 ns of the SRAM budget is left after the setup time of the capture
register. It is kept for the wire from the macro pin and for clock skew.

7.2 SRAM hold
-------------

The SRAM hold requirements at the slow corner are 0.85 ns on A_ADDR and 1.05
to 1.09 ns on A_DIN, well above the clock-to-output of a register driving the
pin. The repair is planned as two delay cells on each data and address
input and one on each enable and write input, as given in the following
table. One cell on an address input leaves 31 ps at the slow corner before
any skew, which is too little.

.. table:: Hold repair estimate

   ========================  ====================  ==============  ===========
   Inputs                    Count                 Cells per pin   Delay cells
   ========================  ====================  ==============  ===========
   A_DIN                     4 x 48 + 64 + 2 x 64  2               768
   A_ADDR                    4 x 8 + 6 + 2 x 8     2               108
   A_MEN, A_WEN, A_REN       7 x 3                 1               21
   total                                                           897
   ========================  ====================  ==============  ===========

The alternative is to advance the SRAM clocks against the registers that
drive their inputs. An earlier macro clock moves the hold check of each input
earlier, so it eases hold, and it gives the read path in section 7.1 the same
time. It costs input setup by the same amount. Delaying the SRAM clocks would
work the other way, adding to the hold that each input needs. In both cases
the repair is sized from each pin's Liberty value at both corners, not from
one figure for all pins.

7.3 Single-cycle loops
----------------------

The complex step accumulator and the phase accumulator of the interpolator
close in one cycle. Each reloads at segment and path boundaries and holds on a
stall. They are built as described in section 3.3, so the loop holds one adder
and one select. The stall that reaches them is the output stage's registered
buffer-full signal. east_ready, which arrives at 65% of the period, reaches
only the skid buffer and the east register.

7.4 Placement gate
------------------

Timing after global placement, at the slow corner with scan flops, clock
gates, derates and uncertainty, must be within about 5% of the period (a WNS
no worse than -0.36 ns) before the flow goes further. Paths that miss this
are cut in the RTL.

8. Floorplan
============

8.1 Area and outline
--------------------

The core area follows from the standard-cell estimate, the macro area and
the 53% utilization, as given in the following table. The outline is fixed at
RTL freeze from the measured standard-cell area.

.. table:: Area estimate

   ==========================  ==========================================  ============
   Item                        Derivation                                  Area
   ==========================  ==========================================  ============
   standard cells              31,000 x 17 um2 (with scan)                 0.527 mm2
   placed standard cells       plus 15% for the clock tree and repair      0.606 mm2
   banks                       4 x 596.48 x 118.78 um2                     0.283 mm2
   u_result                    784.48 x 64.36 um2                          0.050 mm2
   coefficient buffers         2 x 784.48 x 118.78 um2                     0.186 mm2
   macros                                                                  0.520 mm2
   core                        (0.606 + 0.520) / 0.53                      2.125 mm2
   ==========================  ==========================================  ============

At 2:1 with the long side east-west the core is about 2,060 by 1,030 um.
These are the plan's estimates.

The outline was fixed at RTL freeze from the routed standard-cell area of the
first full pass, fill left out, as given in the following table. The die is
exactly 2:1, and the core lies about 20 um inside it on the site and row
grid. The netlist came out at 41,340 cells rather than 31,000, so the core is
larger than the estimate and the two-row arrangement holds.

.. table:: Frozen outline

   ==========================  ==========================================  ===============
   Item                        Derivation                                  Value
   ==========================  ==========================================  ===============
   routed standard cells       49,025 cells, first full pass               0.781 mm2
   macros                      as above                                    0.520 mm2
   die                         smallest 2:1 die whose core holds the       2,284.00 x
                               content at 53%, on a 1 um step              1,142.00 um
   die area                                                                2.608 mm2
   core                        20.16 um and 22.68 um inside the die        2,243.52 x
                                                                           1,096.20 um
   utilization at freeze       (0.781 + 0.520) / 2.459                     52.9%
   ==========================  ==========================================  ===============

8.2 Macro placement
-------------------

Data flows from west to east. The macros lie in two rows along the north and
south core edges with the logic between them. They keep R0 or MX, so that
Metal5 straps can cross their upright Metal4 supply pins, and the pin edge of
every macro faces open logic. The placement is given in the following table.

.. table:: Macro placement

   ========  ===========  ========  ====================================================
   Instance  Orientation  Pin edge  Place
   ========  ===========  ========  ====================================================
   u_bank0   R0           south     north row, west end
   u_bank1   R0           south     north row, east of u_bank0
   u_coeff0  R0           south     north row, east end, after the gap
   u_bank2   MX           north     south row, west end
   u_bank3   MX           north     south row, east of u_bank2
   u_coeff1  MX           north     south row, east end, after the gap
   u_result  MX           north     east band, low, 60 um above u_coeff1
   ========  ===========  ========  ====================================================

The banks face the accumulate and search logic between the rows, so the four
read buses converge without crossing a macro. The SRAM strips close Metal1 to
Metal4, and only Metal5 can cross them. The coefficient buffers face the
output stage in the east part. The channel of about 60 um between u_result and
u_coeff1 holds the port logic of u_coeff1, which reaches the middle band
through the gap column and through a corridor of about 80 um along the east
edge, where the output stage and the east pins sit. Every pin edge has a halo
of 20 um.

Each row is 2 x 596.48 + 784.48 = 1,977 um of macros, and with a gap of about
40 um it needs a core at least 2,020 um wide. At 2:1 that core is 2.040 mm2,
of which 53% is 1.081 mm2. Less the macros, the placed standard-cell area
must be at least 0.56 mm2.

East of u_bank1 and u_bank3 the band is 2,060 - 1,193 = 867 um wide at the
estimated core. u_result takes 784 um of it, which leaves about 80 um for the
corridor. u_result must not reach west of the east end of u_bank3, where it
would close Metal1 to Metal4 between the gap column and the middle band. The
corridor therefore narrows with the core, to about 40 um at the minimum
width, and is checked when the outline is fixed. The frozen core is 2,243.52
um wide, so the band is 1,051 um wide, the corridor keeps its 80 um, and the
gap column between the rows is 266 um wide.

The first arrangement is sketched below (not to scale).

::

                      s_axi_*, irq_done
                              |
   +-----------+-----------+-----+-----------------------+
   | u_bank0   | u_bank1   |     | u_coeff0              |
   +-----------+-----------+     +-----------------------+
   |                                                      |
   | ingest      accumulate, search    interpolator,      |
   |                                   rotator, output    |
   |                        +----------------------+      |
   |                        | u_result             |      |
   |                        +----------------------+      |
   |                          u_coeff1 port logic         |
   +-----------+-----------+     +-----------------------+
   | u_bank2   | u_bank3   |     | u_coeff1              |
   +-----------+-----------+-----+-----------------------+
                              |
                  clocks, resets, test pins

8.3 Second arrangement
----------------------

If the measured placed area is below 0.56 mm2, u_coeff1 leaves the south row.
It lies in the east band back to back with u_result, with its pins facing
north to u_coeff0 across the output stage, and u_result then faces south. The
south row keeps only u_bank2 and u_bank3, which opens the south edge east of
them. The arrangement is chosen at RTL freeze from the measured area and
recorded in the run record.

::

                      s_axi_*, irq_done
                              |
   +-----------+-----------+-----+-----------------------+
   | u_bank0   | u_bank1   |     | u_coeff0              |
   +-----------+-----------+     +-----------------------+
   |                                 output stage         |
   | ingest      accumulate, search  +-------------------+|
   |                                 | u_coeff1          ||
   |                                 +-------------------+|
   |                                 | u_result          ||
   +-----------+-----------+         +-------------------+|
   | u_bank2   | u_bank3   |          interpolator        |
   +-----------+-----------+------------------------------+
                              |
                  clocks, resets, test pins

The north row is the same in both arrangements, so the second one still needs
a core wider than the 1,977 um of that row. At 53% and 2:1 this is a placed
standard-cell area of about 0.52 mm2, below which the outline itself must be
reconsidered.

8.4 Pins
--------

The pins are placed by interface as given in the following table.

.. table:: Pin placement

   ===========================================  ======  ========================================
   Pins                                         Edge    Place
   ===========================================  ======  ========================================
   west_*, scan_in                              west    middle band
   east_*, scan_out                             east    east corridor
   s_axi_*, irq_done                            north   gap column between u_bank1 and u_coeff0
   core_clk, axi_clk, core_rst_n, axi_rst_n,    south   gap between u_bank3 and u_coeff1
   scan_en, test_mode
   ===========================================  ======  ========================================

9. Power grid
=============

The standard-cell rails on Metal1 are strapped by TopMetal1 (vertical) and
TopMetal2 (horizontal). Each SRAM has its VDD!, VDDARRAY! and VSS! pins
upright on Metal4. Metal5 straps cross them over the macro and rise to
TopMetal1. The pitch of these straps leaves Metal5 tracks free for the signals
that cross the macro. The block supply pins are on TopMetal2.

Static IR drop must stay within 3% on each rail. This is the limit of the
specification for the block alone. In the chip the block's share and the
drop in the top-level grid add up.

10. Clock tree and scan
=======================

10.1 Clock tree
---------------

core_clk enters in the south gap. Its tree feeds the SRAM clock pins from the
same tree as the registers, so each macro is balanced against its capture
registers. axi_clk enters beside it, and its small tree is balanced against
core_clk because the paths between the two domains are timed at one core
period. The Liberty fanout limit of 8 applies to the tree as well as to the
logic.

10.2 Clock gating
-----------------

Every clock gate is an instance of the wrapper xte_clock_gate around
sg13g2_slgcp_1, with scan_en on its test input. scan_en forces every gate
open, so the whole block shifts.

10.3 Scan
---------

Every flop is a mux-D scan flop. The flops are swapped to their scan
equivalents after the floorplan and stitched by location after global
placement into eight chains, seven on core_clk and one on axi_clk. No chain
ends on the first stage of a synchronizer. test_mode bypasses the reset
synchronizers, so that both resets are controlled from their pins in test.

11. Size
========

The planned cell counts of the units are given in the following table. They
are the plan's estimates. The measured counts of each synthesis are kept in
the run records.

.. table:: Cell estimates

   ===========================  ======
   Unit                         Cells
   ===========================  ======
   register file                7,000
   AXI slave                    800
   ingest                       4,000
   bank ports (4)               1,200
   interpolator                 3,000
   rotator                      6,500
   sequencer                    600
   output stage                 1,500
   total without the search     24,600
   search, per lane             5,800
   ===========================  ======

The block size for each lane count is given in the following table, with
the placed area taken at 17 um2 a cell plus 15%.

.. table:: Size by lane count

   ===  ======  ============  ===============
   L    Cells   Placed area   Period (cycles)
   ===  ======  ============  ===============
   1    30,400  0.594 mm2     2,090
   2    36,200  0.708 mm2     2,048
   3    42,000  0.821 mm2     2,048
   4    47,800  0.934 mm2     2,048
   ===  ======  ============  ===============

L is set after the first synthesis to the value that brings the block nearest
31,000 cells. On these estimates that is L = 1, against the two lanes first
planned. Every value from 1 to 4 meets the throughput of section 6 and the
minimum area of the first floorplan arrangement.

12. The 150 MHz grade
=====================

The grade is release 1.1 closed a second time, for a chip that needs a line
to join sooner. Its function (STATUS bit 11 included), ports, memories,
outline, macro arrangement, modes, corners, derates and uncertainties are
release 1.1's. Only the two functional clocks change, to 150 MHz for core_clk
and 75 MHz for axi_clk. The grade is a new layout of release 1.1's RTL in a
flow variant of its own (g150), with its own constraints and sign-off
configuration. Releases 1.0 and 1.1 are not changed by it.

12.1 Clocks and port budgets
----------------------------

The grade's clocks are given in the following table.

.. table:: Clocks of the grade

   ======  ============  ============  ==============================
   Mode    core_clk      axi_clk       Case analysis
   ======  ============  ============  ==============================
   func    6.6665 ns     13.333 ns     scan_en = 0, test_mode = 0
   shift   40 ns         40 ns         scan_en = 1, test_mode = 1
   ======  ============  ============  ==============================

The specification's limits are 6.667 and 13.333 ns. The constraints take
core_clk half a picosecond shorter, so that axi_clk is exactly two core
periods. With 6.667 and 13.333 ns the timer finds no common period of the two
clocks and times the crossings against unrelated edges (-3.40 ns on the
register handshake of release 1.1). The reset bound is one core period,
6.6665 ns. Throughput stays at 2,100 cycles a path, 14.0 us at 150 MHz.

The port budgets keep their values in ns, because the wire across the die and
the neighbours' clock-to-output do not shrink with the clock. The time left
inside the block is derived in the following table, with the setup
uncertainty of 0.22 ns.

.. table:: Port budgets of the grade

   ===========================  =========================  =========  ==========
   Path                         Derivation                 Budget     At 7.27 ns
   ===========================  =========================  =========  ==========
   west_* to first register     6.667 - 3.3 - 0.22         3.15 ns    3.75 ns
   east register to east_*      6.667 - 4.7 - 0.22         1.75 ns    2.35 ns
   east_ready to skid buffer    6.667 - 4.7 - 0.22         1.75 ns    2.35 ns
   s_axi_* in and out           13.333 - 5.8 - 0.22        7.31 ns    8.52 ns
   irq_done                     13.333 - 7.3 - 0.22        5.81 ns    7.02 ns
   ===========================  =========================  =========  ==========

Port budgets count from the mean clock arrival at the registers of each
interface, as sign-off times them, so the tree's insertion delay is not
charged to the port. The chip top must deliver core_clk and axi_clk to the
block's pins early by the insertion delays given in the integration notes,
and the top's own timing of the hand-off models holds it to that. Counted
this way, release 1.1's port paths have at least 0.12 ns left at 6.667 ns
(east_ready), so the port structure of section 7.1 stands.

12.2 SRAM read paths
--------------------

Each macro's read budget is taken from its own Liberty table at the load and
input slew that it has in release 1.1, with the late derate, at the slow
corner. The time left before the capture register is the period less the
uncertainty and the derated clock-to-output. It must hold the wire from the
pin, the capture register's setup (which grows with the slew at its D pin)
and any clock offset between the macro and its capture registers. The
figures are given in the following table, with release 1.1's layout timed
at 6.6665 ns with sign-off's slow-corner parasitics.

.. table:: Read budgets by macro, slow corner

   ========  ===========  ===============  ========  ==========  ==========
   Macro     Size         A_CLK to A_DOUT  Left      Setup of    Slack of
                          with derate                capture     release
                                                     register    1.1
   ========  ===========  ===============  ========  ==========  ==========
   u_bank0   256x48       5.594 ns         0.853 ns  0.353 ns    +0.336 ns
   u_bank1   256x48       5.596 ns         0.851 ns  0.433 ns    +0.030 ns
   u_bank2   256x48       5.572 ns         0.875 ns  0.392 ns    +0.141 ns
   u_bank3   256x48       5.582 ns         0.865 ns  0.475 ns    -0.066 ns
   u_result  64x64        5.463 ns         0.984 ns  0.498 ns    -0.082 ns
   u_coeff0  256x64       5.509 ns         0.938 ns  0.399 ns    +0.229 ns
   u_coeff1  256x64       5.462 ns         0.985 ns  0.502 ns    -0.039 ns
   ========  ===========  ===============  ========  ==========  ==========

The three misses have a slow D slew (0.62 ns on u_result's bit 49), where a
small buffer drives a long wire to a capture register that is placed away
from the pin, so setup alone takes half a nanosecond. The first fix is the
new placement at the grade's clock, with the flow timed on sign-off's
parasitics (section 12.7). Where a macro still misses after the tree is
built, its clock is advanced as given in section 12.4.

12.3 Paths between core_clk and axi_clk
---------------------------------------

Paths between the two clocks are timed at one core period and are not
covered by the minimum-period figure of either clock. The axi_clk tree is
small, and in release 1.1 its insertion delay is 0.60 ns against 1.47 ns for
core_clk at the slow corner, so each core_clk to axi_clk path loses 0.86 ns
and each axi_clk to core_clk path gains it. The trees are not balanced in
the grade either. The difference is budgeted instead, because every crossing
is a register of the handshake that sits next to its synchronizer or a
register of the read data that is stable while it is taken. In release 1.1
timed at 6.6665 ns the worst core_clk to axi_clk path has +2.16 ns and the
worst axi_clk to core_clk path +3.26 ns at the slow corner, so either can
take the 0.86 ns and the chip top's allowance between the two clock pins
(integration notes, section 4) for setup. Setup slack does not cover hold.
An axi_clk to core_clk path launches 0.86 ns before its capture clock
arrives, so its hold is repaired with delay cells like any other path, at
both corners, and the top's allowance must fit in the hold slack that the
records give for that direction. Both directions are reported on their own,
for setup and hold at both corners, in the grade's records and integration
notes.

12.4 Release 1.1 at 6.667 ns
----------------------------

Release 1.1's worst setup slack at sign-off is +0.467 ns at 7.27 ns, a
minimum core period of 6.803 ns, so its worst path misses the grade by
0.137 ns. Timed at 6.6665 ns with sign-off's parasitics, 17 register
endpoints miss, of three kinds. They are given in the following table with
the fix for each kind and the time it must gain.

.. table:: Misses of release 1.1 at 6.6665 ns

   =======================================  =========  ========  ===============================================
   Kind                                     Endpoints  Worst     Fix
   =======================================  =========  ========  ===============================================
   Register read-back into                  4          -0.137    New synthesis and placement at the grade's
   u_regs.acknowledge_data (the ECO's                  ns        clock: the ECO placed the new read-back logic
   read-back logic for bit 11 and the                            in filler sites away from its registers. Gain
   address decode)                                               0.14 ns. A register stage in the read-back,
                                                                 which the register handshake absorbs, only if
                                                                 a path report shows that the layout cannot
                                                                 close it.
   SRAM A_DOUT to capture register          3          -0.082    Capture registers placed by the new flow at the
   (u_result, u_bank3, u_coeff1)                       ns        grade's clock, timed on sign-off's parasitics.
                                                                 Gain 0.08 ns. Then a clock advance per macro
                                                                 where one still misses after the tree.
   Ingest split from u_ingest.sample        10         -0.032    New synthesis and repair at the grade's clock
   (fanout of sample bit 44 into the                   ns        (a register bit with a fanout of about 80).
   split and remaining-count registers)                          Gain 0.03 ns.
   =======================================  =========  ========  ===============================================

These are all the paths of release 1.1 within 0.6035 ns of its 7.27 ns
period. The gains are in sign-off's terms. The grade's flow times with the
pessimistic factors of section 12.7, in which the read-back path starts at
-0.25 ns, so a decision on a register stage or a clock advance is taken from
sign-off's timing of the routed grade, never from the flow's report alone.
A register stage would change release 1.1's RTL, so it would be a patch of
its own on top of ECO 1's, with its own testbench runs and equivalence
reference.

A clock advance takes a macro's A_CLK from the input of its own leaf buffer
of the register tree rather than from its output, which moves the macro's
clock earlier by up to that buffer's delay (0.15 to 0.19 ns at the slow
corner). The gain is less than the buffer's delay, because A_CLK then sees
the slower slew of the net above, which lengthens the macro's clock to
A_DOUT (by 0.04 to 0.09 ns on the 64x64 between 0.19 and 0.35 ns of slew)
and raises its input hold, and the pin adds a load to a net that the fanout
limit of 8 already binds. An advance is therefore decided per macro from a
timing run after the change, which must show the read path, the input setup
and hold at both corners, the A_CLK slew and the parent net's fanout. It is
used only for a macro whose read path still misses after the tree and the
repair. At the fast corner the advance is only about 0.43 of the slow
corner's figure.

12.5 Area
---------

The die is fixed, so the grade must fit release 1.1's core at the
specification's utilization. Synthesis at 6.6665 ns gives 41,815 cells and
632,326 um2 of standard cells, 1% above release 1.1's synthesis at 7.27 ns.
The placed and routed area is measured in the grade's run records and held
to the project's utilization goal of 51 to 55% at sign-off, the same goal as
release 1.1's (53.0%). A grade that needs more would need a new outline,
which the chip top cannot take, so its RTL would be changed instead.

12.6 Floorplan
--------------

The grade keeps release 1.1's die, core, macro places and orientations, pin
sides and keep-outs. The west end of u_result is where u_coeff1's port
channel turns north into the gap column, and the faster logic of the grade
carries more wires round it. Its floorplan therefore adds three keep-outs,
as given in the following table.

.. table:: Keep-outs of the grade

   ================================  ==================================  ======================
   Area                              Extent                              Kept during
   ================================  ==================================  ======================
   strip at u_result's west end      two gcells (14.4 um) wide, from     the whole flow
                                     u_coeff1's top edge to the top of
                                     u_result's keep-out
   channel under u_result            from the strip to u_result's east   global placement
                                     end, between u_coeff1 and u_result
   zone round the west end           eight gcells (57.6 um) west of the  global placement
                                     strip, up to eight gcells above
                                     u_result's keep-out
   ================================  ==================================  ======================

The two keep-outs for global placement keep the rotator's logic out of the
channel and off the west end, where its wires overflowed the global route.
They are opened before repair and legalization, so that the buffers of
u_coeff1's pins can stand next to them. The runs that led to them are
recorded with the grade's runs.

12.7 Timing correlation
-----------------------

In release 1.1 the flow's own timer was 0.34 ns more optimistic than
sign-off on the ECO's read-back path, against 0.07 ns on release 1.0's worst
path. The cause is the parasitics. The flow timed its final layout with one
nominal extraction and 2 ohm cuts. Sign-off extracts the layout itself, takes
1.12 times that capacitance at the slow corner and the technology LEF's 20
ohm for every cut. Its slow-corner capacitance is 6% above the flow's over
the whole block, and 9 to 10% above it on the long, coupled nets of the
read-back path. That path is eight stages of small cells driving such nets,
so its delay follows their capacitance, while release 1.0's worst path (an
SRAM read) is mostly the macro's own delay.

The 514 register endpoints within 1 ns of the worst in release 1.1 were timed
with the flow's extraction at three factors, with 20 ohm cuts, against
sign-off's parasitics. The differences are given in the following table.

.. table:: Flow extraction against sign-off, release 1.1, slow corner

   =================  ============  ===============  ================
   Capacitance        Mean          Most optimistic  Read-back path
   factor             difference    endpoint         (sign-off +0.467)
   =================  ============  ===============  ================
   1.00               +0.054 ns     +0.330 ns        +0.783 ns
   1.058              -0.003 ns     +0.171 ns        +0.572 ns
   1.12               -0.070 ns     0.000 ns         +0.349 ns
   =================  ============  ===============  ================

A positive difference is a flow slack better than sign-off's. At 1.12 no
endpoint times better in the flow than at sign-off. The same factors make
the flow's hold a few picoseconds better than sign-off's, because the flow's
own extraction is about 6% above sign-off's before either factor. Hold is
therefore repaired with a margin, 0.1 ns in the flow's stages and 40 ps in
the timing ECO on the routed database, which covers the 36 ps by which the
flow's hold at the fast corner was better than sign-off's on run E of the
grade. The grade's flow
therefore estimates and extracts each corner with sign-off's factors (1.12
for the slow corner, 0.88 for the fast one) and the LEF's cut resistance, so
that its repair works against a bound of sign-off's slack that is about
70 ps pessimistic on average. The gate at placement and at global route is
5% of the period, a WNS no worse than -0.33 ns.

13. Power of the grade (release 2.1)
====================================

A distribution point is often powered in reverse from the subscribers'
premises, so the chip's supply budget is tight. Release 2.0 draws 37.06 mW
in the sustained run (sign-off's power check, typical corner, 161,142 ns or
24,172 core cycles at 6.6665 ns) and spends 5,972 nJ on that workload, the
same energy as release 1.1 in less time. Release 2.1 is the grade with its
power brought to at most 34.10 mW, 8% below release 2.0, on the same run and
window. Every other target of the grade stands, with its margins: hold
margins of 0.1 ns in the flow's stages and 40 ps in the timing ECO, the
placement gate at -0.33 ns, and a setup margin of 50 ps for power recovery.
Leakage is 0.011 mW and the kit has one threshold voltage, so only dynamic
power is worth recovering.

13.1 Power of release 2.0
-------------------------

Release 2.0's power by group is given in the following table, from
sign-off's per-instance report. Clock-tree levels are traced from the clock
ports. A leaf buffer drives flops or macro clock pins, and it is gated when a
clock gate lies above it.

.. table:: Power of release 2.0 by group

   ===========================  ======  ========  =====
   Group                        Cells   mW        Share
   ===========================  ======  ========  =====
   flops                         5,780    13.167  35.5%
   SRAM macros                       7    10.176  27.5%
   clock tree, root and trunk       85     1.787   4.8%
   clock tree, mid-level           153     1.143   3.1%
   clock tree, leaf, ungated        68     0.673   1.8%
   clock tree, leaf, gated         718     2.810   7.6%
   clock gates                     110     0.272   0.7%
   logic and repair buffers     42,993     7.032  19.0%
   ===========================  ======  ========  =====

The power by unit and the share of the workload's core cycles in which each
unit's flops are clocked are given in the following table. Logic cells carry
the synthesis' names, so their 7.03 mW is not split by unit.

.. table:: Power of release 2.0 by unit

   ===========  ======  =====  =====  ============
   Unit         Flops   Macro  Tree   Clocked
                (mW)    (mW)   (mW)   fraction
   ===========  ======  =====  =====  ============
   u_search      2.726  --     0.866  0.513
   u_rotator     2.595  --     0.754  0.510
   u_out         2.416  --     0.804  0.509
   u_interp      2.203  --     0.954  0.598
   u_ingest      1.165  --     0.518  0.342
   u_regs        0.711  --     0.679  0.047
   u_bank0       0.304  2.889  0.054  0.399
   u_bank1-3     0.08    1.07   0.03  0.147
   u_coeff0, 1  --      2.019  0.02   --
   u_result      0.222  0.044  0.058  0.344
   ===========  ======  =====  =====  ============

Each unit already has a clock gate at the root of its subtree whose enable
covers its work, so gating a whole unit by the sequencer's state gains
nothing (u_ingest is clocked in 8,256 cycles for 8,193 west transfers) and
would lose a sample sent during estimation, which DROPPED must count.

13.2 Memory accesses
--------------------

The enabled cycles of each macro in the workload are given in the following
table against what the algorithm needs. Each macro is already at that
minimum, so its read and write energy cannot be reduced.

.. table:: SRAM accesses in the sustained run

   ===========  =======  =====  =======  ==============================
   Macro        Enabled  Reads  Writes   Algorithm's minimum
   ===========  =======  =====  =======  ==============================
   u_bank0       12,643  9,314   3,329   every cycle a read or write of
                                         the ingest, search or
                                         interpolator
   u_bank1-3      4,385  3,105   1,280   4,384 reads and writes, with one
                                         enabled cycle more
   u_coeff0, 1    6,145  3,073   3,072   one write and one read per
                                         two-coefficient word
   u_result          24     18       6   one write a path and the reads
                                         of the interpolator and software
   ===========  =======  =====  =======  ==============================

The wrappers tie A_REN to the inverse of the write, so A_REN is high on most
clock edges with A_MEN low. The Liberty charges 0.25 to 0.31 pJ for such an
edge and nothing with A_REN low. A_REN following the enable (enable and not
write) saves 0.207 mW over the seven macros.

13.3 Register groups
--------------------

Inside u_interp, u_out and u_search many registers load far less often than
their unit is clocked. A flop costs 35 to 50 fJ a clocked cycle when its
data does not change, and its leaf clock net about 11 fJ more. Each group
below gets its own clock gate behind the unit gate, with an enable that
covers every cycle in which one of its registers can load. The enable
cycles are estimated from the workload's activity and the saving is the
group's flop and leaf power times the share of the unit's clocked cycles in
which the enable is low, less 2.5 uW for the new gate. The groups are given
in the following table.

.. table:: Register groups with gates of their own

   =====  ==================================  =====  =================  =======  ======  ========
   Group  Registers                           Flops  Enable             Enabled  Unit    Saving
                                                                        cycles   cycles  (mW)
   =====  ==================================  =====  =================  =======  ======  ========
   I1     delay, path_phase_step                 24  result_wait[1]           6  14,461     0.101
   I2     index, data, twiddle, de-rotation,    387  stage_valid[1],      1,734  14,461     1.444
          held value, next gap's base and            stage_valid[2],
          step                                       derotating,
                                                     last_pair
   I3     step_re, step_im, phase_step           72  issue_load             192  14,461     0.295
   O1     pair_first                             32  coefficient_valid    6,146  14,476     0.102
                                                     and first half
   O2     pair_word                              64  coefficient_valid    6,146  14,476     0.202
                                                     and second half
   O3-5   prefetch entries 0 to 2               192  capture_valid and    2,048  14,476     0.752
                                                     entry's index        each
   O6-7   skid entries 0 and 1                  100  split_push and       6,146  14,476     0.287
                                                     entry's index        each
   S1     lane score                             32  last tag of a          384  12,389     0.121
                                                     pass at stage 6
   S2     best_score, best_delay                 38  compare_active         384  12,389     0.147
   S3     result word and address                70  write_prepare            6  12,389     0.290
   S4     pass details for the compare           13  last tone of a         384  12,389     0.047
                                                     pass
   total                                      1,024                                         3.785
   =====  ==================================  =====  =================  =======  ======  ========

The output stream registers (value, phase, position, the east register and
the lane's de-rotation and sums) load in nearly every clocked cycle and are
left on their unit gate. Three further registers (remaining in u_interp and
u_search, later_paths in u_out) change only between paths and could save up
to 0.44 mW more. They are kept as a reserve and not made.

13.4 Measures and budget
------------------------

The measures and their estimated savings are given in the following table.

.. table:: Power budget of release 2.1

   ========================================  ===========  ======================
   Measure                                   Estimate     Judged by
   ========================================  ===========  ======================
   register-group gates (section 13.3)       3.785 mW     flop and gated-leaf
                                                          power per unit
   A_REN following the enable                0.207 mW     macro power
   downsizing after routing                  0.23 mW      logic power
   total                                     4.22 mW      against 2.96 mW
   ========================================  ===========  ======================

The downsizing figure is the router's estimate of the same stage run on
release 2.0's routed layout, with its margins. The register-group figure is
a little high, because it counts the flops' own output switching in load
cycles as well and three groups hold bits that are constant.

The gate estimates leave out the new gates' share of the tree, which the
tree builder rebuilds below each gate, so they are judged early with the
router's power report on the workload's activity at placement, and finally
by sign-off's power check.

Sign-off, like the router, weights each clock state of an SRAM (A_MEN,
A_WEN and A_REN) by the product of the pins' duties. With A_REN following
the enable, that product counts only a small share of the reads, and the
SRAMs' figure falls by about 4.7 mW though the reads are unchanged. The
goal is therefore also held, by an own check, on the total with the SRAMs'
clock energy counted from their exact access states.

The RTL changes are a patch of their own on top of ECO 1's. Each new gate is
an instance of the clock-gate wrapper, forced open by scan_en, and its
enable is a superset of its registers' loads, so the function at the ports
and every cycle of a job are unchanged. Each enable is timed at the slow
corner against the gate's setup at its place in the tree, which sign-off's
gating check covers.

The step and de-rotation gates clock step_re, step_im, phase_step and the
next gap's base one gate deeper than value_re, value_im and phase, which they
feed in every add cycle. These loops are timed like any path, and their
slack and clock arrivals are listed in the run record. A_REN now comes from
the enable logic, and its setup and hold are timed at both corners like
A_MEN's.

Downsizing runs on the routed database as a scripted stage, before the
timing ECO. It keeps a setup margin of at least 50 ps, because the router's
setup was up to 18 ps above sign-off's in release 2.0, and it leaves the
east_ready and SRAM capture paths and the clock tree alone. It fails on any
endpoint that loses the ECO's hold margin of 40 ps and on any slew or load
violation. The timing ECO then repairs what its new wires moved. Sign-off's
timing decides.

The function of the patch rests on its enables, and it is covered by the
locked bench on the patched RTL, by the gate-level scan and reset checks on
the routed netlist, by equivalence of each netlist with the patched RTL, and
by sign-off's mutant proofs, which class a mutant that widens an enable as
equivalent.

14. Clock tree and port margin (release 2.2)
============================================

Release 2.1 met the grade's limits and its power goal, but it gave back
most of the grade's port margin. Its worst setup at sign-off is +0.035 ns on
the east_ready paths, where release 2.0 had +0.209 ns, and its core_clk
registers spread over 0.460 ns at the slow corner. Release 2.2 is release
2.1's RTL and netlist, unchanged, on a layout whose clock tree is built to
the plan below. Its own targets are given in the following table. Every
other target of the grade stands.

.. table:: Targets of release 2.2

   ===================  =====================================================
   Item                 Target
   ===================  =====================================================
   setup                at least +0.050 ns at every endpoint at sign-off, in
                        every mode and corner
   east_ready paths     at least +0.150 ns at sign-off
   views at the top     no negative slack at any port at either corner, each
                        corner timed with its own constraint files, and
                        within 20 ps of sign-off's port slack at every port
                        group
   power                at most 34.10 mW in the sustained run, by sign-off and
                        with the SRAMs' states counted
   hold margins         0.1 ns in the flow's stages, 40 ps in the timing ECO
   ===================  =====================================================

14.1 Where release 2.1 lost its margin
--------------------------------------

The east_ready path to u_out.east_tone[5] is split into its parts in the
following table, from sign-off's timing of release 2.0, of release 2.1's
run C (the routed database before any tree cell was resized) and of its
released run D. The input's budget counts from the late arrival at the
reference register, and the capture register takes its early arrival, so
both clock paths carry the 5% derates with no common path to credit.

.. table:: east_ready to u_out.east_tone[5], slow corner (ns)

   =================================  ======  ======  ======
   Part                               2.0     run C   run D
   =================================  ======  ======  ======
   period less the 4.7 ns budget      +1.967  +1.967  +1.967
   port and input buffer              -0.128  -0.127  -0.127
   logic cells                        -0.820  -1.045  -1.045
   wires                              -0.008  -0.010  -0.010
   reference register, late           -1.644  -1.707  -1.991
   capture register, early            +1.452  +1.541  +1.788
   clock uncertainty                  -0.220  -0.220  -0.220
   library setup                      -0.338  -0.335  -0.325
   slack                              +0.260  +0.062  +0.035
   =================================  ======  ======  ======

Of the 0.198 ns lost between release 2.0 and run C, 0.225 ns is logic.
Synthesis of release 2.1 mapped the same nine cells of east_ready's cone
with an or2 and two a21o cells (0.530 ns) where release 2.0 had nor2, a21oi
and o21ai (0.238 ns), and the router read these paths 56 ps better than
sign-off, so no stage of the flow worked on them. The clocks gave 0.026 ns
back. Between runs C and D the tree's downsizing made every clock path 0.14
to 0.50 ns longer, and the derates on the longer paths cost another 0.027
ns, since no common clock path is credited across the reference register.

The core_clk arrivals of the three layouts are given in the following
table, by the number of clock gates above each register.

.. table:: core_clk arrival at the registers, slow corner (ns)

   ======  ===========  =====  =====  =====  =====  ======
   Layout  Gate levels  Flops  Min    Mean   Max    Spread
   ======  ===========  =====  =====  =====  =====  ======
   2.0     0              190  1.463  1.536  1.570  0.107
   2.0     1            5,492  1.478  1.567  1.629  0.150
   run C   0              190  1.535  1.609  1.648  0.113
   run C   1            4,468  1.517  1.626  1.723  0.206
   run C   2            1,024  1.569  1.627  1.692  0.123
   run D   0              190  1.775  1.888  1.988  0.213
   run D   1            4,468  1.728  1.903  2.188  0.460
   run D   2            1,024  1.734  1.868  2.058  0.324
   ======  ===========  =====  =====  =====  =====  ======

The second gate level does not explain the spread. Its registers arrive
with the others' mean in both runs of release 2.1, because the builder
balances the gated branches against the rest of the tree, and gate levels
explain 1 to 3% of the variance. Run C's inverter pairs cost no more than a
buffer (0.168 ns a pair against 0.165 ns). The downsizing of 925 tree cells
after routing explains 75% of run D's variance and took the spread from
0.206 to 0.460 ns, and a pair then took 0.226 ns against a buffer's 0.181
ns. One gate level instead of two would gain about nothing, so the RTL is
not changed.

14.2 Clock tree
---------------

The tree is built of buffers alone, so that a gated branch takes one cell
where two inverters stood. Its skew bound is 60 ps, half the grade's, and
its cells are sized in the tree's own build for a slew of 120 ps at the
registers at the slow corner (sign-off's limit is 150 ps at the typical
corner). No tree cell is resized after the tree is built.

The candidates were compared at the tree stage with the router's power
estimate on the workload's activity, as given in the following table. T0 to
T4 were built on release 2.1's placement, the others on release 2.2's,
whose east_ready repair moved some cells. Upper cells are those above the
leaf buffers. T7's eight skew buffers count in its total only, and T5 was
not split by level.

.. table:: Clock-tree candidates at the tree stage (router's estimate, typical corner)

   =====  =========  ===========================  =====  ====  =====  =====  =====  =====
   Cand.  Placement  Settings                     Cells  Leaf  Upper  Leaf   Upper  Tree
                                                                      (mW)   (mW)   (mW)
   =====  =========  ===========================  =====  ====  =====  =====  =====  =====
   T0     2.1        release 2.1's                1,458   925    533  3.400  2.276  5.676
   T1     2.1        buffers alone                1,059   796    263  3.787  1.678  5.465
   T2     2.1        60 ps bound                  1,050   792    258  3.999  1.888  5.886
   T3     2.1        buffers, 60 ps               1,151   855    296  3.759  1.849  5.607
   T4     2.1        buffers, 60 ps, slew aim     1,062   797    265  3.190  1.481  4.671
                     raised to 1.0
   T5     2.2        as T4                        1,097    --     --     --     --  6.337
   T6     2.2        buffers, 60 ps, 120 ps slew  1,063   810    253  3.547  1.259  4.806
   T7     2.2        T6 with the east skew        1,071   810    253  3.522  1.255  4.817
                     buffers (chosen)
   =====  =========  ===========================  =====  ====  =====  =====  =====  =====

The raised slew aim (a share of the libraries' limit) gave the lowest tree
on release 2.1's placement, but 6.34 mW on release 2.2's, where the builder
chose 854 buffers of size 8. A slew given in time units held its sizes on
both placements. The chosen tree saves 0.86 mW against release 2.1's tree
as built, about what run D's downsizing of 925 cells saved (0.92 mW by
sign-off's figure), and its insertion delay is shorter instead of longer.

14.3 East_ready margin
----------------------

East_ready's cone is 0.2 ns longer than in release 2.0, and sizing alone
at the tree stage and in the timing ECO gains only a few tens of
picoseconds on it. Its capture registers are therefore clocked later. The
registers that its paths end at (43 flops of u_out on eight leaf nets) get
one sg13g2_buf_2 ahead of them on their leaf net, after the tree is built
and before the repair at both corners, about 0.1 to 0.17 ns at the slow
corner. The bound for these registers is derived from the paths they serve:

* east_ready's budget of 4.7 ns leaves them 0.2 ns short of the +0.150 ns
  target with a balanced tree, so the skew must be about 0.15 ns or more.
* They launch east_valid and east_data, whose 4.7 ns output budget had
  +0.9 ns in release 2.1, and internal paths in u_out that the repair at
  both corners holds to the flow's margins. Hold into them from east_ready
  (0 ns minimum delay) had +0.17 ns at the fast corner in release 2.1. The
  skew takes from it, and the repair at both corners holds it to the
  flow's hold margin.
* Sign-off holds the registers on port paths within 300 ps of the mean
  arrival. The east registers sit 0.06 to 0.13 ns after it.

The flow also repairs the east_ready paths against a budget of 4.85 ns
instead of 4.7 ns, by a flow constraint file that reads the grade's file
and lengthens that one input delay. Sign-off and the hand-off read the
grade's file alone.

14.4 Power budget
-----------------

The budget of release 2.2 is sized from release 2.1's run C, which used
the same RTL and power recovery without tree downsizing and counted
34.38 mW with the SRAMs' states, as given in the following table.

.. table:: Power budget of release 2.2 (SRAM states counted)

   ========  ======================================================
   mW        Item
   ========  ======================================================
   34.38     run C
   -0.86     tree as chosen (T7) against release 2.1's tree as
             built (T0), skew buffers included
   33.52     estimate
   34.10     goal
   ========  ======================================================

The tree figure is the difference of the router's estimates at the tree
stage. The 70 ps recovery margin recovers a little less than run C's 50 ps,
which the estimate leaves out, and the 0.58 mW left under the goal covers
it. The goal is judged by sign-off's power check and by the own count of
the SRAMs' states on the final layout.

14.5 Margins in the flow
------------------------

Power recovery keeps a setup margin of 70 ps in the router's timer, the
sign-off floor of 50 ps plus the 18 ps by which the router read register
paths above sign-off in release 2.0, leaves the east_ready and SRAM capture
paths alone, and resizes no tree cell. The timing ECO keeps the same 70 ps
of setup and its hold margin of 40 ps. Sign-off's timing decides, and the
configuration of release 2.2 holds setup_slack_ns to at least 0.050 ns as a
goal.

14.6 Hand-off constraints
-------------------------

The top's timing of release 2.1's views gave east_ready -0.004 ns where
sign-off gives +0.035 ns. Its split on release 2.1's database is given in
the following table, each step timed flat with OpenSTA.

.. table:: East_ready setup, views against sign-off, release 2.1, slow corner

   ======  ======  ========================================================
   Slack   Change  Step
   (ns)    (ns)
   ======  ======  ========================================================
   +0.035          sign-off's parasitics and constraints
   -0.045  -0.080  hand-off constraints, whose reference register was
                   picked before the parasitics were read (2.071 ns late
                   against sign-off's 1.991 ns)
   -0.059  -0.014  input drivers taken out, as the views' check did
   -0.004  +0.055  hand-off parasitics, extracted with the flow's
                   per-micron layer values in place of the technology's
   -0.004  +0.000  views (the Liberty model in a wrapper)
   ======  ======  ========================================================

The derates are in the hand-off files and cost nothing here; without them
the same path reads +0.165 ns. The reference register is sign-off's nearest
to the mean (1.896 ns, late arrival 1.991 ns), not the clock figures' mean
of 1.862 ns, so the views were 0.080 ns less kind than sign-off from the
reference and 0.041 ns kinder from the other two causes. The hand-off
therefore extracts with the technology's layer values as sign-off does,
writes each corner's constraints in a session of its own after the
parasitics are read, so that the reference register and its arrival are
sign-off's, and the view check times the views against the grade's
constraints as sign-off reads them.

15. Spare cells in the base layers (release 2.3)
================================================

Release 2.2 has no spare cells, so a fix found after its base layers are
made needs a new all-layer release and a full mask set, as ECO 1 did.
Release 2.3 is release 2.2's RTL and netlist with spare cell sets designed
into its base layers, so that a later fix of a few tens of gates can be
made on the signal metals alone. No such fix is known, so the sets are sized
for the fixes that this block has needed or is likely to need. Its own
targets are given in the following table. Every other target of the grade
stands.

.. table:: Targets of release 2.3

   ===================  =====================================================
   Item                 Target
   ===================  =====================================================
   setup                at least +0.050 ns at every endpoint at sign-off, in
                        every mode and corner
   east_ready paths     at least +0.150 ns at sign-off
   power                at most 34.10 mW in the sustained run, by sign-off and
                        with the SRAMs' states counted
   views at the top     no negative slack at any port, within 20 ps of
                        sign-off's port slack at every port group
   utilization          51% to 55%
   spare cells          1% to 2% of the block's cells, in whole sets
   spare reach          every placement site within 200 um, x plus y, of the
                        centre of a whole set
   spare flops          clocked by their set's own gate (enable held low,
                        opened by scan_en, at most eight loads), reset from a
                        net with room, on scan_en and on a scan chain
   metal-only trial     base layers, pins and outline as released, TopMetal1
                        and TopMetal2 unchanged, east_ready's cone and the
                        east leaf clock nets unchanged, sign-off passed
   ===================  =====================================================

15.1 Mix
--------

The mix is sized from the cells of the register file, where most control
fixes land, and from ECO 1's patch, as given in the following table. The
register file's figures are the fan-in cones of its registers in release
2.2's synthesized netlist, and the patch's are its cones as the patch step
copies them from the synthesized 1.0 and 1.1 netlists (scripts/cone_cells.py).

.. table:: Cells of the register file and of ECO 1's patch

   ================================  =====  =====  ===================================
   Logic                             Flops  Cells  Main kinds
   ================================  =====  =====  ===================================
   register file, write side         2,361  3,519  a21o 64% (one hold cell a flop),
                                                   buffers 20%
   register file, read multiplexer   --     2,380  a22oi 48%, other AOI 4%, NAND 16%
   one 8-bit field                   8      21-23  2 write decode, 10 hold, 6
                                                   read-back, 2 read control
   ECO 1's patch                     17     93     NAND 27, INV 21, AOI 14, NOR 11,
                                                   a21o 9, OAI 5, AND and OR 4, BUF 2
   ================================  =====  =====  ===================================

A spare flop has its own clock gate, so a field built of spare flops needs
no hold cell. What it needs beside its flops is its write decode, its
read-back into the read multiplexer and a few gates of control, about 10 to
14 cells for eight bits. Each set therefore holds two scan flops of the
design's own type (sg13g2_sdfrbpq_1) with their clock gate (sg13g2_slgcp_1)
and reset buffer, and the logic below, so that four neighbouring sets carry
one 8-bit field with 32 logic cells and eight buffers to spare. A fix of
ECO 1's size would need about seven sets, limited by NAND gates, which is
beyond a metal-only fix by design.

.. table:: Mix of one spare set

   ==================  =====  ==============================================
   Cell                Count  Use
   ==================  =====  ==============================================
   sg13g2_sdfrbpq_1    2      register bits
   sg13g2_slgcp_1      1      the flops' own clock gate
   sg13g2_buf_1        1      the flops' own reset buffer
   sg13g2_nand2_1      2      decode, read-back
   sg13g2_nor2_1       1      decode
   sg13g2_a21oi_1      1      control
   sg13g2_a22oi_1      1      read-back into the read multiplexer
   sg13g2_o21ai_1      1      control
   sg13g2_mux2_1       1      selection, or an AND or OR with one input tied
   sg13g2_xor2_1       1      compare, parity
   sg13g2_inv_1        2      polarity
   sg13g2_buf_4        2      across 400 um, or new loads on a full net
   sg13g2_tielo        4      the tied inputs, eight a tie cell
   ==================  =====  ==============================================

The set holds 20 cells. The 43 sets of section 15.2 hold 860 cells, 86 of
them flops.

15.2 Sets and reach
-------------------

A site is reached when the centre of a whole set's bounding box lies within
200 um of it, x plus y, and every cell of a set lies within 25 um of that
centre, so that every cell of the nearest set is within 225 um. Placement
sites are the rows' sites outside the macros and the placement blockages.

The centres are rows across the band between the macro strips, each row
offset by half a pitch from the one below. With a cover of R, a row pitch p
and a row spacing s, a site between two rows lies within max(p/2, s,
(p/2 + s)/2) of a centre, and a site at the band's edge within s plus the
edge gap of the first row. With R = 190 um (the reach less 10 um for the
move onto rows and sites), p = 367 um and s = 160 um, six rows of six or
seven centres reach the band. Further centres fill what the macro gaps,
u_result and the keep-outs leave, one at a time, and any centre that the
others make redundant is dropped (scripts/spare_sites.py).

Centres keep 15 um, half a set's width, from the macros and their pin-edge
keep-outs, and 35 um from every cell of east_ready's cone, so that no set
crowds the port's paths. The own check holds each spare cell at least 10 um
from the cone on the final layout.

15.3 Clock, reset and scan
--------------------------

Each set's clock gate takes core_clk as a sink of the tree and drives only
its two flops. Its scan enable is scan_en, so the flops shift with the
chains, and its enable is held low by the set's first flop, whose D is tied
low and which reset clears. The gate then passes no clock edge in the
functional mode. A tie cell on the enable would serve the same function,
but the timer takes the gate's output as a constant when its enable is
tied, in shift mode too, and left the chains after the spare flops
untimed (Release 2.3 runs, section 2). A fix drives the gate's enable and
the flop's D in metal.

Each set's reset buffer takes the core reset from the tree that placement
repair builds, and drives only its two flops, with room for six more
loads. The flops' scan enable is scan_en, and the stitch takes them into
the chains by location.

The sets are made at the end of global placement and before the stitch,
so that their clocks trace to the root and the chains take their flops.
Their cells are put on rows and sites and stay there, and the design is
placed again round them in an incremental global placement with the flow's
density and routability settings. The logic, the tie cells, the tie nets
and the reset nets are held from the start, since placement repair rebuilt
the reset nets and merged tie nets when they were free. The flops, the
clock gates and the reset buffers keep their places but are not held
through the tree build, because the tree builder stops on a held sink and
the reset buffers' input net is buffered again. From the end of the tree stage every spare is held from
sizing, buffering, moving and removal.

15.4 Power
----------

A spare flop sees no clock edge in the functional mode, and a spare set
costs its clock gate's clock pin at every core_clk edge, the tree cells
that the 43 extra sinks add, and the leakage of its cells. By sign-off's
per-instance power on the final layout the 860 spare cells draw 0.106 mW,
of which the clock gates take 0.096 mW, against 0.58 mW left under the goal
by the own count in release 2.2. The tree that feeds the gates costs more.
The 43 gates lie 370 um apart and far from the tree's other ungated sinks,
so the tree builder gave them 15 leaf nets of their own and the tree drew
1.273 mW more than release 2.2's, and the block draws 34.890 mW with the
SRAMs' states counted, 0.79 mW over the goal. Hanging the gates on the
built tree instead moved the branches that they joined and cost an SRAM's
read paths 0.3 ns of setup (Release 2.3 runs, section 2). The goal by the
own count stands open in signoff/pending. Sign-off's power goal is met
(28.945 mW).

15.5 Detour
-----------

A spare spliced into a path takes the signal out to its set and back,
400 um of wire at the reach of 200 um, and a metal-only fix can neither
resize nor move a cell. At the slow corner, with sign-off's wire values
(2.07 ohm and 0.173 fF a micron, the capacitance times 1.12), the detour
costs an sg13g2_nand2_1 source 0.291 ns for the longer wire, the spare
sg13g2_nand2_1 0.412 ns into the 200 um back and the wires 0.018 ns, 0.721
ns in all (0.601 ns with a spare buffer driving back). Each unit's worst
setup slack on sign-off's parasitics is set against that and the 0.050 ns
goal in the following table (make g150sp-unit-slack).

.. table:: Worst setup slack by unit against a spare-cell detour, slow corner

   ================  =========  ========  ========  ======
   Unit              Endpoints  Slack     Room      Served
                                (ns)      (ns)
   ================  =========  ========  ========  ======
   u_search          1,175      +0.164    -0.607    no
   u_out             1,344      +0.175    -0.596    no
   u_interp          1,290      +0.183    -0.589    no
   u_rotator         1,133      +0.192    -0.580    no
   u_ingest          977        +0.200    -0.572    no
   u_regs            4,819      +0.208    -0.563    no
   u_result          272        +0.217    -0.554    no
   u_bank0 to 3      632        +0.236    -0.536    no
   output ports      101        +0.899    +0.127    yes
   u_axi             182        +1.701    +0.930    yes
   u_sequencer       135        +1.906    +1.135    yes
   u_coeff0 and 1    150        +2.831    +2.060    yes
   from east_ready   56         +0.191    -0.580    no
   ================  =========  ========  ========  ======

A unit is served on every path only where its worst path covers the detour,
so a metal-only fix can serve the AXI slave, the sequencer and the output
ports anywhere. In the datapath units and the register file a fix must
check the slack of the paths it touches against the detour, since their
worst paths fall 0.4 to 0.6 ns short. East_ready's cone and the output
stage are not served, and no set stands in east_ready's cone.

15.6 Margins
------------

Release 2.2's floorplan, tree plan, skew buffers, repair budget of 4.85 ns
on east_ready and margins carry over. A construction is accepted on
sign-off's east_ready figure, held by the own check at +0.150 ns, since the
router read those paths 31 to 40 ps away from sign-off in release 2.2.

15.7 Metal-only trial
---------------------

On a copy of the routed database, one set is put to use without changing
the function: a spare buffer goes into a net with ample slack, and the set's
clock gate enable and second flop's D are driven from register outputs,
with the flop's output left on its chain alone. Only the nets whose pins
change are routed again, in a session where every other net's wiring is
held as fixed wiring, and their new wiring is spliced into the released
DEF. The trial's sign-off holds the base layers, pins and outline to
release 2.3's, with TopMetal1 and TopMetal2 unchanged, and an own check
holds the wiring of east_ready's cone and of the east leaf clock nets. The
trial is not released. Its scripts (flow/trial_edit.tcl, trial_route.tcl
and trial_report.tcl) are the metal-only flow of the next fix.

16. ECO 2 in the metal layers of release 2.3 (release 2.4)
==========================================================

Software waits on irq_done for STATUS.done and polls STATUS.acc_done to
learn that the accumulation window has closed. Release 2.4 adds the
interrupt on acc_done as a change of release 2.3's signal metals alone,
made from its spare sets. The same change is a patch of the RTL (ECO 2),
so that the next all-layer release carries it as logic of its own. The
change at the registers and ports is given in the following table.

.. table:: Change of release 2.4

   ============  =================================  ==============================================
   Item          Release 2.3                        Release 2.4
   ============  =================================  ==============================================
   CTRL bit 17   reads 0, writes ignored            acc_irq_enable, RW, reset 0, written with byte
                                                    2 of CTRL as irq_enable is
   irq_done      STATUS.done and CTRL.irq_enable    (STATUS.done and CTRL.irq_enable) or
                                                    (STATUS.acc_done and CTRL.acc_irq_enable),
                                                    same latency, same clear on a handshake stop
   ID            0x5854_4501                        0x5854_4502
   ============  =================================  ==============================================

Release 2.4's own targets are given in the following table. Every other
target of the grade stands.

.. table:: Targets of release 2.4

   ===================  =====================================================
   Item                 Target
   ===================  =====================================================
   layers changed       metal and via layers only, by sign-off's [frozen]
                        table on release 2.3's database
   nets not edited      release 2.3's wiring kept (own check)
   function             the routed netlist equal to release 2.4's RTL, and
                        release 2.3's netlist seen to fail against it
   setup                at least +0.050 ns at every endpoint at sign-off, in
                        every mode and corner
   east_ready paths     at least +0.150 ns at sign-off (own check)
   hold                 not negative at sign-off, after the flow's 50 ps
   power                at most 34.10 mW by sign-off; with the SRAMs' states
                        counted, at most 10 uW above release 2.3's 34.890 mW
   views at the top     no negative slack at any port, within 20 ps of
                        sign-off's port slack at every port group
   spare sets           inventory recorded, and the spare check passing on
                        every set that the change leaves untouched
   ===================  =====================================================

16.1 Sources and points of insertion
------------------------------------

The change is written as a small module between nets of release 2.3's
final netlist (eco/eco2_change.sv). Each of its source nets is proved equal
to its term over the registers and ports of the RTL by evaluating its cone
on every pattern of the cone's inputs, so that rare decode nets (the CTRL
write enable, the CTRL select) are reused and never rebuilt from spare
cells. The sources are given in the following table (eco/eco2_map.toml).

.. table:: Fixed sources of ECO 2

   =====================  =========  =====  ======  ===============================================
   Source                 Net        Cells  Inputs  Term
   =====================  =========  =====  ======  ===============================================
   CTRL gate enable       _06450_    72     17      CTRL write performed, or reset_n low
   access_strobe[2]       _10555_    1      1       the register, through its buffer
   access_data[17]        register   0      1       the register
   status_done,           registers  0      1       the registers
   status_acc_done,
   irq_enable
   out_shift[1]           register   0      1       the register
   CTRL select            _06448_,   19-22  10      address 0x004, and its buffers
                          net4807
   CTRL select, inverted  _07661_    20     10      not address 0x004
   ID select              _08190_    18     10      address 0x000
   PARAM word bits        _06045_    3      4       address bits 5:2 not 0101
   upper address          net8660    5      6       address bits 11:6 not zero
   read completes         net4796    44     15      completion without an error, at the capture
                                                    of a register or of a result word
   result or write        _06285_    4      4       result word arriving, or a write
   result bit 17          _08751_    47     16      bit 17 of a result word read at its arrival
   =====================  =========  =====  ======  ===============================================

The points of insertion keep the stated latency. The new register is
written in the same cycle as irq_enable. The read-back of bit 17 enters the
bit-17 tree as a data input, beside the result word's bit 17, gated by the
same completion select as CTRL's bit 16, so that a CTRL read returns it in
the cycle of its capture. The first attempt put it at a data input of the
pilot words instead, which the tree qualifies with the PILOT decode, and
sign-off's equivalence check found the difference (Release 2.4 runs,
section 2). The interrupt term enters irq_level's existing gate ahead of its
handshake-stop input, so irq_done rises a cycle after either status bit as
before. No logic goes onto the axi_clk to core_clk crossing. The ID changes
at two data inputs: bit 0 now comes from the PARAM word alone, and bit 1
from the ID select. The points are given in the following table.

.. table:: Points of insertion

   ============  ======  ========  ====================================================
   Cell          Pin     Old net   Served
   ============  ======  ========  ====================================================
   _72576_       B, C    _08095_,  irq_level's next state, ahead of the handshake-stop
                         _08652_   input A
   _44789_       C1      _08751_   acknowledge_data[17], CTRL bit 17 beside the result
                                   word's bit 17
   _43167_       B1      net8775   acknowledge_data[0], ID bit 0 cleared
   _43687_       C       _07649_   acknowledge_data[1], ID bit 1 set
   ============  ======  ========  ====================================================

16.2 Mapping
------------

The module is synthesized onto the spare kinds alone and its cells are
mapped onto three sets by the output each serves, as given in the following
table (make g150eco2-edit-list, which writes eco/eco2_edit_list.txt again
and stops where it differs from the committed list). Every cell is
reconnected, and none is added, removed, resized or moved.

.. table:: Spare cells used by ECO 2

   ===  ====================  ===================================================
   Set  Cells                 Function
   ===  ====================  ===================================================
   31   second flop, clock    acc_irq_enable, its next-state multiplexer, the
        gate, mux2, a22oi,    interrupt sources and the PARAM select of ID bit 0
        nor2
   25   nand2, nor2, a21oi,   CTRL bit 17 at the bit-17 read tree
        two inv
   30   a21oi                 ID bit 1
   ===  ====================  ===================================================

The register is the set's second flop. Its gate's enable moves from the
first flop's Q to the CTRL gate's enable net, which also opens while
reset_n is low, so that the flop sees clock edges during reset. Its D is
the multiplexer of access_data[17] and its own Q on access_strobe[2]. The
first flop stays on its chain with only the chain as load. The flop keeps
its set's reset net, whose buffer hangs on the core register reset root
that also resets CTRL, so no reset pin moves and no reset or clock net
gains a load. The list's own check fails on a net with two drivers or none
and on a net over the fanout limit of 8.

16.3 Paths before the edit
--------------------------

Each new and changed path was timed before the edit on release 2.3's own
extraction, with the nets whose pins move taken off their extracted
parasitics and estimated by the timer from where their cells stand (make
g150eco2-estimate). The spare leaf clocks the new flop 0.123 ns before
CTRL's leaf at the slow corner (1.742 against 1.865 ns) and 0.041 ns before
it at the fast corner. The worst path through each group of pins for sets
31, 25 and 30 is given in the following table.

.. table:: New and changed paths before the edit, sets 31, 25 and 30

   ==============================================  ===========  ======  ========
   Path                                            Check        2.3     Estimate
                                                                (ns)    (ns)
   ==============================================  ===========  ======  ========
   strobe and data to the new flop                 slow setup   new     +4.635
   new flop to itself                              fast hold    new     +0.380
   CTRL gate enable to the spare gate              slow setup   new     +1.617
                                                   fast hold    new     +0.578
   new flop to irq_level                           slow setup   new     +3.389
                                                   fast hold    new     +0.500
   status and enable registers to irq_level        slow setup   +3.760  +3.054
   new flop to acknowledge_data[17]                slow setup   new     +4.291
                                                   fast hold    new     +0.521
   address to acknowledge_data[17]                 slow setup   +2.091  +1.476
   result word to acknowledge_data[17]             fast hold    +0.332  +0.504
   address to acknowledge_data[0]                  slow setup   +1.856  +1.726
   address to acknowledge_data[1]                  slow setup   +1.534  +0.683
   recovery at the new flop                        slow         +1.964  +1.964
   removal at the new flop                         fast         +1.442  +1.442
   new flop on its scan chain                      fast hold    +0.111  +0.226
   ==============================================  ===========  ======  ========

The candidates are given in the following table. Set 31 is the only one
near both the CTRL decode and irq_level, and set 30 the only one near the
ID bits' trees, so the choice falls on the read-back set, where sets 25 and
18 tie and set 25 lies nearer the bit-17 tree.

.. table:: Candidate sets (register, read-back, ID)

   ============  ===========  ==========  ==========
   Sets          Worst setup  Worst hold  Budgets
                 (ns)         (ns)
   ============  ===========  ==========  ==========
   31, 25, 30    +0.683       +0.226      met
   31, 18, 30    +0.683       +0.219      met
   31, 24, 30    +0.537       +0.227      met
   31, 25, 23    +0.144       +0.226      met
   25, 25, 30    \-           \-          not mapped
   ============  ===========  ==========  ==========

16.4 Power
----------

The change adds a flop, a clock gate opened on CTRL writes and ten logic
cells, so its own power is a few microwatts. A metal-only change cannot
remove the spare gates' leaf nets of release 2.3, so release 2.4 misses the
power goal by the own SRAM count as release 2.3 does. Its count must not
exceed release 2.3's by more than 10 uW, with the difference given by
group, and the miss stands in signoff/pending. The next all-layer release
takes it up.

17. ECO 2 in the logic and the spares re-clocked (release 2.5)
===============================================================

Release 2.5 is release 2.4's function laid out anew: release 2.3's RTL with
ECO 2's patch as ordinary logic (ID 0x5854_4502), a full set of spare cells,
and the spares' clock brought to the tree as cheaply as the builder allows.
The layout is the flow variant g150sp2 on release 2.3's floorplan, tree
plan, east_ready skew buffers, repair budget and margins. The targets are
those of the grade with the power goal of 34.10 mW held by sign-off and by
the own count of the SRAM states, and the setup goal of +0.050 ns.

17.1 Trace
----------

Release 2.3's tree rise of 1.277 mW over release 2.2's (sign-off's power of
each tree cell, spare gates apart) splits as given in the following table.

.. table:: Release 2.3's tree rise by level (sign-off, mW)

   =================================  =====  =====  ======
   Level                              2.2    2.3    Rise
   =================================  =====  =====  ======
   axi_clk tree                       0.298  0.294  -0.004
   core_clk above the gates           1.625  2.311  +0.686
   buffers that drive spare gates     --     0.118  +0.118
   only
   below the design's own gates       2.613  3.204  +0.591
   unit and register-group gates      0.308  0.312  +0.004
   =================================  =====  =====  ======

The rise below the gates is in the leaf buffers' sizes, not in wire: the
leaves of release 2.2 were 485 buffers of size 4 and 414 of size 8, those of
release 2.3 243 and 746. The router's estimate at the tree stage gives the
same rise (+1.278 mW), so candidates are costed there. Release 2.5's
netlist placed without any spare cell costs 1.45 mW more than release 2.2's
tree, and two of its placements differ by 0.46 mW, so a new placement's
variation is at least 0.46 mW and may be three times that, all of it in the
builder's choice of leaf sizes at about the same insertion delay. That is
above the budget below, so the logic measures of candidate e are planned
from the start.

17.2 Candidates
---------------

The candidates were built on release 2.5's netlist and costed at the tree
stage (router's estimate at the typical corner on the netlist's own
activity; spare gates' clock pins apart, 0.09 mW in every case), as given in
the following table. Runs n and off are trials of the trace, not
constructions. Run c140r's split by level was not kept, and its tree is its
total of 6.967 mW less the 0.091 mW of its spare gates' pins. Setup is the
router's worst slack at the slow corner after the tree's repair.

.. table:: Candidates at the tree stage (mW; rise over release 2.2's 5.119 mW)

   =====  ==========================================  ======  ======  ======  ======  ======  =======
   Run    Construction                                Above   Below   Tree    Rise    Setup   Share
                                                                                      (ns)
   =====  ==========================================  ======  ======  ======  ======  ======  =======
   n      no spares                                   2.179   3.839   6.567   +1.448  -0.029  --
   off    release 2.3's sets, gates off the clock     2.041   3.430   6.110   +0.991  -0.019  1.6%
   set    release 2.3's construction                  2.624   3.360   6.625   +1.506  -0.015  1.6%
   a      sets beside ungated sinks                   --      --      --      --      --      2.82%
   b      gate beside its nearest ungated sink        2.401   3.407   6.372   +1.253  +0.013  1.6%
   c      b, spare flops joined after the tree        2.270   3.509   6.343   +1.224  -0.003  1.6%
   c140   c, leaves aimed at 140 ps                   1.952   3.335   5.898   +0.779  -0.013  1.6%
   c160   c, leaves aimed at 160 ps                   2.597   3.604   6.809   +1.690  -0.034  1.6%
   c140r  c140, gates placed again after              --      --      6.876   +1.757  -0.020  1.6%
          legalization
   cap    c140r, leaf load derated to 5% of the       2.740   3.944   7.296   +2.177  +0.001  1.6%
          cells' limit
   e      c140 with the power patch                   2.554   3.812   6.904   +1.785  -0.013  1.6%
   =====  ==========================================  ======  ======  ======  ======  ======  =======

Candidate a needs 73 sets (2.82% of the cells) for the 11,659 sample sites
that lie within reach of a centre beside an ungated sink, and 6,799 sites
lie out of every such centre's reach, so it fails share and reach before any
tree is built. Candidate d (spares placed before the design) answers a
displacement that the trace does not show: the sets with their gates off
the clock cost less than no sets at all. Every other candidate's own cost is
small against the variation. The gates beside ungated sinks and the flops
joined after the tree take the spares' own branches from 0.52 mW (set
against off, one placement) to 0.02 mW, but any change of the netlist or of
the cells' places draws the leaf sizes anew. Run c140 is the lowest tree,
and it is release 2.5.

17.3 Spare clocking
-------------------

Each set keeps release 2.3's mix and construction: every flop behind its
set's gate, the gate's enable held low by the set's first flop, reset on the
core register reset root, scan enable on scan_en and every flop on a chain.
The gate is placed at the end of global placement beside the nearest flop
or unit gate that core_clk reaches without a gate (never an SRAM's clock pin
or a register-group gate), 233 um from its set on average. The spare flops
leave their gated net for the tree build, so that the builder does not
balance them, and join it afterwards, when each gated net gets a tree of its
own built to the same slew aim. A set for the spare check is its flops,
logic, reset buffer and ties, and the gate and its buffers are checked
apart: attach point, fanout, span of each segment and distance to an
ungated sink.

The tree's leaves aim at a slew of 140 ps at the slow corner, where 120 ps
gave larger leaf buffers on this placement, and sign-off's limit is 150 ps
at the typical corner.

A spare flop is clocked about 0.3 ns after its neighbours at the slow corner
and 0.15 ns at the fast corner, since its gate hangs on a leaf and its
gated net has a tree of its own. A fix that uses it loses that much setup
on its paths out, and its D needs a source whose shortest path covers the
late capture edge: release 2.3's metal-only trial, made again on release
2.5's layout, found no register output near the flop with 0.15 ns of hold
and kept the sign-off margin of 0.05 ns, and it passed its sign-off.

17.4 Power budget
-----------------

The budget for the whole tree's rise over release 2.2's is the goal less
release 2.2's own count less the spare cells' own power, 34.10 - 33.52 -
0.11 = 0.47 mW, less a reserve for the variation of at least 0.10 mW. No
candidate met it at the tree stage, and release 2.5 (run c140) draws
34.547 mW by the own count, 0.45 mW over the goal and 0.34 mW under release
2.3. The miss stands in signoff/pending. What limits it is the builder's
leaf sizing on a new placement, which neither the spare construction nor
the slew aim holds, and which a change of the netlist draws anew.

17.5 Logic measures
-------------------

The power patch eco/power2.patch, on top of ECO 2's patch, gives three
registers that change only between paths clock gates of their own, at the
level of the existing register groups (I4 remaining in u_interp, S5
remaining in u_search, O8 later_paths in u_out, 32 flops each). Each gate
opens seven times in the sustained run against 12,386 to 14,472 clocked
cycles of its unit, which gives 0.424 mW from the flops' 41.7 fJ a clocked
cycle and their leaf's 11 fJ, less 2.5 uW a gate. Each SRAM's A_WEN follows
its enable, which takes 9,026 idle edges with A_WEN high off each
coefficient buffer at 0.527 pJ an edge, 59 uW for the two. The stacked RTL
passes lint, the locked bench with ECO 2's tests (12 of 12 runs) and
equivalence of its synthesized netlist (41,903 cells), and the bench fails
with each new enable cut to job_start alone. Its layout's tree came out
1.0 mW above run c140's at the tree stage, more than the patch saves, so
release 2.5 does not carry it. The patch stays in eco/ for a release whose
tree is held.

18. ECO 3 in the metal layers (releases 1.2 and 2.6)
=====================================================

Release 1.2 is release 1.1 and release 2.6 is release 2.5, each with ECO 3
made in its signal metals. ECO 3 makes the AXI side see a core reset at
once (interface specification, section 3.2). With the plain synchronizer of
the earlier releases the slave took the fall two or three axi_clk edges
late. Until then it kept its ready outputs high, so it could accept an
access during the reset, and it took an acknowledge that the core had given
before the fall as an OKAY answer to an access whose response had not been
given. The RTL change (eco/reset.patch) builds u_core_seen as the block's
reset synchronizer, clocked by axi_clk with core_rst_n on its clear and
test_mode held low, since its output is data and its clear comes straight
from the pin. The slave itself is unchanged.

18.1 Points of change
---------------------

The chain keeps its two flops and adds no cell. Three pins move, as given in
the following table, and only the nets whose pins moved are routed again,
around every other net's wiring, with the stage of release 2.4. The edit
lists are written from each release's final netlist (scripts/reset_edit_list.py,
eco/eco3_edit_list_1_2.txt and eco/eco3_edit_list_2_6.txt), and make stops
where a list made again differs from the committed one.

.. table:: Pin moves of ECO 3

   =========  =======  =====================  =====================
   Flop       Pin      Before                 After
   =========  =======  =====================  =====================
   stage 0    D        core_rst_n, buffered   the tie-high of its
                                              reset pin
   stage 0    RESET_B  tie-high               core_rst_n, buffered
   stage 1    RESET_B  tie-high               core_rst_n, buffered
   =========  =======  =====================  =====================

The buffered core_rst_n net is the one that stage 0's D was on, ten buffers
from the pin in release 1.1 and three in release 2.5. The list's own check
fails where that net passes anything but a buffer or where a reset pin is
not on a tie-high.

18.2 Timing
-----------

The chain's reset pins are held to the reset bound of one core period, as
every pin that a reset port reaches. Their recovery slack is +5.155 ns in
release 1.2 and +5.921 ns in release 2.6 at the slow corner, where core_rst_n
reaches them 1.78 ns and 0.52 ns after the pin.

The chain's output falls with core_rst_n, at the time of the pin and not of
an axi_clk edge, and it gates the ready outputs and the slave's accept
logic. A fall must therefore reach the ready outputs within the AXI output
budget and every register that samples it within the same axi_clk cycle,
or the master and the slave can take the handshake on different edges. The
fall is given as an input on axi_clk with a budget of 4.0 ns
(constraints/xte_core_reset.sdc), read after the mode's SDC in place of its
reset bound. Sign-off's timer does not follow a clear pin to the flop's
output, so ``make reset-fall`` times these paths with the timer's clear
arcs enabled, one corner a session, on the views' netlist and parasitics.
It judges the three ready outputs against the 5.8 ns output budget and
every functional data pin of the registers on axi_clk for setup and hold,
and fails where a ready output is not reached. The release stays
asynchronous, since both chains take it through their stages.

The worst slack of the fall in that check at commit dfd0026 is given in
the following table. Every path passes through the chain.

.. table:: Slack of the fall of core_rst_n at 4.0 ns

   =======  ==============  ==============  ==============  ==============
   Release  Setup, slow     Setup, fast     Hold, slow      Hold, fast
   =======  ==============  ==============  ==============  ==============
   1.2      +1.543 ns       +3.375 ns       +2.210 ns       +0.801 ns
   2.6      +1.999 ns       +2.786 ns       +0.789 ns       +0.287 ns
   =======  ==============  ==============  ==============  ==============

The worst setup is at s_axi_wready, and the path runs from the pin through
the reset buffers, the clear of the chain's second flop, two inverters, an
AND gate and the output buffer. The budget therefore keeps 1.5 ns of
margin in release 1.2 and 2.0 ns in release 2.6. A fall launched one core period after the edge, on
a core_clk edge that is not an axi_clk edge, fails the check, as does the
check with the clear arcs off (``make reset-fall-fail``).

19. ECO 4 in the metal layers (releases 1.3 and 2.7)
=====================================================

Release 1.3 is release 1.2 and release 2.7 is release 2.6, each with ECO 4
made in its signal metals. In the earlier releases the core's reset
synchronizer (u_core_reset) is cleared by core_rst_n, so the core's reset
tree clears the flops of west_ready and east_valid at the time of the pin
and not of a core_clk edge. With the fall at its stated phase of axi_clk,
those outputs then changed while a neighbour was sampling them for the next
edge: a neighbour could take one more sample that the ingest, already in
reset, never took, and on the east side a coefficient with some fields
cleared. ECO 4 makes the core take the fall, as it takes the release,
through both stages of its synchronizer on core_clk (eco/core_reset.patch),
so that every change of the stream outputs starts from a core_clk edge.
The core's registers are then cleared after the second edge at which the
synchronizer holds the fall, E2, and the ports transfer on no edge from E3
(interface specification, section 3.2). The AXI slave, which sees the
reset at once through u_core_seen, and its timing are unchanged.

19.1 Points of change
---------------------

The synchronizer keeps its two flops. Its first flop takes core_rst_n on D
in place of a tie-high, and both take that tie-high on their reset pins. The
reset tree from the synchronizer through the test-mode multiplexer is
several buffers deep and reaches the port flops late, so the flops of
west_ready and east_valid take their clear from its root instead of their
leaves, as given in the following table. Each edit list is written from the
release's final netlist (scripts/core_reset_edit_list.py), which checks
that core_rst_n reaches the moved net through buffers alone, that each tie
is a tie cell, that a moved leaf and its new net have the same polarity
below the multiplexer, and that each spare cell is unused; make stops where
a list made again differs from the committed one.

.. table:: Pin moves of ECO 4

   =======  ===================================  ====================================================
   Release  Cells                                Change
   =======  ===================================  ====================================================
   both     u_core_reset, both flops             stage 0 D to core_rst_n, both reset pins to the tie
                                                 that stage 0's D was on
   1.3      flops of west_ready and east_valid   reset pins from their leaves to the tree's root, an
                                                 inverter of size 4
   2.7      flop of west_ready                   reset pin through spare buffer spare_24_buffer_0 from
                                                 the tree's root
   2.7      east_valid's port buffer             input from a spare NOR (spare_33_nor2_0) of the
                                                 flop's output, through spare_33_inv_0, and of the
                                                 synchronizer's output inverted, through
                                                 spare_31_buffer_0
   =======  ===================================  ====================================================

In release 2.6 the tree's root is an inverter of size 2 that also drives
the reset into the data of the bank read registers at 0.72 ns of slack. A
trial that hung both port flops' wires on it overran those paths by 0.454
ns, and one on the first buffer of its other branch left east_valid 0.928
ns late, so the flop of west_ready takes the root through a spare buffer of
size 4. East_valid cannot be met by a clear at 150 MHz at all: its flop's
clear and the port's buffer take 0.76 ns of the 1.97 ns that the 4.7 ns
budget leaves, and with the synchronizer and multiplexer before them a
buffered clear from the root reached the port 0.287 ns late. Release 2.7's
RTL therefore also holds the port low with the synchronizer's own output
(eco/core_reset_gate.patch), taken before the test-mode bypass where it is
earliest, and the flop keeps its leaf. A spare multiplexer as that gate,
on the test-mode multiplexer's output, left the port 0.139 ns late in the
router's timing, so the gate is a spare NOR fed through a spare inverter
and a spare buffer. In test mode the port then follows the flop and the
synchronizer's scan-loaded output. Spare sets 24, 31 and 33 give the five
cells, and the other 38 sets stay untouched.

19.2 Timing
-----------

Sign-off times the new data paths: core_rst_n to the first stage under the
reset bound, and in release 2.7 the synchronizer through the NOR to
east_valid against its output budget. The clear paths from the
synchronizer's second flop through the clear pins to the stream outputs
are timed by ``make reset-fall``, with the timer's clear arcs enabled, one
corner a session, on the views' netlist and parasitics. For releases 1.3
and 2.7 the check judges, beside the AXI side of section 18.2:

- setup of the fall at the first stage of both core_clk synchronizers
  (u_core_reset and u_core_late), so that the core takes a fall at its
  phase on the next core_clk edge at the latest. A first stage that sees the
  fall before its own clock edge takes it one edge early, which section 3.2
  of the interface specification allows, so their hold is reported and not
  judged;
- that the fall of the pin reaches no stream output;
- the fall of west_ready and east_valid from the synchronizer's second flop
  against their output budgets at the next edge, east_valid in release 2.7
  through its gate's input, which holds the port low from its arrival;
- hold at every stream output from that flop, so that a coefficient taken
  on E2 is as presented.

The data outputs are reported and not judged for setup, since the
handshake outputs are low by then. The worst slack in that check is given
in the following table.

.. table:: Slack of the stream outputs from the core's synchronizer

   =======  ======  ================  ================  ======================
   Release  Corner  Fall, west_ready  Fall, east_valid  Hold, stream outputs
   =======  ======  ================  ================  ======================
   1.3      slow    +1.278 ns         +0.395 ns         +1.492 ns
   1.3      fast    +2.833 ns         +1.600 ns         +0.569 ns
   2.7      slow    +0.901 ns         +0.558 ns         +0.869 ns
   2.7      fast    +2.227 ns         +1.247 ns         +0.286 ns
   =======  ======  ================  ================  ======================

On releases 1.2 and 2.6 the same check fails (``make reset-fall-fail``):
the pin reaches all 51 stream outputs, worst by -6.696 ns and -6.370 ns at
the slow corner, and from the synchronizer's flop the fall of east_valid
misses by 2.100 ns in release 1.2. The
AXI side's figures of section 18.2 hold within 0.03 ns in both releases.

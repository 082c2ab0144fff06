.. =============================================================================
.. plan.rst : specification of the block, its units, floorplan and clocking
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
gives the structure that implements them.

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
The macro's clock-to-output of 5.26 ns (5.52 ns derated) leaves no room for
logic before the capture register.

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
accumulator V holds six fraction bits: at j = 0 it loads 64 B(k) and the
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

The two coefficient buffers form one queue of 512 words: word w lies in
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
handshake: u_axi raises a request with the address, data and strobes held
steady; u_regs performs the access and raises an acknowledge with the read
data and response; u_axi drops the request; u_regs drops the acknowledge.
Every path between the domains is timed at one core_clk period.

The reset of one domain must not disturb the other. Registers that the
other domain samples (request, address, data and strobes on the AXI side;
acknowledge, read data, response and the interrupt level on the core side)
therefore have no asynchronous reset. Each domain learns of the other's
reset through a plain two-stage synchronizer of the other reset pin, and
from then on ignores the handshake. Its own crossing registers are cleared
synchronously only after a longer chain (three axi_clk stages on the AXI
side, six core_clk stages on the core side), by which time the other domain
has stopped sampling them. The handshake is cleared on both sides by either
reset, so no access is replayed, lost unanswered or invented.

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

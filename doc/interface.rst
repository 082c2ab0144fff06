.. =============================================================================
.. interface.rst : ports, registers and behaviour seen from outside
.. =============================================================================

==============================
XTE interface specification
==============================

XTE estimates the crosstalk coupling of a line that joins a vectored G.fast
group. Error samples enter at the west port and are accumulated into
least-squares estimates at 32 decimated tones for each of 32 paths. On command
each enabled path is searched for its delay, interpolated to all 2,048 tones
and streamed out of the east port at one coefficient a cycle. Software
controls the block through an AXI4-Lite slave on the north edge. This
document gives everything that is seen at the ports and registers, and is the
basis of the testbench and the reference model.

1. Ports
========

The ports are listed in the following table. Every port is synchronous to
the clock in the clock column, and each interface sits on one edge of the die.

.. table:: Ports

   =================  ====  =====  =========  =====  ==========================================
   Port               Dir   Width  Clock      Edge   Use
   =================  ====  =====  =========  =====  ==========================================
   core_clk           in    1                 south  core clock, 137.5 MHz
   axi_clk            in    1                 south  register clock, core_clk divided by two
   core_rst_n         in    1                 south  core reset, active low, its fall timed to
                                                     axi_clk (section 3.2)
   axi_rst_n          in    1                 south  register interface reset, asynchronous, active low
   scan_en            in    1                 south  scan shift enable
   test_mode          in    1                 south  test mode, bypasses the reset synchronizers
   scan_in            in    8                 west   scan chain inputs
   scan_out           out   8                 east   scan chain outputs
   west_valid         in    1      core_clk   west   error sample valid
   west_ready         out   1      core_clk   west   error sample ready
   west_data          in    48     core_clk   west   error sample
   east_valid         out   1      core_clk   east   coefficient valid
   east_ready         in    1      core_clk   east   coefficient ready
   east_data          out   64     core_clk   east   coefficient write
   s_axi_awaddr       in    12     axi_clk    north  write address
   s_axi_awvalid      in    1      axi_clk    north
   s_axi_awready      out   1      axi_clk    north
   s_axi_wdata        in    32     axi_clk    north  write data
   s_axi_wstrb        in    4      axi_clk    north  write byte strobes
   s_axi_wvalid       in    1      axi_clk    north
   s_axi_wready       out   1      axi_clk    north
   s_axi_bresp        out   2      axi_clk    north  write response
   s_axi_bvalid       out   1      axi_clk    north
   s_axi_bready       in    1      axi_clk    north
   s_axi_araddr       in    12     axi_clk    north  read address
   s_axi_arvalid      in    1      axi_clk    north
   s_axi_arready      out   1      axi_clk    north
   s_axi_rdata        out   32     axi_clk    north  read data
   s_axi_rresp        out   2      axi_clk    north  read response
   s_axi_rvalid       out   1      axi_clk    north
   s_axi_rready       in    1      axi_clk    north
   irq_done           out   1      axi_clk    north  interrupt, level, active high (section 4.3)
   =================  ====  =====  =========  =====  ==========================================

axi_clk rises with every other rising edge of core_clk. Both clocks must run
while either reset is asserted, and a reset must be held for at least 16
core_clk cycles.

2. Streams
==========

2.1 West error-sample stream
----------------------------

A sample is transferred on a rising edge of core_clk where west_valid and
west_ready are both high. The sample word is packed as follows.

.. table:: west_data fields

   =======  ====================  ==============================================
   Bits     Field                 Meaning
   =======  ====================  ==============================================
   47:40    count                 sync-symbol count, modulo 256
   39:29    tone                  subcarrier index, 0 to 2,047
   28:24    line                  reporting line, 0 to 31
   23:12    error_im              error imaginary part, two's complement
   11:0     error_re              error real part, two's complement
   =======  ====================  ==============================================

The sync-symbol count must not decrease between consecutive samples except
where it wraps from 255 to 0. A step of the count by more than one is taken
as that many symbols.

2.2 East coefficient stream
---------------------------

A coefficient is transferred on a rising edge of core_clk where east_valid
and east_ready are both high. The word is packed as follows.

.. table:: east_data fields

   =======  ==================  ================================================
   Bits     Field               Meaning
   =======  ==================  ================================================
   63:49    zero                driven low
   48       last                high on tone 2,047 of each path
   47:43    path                path slot, 0 to 31
   42:32    tone                tone, 0 to 2,047
   31:16    coefficient_im      coefficient imaginary part, two's complement
   15:0     coefficient_re      coefficient real part, two's complement
   =======  ==================  ================================================

Within a job the enabled paths are sent in increasing slot order, and each
path's tones in increasing order. Once east_valid is high it stays high, with
east_data unchanged, until the transfer takes place. Within a job, east_valid
stays high for as long as east_ready is high, from the first coefficient to
the last coefficient of the job, except while the search of the next path has
not finished (section 6.4).

3. Clocks and resets
====================

3.1 Clocks
----------

core_clk clocks everything except the AXI slave, its response registers and
the irq_done register, which run on axi_clk. Register accesses pass between
the two by a request and acknowledge handshake that works whichever core_clk
edge an axi_clk edge falls on.

3.2 Resets
----------

Each reset is released synchronously to its own clock through a two-stage
synchronizer, and the release may come at any time. When test_mode is high
the synchronizers are bypassed. axi_rst_n may be asserted at any time, and
so may core_rst_n where axi_rst_n falls with it or is already low.

While axi_rst_n is high, core_rst_n must fall within 4.0 ns after a rising
edge of axi_clk, counted as the AXI input budgets are, from the mean clock
arrival at the block's registers. The AXI slave takes that fall on the next
rising edge of axi_clk, and its ready outputs are low by then within the
AXI output budget. A fall at any other time can be taken by the master and
by the slave on different edges, so that an access is lost or answered
twice.

From releases 1.3 and 2.7 the core takes the fall of core_rst_n, as it
takes the release, through its two-stage synchronizer on core_clk. Let E1
be the first rising edge of core_clk at which the synchronizer's first
stage sees core_rst_n low. The core's registers are cleared after the next
edge, E2, and west_ready and east_valid fall after E2 within their output
budgets. Each stream port can therefore still transfer on E1 and on E2, a
sample that the ingest takes or a coefficient exactly as presented, and
transfers on no edge from E3 until after the release. A fall at its stated
phase makes E1 the axi_clk edge that launches it or the core_clk edge after
that, so that neither stream port transfers from the third core_clk edge
after the launching edge. In the earlier releases west_ready and east_valid
fall with core_rst_n at a time unrelated to core_clk.

The effect of each reset alone is given in the following table.

.. table:: Effect of each reset alone

   ==============================  =========================================  =========================================
   Item                            core_rst_n low, axi_rst_n high             axi_rst_n low, core_rst_n high
   ==============================  =========================================  =========================================
   west_ready, east_valid          low, in releases 1.3 and 2.7 from E3       unchanged, the core keeps running
   AXI ready and valid outputs     ready low, and a response already          low
                                   presented is held until taken
   access in flight                not performed, answered SLVERR during      abandoned, no response
                                   the reset or after it
   configuration, status, RESULT   return to reset values                     kept
   STATUS.overflow (release 1.1)   0, also in the first read after release    kept
   accumulators                    undefined until the next clear             kept
   job in progress                 abandoned                                  continues
   irq_done                        low from at most three core_clk cycles     low, and high again after release if
                                   after core_rst_n falls                     an enabled STATUS bit is set (section 4.3)
   ==============================  =========================================  =========================================

An access in flight is one whose address has been accepted and whose
response has not been given. An access accepted before core_rst_n falls and
answered with SLVERR may or may not have changed a register, but every
register returns to its reset value in any case. An access is never
performed twice, and no access is performed that was not requested.

The AXI ready outputs rise only once both domains are out of reset. After
core_rst_n rises the AXI slave accepts a new access within 16 core_clk
cycles. After axi_rst_n rises it accepts one within 8 axi_clk cycles.

4. Registers
============

4.1 Access rules
----------------

Registers are 32 bits wide at word addresses. Addresses are byte addresses
with bits 1:0 ignored. Byte strobes are honoured on every writable register
except DROPPED, which any write clears. A write to a read-only register, or any access to an unmapped address, is
answered with SLVERR, writes nothing and reads zero. Reserved bits read zero
and must be written as 0, since a later release may give them a meaning, as
release 2.4 did with CTRL bit 17.

Writes and reads are performed one at a time in the order in which the slave
accepts them. A write waits once AWVALID and WVALID are both high. The slave
chooses between the kinds waiting on one axi_clk edge and accepts on the
next, and takes the write first after an axi reset. A core reset alone does
not change the order. A read that follows a write to the same register
returns the written value.

An access is performed on the second core_clk edge after the one on which
the slave accepts it. A read returns the values held before that edge, and a
write or command takes effect on it. The response follows within 64 axi_clk
cycles.

4.2 Register map
----------------

The registers are listed in the following table.

.. table:: Register map

   ===============  ================  ======  ===========================================
   Offset           Name              Access  Contents
   ===============  ================  ======  ===========================================
   0x000            ID                RO      release identifier
   0x004            CTRL              RW      job settings
   0x008            CMD               WO      commands, reads zero
   0x00C            STATUS            RO/W1C  state and events
   0x010            DROPPED           RO/WC   samples dropped outside accumulation
   0x014            PARAM             RO      build parameters
   0x100 + 4p       PATH[p]           RW      victim line and enable of path p
   0x200 + 8p       PILOT_LO[p]       RW      pilot chips 0 to 15 of path p
   0x204 + 8p       PILOT_HI[p]       RW      pilot chips 16 to 31 of path p
   0x400 + 8p       RESULT_LO[p]      RO      search result of path p, bits 31:0
   0x404 + 8p       RESULT_HI[p]      RO      search result of path p, bits 63:32
   ===============  ================  ======  ===========================================

p is the path slot, 0 to 31. The fields are given in the following table.
All fields reset to zero except where the table says otherwise.

.. table:: Register fields

   ==========  =======  ==============  ============================================================
   Register    Bits     Field           Meaning
   ==========  =======  ==============  ============================================================
   CTRL        3:0      out_shift       output scaling, s in section 6.3
   CTRL        14:8     acc_periods     accumulation window in 32-symbol pilot periods, 1 to 127;
                                        reset value 1
   CTRL        16       irq_enable      irq_done follows STATUS.done
   CTRL        17       acc_irq_enable  irq_done follows STATUS.acc_done, from release 2.4
   CMD         0        clear           clear the accumulators
   CMD         1        start_acc       arm the accumulation window
   CMD         2        start_est       start estimation
   STATUS      2:0      state           0 idle, 1 clearing, 2 armed, 3 accumulating, 4 estimating
   STATUS      3        pending         a command waits for the ingest to drain or a clear to end
   STATUS      8        done            set when a job ends (section 5.3); write 1 to clear
   STATUS      9        acc_done        set when the accumulation window closes; write 1 to clear
   STATUS      10       refused         set when a command is refused; write 1 to clear
   STATUS      11       overflow        set when an accumulator update overflows, from release 1.1
                                        (section 5.2); write 1 to clear
   DROPPED     15:0     count           samples accepted outside the accumulation window,
                                        saturating at 65,535; any write clears it
   PARAM       2:0      lanes           number of search lanes L
   PATH        4:0      victim          victim line of the path
   PATH        8        enable          path enabled
   PILOT_LO    2c+1:2c  chip c          pilot chip c (0 to 15) of the path
   PILOT_HI    2c+1:2c  chip 16+c       pilot chip 16+c of the path
   RESULT      5:0      delay           best candidate delay d, 0 to 63
   RESULT      37:6     score           L1 metric of the best candidate
   RESULT      55:38    phase_step      phase step per tone, (-64 d) modulo 2^18
   ==========  =======  ==============  ============================================================

A pilot chip is +1 for 01, -1 for 10, and 0 for 00 or 11. A chip of 0 skips
the path for that symbol. RESULT bits 63:56 are zero.

The ID register reads the value of the release, as given in the following
table.

.. table:: ID by release

   ============  ============
   Release       ID
   ============  ============
   1.0 to 1.3    0x5854_4501
   2.0 to 2.3    0x5854_4501
   2.4 to 2.7    0x5854_4502
   ============  ============

4.3 Interrupt
-------------

irq_done is high while an enabled STATUS event is set:

    irq_done = (STATUS.done and CTRL.irq_enable) or (STATUS.acc_done and CTRL.acc_irq_enable)

The level is registered once on core_clk and once on axi_clk, so irq_done
follows a change of either STATUS bit or either enable two or three core_clk
cycles later, by the phase of axi_clk. Both terms take the same path, and
irq_done follows STATUS.acc_done with exactly the timing that it follows
STATUS.done. A write of 1 that clears the last enabled bit that is set
changes irq_done on the axi_clk edge 4 core_clk cycles after the one on
which the slave accepts the write, and so does a CTRL write that sets an
enable while its bit is set. CTRL.irq_enable and CTRL.acc_irq_enable
are written with byte 2 of CTRL and read back with the same timing.

irq_done is low while axi_rst_n is low. After its release irq_done follows
the level again, so an event that is still set and enabled raises it once
more. A core reset clears the STATUS bits and both enables.

5. Operation
============

5.1 Normal sequence
-------------------

Software writes the path table, the pilot table and CTRL, then issues clear,
start_acc, and after STATUS.acc_done, start_est. It waits for STATUS.done or
irq_done, and may then read the RESULT registers.

5.2 Accumulation window
-----------------------

After start_acc the block is armed. The window opens with the first sample
whose count is a multiple of 32. From then on the block keeps the relative
symbol number r, which is 0 for the opening sample and grows by
(count - previous count) modulo 256 at each sample. A sample with r below
32 x acc_periods is in the window. The first sample with r at or above that
bound closes the window, is itself left out and counted in DROPPED, sets
STATUS.acc_done and returns the block to idle. The opening sample may have
any tone and line. The window therefore holds whole 32-symbol pilot periods,
the same for every tone and line.

A sample in the window is accumulated when its tone is a multiple of 64. It
is then added into every path p for which all of these hold: PATH[p].enable
is set, PATH[p].victim equals the sample's line, and the pilot chip of path
p at index count modulo 32 is not 0. With k = tone / 64 and chip c, the
accumulator of path p at decimated tone k grows by c x error in each
component. Other samples in the window are accepted and dropped without
count. Samples outside the window are accepted, dropped and counted in
DROPPED. A read accepted 48 core_clk cycles or more after a sample's
transfer sees its effect on STATUS and DROPPED.

Accumulators are 24-bit two's complement values for each component. With
acc_periods at most 127 and each line reporting each tone at most once a
symbol they cannot overflow. A line that repeats a tone within a symbol can
overflow an accumulator. The sum then wraps, and from release 1.1
STATUS.overflow is set.

STATUS.overflow is set by any update of an accumulator whose exact real or
imaginary sum lies outside -2^23 to 2^23 - 1, in any path and at any
decimated tone. The stored sum wraps as in release 1.0, and the search uses
the wrapped value. The bit is set in the cycle after the overflowing sum is
written back to the accumulator memory. It is cleared by a write of 1, by a
clear as the clear starts (section 5.3), and by core reset.

The time from a sample to the bit is given in the following table for a
sample that updates one path and meets an idle ingest. It is counted in
core_clk cycles, from the edge on which the sample is transferred to the
edge on which the AXI slave accepts the address of a STATUS read. At 4
cycles the result depends on the phase of the accumulator updates, which
read and write the accumulator memory in alternate core_clk cycles.

.. table:: STATUS.overflow after an overflowing sample (release 1.1)

   ===================  ====================
   Read accepted        STATUS.overflow
   ===================  ====================
   3 cycles or fewer    0
   4 cycles             0 or 1
   5 cycles or more     1
   ===================  ====================

A write of STATUS takes effect at the same point as a read of STATUS whose
address is accepted in the same cycle. A write of 1 to bit 11 whose address
is accepted where such a read would still return 0 therefore meets the
overflow no later than its write-back, and leaves the bit set.

5.3 Commands
------------

A write to CMD with exactly one bit set is a command. A write with more than
one bit set is refused, and so is start_acc while CTRL.acc_periods is zero.
A write of zero does nothing. The outcome of each
command in each state is given in the following table. A refused command
sets STATUS.refused and changes nothing else.

.. table:: Commands by state

   ==================  ================================  ===============================  ================================
   State               clear                             start_acc                        start_est
   ==================  ================================  ===============================  ================================
   idle                clearing                          armed                            estimating
   clearing            refused                           held until the clear ends,       refused
                                                         then taken as in idle (idle
                                                         with pending set until armed)
   armed               window abandoned, clearing        refused                          refused
   accumulating        window abandoned, clearing        refused                          refused
   estimating          refused                           refused                          refused
   ==================  ================================  ===============================  ================================

A command that is taken waits until the ingest has drained, with west_ready
low meanwhile, so that no sample is half accumulated. The ingest drains
within 64 cycles. STATUS.pending is high while a command waits. A second
command while one waits, or while a start_acc is held, is refused.

A clear sets every accumulator to zero and takes 256 cycles. From release
1.1 it also clears STATUS.overflow in its first cycle, once the ingest has
drained. A refused clear leaves the bit as it is. start_acc takes
acc_periods at the moment it is taken. A start_acc held during a clear takes
acc_periods when it is written. start_est copies the 32 path enables
and out_shift at the moment it is taken, and the job uses only these copies.
Later writes to PATH and CTRL apply to the next job. PATH and PILOT writes
during the window apply from the next sample.

A job ends, sets STATUS.done and returns to idle when the east port has
accepted the last coefficient of the last enabled path. A job with no path
enabled ends at once. The first coefficient of a job is offered within
32 x ceil(64 / L) + 100 cycles of the acceptance of the start_est write. A
read accepted 16 cycles or more after the last coefficient's transfer sees
done and idle.

5.4 Concurrent requests
-----------------------

Where requests can meet on one address or resource, the outcome is given in
the following table.

.. table:: Concurrent requests

   ==========================================  ==============================================================
   Case                                        Outcome
   ==========================================  ==============================================================
   AXI read and write waiting together         alternated, write first after an axi reset but not
                                               after a core reset alone (section 4.1)
   read of a register being written            the value before or after the write, by acceptance order
   write of STATUS while an event sets a bit   the event wins: the bit is set
   overflow in the cycle of a STATUS write     the overflow wins: bit 11 stays set (release 1.1)
   overflow against a clear                    cannot meet. The update ends before the clear starts,
                                               and the clear then clears bit 11 (release 1.1)
   write of DROPPED while a sample is counted  the count is cleared, then the sample is counted
   RESULT read during estimation               the value before or after the search writes that path;
                                               the order is free. RESULT_LO and RESULT_HI are read
                                               apart and may come from different searches
   PATH or PILOT write during the window       applies from the next sample taken
   PATH or CTRL write during a job             applies to the next job
   command in the wrong state                  as section 5.3
   ==========================================  ==============================================================

6. Results
==========

6.1 Search
----------

Let A(k), k = 0 to 31, be the accumulators of a path, with components of 24
bits. The twiddle for index m (0 to 63) is W(m) = (Wc(m), Ws(m)), where
Ws(m) = round(1024 sin(2 pi m / 64)) taken from a quarter-wave table, and
Wc(m) = Ws(m + 16). The tables are given in the reference model. For each
candidate delay d from 0 to 63 and each k, with m = (d k) modulo 64:

    B_d(k).re = floor((A(k).re Wc(m) - A(k).im Ws(m)) / 1024)

    B_d(k).im = floor((A(k).re Ws(m) + A(k).im Wc(m)) / 1024)

The candidate's sum is S(d), the sum of B_d(k) over k, and its score is
abs(S(d).re) + abs(S(d).im). The best delay is the one with the largest
score, and the lowest d among equal scores.

6.2 Interpolation
-----------------

With d the best delay, B(k) = B_d(k). At tone t = 64 k + j, with j from 0 to
63, the interpolated value with six fraction bits is

    V(t) = 64 B(k) + j (B(k+1) - B(k))   for k below 31

    V(t) = 64 B(31)                      for k = 31

in each component. The phase at tone t is psi(t) = (t x phase_step) modulo
2^18, with phase_step = (-64 d) modulo 2^18.

6.3 Rotation and output
-----------------------

With n = psi(t) >> 8, the rotator takes S(n) = round(8192 sin(2 pi n / 1024))
from a quarter-wave table and C(n) = S(n + 256). It forms

    R.re = V.re C(n) - V.im S(n)

    R.im = V.re S(n) + V.im C(n)

and each output component is R divided by 2^(19 + s) with s = out_shift,
rounded to nearest with ties away from zero, and saturated to the range
-32,768 to 32,767.

6.4 Throughput
--------------

A coefficient leaves every cycle while east_ready is high. A path of 2,048
tones ends every 2,100 cycles or fewer in a sustained run with east_ready
held high, measured between the last coefficients of consecutive paths.

The search of a path takes 32 x ceil(64 / L) cycles, with L the number of
search lanes in PARAM. At L = 1 the search of a path loses 32 cycles to the
interpolator where the path before it shares its bank (equal slot bits 1:0),
and east_valid then falls for 32 cycles between the two paths. Otherwise
there is no pause.

7. Releases
===========

The changes seen at the ports and registers are listed in the following
table.

.. table:: Releases

   =======  ====================================================================
   Release  Change
   =======  ====================================================================
   1.0      first release
   1.1      STATUS.overflow (bit 11), set when an accumulator update overflows
   2.0      the 150 MHz grade: core_clk at 150 MHz and axi_clk at 75 MHz, with
            the ports, registers and cycle behaviour of release 1.1
   2.1      the 150 MHz grade with lower power: the ports, registers, clocks
            and cycle behaviour of release 2.0
   2.2      release 2.1's RTL on a new layout with a rebuilt clock tree: the
            ports, registers, clocks and cycle behaviour of release 2.1
   2.3      release 2.2 with spare cells in its base layers: the ports,
            registers, clocks and cycle behaviour of release 2.2
   2.4      CTRL.acc_irq_enable (bit 17), with which STATUS.acc_done raises
            irq_done, and ID 0x5854_4502, made in the metal layers of release
            2.3
   2.5      release 2.4's ports, registers, clocks and cycle behaviour on a new
            layout
   1.2      release 1.1 with the AXI slave seeing a core reset at once: ready
            low from the fall of core_rst_n, and an access in flight answered
            SLVERR, with that fall launched on a rising edge of axi_clk while
            axi_rst_n is high (section 3.2)
   2.6      release 2.5 with the same change as release 1.2
   1.3      release 1.2 with the core taking the fall of core_rst_n on
            core_clk: west_ready and east_valid fall from a core_clk edge,
            and the stream ports transfer on no edge from E3 (section 3.2)
   2.7      release 2.6 with the same change as release 1.3
   =======  ====================================================================

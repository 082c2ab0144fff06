.. =============================================================================
.. first_full_pass.rst : first pass to GDS and the first whole sign-off
.. =============================================================================

==================================
First full pass and sign-off run
==================================

The design at L = 1 was taken from synthesis to GDS with ``make final`` (8
threads, about 2 minutes) and then signed off with ``make signoff`` (9
minutes). The core is 2,246.88 x 1,126.44 um in a die of 2,287.20 x
1,171.80 um, with the two-row macro arrangement, because the placed
standard-cell area (0.78 mm2) is above the plan's minimum of 0.56 mm2. The
first version of this record gave the core as 2,390 x 1,198 um, which was
wrong. The rebuild of the same commit for the RTL freeze gave the figures
above and the same slack.

.. image:: ../doc/images/xte_routed.png
   :width: 600

The stage figures are given in the following table (ns, slow corner for
setup).

.. table:: Stages

   ==============  =======  ====  ================  =======  ===========
   Stage           WNS      TNS   Hold slow / fast  Cells    Utilization
   ==============  =======  ====  ================  =======  ===========
   place           +0.588   0     --                46,795   50.0%
   clock tree      +0.475   0     +0.223 / +0.100   48,586   51.3%
   global route    +0.364   0     +0.183 / +0.101   49,020   51.4%
   detailed route  +0.421   0     +0.119 / +0.062   49,025   51.4%
   final           +0.401   0     +0.135 / +0.076   49,025   51.4%
   ==============  =======  ====  ================  =======  ===========

Global routing left no overflow. Detailed routing started with 351
violations and ended with none. 111 antenna faults were cured with five
diodes.

The sign-off run gave SIGNOFF FAIL with 26 checks passed, among them drc,
lvs, routing, antenna, grid, ir, power, slack, clocks, electrical, sdc,
equiv, rtl, gatesim and coverage. Its lines for the misses were::

   FAIL  structure    4 of 6 items passed
   FAIL  crossings    1 of 2 items passed
   FAIL  mutants      1 of 2 items passed  (25 of 30 caught, 83 %, bar 85 %)
   ERROR record       runs/signoff.csv has no row for xte

The figures were setup slack +0.229 ns, hold slack +0.025 ns, power
30.3 mW, die area 2.68 mm2 and bench_path_cycles 2,080.

The structure misses were the fifteen zero bits of east_data and the two
ignored address bits of each AXI address, which the specification defines;
they are now listed as allowed. The crossing misses were the register
handshake between axi_clk and core_clk, which the configuration did not yet
declare as related clocks, and the reset pins into their synchronizers. Both
are now listed, but no sign-off run has yet been seen to pass with them. The
mutant survivors need better tests and stand in signoff/pending, as does the
record. Hold has only 25 ps of margin at sign-off.

The five surviving mutants of the CI run were: the clear engine's write
flag without its reset (u_sequencer), the result port's read-pending
condition, the first stage of the AXI-reset synchronizer seen from the core,
the search's read-issued condition, and bit 0 of the AXI write response.
Each needs a directed test; none is answered yet.

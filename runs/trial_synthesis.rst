.. =============================================================================
.. trial_synthesis.rst : trial synthesis and the search lane count
.. =============================================================================

==================
Trial synthesis
==================

The whole RTL was synthesized at the slow corner with every lane count
(``make synth LANES=N``, four threads). The counts are given in the following
table; logic cells leave out buffers and ties, as the sign-off size check
counts them.

.. table:: Synthesis by lane count

   =====  ======  ===========  ======  ===========
   L      Cells   Logic cells  Flops   Area (um2)
   =====  ======  ===========  ======  ===========
   1      41,340  39,062       5,763   627,128
   2      47,594  45,257       6,061   699,148
   3      53,853  51,504       6,360   770,857
   4      60,096  57,372       6,658   839,645
   =====  ======  ===========  ======  ===========

Every count is above the specification's estimate of about 31,000 cells. The
complex multipliers of the search lanes, the rotator and the de-rotation take
about 60% of the logic. Each lane adds about 6,200 cells. L = 1 is nearest to
31,000 and was chosen. Its throughput was measured in the bench's sustained
run with two consecutive enabled paths in one bank: 2,080 cycles a path
(FIGURE path_cycles in the sign-off bench run), within the limit of 2,100.
A sustained run at L = 2 was measured in a unit bench of the datapath only
(2,048 cycles); the top-level bench runs at the design's own L = 1.

Open: the block is about 33% over the planned cell count. No logic was added
or removed to move it.

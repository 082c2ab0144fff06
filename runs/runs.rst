.. =============================================================================
.. runs.rst : table of the deciding runs
.. =============================================================================

==========
XTE runs
==========

Each run that decided something is listed in the following table, with its
record. Slack is in ns at the slow corner (setup) and the worst of both
corners (hold). Area is the standard-cell area at that stage, fill left out.

.. table:: Runs

   ===  =====================  ========  ==========  ======  ======  ========  ===  =============  ==================
   No.  Run                    Stage     WNS         TNS     Hold    Overflow  DRC  Area (um2)     Record
   ===  =====================  ========  ==========  ======  ======  ========  ===  =============  ==================
   1    trial synthesis        synth     (estimate)  --      --      --        --   627,128        trial_synthesis
   2    first full pass        final     +0.401      0       +0.076  0         0    781,406        first_full_pass
   3    first whole sign-off   sign-off  +0.229      0       +0.025  0         0    781,406        first_full_pass
   4    frozen outline         final     +0.591      0       +0.083  0         0    781,170        rtl_freeze
   5    sign-off at freeze     sign-off  +0.521      0       +0.042  0         0    781,170        rtl_freeze
   6    release bars           sign-off  +0.521      0       +0.042  0         0    781,170        release_bars
   7    release 1.0            sign-off  +0.521      0       +0.042  0         0    781,170        release_1_0
   8    ECO 1, attempt 4       sign-off  +0.013      0       +0.042  0         0    783,180        eco1
   9    ECO 1 record           sign-off  +0.467      0       +0.042  0         0    783,160        eco1
   10   release 1.1            sign-off  +0.467      0       +0.042  0         0    783,160        eco1
   11   grade, run A           grt       +0.109      0       +0.100  2 edges   --   804,322        g150
   12   grade, run B           grt       +0.066      0       +0.100  2 edges   --   795,770        g150
   13   grade, run C           sign-off  +0.080      0       +0.078  0         0    794,488        g150
   14   grade, run D           grt       +0.119      0       +0.101  1 edge    --   795,625        g150
   15   grade, run E           sign-off  +0.209      0       +0.087  0         0    799,328        g150
   16   grade, run F record    sign-off  +0.209      0       +0.087  0         0    799,455        g150
   17   release 2.0            sign-off  +0.209      0       +0.087  0         0    799,455        g150
   18   power, run A           grt       +0.055      0       +0.100  7 edges   --   803,469        g150lp
   19   power, run B           recovery  +0.013      0       +0.105  0         0    793,357        g150lp
   20   power, run C           sign-off  +0.062      0       +0.104  0         0    793,905        g150lp
   21   power, run D record    sign-off  +0.035      0       +0.100  0         0    790,284        g150lp
   22   release 2.1            sign-off  +0.035      0       +0.100  0         0    790,284        g150lp
   23   tree, run A            recovery  --          --      --      0         0    --             g150lp2
   24   tree, run B record     sign-off  +0.136      0       +0.095  0         0    790,589        g150lp2
   25   release 2.2            sign-off  +0.136      0       +0.095  0         0    790,589        g150lp2
   26   spares, run A          recovery  --          --      --      1 edge    --   --             g150sp
   27   spares, run B          grt       -0.056      --      --      1 edge    --   --             g150sp
   28   spares, run C          grt       -0.029      --      --      1 edge    --   --             g150sp
   29   spares, run C2         place     --          --      --      --        --   --             g150sp
   30   spares, run D record   sign-off  +0.164      0       +0.103  0         0    810,830        g150sp
   31   spares, run E          final     -0.343      -10.08  +0.099  0         0    822,682        g150sp
   32   spares, run F          grt       -0.306      --      +0.104  0         --   --             g150sp
   33   release 2.3            sign-off  +0.164      0       +0.103  0         0    810,830        g150sp
   34   metal-only trial       sign-off  +0.164      0       +0.103  0         0    810,830        g150sp_trial
   35   ECO 2, run A           estimate  -0.001      --      +0.140  --        --   --             g150eco2
   36   ECO 2, run B           estimate  +0.252      --      +0.140  --        --   --             g150eco2
   37   ECO 2, run C           sign-off  --          --      --      0         --   810,830        g150eco2
   38   ECO 2, run D           sign-off  +0.164      0       +0.103  0         15   810,830        g150eco2
   39   release 2.4 record     sign-off  +0.164      0       +0.103  0         0    810,830        g150eco2
   40   release run, 7 rel.    sign-off  +0.164      0       +0.103  0         0    810,830        g150eco2
   41   2.5, n (no spares)     tree      -0.029      --      +0.100  --        --   --             g150sp2
   42   2.5, set               tree      -0.015      --      +0.100  --        --   --             g150sp2
   43   2.5, b                 tree      +0.013      --      +0.100  --        --   --             g150sp2
   44   2.5, c                 tree      -0.003      --      +0.100  --        --   --             g150sp2
   45   2.5, c140, first       sign-off  +0.081      0       +0.098  1         0    804,870        g150sp2
   46   2.5, c140 (release)    sign-off  +0.152      0       +0.103  2         0    821,577        g150sp2
   47   2.5, c160              tree      -0.034      --      +0.100  --        --   --             g150sp2
   48   2.5, c140r             tree      -0.020      --      +0.100  --        --   --             g150sp2
   49   2.5, cap               tree      +0.001      --      +0.100  --        --   --             g150sp2
   50   2.5, e (power patch)   final     -0.026      --      +0.106  --        --   --             g150sp2
   51   2.5, diam              final     -0.069      --      +0.103  --        --   --             g150sp2
   52   2.5, ediam             tree      +0.006      --      +0.100  --        --   --             g150sp2
   53   2.5, metal-only trial  sign-off  +0.152      0       +0.070  0         0    821,577        g150sp2
   54   release 1.2 record     sign-off  +0.469      0       +0.042  0         0    783,160        eco3
   55   release 2.6 record     sign-off  +0.152      0       +0.103  0         0    821,577        eco3
   56   release run, 10 rel.   sign-off  +0.152      0       +0.103  0         0    821,577        eco3
   57   1.2, fall of reset     sign-off  +0.469      0       +0.042  0         0    783,160        reset_fall
   58   2.6, fall of reset     sign-off  +0.152      0       +0.103  0         0    821,577        reset_fall
   59   release run, 10 rel.   sign-off  +0.152      0       +0.103  0         0    821,577        reset_fall
   60   release 1.3 record     sign-off  +0.469      0       +0.042  0         0    783,160        core_reset
   61   release 2.7 record     sign-off  +0.152      0       +0.103  0         0    821,577        core_reset
   62   1.3, release bars      sign-off  +0.469      0       +0.042  0         0    783,160        core_reset
   63   2.7, release bars      sign-off  +0.152      0       +0.103  0         0    821,577        core_reset
   64   release run, stopped   sign-off  +0.469      0       +0.042  0         0    783,160        core_reset
   ===  =====================  ========  ==========  ======  ======  ========  ===  =============  ==================

The grade's rows 11 to 16 and release 2.1's rows 18 to 22 are at 6.6665
ns. Run B stopped in its power recovery, whose route left less setup than
its margin, and runs C and D differ in power (28.43 and 27.51 mW by
sign-off, 34.38 and 33.45 mW with the SRAMs' exact states). Its global-route rows give the
flow's slack with sign-off's corner factors, and run C failed sign-off's
electrical check though its slack passed. Release 2.3's rows 26 to 32 are
at 6.6665 ns. Run A's early sign-off failed on unconstrained scan inputs,
run C2 stopped at placement with too many sets, and runs E and F, the
second and third attempts at the power goal by the own count, failed
timing in the router's final and global-route figures. Run D met every
target of sign-off and missed that power goal (34.890 mW). Release 2.4's rows 35
and 36 are the worst slack of the new and changed paths before the edit,
on release 2.3's extraction, and their WNS is that of those paths alone.
Run C's layout failed sign-off's equivalence check (CTRL bit 17 read back
as 0) and was not timed on, and run D's failed its DRC on 15 fill spacings
beside the rerouted wires. Row 39 met every target of sign-off and missed
the power goal by the own count (34.893 mW), as release 2.3 does. Row 40
is the release run of make signoff from a clean clone, which gave SIGNOFF
PASS on all seven releases with their final DEFs byte-identical, in 4.1
hours; its figures are release 2.4's.

Release 2.5's tree rows 41 to 44 and 47 to 49 give the router's worst
setup and hold after the tree's repair, on the candidates of its record,
section 3; run off, a trial of the trace, shares row 42's placement. Row 45
is run c140's first layout, whose gated nets had no tree of their own: it
failed sign-off's clock slew at the spare flops (475 ps) and ran with its
GDS removed by a rebuild under it, so its DRC and LVS did not run; its
overflow is that of its first global route, which the later routes
cleared. Row 46 is release 2.5, whose first global route left two edges
one track over, cleared before the detailed route; it met every target of
sign-off and missed the power goal by the own count (34.547 mW). Row 50 is
the power patch's layout by the router's final figures, not signed off,
and so are row 51, the sink clusters held to 100 um on release 2.5's
placement, and row 52, the same on the power patch's placement at the tree
stage. Row 53 is the metal-only trial on release 2.5's layout, whose
sign-off passed once its row was written.

Rows 54 and 55 are releases 1.2 and 2.6, ECO 3 in the metal layers of
releases 1.1 and 2.5, each with three pins moved and only the nets whose
pins moved routed again. Both met every target of sign-off, and release
2.6 missed the power goal by the own count (34.547 mW), as release 2.5
does. Row 56 is the release run of make signoff from a clean clone at
18285ff, which gave SIGNOFF PASS on all ten releases with their final DEFs
byte-identical, in 3.2 hours; its figures are release 2.6's.

Rows 57 and 58 are releases 1.2 and 2.6 signed off again at the release
bars once the fall of core_rst_n was given its phase of axi_clk and timed
by its own check. Their layouts are unchanged, and the release bars held
every figure to rows 54 and 55. Row 59 is the release run of make signoff
from a clean clone at 1e53f25, which gave SIGNOFF PASS on all ten releases
with their final DEFs byte-identical, in 2.6 hours; its figures are
release 2.6's.

Rows 60 and 61 are the recorded runs of releases 1.3 and 2.7, ECO 4 in the
metal layers of releases 1.2 and 2.6, and rows 62 and 63 the same layouts
at the release bars, which hold every figure to rows 60 and 61. Row 64 is
the release run of all twelve from a clean clone at 2d79014, stopped after
3.1 hours with nine judges and ten own checks passed and every final DEF
byte-identical; its figures are release 1.3's, whose judge it ran. Their
trials of the port flops' clear were judged by the router's final stage
and the core reset timing check alone, and are given in the record.


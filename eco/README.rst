.. =============================================================================
.. README.rst : ECO patches and edit lists
.. =============================================================================

=============================
ECO 1: accumulator overflow
=============================

Release 1.1 adds STATUS bit 11 (overflow), which is set when an accumulator
update overflows either 24-bit component (interface specification, register
map). It is made as an ECO on the routed database of release 1.0, whose
RTL, bench, model and flow scripts stay unchanged, so that make still
rebuilds that database.

The changes are two patches against the release 1.0 files:

.. table:: Patches

   ================  ==========================================================
   Patch             Contents
   ================  ==========================================================
   rtl.patch         operand-sign registers and overflow detection in the
                     ingest, the STATUS bit in the register file, one new
                     connection in the top
   bench.patch       the model's flag and the bench's overflow tests
   ================  ==========================================================

``make eco-src`` copies rtl/, tb/, model/, tests/ and design.json into
build/eco/src, applies both patches with no fuzz, and points the copy's
design file into the copy. A patch that does not apply exactly stops the
build. The other ECO targets start from that copy:

.. table:: ECO targets

   ==================  ========================================================
   Target              Result
   ==================  ========================================================
   eco-sim             the bench on the patched RTL
   eco-synth           the patched RTL synthesized, build/eco/synth
   eco-patch           cells and connections that the routed 1.0 netlist
                       needs to match it, build/eco/patch.tcl
   eco-layout          the patch on the routed 1.0 database, to GDS, in the
                       flow variant eco1
   eco-equiv           the ECO's netlist against the patched RTL
   eco-tests-fail      the new bench on the 1.0 RTL, which must fail
   eco-signoff         the project's checks and the sign-off of
                       signoff/xte_eco1.toml
   ==================  ========================================================

The logic patch is derived, not drawn. scripts/eco_patch.py simulates the
routed 1.0 netlist and the resynthesized one from the same random values at
their registers, inputs and macro outputs (65,536 patterns), whose names
survive the layout. Each register or macro input whose function differs, or
that a new register reaches, is rebuilt from the new netlist's cells down to
nets whose function the old netlist already has. A net that is one or zero
in fewer than 1 of 64 patterns (an address decode, say) is never matched
this way, and its cells are copied instead. A pin takes the nearest
equivalent net that stays within the fanout limit of 8, or its cell is
copied. New registers are scan registers, and each group of up to eight
gets a leaf clock buffer fed from a parent net of its clock that has room.
The equivalence checks then prove the result.

flow/eco_apply.tcl places each new cell where abutting filler cells give it
room, nearest the weighted mean of what it connects to, so that no released
cell moves. Each new register joins the scan chain of its nearest neighbour
on the same clock, just ahead of it. Released cells that drove only the
replaced register input are removed, and filler cells take their sites. The
nets whose pins changed are routed again incrementally, judged at global
route, and then routed in detail.

==================================
ECO 3: core reset seen at once
==================================

Releases 1.2 and 2.6 make the AXI side see a core reset as soon as
core_rst_n falls (interface specification, section 3.2). The change is made
in the metal layers of releases 1.1 and 2.5, and its files are given in the
following table.

.. table:: ECO 3 files

   ======================  ==========================================================
   File                    Contents
   ======================  ==========================================================
   reset.patch             u_core_seen built as a reset synchronizer on axi_clk,
                           cleared by core_rst_n
   reset_bench.patch       the bench's accesses of CTRL against a core reset, in the
                           core_reset run
   eco3_edit_list_1_2.txt  three pin moves on release 1.1's layout
   eco3_edit_list_2_6.txt  three pin moves on release 2.5's layout
   ======================  ==========================================================

Both patches apply after each release's own, and the bench patch touches
tb/ alone. scripts/reset_edit_list.py writes each edit list from the final
netlist of the release below it, and make stops where a list made again
differs from the committed one. The targets of release 1.2 are named
eco3-* and those of release 2.6 g150eco3-* (make help). The chain's output
falls with the pin, so the fall of core_rst_n is given a phase of axi_clk
(constraints/xte_core_reset.sdc), and ``make reset-fall`` times it.


===========================================
ECO 4: core reset taken on core_clk
===========================================

Releases 1.3 and 2.7 make the core take the fall of core_rst_n on core_clk
edges, through its reset synchronizer, so that west_ready and east_valid
fall on paths timed from a core_clk edge (interface specification, section
3.2). The change is made in the metal layers of releases 1.2 and 2.6, and
its files are given in the following table.

.. table:: ECO 4 files

   ======================  ==========================================================
   File                    Contents
   ======================  ==========================================================
   core_reset.patch        u_core_reset takes core_rst_n on its first stage's data
                           input, with no clear, so that the fall passes both stages
   core_reset_gate.patch   release 2.7 alone: east_valid at the port is also held low
                           by the synchronizer's output
   core_reset_bench.patch  the bench's stream monitor: the outputs change only on a
                           rising edge of core_clk, and are low from the third edge
                           of a core reset
   eco4_edit_list_1_3.txt  five pin moves on release 1.2's layout
   eco4_edit_list_2_7.txt  fourteen pin moves on release 2.6's layout, on the
                           synchronizer, one flop and five spare cells
   ======================  ==========================================================

The patches apply after each release's own, and the bench patch touches
tb/ alone. scripts/core_reset_edit_list.py writes each edit list from the
final netlist of the release below it, and make stops where a list made
again differs from the committed one. The targets of release 1.3 are named
eco4-* and those of release 2.7 g150eco4-* (make help), and ``make
reset-fall`` judges the stream outputs of both.

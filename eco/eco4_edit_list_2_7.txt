# ECO 4 edit list on release 2.6, written by scripts/core_reset_edit_list.py from
# its final netlist. Do not edit.
# core_rst_n reaches net2639 through 3 buffers; the reset tree's root is net8492,
# 3 cells past u_core_reset.stages\[1\]$_DFF_PN0_/Q (_39747_ _39749_ rebuffer8492), through spare buffers, the ports of u_out.east_valid gated by spare cells
cell                                pin      old net                new net                RTL line served  stands for
u_core_reset.stages\[0\]$_DFF_PN0_  D        net934                 net2639                stages <= {stages[0], reset_in_n};  -
u_core_reset.stages\[0\]$_DFF_PN0_  RESET_B  net2639                net934                 always_ff @(posedge clk)  -
u_core_reset.stages\[1\]$_DFF_PN0_  RESET_B  net2639                net934                 always_ff @(posedge clk)  -
spare_24_buffer_0                   A        spare_24_low_3         net8492                west_ready = ready & ~ingest_hold: the flop's reset, buffered  -
spare_24_buffer_0                   X        -                      eco4_ready_reset_n     west_ready = ready & ~ingest_hold: the flop's reset, buffered  -
u_ingest.ready$_DFF_PP0_            RESET_B  net14525               eco4_ready_reset_n     west_ready = ready & ~ingest_hold: leaf 17 cells below the multiplexer, 4 loads left  -
spare_31_buffer_0                   A        spare_31_low_3         _03770_                east_valid & core_taken_n: u_core_reset.stages\[1\]$_DFF_PN0_ inverted  -
spare_31_buffer_0                   X        -                      eco4_east_valid_hold   east_valid & core_taken_n: u_core_reset.stages\[1\]$_DFF_PN0_ inverted  -
spare_33_inv_0                      A        spare_33_low_2         net2329                east_valid & core_taken_n: the flop's output, inverted  -
spare_33_inv_0                      Y        -                      eco4_east_valid_n      east_valid & core_taken_n: the flop's output, inverted  -
spare_33_nor2_0                     A        spare_33_low_0         eco4_east_valid_hold   east_valid & core_taken_n  -
spare_33_nor2_0                     B        spare_33_low_0         eco4_east_valid_n      east_valid & core_taken_n  -
spare_33_nor2_0                     Y        -                      eco4_east_valid_gated  east_valid & core_taken_n  -
output2329                          A        net2329                eco4_east_valid_gated  east_valid & core_taken_n: the port's output buffer  -

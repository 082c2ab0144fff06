# ECO 4 edit list on release 1.2, written by scripts/core_reset_edit_list.py from
# its final netlist. Do not edit.
# core_rst_n reaches net2636 through 9 buffers; the reset tree's root is _03470_,
# 4 cells past u_core_reset.stages\[1\]$_DFF_PN0_/Q (_38910_ load_slew2656 _38912_ _38913_)
cell                                pin      old net       new net       RTL line served  stands for
u_core_reset.stages\[0\]$_DFF_PN0_  D        net1261       net2636       stages <= {stages[0], reset_in_n};  -
u_core_reset.stages\[0\]$_DFF_PN0_  RESET_B  net2636       net1261       always_ff @(posedge clk)  -
u_core_reset.stages\[1\]$_DFF_PN0_  RESET_B  net2636       net1261       always_ff @(posedge clk)  -
u_ingest.ready$_DFF_PP0_            RESET_B  net6685       _03470_       west_ready = ready & ~ingest_hold: leaf 11 cells below the multiplexer, 7 loads left  -
u_out.east_valid$_DFF_PP0_          RESET_B  net11971      _03470_       east_valid: leaf 17 cells below the multiplexer, 5 loads left  -

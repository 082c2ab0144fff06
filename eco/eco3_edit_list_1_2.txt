# ECO 3 edit list on release 1.1, written by scripts/reset_edit_list.py from
# its final netlist. Do not edit.
# core_rst_n reaches net10906 through 10 buffers
cell                             pin      old net       new net       RTL line served  stands for
u_core_seen.stages\[0\]$_DFF_P_  D        net10906      net1268       stages <= {stages[0], 1'b1};  -
u_core_seen.stages\[0\]$_DFF_P_  RESET_B  net1268       net10906      always_ff @(posedge clk or negedge reset_in_n)  -
u_core_seen.stages\[1\]$_DFF_P_  RESET_B  net1288       net10906      always_ff @(posedge clk or negedge reset_in_n)  -

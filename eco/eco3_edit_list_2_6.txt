# ECO 3 edit list on release 2.5, written by scripts/reset_edit_list.py from
# its final netlist. Do not edit.
# core_rst_n reaches net2643 through 3 buffers
cell                             pin      old net       new net       RTL line served  stands for
u_core_seen.stages\[0\]$_DFF_P_  D        net2643       net930        stages <= {stages[0], 1'b1};  -
u_core_seen.stages\[0\]$_DFF_P_  RESET_B  net930        net2643       always_ff @(posedge clk or negedge reset_in_n)  -
u_core_seen.stages\[1\]$_DFF_P_  RESET_B  net930        net2643       always_ff @(posedge clk or negedge reset_in_n)  -

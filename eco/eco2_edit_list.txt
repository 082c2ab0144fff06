# ECO 2 edit list on release 2.3, written by scripts/eco2_edit_list.py from
# eco/eco2_map.toml and the synthesized eco/eco2_change.sv. Do not edit.
# sets: register=31 read=25 id=30
cell                 pin   old net         new net                   RTL line served                                                                       stands for
spare_25_nand2_0     A     spare_25_low_0  spare_31_flop_1_scan_q    ctrl_word = {14'd0, acc_irq_enable, irq_enable, 1'b0, acc_periods, 4'd0, out_shift};  -
spare_25_nand2_0     B     spare_25_low_0  net4796                   ctrl_word = {14'd0, acc_irq_enable, irq_enable, 1'b0, acc_periods, 4'd0, out_shift};  -
spare_25_nand2_0     Y     -               eco2_spare_25_nand2_0_Y   ctrl_word = {14'd0, acc_irq_enable, irq_enable, 1'b0, acc_periods, 4'd0, out_shift};  -
spare_25_inv_0       A     spare_25_low_2  eco2_spare_25_nand2_0_Y   ctrl_word = {14'd0, acc_irq_enable, irq_enable, 1'b0, acc_periods, 4'd0, out_shift};  -
spare_25_inv_0       Y     -               eco2_spare_25_inv_0_Y     ctrl_word = {14'd0, acc_irq_enable, irq_enable, 1'b0, acc_periods, 4'd0, out_shift};  -
spare_25_nor2_0      A     spare_25_low_0  _06285_                   ctrl_word = {14'd0, acc_irq_enable, irq_enable, 1'b0, acc_periods, 4'd0, out_shift};  -
spare_25_nor2_0      B     spare_25_low_0  _07661_                   ctrl_word = {14'd0, acc_irq_enable, irq_enable, 1'b0, acc_periods, 4'd0, out_shift};  -
spare_25_nor2_0      Y     -               eco2_spare_25_nor2_0_Y    ctrl_word = {14'd0, acc_irq_enable, irq_enable, 1'b0, acc_periods, 4'd0, out_shift};  -
spare_25_aoi21_0     A1    spare_25_low_1  eco2_spare_25_inv_0_Y     ctrl_word = {14'd0, acc_irq_enable, irq_enable, 1'b0, acc_periods, 4'd0, out_shift};  -
spare_25_aoi21_0     A2    spare_25_low_1  eco2_spare_25_nor2_0_Y    ctrl_word = {14'd0, acc_irq_enable, irq_enable, 1'b0, acc_periods, 4'd0, out_shift};  -
spare_25_aoi21_0     B1    spare_25_low_1  _08751_                   ctrl_word = {14'd0, acc_irq_enable, irq_enable, 1'b0, acc_periods, 4'd0, out_shift};  -
spare_25_aoi21_0     Y     -               eco2_spare_25_aoi21_0_Y   ctrl_word = {14'd0, acc_irq_enable, irq_enable, 1'b0, acc_periods, 4'd0, out_shift};  -
spare_25_inv_1       A     spare_25_low_3  eco2_spare_25_aoi21_0_Y   ctrl_word = {14'd0, acc_irq_enable, irq_enable, 1'b0, acc_periods, 4'd0, out_shift};  -
spare_25_inv_1       Y     -               eco2_complete_bit17       ctrl_word = {14'd0, acc_irq_enable, irq_enable, 1'b0, acc_periods, 4'd0, out_shift};  -
spare_31_nor2_0      A     spare_31_low_0  net8660                   ID_VALUE = 32'h5854_4502 (bit 0)                                                      -
spare_31_nor2_0      B     spare_31_low_0  _06045_                   ID_VALUE = 32'h5854_4502 (bit 0)                                                      -
spare_31_nor2_0      Y     -               eco2_param_select         ID_VALUE = 32'h5854_4502 (bit 0)                                                      -
spare_30_aoi21_0     A1    spare_30_low_1  u_regs.out_shift\[1\]     ID_VALUE = 32'h5854_4502 (bit 1)                                                      -
spare_30_aoi21_0     A2    spare_30_low_1  net4807                   ID_VALUE = 32'h5854_4502 (bit 1)                                                      -
spare_30_aoi21_0     B1    spare_30_low_1  _08190_                   ID_VALUE = 32'h5854_4502 (bit 1)                                                      -
spare_30_aoi21_0     Y     -               eco2_read_bit1_n          ID_VALUE = 32'h5854_4502 (bit 1)                                                      -
spare_31_aoi22_0     A1    spare_31_low_1  spare_31_flop_1_scan_q    irq_level <= (status_done & irq_enable) | (status_acc_done & acc_irq_enable);         -
spare_31_aoi22_0     A2    spare_31_low_1  u_regs.status_acc_done    irq_level <= (status_done & irq_enable) | (status_acc_done & acc_irq_enable);         -
spare_31_aoi22_0     B1    spare_31_low_1  u_regs.irq_enable         irq_level <= (status_done & irq_enable) | (status_acc_done & acc_irq_enable);         -
spare_31_aoi22_0     B2    spare_31_low_1  u_regs.status_done        irq_level <= (status_done & irq_enable) | (status_acc_done & acc_irq_enable);         -
spare_31_aoi22_0     Y     -               eco2_irq_sources_n        irq_level <= (status_done & irq_enable) | (status_acc_done & acc_irq_enable);         -
spare_31_mux2_0      A0    spare_31_low_2  spare_31_flop_1_scan_q    if (access_strobe[2]) acc_irq_enable <= access_data[17];                              -
spare_31_mux2_0      A1    spare_31_low_2  u_regs.access_data\[17\]  if (access_strobe[2]) acc_irq_enable <= access_data[17];                              -
spare_31_mux2_0      S     spare_31_low_2  _10555_                   if (access_strobe[2]) acc_irq_enable <= access_data[17];                              -
spare_31_mux2_0      X     -               eco2_acc_irq_enable_next  if (access_strobe[2]) acc_irq_enable <= access_data[17];                              -
spare_31_flop_1      D     spare_31_low_0  eco2_acc_irq_enable_next  if (access_strobe[2]) acc_irq_enable <= access_data[17];                              u_regs.acc_irq_enable
spare_31_clock_gate  GATE  spare_31_hold   _06450_                   .enable (ctrl_write | ~reset_n) of u_ctrl_gate                                        u_regs.acc_irq_enable
_72576_              B     _08095_         eco2_irq_sources_n        irq_level <= (status_done & irq_enable) | (status_acc_done & acc_irq_enable);         -
_72576_              C     _08652_         eco2_irq_sources_n        irq_level <= (status_done & irq_enable) | (status_acc_done & acc_irq_enable);         -
_44789_              C1    _08751_         eco2_complete_bit17       ctrl_word = {14'd0, acc_irq_enable, irq_enable, 1'b0, acc_periods, 4'd0, out_shift};  -
_43167_              B1    net8775         eco2_param_select         ID_VALUE = 32'h5854_4502 (bit 0)                                                      -
_43687_              C     _07649_         eco2_read_bit1_n          ID_VALUE = 32'h5854_4502 (bit 1)                                                      -

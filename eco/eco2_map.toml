# =============================================================================
# eco2_map.toml : ECO 2 sources, insertion points and spare sets
# =============================================================================

# Nets are named as in release 2.3's final netlist. Each source net is
# proved equal to its RTL term over the registers and ports of its cone, by
# every pattern of them. Terms are written with eq(register, high, low,
# value), reg(name), port(name), either(terms), the operators & | ~ ^ and
# the named terms below as $name.

[terms]
no_stop     = "(reg('u_axi_seen.stages[1]') & reg('u_core_late.stages[5]'))"
hit_low     = "either([eq('u_regs.access_address', 11, 2, word) for word in range(6)])"
hit_path    = "eq('u_regs.access_address', 11, 7, 0b00010)"
hit_pilot   = "eq('u_regs.access_address', 11, 8, 0b0010)"
hit_result  = "eq('u_regs.access_address', 11, 8, 0b0100)"
read_only   = "(eq('u_regs.access_address', 11, 2, 0) | eq('u_regs.access_address', 11, 2, 5) | $hit_result)"
error       = "(~($hit_low | $hit_path | $hit_pilot | $hit_result) | (reg('u_regs.access_write') & $read_only))"
result_read = "(~reg('u_regs.access_write') & $hit_result)"

# -----------------------------------------------------------------------------
# Spare sets
# -----------------------------------------------------------------------------

# Set "register" holds the new flop and the logic near CTRL, irq_level and
# the address decode, set "read" the read-back term at the end of the bit-17
# tree, and set "id" the logic of read bit 1 near its tree and the ID decode.
[sets]
register = 31
read     = 25
id       = 30

# -----------------------------------------------------------------------------
# The new register
# -----------------------------------------------------------------------------

[register]
rtl         = "u_regs.acc_irq_enable"
flop        = "flop_1"
set         = "register"
port        = "acc_irq_enable"
next        = "acc_irq_enable_next"
line        = "if (access_strobe[2]) acc_irq_enable <= access_data[17];"
gate_nets   = ['_06450_']
gate_term   = """(reg('u_regs.access_active') & reg('u_axi_seen.stages[1]') & reg('u_core_late.stages[5]')
                & reg('u_regs.access_write') & eq('u_regs.access_address', 11, 2, 0x001))
               | ~((port('test_mode') & port('core_rst_n')) | (~port('test_mode') & reg('u_core_reset.stages[1]')))"""
gate_line   = ".enable (ctrl_write | ~reset_n) of u_ctrl_gate"
ctrl_flops  = "u_regs.irq_enable$_DFFE_PP0P_"

# -----------------------------------------------------------------------------
# Fixed sources
# -----------------------------------------------------------------------------

[[source]]
port = "access_strobe_2"
nets = ['u_regs.access_strobe\[2\]', '_10555_', 'net2745']
term = "reg('u_regs.access_strobe[2]')"

[[source]]
port = "access_data_17"
nets = ['u_regs.access_data\[17\]']
term = "reg('u_regs.access_data[17]')"

[[source]]
port = "status_done"
nets = ['u_regs.status_done']
term = "reg('u_regs.status_done')"

[[source]]
port = "irq_enable"
nets = ['u_regs.irq_enable']
term = "reg('u_regs.irq_enable')"

[[source]]
port = "status_acc_done"
nets = ['u_regs.status_acc_done']
term = "reg('u_regs.status_acc_done')"

[[source]]
port = "out_shift_1"
nets = ['u_regs.out_shift\[1\]']
term = "reg('u_regs.out_shift[1]')"

[[source]]
port = "hit_ctrl"
nets = ['_06448_', 'net4807', 'net4808', 'net13116']
term = "eq('u_regs.access_address', 11, 2, 0x001)"
prefer = { id = ['net4807'] }

[[source]]
port = "hit_ctrl_n"
nets = ['_07661_']
term = "~eq('u_regs.access_address', 11, 2, 0x001)"

[[source]]
port = "hit_id"
nets = ['_08190_']
term = "eq('u_regs.access_address', 11, 2, 0x000)"

[[source]]
port = "param_low_n"
nets = ['_06045_']
term = "~eq('u_regs.access_address', 5, 2, 0b0101)"

[[source]]
port = "region_high"
nets = ['net8660']
term = "~eq('u_regs.access_address', 11, 6, 0)"

[[source]]
port = "complete_select"
nets = ['net4796']
term = "$no_stop & ~$error & ((reg('u_regs.access_active') & ~$result_read) | reg('u_regs.result_delay[1]'))"

[[source]]
port = "result_or_write"
nets = ['_06285_']
term = "(reg('u_regs.result_delay[1]') & $no_stop) | reg('u_regs.access_write')"

[[source]]
port = "result_bit17"
nets = ['_08751_']
term = """reg('u_regs.result_delay[1]') & $no_stop & ~reg('u_regs.access_address[2]') & ~$error
          & reg('u_result.capture_written') & reg('u_result.capture[17]')"""

# -----------------------------------------------------------------------------
# Points of insertion
# -----------------------------------------------------------------------------

[[output]]
port  = "irq_sources_n"
set   = "register"
pins  = ["_72576_/B", "_72576_/C"]
line  = "irq_level <= (status_done & irq_enable) | (status_acc_done & acc_irq_enable);"

[[output]]
port  = "complete_bit17"
set   = "read"
pins  = ["_44789_/C1"]
line  = "ctrl_word = {14'd0, acc_irq_enable, irq_enable, 1'b0, acc_periods, 4'd0, out_shift};"

[[output]]
port  = "param_select"
set   = "register"
pins  = ["_43167_/B1"]
line  = "ID_VALUE = 32'h5854_4502 (bit 0)"

[[output]]
port  = "read_bit1_n"
set   = "id"
pins  = ["_43687_/C"]
line  = "ID_VALUE = 32'h5854_4502 (bit 1)"

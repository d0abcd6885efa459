# Spare-cell map of the saturating count

# Written by hand from the derivative's final netlist of release 1.3. Every name below is a cell of that
# netlist; the ECO stage checks each one's master and role before it changes anything.

# Signals that the new gates read, each the output pin of a start cell
set spare_signals {
  count_pulse_n      {u_register_bank/symbol_clipped_q$_DFF_P_ QN}
  top_bit_n          {u_register_bank/clipped_symbols[15]$_DFFE_PP_ QN}
  low_bits_not_full  {u_register_bank/_0638_ Y}
  register_access_n  {u_register_bank/_0468_ Y}
  write_n            {u_cdc_handshake/access_write$_DFFE_PP_ QN}
  index_0_n          {u_cdc_handshake/access_index[0]$_DFFE_PP_ QN}
  index_1_n          {u_cdc_handshake/access_index[1]$_DFFE_PP_ QN}
  index_2_n          {u_cdc_handshake/access_index[2]$_DFFE_PP_ QN}
  reset_n            {rebuffer744 Y}
}

# Start points that a signal must have: counter bits, or cells by name
set spare_supports {
  low_bits_not_full  {bits 0 14}
  register_access_n  {cells u_cdc_handshake/access_start$_SDFF_PP0_ u_cdc_handshake/access_target[0]$_DFFE_PP_
                      u_cdc_handshake/access_target[1]$_DFFE_PP_ u_register_bank/table_request$_DFFE_PP_}
}

# Gates of the change, all in group 20: spare cell, master, inputs by signal, output signal
set spare_gates {
  {spare_20_11 INVx2_ASAP7_75t_L   {A count_pulse_n} count_pulse}
  {spare_20_04 OAI21x1_ASAP7_75t_L {A1 low_bits_not_full A2 top_bit_n B count_pulse} count_step_n}
  {spare_20_09 NOR2x1_ASAP7_75t_L  {A register_access_n B write_n} register_write}
  {spare_20_06 OR2x2_ASAP7_75t_L   {A index_2_n B index_0_n} index_not_5_high}
  {spare_20_07 NAND2x1_ASAP7_75t_L {A register_write B index_1_n} write_not_5_low}
  {spare_20_03 AO22x1_ASAP7_75t_L  {A1 reset_n A2 index_not_5_high B1 reset_n B2 write_not_5_low} count_reset_n_gate}
  {spare_20_13 BUFx2_ASAP7_75t_L   {A count_reset_n_gate} count_reset_n}
  {spare_20_12 INVx2_ASAP7_75t_L   {A count_reset_n} count_reset}
}

# Inputs of the counter's own gates that move to a new signal: the core reset in each sense, wherever the
# counter's next-state logic reads it
set spare_moves {
  {reset_n count_reset_n}
  {reset   count_reset}
}

# Nets that a gate takes over: the count pulse's net keeps its wiring to the counter's gates and is driven
# by the gated pulse, while the pulse register and its other loads move to a new net of the old signal
set spare_takeovers {
  {count_pulse_n count_step_n}
}

# Counter registers, whose next-state logic is the cone that the moves apply to
set spare_counter {u_register_bank/clipped_symbols\[*\]$_DFFE_PP_}
set spare_core_reset {u_reset_control/core_rst$_DFF_P_}

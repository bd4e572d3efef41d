# lirone_pri ECO rectification of the read value

# Release 1.0's read multiplexer gives 0 at index 6, so the count is ORed into each read-value bit
# under the index-6 select, in front of the D pin of u_ahb.read_hold_q. The select is
# !table_read_done && in_registers && index == 6, and table_read_done is u_model.land_q == 3.
# The flip-flops have only QN, so count & select is NOR(QN, !select).

# Outputs of release 1.0's registers, by RTL name
set rectify_inputs {
  {a11_n {u_ahb.command_address_q[11]} QN}
  {a10_n {u_ahb.command_address_q[10]} QN}
  {a9_n  {u_ahb.command_address_q[9]}  QN}
  {a8_n  {u_ahb.command_address_q[8]}  QN}
  {a7_n  {u_ahb.command_address_q[7]}  QN}
  {a6_n  {u_ahb.command_address_q[6]}  QN}
  {a5_n  {u_ahb.command_address_q[5]}  QN}
  {a4_n  {u_ahb.command_address_q[4]}  QN}
  {a3_n  {u_ahb.command_address_q[3]}  QN}
  {a2_n  {u_ahb.command_address_q[2]}  QN}
  {land1_n {u_model.land_q[1]} QN}
  {land0_n {u_model.land_q[0]} QN}
}

# Decode the select: a[11:5] == 0, a[4:2] == 3'b110, land_q != 3
set rectify_gates {
  {eco_rect_high   AND4x1_ASAP7_75t_L {A a11_n B a10_n C a9_n D a8_n Y eco_rect_high}}
  {eco_rect_low    AND4x1_ASAP7_75t_L {A a7_n B a6_n C a5_n D a2_n Y eco_rect_low}}
  {eco_rect_ones   NOR2x1_ASAP7_75t_L {A a4_n B a3_n Y eco_rect_ones}}
  {eco_rect_table  OR2x2_ASAP7_75t_L  {A land1_n B land0_n Y eco_rect_table}}
  {eco_rect_select AND4x1_ASAP7_75t_L {A eco_rect_high B eco_rect_low C eco_rect_ones D eco_rect_table Y eco_rect_select}}
  {eco_rect_select_n INVx1_ASAP7_75t_L {A eco_rect_select Y eco_rect_select_n}}
}

# Gate one bit: @ is its index, COUNT_QN the count flop's QN and OLD_D the net on release 1.0's D pin
set rectify_bit {
  {eco_rect_term_@ NOR2x1_ASAP7_75t_L {A eco_rect_select_n B COUNT_QN Y eco_rect_term_@}}
  {eco_rect_d_@    OR2x2_ASAP7_75t_L  {A eco_rect_term_@ B OLD_D Y eco_rect_d_@}}
}
set rectify_register {u_ahb.read_hold_q[@]}
set rectify_count {u_ahb.integ_count_q[@]}
set rectify_width 32

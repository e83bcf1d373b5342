# REGISTER FILE OF RELEASE 1.2
# A write to ID or LANE_STATUS and a read of TAP_COMMAND end with SLVERR, and ID reads 0x5356_5202. Each next
# state equals the patched RTL's for every register value, not only for the states that the engine reaches, so
# that equivalence holds register by register. In EXEC the state goes to RESPOND exactly when the access
# finishes, and a finish without an error there is a local register access. Bits 2 and 4 of the access's address
# register then tell the three registers from the other local ones. The response error's next state gains that
# case; bits 0 and 1 of the read data's next state, 1 and 0 on a read of ID in 1.1, are inverted then.
set regs u_axi_regs
proc flop {name} {
  return "$::regs.$name\$_DFFE_PP_"
}
set state_0_n [eco_net [flop state\[0\]] QN]
set state_1_n [eco_net [flop state\[1\]] QN]
set state_2_n [eco_net [flop state\[2\]] QN]
set state_0_next [eco_net [flop state\[0\]] D]
set state_1_next [eco_net [flop state\[1\]] D]
set state_2_next [eco_net [flop state\[2\]] D]
set write_n [eco_net [flop op_write] QN]
set error_next [eco_net [flop response_error] D]
set data_0_next [eco_net [flop s_axi_rdata\[0\]] D]
set data_1_next [eco_net [flop s_axi_rdata\[1\]] D]
set write_2_n [eco_net [flop aw_addr\[2\]] QN]
set write_4_n [eco_net [flop aw_addr\[4\]] QN]
set read_2_n [eco_net [flop ar_addr\[2\]] QN]
set read_3_n [eco_net [flop ar_addr\[3\]] QN]
set read_4_n [eco_net [flop ar_addr\[4\]] QN]

# EXEC (3'd1) GOING TO RESPOND (3'd5)
# The next state arrives late (it waits for the AXI ready inputs in RESPOND), so it joins each function at its
# last gate but one.
set busy [eco_gate nand2 [flop state\[1\]] "state bit 2 or 1 set" eco1_busy [list A $state_2_n B $state_1_n]]
set exec [eco_gate nor2 [flop state\[0\]] "state is EXEC" eco1_exec [list A $busy B $state_0_n]]
set next_20 [eco_gate nand2 [flop state\[2\]] "next state bits 2 and 0 not both set" eco1_next_20 \
  [list A $state_2_next B $state_0_next]]
set respond [eco_gate nor2 [flop state\[1\]] "next state is RESPOND" eco1_respond [list A $next_20 B $state_1_next]]

# NEW ERRORS
# A write to 0x0000 or 0x0008 (bits 4 and 2 low), a read of 0x0010 (bit 4 high, bit 2 low)
set write [eco_gate inv [flop op_write] "access is a write" eco1_write [list A $write_n]]
set write_hit [eco_gate mux2 [flop aw_addr\[2\]] "write address bits 4 and 2 low" eco1_write_hit \
  [list A1 $write_2_n A2 $write_4_n]]
set read_2 [eco_gate inv [flop ar_addr\[2\]] "read address bit 2" eco1_read_2 [list A $read_2_n]]
set read_hit [eco_gate nor2 [flop ar_addr\[4\]] "read address bit 4 high, bit 2 low" eco1_read_hit \
  [list A $read_2 B $read_4_n]]
set hit [eco_gate mux2 [flop op_write] "access hits a new error" eco1_hit \
  [list A1 $write A2 $write_hit B1 $write_n B2 $read_hit]]
set exec_hit [eco_gate mux2 [flop response_error] "access in EXEC hits a new error" eco1_exec_hit \
  [list A1 $exec A2 $hit]]
set error_new [eco_gate mux2 [flop response_error] "response error next state" eco1_error_next \
  [list A1 $respond A2 $exec_hit B1 $error_next B2 $error_next]]
eco_connect [eco_inst [flop response_error]] D $error_new

# ID 0x5356_5202
# A read of 0x0000 (bits 4, 3 and 2 low) that finishes in EXEC without an error
set read_43 [eco_gate nand2 [flop ar_addr\[3\]] "read address bit 4 or 3 set" eco1_read_43 \
  [list A $read_3_n B $read_4_n]]
set read_id [eco_gate nor2 [flop ar_addr\[2\]] "read address of ID" eco1_read_id [list A $read_43 B $read_2]]
set exec_read [eco_gate mux2 [flop s_axi_rdata\[0\]] "read in EXEC" eco1_exec_read [list A1 $exec A2 $write_n]]
set id_miss [eco_gate nand2 [flop s_axi_rdata\[0\]] "not a read of ID in EXEC" eco1_id_miss \
  [list A $exec_read B $read_id]]
set id_ok [eco_gate nor2 [flop s_axi_rdata\[0\]] "read of ID in EXEC without an error" eco1_id_ok \
  [list A $error_next B $id_miss]]
set id_read [eco_gate mux2 [flop s_axi_rdata\[1\]] "read of ID finishes" eco1_id_read [list A1 $respond A2 $id_ok]]
set data_1_new [eco_gate xor2 [flop s_axi_rdata\[1\]] "read data bit 1 next state" eco1_data_1_next \
  [list A $data_1_next B $id_read]]
set data_0_new [eco_gate xor2 [flop s_axi_rdata\[0\]] "read data bit 0 next state" eco1_data_0_next \
  [list A $data_0_next B $id_read]]
eco_connect [eco_inst [flop s_axi_rdata\[1\]]] D $data_1_new
eco_connect [eco_inst [flop s_axi_rdata\[0\]]] D $data_0_new

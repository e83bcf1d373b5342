# REGISTER FILE OF RELEASE 1.2
# A write to ID or LANE_STATUS and a read of TAP_COMMAND end with SLVERR, and ID reads 0x5356_5202. In EXEC a
# local access finishes at once, so the valid registers' next state tells a finishing write from a finishing read,
# and each takes its own address register, whose bit 2 and bit 4 tell the three registers from the other local
# ones. The response error's next state gains that case; bits 0 and 1 of the read data's next state are inverted
# on a read of ID that finishes without an error, whose old value there is 01.
set regs u_axi_regs
proc flop {name} {
  return "$::regs.$name\$_DFFE_PP_"
}
set state_0_n [eco_net [flop state\[0\]] QN]
set state_1_n [eco_net [flop state\[1\]] QN]
set state_2_n [eco_net [flop state\[2\]] QN]
set write_finish [eco_net [flop s_axi_bvalid] D]
set read_finish [eco_net [flop s_axi_rvalid] D]
set error_next [eco_net [flop response_error] D]
set data_0_next [eco_net [flop s_axi_rdata\[0\]] D]
set data_1_next [eco_net [flop s_axi_rdata\[1\]] D]
set write_2_n [eco_net [flop aw_addr\[2\]] QN]
set write_4_n [eco_net [flop aw_addr\[4\]] QN]
set read_2_n [eco_net [flop ar_addr\[2\]] QN]
set read_3_n [eco_net [flop ar_addr\[3\]] QN]
set read_4_n [eco_net [flop ar_addr\[4\]] QN]

# STATE EXEC (3'd1)
set busy [eco_gate nand2 [flop state\[1\]] "state 2 or 1" eco1_busy [list A $state_2_n B $state_1_n]]
set exec [eco_gate nor2 [flop state\[0\]] "state is EXEC" eco1_exec [list A $busy B $state_0_n]]

# NEW ERRORS
# A write to 0x0000 or 0x0008 (bits 4 and 2 low), a read of 0x0010 (bit 4 high, bit 2 low)
set write_hit [eco_gate mux2 [flop aw_addr\[2\]] "write address bits 4 and 2 low" eco1_write_hit \
  [list A1 $write_2_n A2 $write_4_n]]
set read_2 [eco_gate inv [flop ar_addr\[2\]] "read address bit 2" eco1_read_2 [list A $read_2_n]]
set read_hit [eco_gate nor2 [flop ar_addr\[4\]] "read address bit 4 high, bit 2 low" eco1_read_hit \
  [list A $read_2 B $read_4_n]]
set finish_hit [eco_gate mux2 [flop s_axi_bvalid] "finishing access hits a new error" eco1_finish_hit \
  [list A1 $write_finish A2 $write_hit B1 $read_finish B2 $read_hit]]
set error_new [eco_gate mux2 [flop response_error] "response error next state" eco1_error_next \
  [list A1 $exec A2 $finish_hit B1 $error_next B2 $error_next]]
eco_connect [eco_inst [flop response_error]] D $error_new

# ID 0x5356_5202
# A read of 0x0000 (bits 4, 3 and 2 low) that finishes in EXEC without an error
set read_43 [eco_gate nand2 [flop ar_addr\[3\]] "read address bit 4 or 3" eco1_read_43 [list A $read_3_n B $read_4_n]]
set read_id [eco_gate nor2 [flop ar_addr\[2\]] "read address of ID" eco1_read_id [list A $read_43 B $read_2]]
set read_exec [eco_gate mux2 [flop s_axi_rvalid] "read finishes in EXEC" eco1_read_exec [list A1 $exec A2 $read_finish]]
set id_miss [eco_gate nand2 [flop s_axi_rdata\[0\]] "not a read of ID in EXEC" eco1_id_miss \
  [list A $read_exec B $read_id]]
set id_read [eco_gate nor2 [flop s_axi_rdata\[0\]] "read of ID without an error" eco1_id_read \
  [list A $error_next B $id_miss]]
set data_1_new [eco_gate xor2 [flop s_axi_rdata\[1\]] "read data bit 1 next state" eco1_data_1_next \
  [list A $data_1_next B $id_read]]
set data_0_new [eco_gate xor2 [flop s_axi_rdata\[0\]] "read data bit 0 next state" eco1_data_0_next \
  [list A $data_0_next B $id_read]]
eco_connect [eco_inst [flop s_axi_rdata\[1\]]] D $data_1_new
eco_connect [eco_inst [flop s_axi_rdata\[0\]]] D $data_0_new

# FEC LABELING
# Bit 0 of each rail of dec_data is inverted between the decision register and the port's output buffer.
foreach bit {0 2 4 6 8 10} {
  set port "dec_data\[$bit\]"
  set buffer [eco_driver $port]
  set decision [eco_net [$buffer getName] A]
  set inverter [eco_spare inv $buffer "inverts $port"]
  set labeled [eco_new_net eco1_dec_data_$bit]
  eco_connect $inverter A $decision
  eco_connect $inverter Y $labeled
  eco_connect $buffer A $labeled
}

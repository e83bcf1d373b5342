module svr (clk_core);
  input clk_core;
endmodule

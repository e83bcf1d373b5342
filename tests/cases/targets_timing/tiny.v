module tiny (clk_core, half_clk_en, d, q);
  input clk_core;
  input half_clk_en;
  input d;
  output q;
  wire half_clock;
  wire first_n;
  wire second_n;
  wire third_n;
  wire zero;

  TIELOx1_ASAP7_75t_L u_zero (.L(zero));
  ICGx2_ASAP7_75t_L u_half_gate (.CLK(clk_core), .ENA(half_clk_en), .SE(zero), .GCLK(half_clock));
  DFFHQNx1_ASAP7_75t_L u_first (.CLK(clk_core), .D(d), .QN(first_n));
  DFFHQNx1_ASAP7_75t_L u_second (.CLK(half_clock), .D(first_n), .QN(second_n));
  DFFHQNx1_ASAP7_75t_L u_third (.CLK(clk_core), .D(second_n), .QN(third_n));
  BUFx2_ASAP7_75t_L u_out (.A(third_n), .Y(q));
endmodule

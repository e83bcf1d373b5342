/^  clock_gate u_core_gate (/i\
  logic stale_enable;\
\
  always_ff @(posedge clk_core) begin\
    stale_enable <= stale_enable;\
  end\

s/^    \.enable      (core_clk_en),$/    .enable      (core_clk_en \&\& stale_enable),/

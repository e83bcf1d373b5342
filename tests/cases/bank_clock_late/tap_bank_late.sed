/^);$/a\
\
  logic read_enable_late;\
  logic write_enable_late;\
\
  always_ff @(posedge read_clk) begin\
    read_enable_late <= read_enable;\
  end\
\
  always_ff @(posedge write_clk) begin\
    write_enable_late <= write_enable;\
  end
s/^\( *\.enable *\)(read_enable)/\1(read_enable_late)/
s/^\( *\.enable *\)(write_enable)/\1(write_enable_late)/

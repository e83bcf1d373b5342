// Scan shift of the top netlist, with the lane netlists inside, through its eight chains.
`timescale 1ps/1ps
module svr_scan_tb;

  localparam int PERIOD     = 8000;
  localparam int MAX_CYCLES = 1 << 16;

  logic       scan_clk  = 1'b0;
  logic       scan_mode = 1'b1;
  logic       scan_en   = 1'b1;
  logic [7:0] scan_in   = 8'd0;
  wire  [7:0] scan_out;
  logic [7:0] stimulus [MAX_CYCLES];
  int         cycles;
  int         trace;
  int         probe;
  string      path;

  // clk_core and every functional input stay unknown, so the shift can depend on none of them
  svr dut (
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "no +cycles");
    if (!$value$plusargs("stimulus=%s", path)) $fatal(1, "no +stimulus");
    $readmemb(path, stimulus, 0, cycles - 1);
    if (!$value$plusargs("trace=%s", path)) $fatal(1, "no +trace");
    trace = $fopen(path, "w");
    if (!$value$plusargs("probe=%s", path)) $fatal(1, "no +probe");
    probe = $fopen(path, "w");

    // SHIFT
    // The scan inputs change while the clock is low, and scan_out is sampled just before each rising edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #(PERIOD / 2 - 1000);
      $fdisplay(trace, "%b", scan_out);
      #1000;
      scan_clk = 1'b1;
      #(PERIOD / 2);
      scan_clk = 1'b0;
    end
    #(PERIOD / 2 - 1000);
    $fdisplay(trace, "%b", scan_out);

    // CHAIN STATE
    `include "scan_probe.svh"

    $fclose(trace);
    $fclose(probe);
    $display("scan shift: %0d cycles done", cycles);
    $finish;
  end

endmodule

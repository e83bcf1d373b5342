// Scan shift of the lane netlist through its one chain.
`timescale 1ps/1ps
module svr_lane_scan_tb;

  localparam int PERIOD     = 8000;
  localparam int MAX_CYCLES = 1 << 16;

  logic       clk_core = 1'b0;
  logic       scan_en  = 1'b1;
  logic       scan_in  = 1'b0;
  wire        scan_out;
  logic [0:0] stimulus [MAX_CYCLES];
  int         cycles;
  int         trace;
  int         probe;
  string      path;

  // Every other input stays unknown, so the shift can depend on none of them
  svr_lane dut (
    .clk_core (clk_core),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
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
    // The scan input changes while the clock is low, and scan_out is sampled just before each rising edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle][0];
      #(PERIOD / 2 - 1000);
      $fdisplay(trace, "%b", scan_out);
      #1000;
      clk_core = 1'b1;
      #(PERIOD / 2);
      clk_core = 1'b0;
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

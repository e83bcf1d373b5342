// Checks that each tap-bank macro clock rises exactly at the edges where the macro reads or writes.
module bank_clock_port_edges #(
  parameter string CLOCK_NAME  = "read_clk",
  parameter string MACRO_CLOCK = "rclk",
  parameter string ACCESS      = "read"
) (
  input  logic clk,          // ungated clock of the port
  input  logic enable,       // the enable pin of the macro
  input  logic test_enable,
  input  logic gated_clk     // the clock pin of the macro
);

  timeunit 1ns;
  timeprecision 1ps;

  // The gate's output rises in the same time step as its clock but some delta cycles later, and in either order
  // against the process that sees the ungated edge. Each edge is therefore judged 1 ps later, by the time stamps
  // that both processes left.
  localparam realtime SETTLE = 0.001;
  localparam int PRINTED_ERRORS = 10;

  longint ungated_edges = 0;    // judged rising edges of the ungated clock
  longint accesses      = 0;    // of them, functional edges with the enable high
  longint gated_edges   = 0;    // macro clock edges at judged ungated edges
  longint shift_edges   = 0;    // judged edges with test_enable high
  longint early_edges   = 0;    // ungated edges before the enable was first known
  int     errors        = 0;
  bit     armed         = 1'b0;

  realtime ungated_time  = -1.0;
  realtime gated_time    = -1.0;
  int      gated_at_time = 0;
  logic    gated_enable;
  logic    gated_level;
  string   scope;

  initial begin
    scope = $sformatf("%m");
  end

  task automatic report(string message);
    errors++;
    if (errors <= PRINTED_ERRORS) begin
      $error("bank clock edges: %s: %s", scope, message);
    end
  endtask

  // MACRO CLOCK EDGES
  always @(posedge gated_clk) begin
    automatic realtime edge_time = $realtime;
    if (edge_time == gated_time) begin
      gated_at_time++;
    end else begin
      gated_time    = edge_time;
      gated_at_time = 1;
    end
    gated_enable = enable;
    gated_level  = gated_clk;
    fork
      begin
        #(SETTLE);
        if (armed && ungated_time != edge_time) begin
          report($sformatf("%s rose at %0.3f ns with no %s edge", MACRO_CLOCK, edge_time, CLOCK_NAME));
        end
      end
    join_none
  end

  // UNGATED EDGES
  // The enable is taken at the edge, before any register that the edge clocks has been updated: it is the value
  // that the macro samples. Edges count from the first one at which the enable and test_enable are known, which
  // a reset brings about; any unknown after that is an error.
  always @(posedge clk) begin
    automatic realtime edge_time   = $realtime;
    automatic logic    clock_now   = clk;
    automatic logic    enable_now  = enable;
    automatic logic    test_now    = test_enable;
    ungated_time = edge_time;
    fork
      begin
        int rises;
        bit expected;
        #(SETTLE);
        rises = (gated_time == edge_time) ? gated_at_time : 0;
        if (!armed && clock_now === 1'b1 && !$isunknown({enable_now, test_now})) begin
          armed = 1'b1;
        end
        if (!armed) begin
          early_edges++;
        end else if ($isunknown(clock_now)) begin
          report($sformatf("%s unknown at %0.3f ns, after reset", CLOCK_NAME, edge_time));
        end else if ($isunknown(enable_now) || $isunknown(test_now)) begin
          report($sformatf("gate enable unknown at a rising %s at %0.3f ns, after reset (enable %b, test_enable %b)",
                           CLOCK_NAME, edge_time, enable_now, test_now));
        end else begin
          ungated_edges++;
          gated_edges += rises;
          expected = enable_now | test_now;
          if (test_now) begin
            shift_edges++;
          end else if (enable_now) begin
            accesses++;
          end
          // The gate model passes an unknown enable as a 0-to-X edge, which loads the macro like a real edge
          if (rises > 0 && $isunknown(gated_level)) begin
            report($sformatf("%s unknown at the %s edge at %0.3f ns", MACRO_CLOCK, CLOCK_NAME, edge_time));
          end else if (rises > 1) begin
            report($sformatf("%s rose %0d times at the %s edge at %0.3f ns", MACRO_CLOCK, rises, CLOCK_NAME,
                             edge_time));
          end else if (expected && rises == 0) begin
            report($sformatf("%s at the %s edge at %0.3f ns without a %s edge%s", ACCESS, CLOCK_NAME, edge_time,
                             MACRO_CLOCK, test_now ? " (test_enable high)" : ""));
          end else if (!expected && rises == 1) begin
            report($sformatf("%s rose at the %s edge at %0.3f ns without a %s", MACRO_CLOCK, CLOCK_NAME, edge_time,
                             ACCESS));
          end else if (rises == 1 && gated_enable !== enable_now) begin
            report($sformatf("enable %b at the %s edge at %0.3f ns but %b at the %s edge", enable_now, CLOCK_NAME,
                             edge_time, gated_enable, MACRO_CLOCK));
          end
        end
      end
    join_none
  end

endmodule

module bank_clock_edges (
  input  logic read_clk,
  input  logic write_clk,
  input  logic test_enable,
  input  logic macro_rclk,
  input  logic macro_ren,
  input  logic macro_wclk,
  input  logic macro_wen
);

  bank_clock_port_edges #(
    .CLOCK_NAME  ("read_clk"),
    .MACRO_CLOCK ("rclk"),
    .ACCESS      ("read")
  ) u_read (
    .clk         (read_clk),
    .enable      (macro_ren),
    .test_enable (test_enable),
    .gated_clk   (macro_rclk)
  );

  bank_clock_port_edges #(
    .CLOCK_NAME  ("write_clk"),
    .MACRO_CLOCK ("wclk"),
    .ACCESS      ("write")
  ) u_write (
    .clk         (write_clk),
    .enable      (macro_wen),
    .test_enable (test_enable),
    .gated_clk   (macro_wclk)
  );

  // SUMMARY
  // One line per bank. A bank with no access in this run is named, and fails only where the runs of a whole set
  // add up to none, which the make target that runs the set judges.
  final begin
    string bank;
    string counts;
    string verdict;
    int    errors;
    bank = $sformatf("%m");
    errors = u_read.errors + u_write.errors;
    if (u_read.ungated_edges == 0) begin
      errors++;
      $error("bank clock edges: %s: no rising read_clk edge with a known enable, so no read edge was judged", bank);
    end
    if (u_write.ungated_edges == 0) begin
      errors++;
      $error("bank clock edges: %s: no rising write_clk edge with a known enable, so no write edge was judged", bank);
    end
    verdict = (errors == 0) ? "PASS" : "FAIL";
    counts = $sformatf("reads %0d, writes %0d, rclk edges %0d of %0d read_clk edges, %s",
                       u_read.accesses, u_write.accesses, u_read.gated_edges, u_read.ungated_edges,
                       $sformatf("wclk edges %0d of %0d write_clk edges", u_write.gated_edges, u_write.ungated_edges));
    counts = {counts, $sformatf(", shift edges %0d and %0d, edges before reset %0d and %0d, errors %0d",
                                u_read.shift_edges, u_write.shift_edges, u_read.early_edges, u_write.early_edges,
                                errors)};
    $display("bank clock edges: %s: %s: %s", bank, counts, verdict);
  end

endmodule

// A port that tap_bank_ram lacks is an error here, not an implicit net
`default_nettype none

bind tap_bank_ram bank_clock_edges u_clock_edges (
  .read_clk    (read_clk),
  .write_clk   (write_clk),
  .test_enable (test_enable),
  .macro_rclk  (u_ram.rclk),
  .macro_ren   (u_ram.ren_in),
  .macro_wclk  (u_ram.wclk),
  .macro_wen   (u_ram.wen_in)
);

`default_nettype wire

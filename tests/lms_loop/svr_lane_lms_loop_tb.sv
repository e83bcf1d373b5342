module svr_lane_lms_loop_tb
  import svr_pkg::*;
#(
  parameter int LOOP_SYMBOLS = 4,       // the specification's LMS loop delay
  parameter int ERROR_SYMBOL = 40       // tag of the symbol whose error is forced
);

  timeunit 1ps;
  timeprecision 1fs;

  localparam realtime CORE_PERIOD = 941.176ps;
  localparam int RESET_CYCLES = 16;
  localparam int LEVEL = 120;           // component 1 sample, I and Q
  localparam int ERROR = 120;           // forced error of output 1, I and Q
  localparam int LAST_SYMBOL = ERROR_SYMBOL + 12;

  // DESIGN PORTS
  logic        clk_core;
  logic        core_clk_en;
  logic        half_clk_en;
  logic        core_rst_n;
  logic        half_rst_n;
  logic [53:0] sc_data;
  logic [11:0] dec_data;
  logic        dec_valid;
  logic        tap_load_valid;
  logic [2:0]  tap_load_index;
  logic [63:0] tap_load_data;
  logic        tap_snap_req;
  logic        tap_snap_valid;
  logic [2:0]  tap_snap_index;
  logic [63:0] tap_snap_data;
  logic        lreg_valid;
  logic        lreg_write;
  logic [3:0]  lreg_addr;
  logic [31:0] lreg_wdata;
  logic        lreg_ack;
  logic [31:0] lreg_rdata;
  logic        scan_en;
  logic        scan_in;
  logic        scan_out;

  svr_lane dut (.*);

  assign tap_load_valid = 1'b0;
  assign tap_load_index = '0;
  assign tap_load_data = '0;
  assign tap_snap_req = 1'b0;
  assign lreg_valid = 1'b0;
  assign lreg_write = 1'b0;
  assign lreg_addr = '0;
  assign lreg_wdata = '0;
  assign scan_en = 1'b0;
  assign scan_in = 1'b0;

  // CLOCK AND ENABLES
  // As the top drives a running lane: half_clk_en is the phase, which the core release aligns
  logic core_rst_d1_n;
  logic phase;

  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  always @(posedge clk_core) begin
    core_rst_d1_n <= core_rst_n;
    phase <= (core_rst_n && !core_rst_d1_n) ? 1'b0 : ~phase;
  end

  assign core_clk_en = 1'b1;
  assign half_clk_en = phase;

  // STIMULUS
  // Component 1 is constant, so with the identity taps its output stays 4 x LEVEL until the taps change.
  // Component 2 carries a tag that counts symbols, which the identity path passes to output 2, so every FIR
  // output names its own symbol. Component 3 is zero.
  int unsigned tag;

  function automatic logic [17:0] component(input int value);
    return {9'(value), 9'(value)};
  endfunction

  always @(negedge clk_core) begin
    if (phase === 1'b0) begin
      tag <= tag + 1;
    end
  end

  assign sc_data = {18'd0, component(tag % 200 + 1), component(LEVEL)};

  // FORCED ERROR
  // Every slicer error is held at zero, so no tap moves, except the error of output 1 for the symbol whose FIR
  // output carries the tag ERROR_SYMBOL.
  logic [11:0] output_tag;
  logic        marked;

  assign output_tag = dut.u_fir.output_i[1];
  assign marked = dut.u_fir.output_valid && output_tag == 12'(4 * (ERROR_SYMBOL % 200 + 1));

  initial begin
    force dut.u_slicer.next_error_i = marked ? {16'd0, 8'(ERROR)} : 24'd0;
    force dut.u_slicer.next_error_q = marked ? {16'd0, 8'(ERROR)} : 24'd0;
  end

  // OBSERVATION
  // At each clk_half edge the FIR output of one symbol is read: its tag, and whether output 1 has left the
  // identity-tap value on either rail.
  int first_changed_i;
  int first_changed_q;
  int error_seen;
  int outputs_seen;

  function automatic int symbol_of(input logic [11:0] value);
    return int'(value) / 4 - 1;
  endfunction

  always @(negedge clk_core) begin
    if (phase === 1'b1 && core_rst_n && dut.u_fir.output_valid === 1'b1) begin
      automatic int symbol = symbol_of(dut.u_fir.output_i[1]);
      outputs_seen++;
      if (marked) begin
        error_seen = symbol;
      end
      if (first_changed_i < 0 && dut.u_fir.output_i[0] != 12'(4 * LEVEL)) begin
        first_changed_i = symbol;
      end
      if (first_changed_q < 0 && dut.u_fir.output_q[0] != 12'(4 * LEVEL)) begin
        first_changed_q = symbol;
      end
    end
  end

  // RUN
  int failures;

  task automatic check(input bit ok, input string text);
    if (ok) begin
      $display("lms loop: %s: PASS", text);
    end else begin
      $display("lms loop: %s: FAIL", text);
      failures++;
    end
  endtask

  initial begin
    tag = 0;
    failures = 0;
    first_changed_i = -1;
    first_changed_q = -1;
    error_seen = -1;
    outputs_seen = 0;
    core_rst_n = 1'b0;
    half_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    core_rst_n = 1'b1;
    half_rst_n = 1'b1;

    wait (tag == LAST_SYMBOL);
    repeat (4) @(posedge clk_core);

    check(error_seen == ERROR_SYMBOL, $sformatf("error forced on the output of symbol %0d (seen on %0d)",
          ERROR_SYMBOL, error_seen));
    check(outputs_seen > LAST_SYMBOL - ERROR_SYMBOL, $sformatf("%0d valid FIR outputs", outputs_seen));

    // The accumulator of the tap from component 2 to output 1 at the centre position holds the update alone, since
    // no other error reached it: (ERROR x tag on I + ERROR x tag on Q) >>> mu, so it names the sample it used.
    check(dut.u_lms.accumulator[TAPS_PER_PATH + CENTRE_TAP] == 2 * ERROR * (ERROR_SYMBOL % 200 + 1) >>> 3,
          $sformatf("update used the samples of symbol %0d (accumulator %0d)", ERROR_SYMBOL,
          dut.u_lms.accumulator[TAPS_PER_PATH + CENTRE_TAP]));

    check(first_changed_i == first_changed_q, $sformatf("both rails change taps at one symbol (I at %0d, Q at %0d)",
          first_changed_i, first_changed_q));
    check(first_changed_i - ERROR_SYMBOL == LOOP_SYMBOLS, $sformatf(
          "first FIR output with the updated taps is symbol %0d, %0d symbols after the error, required exactly %0d",
          first_changed_i, first_changed_i - ERROR_SYMBOL, LOOP_SYMBOLS));

    if (failures == 0) begin
      $display("lms loop delay of svr_lane: PASS");
    end else begin
      $display("lms loop delay of svr_lane: FAIL");
      $error("%0d checks failed", failures);
    end
    $finish;
  end

  initial begin
    #(CORE_PERIOD * 2000);
    $error("lms loop: time-out");
    $finish;
  end

endmodule

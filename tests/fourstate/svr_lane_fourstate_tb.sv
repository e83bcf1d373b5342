module svr_lane_fourstate_tb #(
  parameter int CORE_RESET_CYCLES = 16,  // clk_core edges that sample core_rst_n low
  parameter int HALF_RESET_EDGES  = 8,   // clk_half edges after the core reset ends with half_rst_n still low
  parameter bit HALF_RESET        = 1'b1 // half_rst_n is low from power-up
);

  timeunit 1ps;
  timeprecision 1fs;

  localparam realtime CORE_PERIOD = 941.176ps;
  localparam int SETTLE_CYCLES = 4;    // two clk_half edges after the last release
  localparam int RUN_CYCLES = 120;     // clk_core cycles judged after the settling time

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

  // CLOCK AND ENABLES
  // The enables follow the top's clock control for a running lane. The phase register has no reset, so
  // half_clk_en is unknown until the first core release aligns it.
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

  int cycle;

  initial cycle = 0;
  always @(posedge clk_core) cycle <= cycle + 1;

  // Waits for the next clk_core edge that is also a clk_half edge
  task automatic wait_half_edge();
    do begin
      @(posedge clk_core);
    end while (phase !== 1'b1);
  endtask

  // CONTROL OUTPUTS
  localparam int CONTROLS = 4;
  localparam string CONTROL_NAME [CONTROLS] = '{"dec_valid", "tap_snap_valid", "lreg_ack", "scan_out"};

  function automatic logic [CONTROLS-1:0] unknown_controls();
    logic [CONTROLS-1:0] unknown;
    unknown[0] = $isunknown(dec_valid);
    unknown[1] = $isunknown(tap_snap_valid);
    unknown[2] = $isunknown(lreg_ack);
    unknown[3] = $isunknown(scan_out);
    return unknown;
  endfunction

  // SAMPLING
  bit judging;
  int judge_from;
  int last_unknown [CONTROLS];
  int unknown_samples [CONTROLS];
  int data_unknown_valid_samples;
  int data_unknown_idle_samples;
  int rdata_unknown_samples;
  bit dec_valid_seen;

  initial begin
    judging = 1'b0;
    dec_valid_seen = 1'b0;
    data_unknown_valid_samples = 0;
    data_unknown_idle_samples = 0;
    rdata_unknown_samples = 0;
    for (int c = 0; c < CONTROLS; c++) begin
      last_unknown[c] = -1;
      unknown_samples[c] = 0;
    end
  end

  task automatic sample_outputs();
    logic [CONTROLS-1:0] unknown;
    unknown = unknown_controls();
    for (int c = 0; c < CONTROLS; c++) begin
      if (unknown[c]) begin
        last_unknown[c] = cycle;
        if (judging) begin
          unknown_samples[c]++;
        end
      end
    end
    if (judging) begin
      if (dec_valid === 1'b1) begin
        dec_valid_seen = 1'b1;
        if ($isunknown(dec_data)) begin
          data_unknown_valid_samples++;
        end
      end else if ($isunknown(dec_data)) begin
        data_unknown_idle_samples++;
      end
      if (lreg_ack === 1'b1 && $isunknown(lreg_rdata)) begin
        rdata_unknown_samples++;
      end
      if (tap_snap_valid === 1'b1 && $isunknown({tap_snap_index, tap_snap_data})) begin
        rdata_unknown_samples++;
      end
    end
  endtask

  always @(posedge clk_core) begin
    #(CORE_PERIOD / 4);
    sample_outputs();
  end

  // LANE REGISTER ACCESS
  logic        read_ack;
  logic [31:0] read_data;

  task automatic lreg_read(input logic [3:0] address);
    wait_half_edge();
    lreg_valid <= 1'b1;
    lreg_write <= 1'b0;
    lreg_addr <= address;
    wait_half_edge();
    lreg_valid <= 1'b0;
    wait_half_edge();
    read_ack = lreg_ack;
    read_data = lreg_rdata;
  endtask

  // WATCHDOG
  initial begin
    #(CORE_PERIOD * 1000);
    $error("svr_lane: the run did not end within 1000 clk_core cycles");
    $display("four-state check of svr_lane: FAIL (time-out)");
    $finish;
  end

  // SNAPSHOT
  int snapshot_words;

  initial snapshot_words = 0;
  always @(posedge clk_core) begin
    if (judging && tap_snap_valid === 1'b1 && phase === 1'b1) begin
      snapshot_words++;
    end
  end

  task automatic snapshot();
    wait_half_edge();
    tap_snap_req <= 1'b1;
    wait_half_edge();
    tap_snap_req <= 1'b0;
  endtask

  // RESET SEQUENCE
  // Every input is unknown at power-up except the clock, its enables, scan_en and the resets. Samples are zero
  // from the core release; the transfer and register requests stay unknown until the half reset ends.
  int core_release_cycle;
  int half_release_cycle;

  initial begin
    scan_en = 1'b0;
    scan_in = 1'bx;
    sc_data = 'x;
    tap_load_valid = 1'bx;
    tap_load_index = 'x;
    tap_load_data = 'x;
    tap_snap_req = 1'bx;
    lreg_valid = 1'bx;
    lreg_write = 1'bx;
    lreg_addr = 'x;
    lreg_wdata = 'x;
    core_rst_n = CORE_RESET_CYCLES > 0 ? 1'b0 : 1'b1;
    half_rst_n = HALF_RESET ? 1'b0 : 1'b1;

    // Core reset
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    core_rst_n <= 1'b1;
    sc_data <= '0;
    core_release_cycle = cycle + 1;

    // Half reset, released at the clk_half edge that ends its minimum
    repeat (HALF_RESET_EDGES) wait_half_edge();
    half_rst_n <= 1'b1;
    tap_load_valid <= 1'b0;
    tap_load_index <= '0;
    tap_load_data <= '0;
    tap_snap_req <= 1'b0;
    lreg_valid <= 1'b0;
    lreg_write <= 1'b0;
    lreg_addr <= '0;
    lreg_wdata <= '0;
    half_release_cycle = cycle + 1;

    // Judged run
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    judge_from = cycle + 1;
    judging = 1'b1;
    clock_gate_check_pkg::armed = 1'b1;
    repeat (10) @(posedge clk_core);
    lreg_read(4'd0);
    snapshot();
    while (cycle < judge_from + RUN_CYCLES) @(posedge clk_core);
    #(CORE_PERIOD / 2);
    report();
    $finish;
  end

  // REPORT
  task automatic report();
    int failures;
    failures = 0;
    $display("svr_lane: core_rst_n low for %0d clk_core edges, released in cycle %0d; half_rst_n %s, released in cycle %0d",
             CORE_RESET_CYCLES, core_release_cycle,
             HALF_RESET ? "low from power-up" : "never asserted", half_release_cycle);
    $display("svr_lane: outputs judged from cycle %0d to cycle %0d", judge_from, cycle);
    for (int c = 0; c < CONTROLS; c++) begin
      if (unknown_samples[c] != 0) begin
        $error("svr_lane: %s unknown in %0d samples after reset, last in cycle %0d", CONTROL_NAME[c],
               unknown_samples[c], last_unknown[c]);
        failures++;
      end else if (last_unknown[c] < 0) begin
        $display("svr_lane: %s known from power-up", CONTROL_NAME[c]);
      end else begin
        $display("svr_lane: %s known from cycle %0d", CONTROL_NAME[c], last_unknown[c] + 1);
      end
    end
    if (read_ack !== 1'b1) begin
      $error("svr_lane: no lreg_ack for the CONTROL read, so lreg_rdata was not checked");
      failures++;
    end
    $display("svr_lane: CONTROL read ack %b, data 0x%08h", read_ack, read_data);
    if (snapshot_words != 8) begin
      $error("svr_lane: the snapshot sent %0d words instead of 8, so tap_snap_data was not checked", snapshot_words);
      failures++;
    end
    $display("svr_lane: snapshot words sent %0d", snapshot_words);
    if (rdata_unknown_samples != 0) begin
      $error("svr_lane: lreg_rdata or tap_snap_data unknown while its valid is high");
      failures++;
    end
    $display("svr_lane: dec_valid seen high %b; dec_data samples unknown: %0d while valid, %0d while not valid",
             dec_valid_seen, data_unknown_valid_samples, data_unknown_idle_samples);
    if (data_unknown_valid_samples != 0) begin
      $error("svr_lane: dec_data unknown while dec_valid is high");
      failures++;
    end
    if (clock_gate_check_pkg::gates == 0) begin
      $error("svr_lane: no clock gate carries an enable check");
      failures++;
    end else if (clock_gate_check_pkg::unknown_gates != 0) begin
      $error("svr_lane: %0d of %0d clock gates had an unknown enable at %0d rising clock edges after reset",
             clock_gate_check_pkg::unknown_gates, clock_gate_check_pkg::gates, clock_gate_check_pkg::unknown_edges);
      failures++;
    end else begin
      $display("svr_lane: enables of %0d clock gates known at every rising clock edge after reset",
               clock_gate_check_pkg::gates);
    end
    if (failures == 0) begin
      $display("four-state check of svr_lane: PASS");
    end else begin
      $display("four-state check of svr_lane: FAIL (%0d)", failures);
    end
  endtask

endmodule

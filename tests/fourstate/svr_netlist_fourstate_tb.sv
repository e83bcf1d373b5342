module svr_netlist_fourstate_tb #(
  parameter int CORE_RESET_CYCLES = 16,  // clk_core edges that sample core_rst_n low
  parameter int HALF_RESET_EDGES  = 8,   // clk_half edges after the core reset ends with half_rst_n still low
  parameter bit HALF_RESET        = 1'b1 // half_rst_n is low from power-up
);

  timeunit 1ps;
  timeprecision 1fs;

  localparam realtime CORE_PERIOD = 941.176ps;
  localparam int SETTLE_CYCLES = 4;    // two clk_half edges after the last release
  localparam int RUN_CYCLES = 200;     // clk_core cycles judged after the settling time
  localparam int AXI_WAIT = 40;        // axi_clk cycles allowed for one handshake

  // DESIGN PORTS
  logic        clk_core;
  logic        core_rst_n;
  logic [79:0] adc_s1_data;
  logic [79:0] adc_s2_data;
  logic [79:0] adc_s3_data;
  logic        fec_clk;
  logic [95:0] fec_data;
  logic [7:0]  fec_valid;
  logic        axi_clk;
  logic        half_rst_n;
  logic [15:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        scan_clk;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  svr dut (.*);

  // CLOCK
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  int cycle;

  initial cycle = 0;
  always @(posedge clk_core) cycle <= cycle + 1;

  // CONTROL OUTPUTS
  localparam int CONTROLS = 10;
  localparam string CONTROL_NAME [CONTROLS] = '{
    "fec_valid", "fec_clk", "axi_clk", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
    "s_axi_arready", "s_axi_rvalid", "s_axi_bresp (while s_axi_bvalid)", "s_axi_rresp (while s_axi_rvalid)"
  };

  function automatic logic [CONTROLS-1:0] unknown_controls();
    logic [CONTROLS-1:0] unknown;
    unknown[0] = $isunknown(fec_valid);
    unknown[1] = $isunknown(fec_clk);
    unknown[2] = $isunknown(axi_clk);
    unknown[3] = $isunknown(s_axi_awready);
    unknown[4] = $isunknown(s_axi_wready);
    unknown[5] = $isunknown(s_axi_bvalid);
    unknown[6] = $isunknown(s_axi_arready);
    unknown[7] = $isunknown(s_axi_rvalid);
    unknown[8] = s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp);
    unknown[9] = s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp);
    return unknown;
  endfunction

  // SAMPLING
  // Outputs are read a quarter period after each clk_core edge, so the forwarded clocks are seen high and low.
  // In functional mode each scan_out carries the last register of its chain, a lane's slicer register without a
  // reset, so it is judged as data: it must be known by the end of the run.
  bit judging;
  int judge_from;
  int last_unknown [CONTROLS];
  int unknown_samples [CONTROLS];
  int scan_last_unknown;
  int data_unknown_valid_samples;
  int data_unknown_idle_samples;
  int rdata_unknown_samples;
  logic [7:0] fec_valid_seen;

  initial begin
    judging = 1'b0;
    fec_valid_seen = '0;
    scan_last_unknown = -1;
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
      if ($isunknown(scan_out)) begin
        scan_last_unknown = cycle;
      end
      for (int k = 0; k < 8; k++) begin
        if (fec_valid[k] === 1'b1) begin
          fec_valid_seen[k] = 1'b1;
          if ($isunknown(fec_data[12 * k +: 12])) begin
            data_unknown_valid_samples++;
          end
        end else if ($isunknown(fec_data[12 * k +: 12])) begin
          data_unknown_idle_samples++;
        end
      end
      if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata)) begin
        rdata_unknown_samples++;
      end
    end
  endtask

  always @(clk_core) begin
    #(CORE_PERIOD / 4);
    sample_outputs();
  end

  // AXI MASTER
  task automatic axi_idle();
    s_axi_awaddr <= '0;
    s_axi_awprot <= '0;
    s_axi_awvalid <= 1'b0;
    s_axi_wdata <= '0;
    s_axi_wstrb <= '0;
    s_axi_wvalid <= 1'b0;
    s_axi_bready <= 1'b0;
    s_axi_araddr <= '0;
    s_axi_arprot <= '0;
    s_axi_arvalid <= 1'b0;
    s_axi_rready <= 1'b0;
  endtask

  int axi_failures;
  logic [1:0] write_response;
  logic [1:0] read_response;
  logic [31:0] read_data;

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    int waited;
    @(posedge axi_clk);
    s_axi_awaddr <= address;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hF;
    s_axi_wvalid <= 1'b1;
    s_axi_bready <= 1'b1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      if (s_axi_awready === 1'b1) s_axi_awvalid <= 1'b0;
      if (s_axi_wready === 1'b1) s_axi_wvalid <= 1'b0;
      waited++;
    end while (s_axi_bvalid !== 1'b1 && waited < AXI_WAIT);
    write_response = s_axi_bresp;
    if (s_axi_bvalid !== 1'b1) begin
      $display("write to 0x%04h: no response after %0d axi_clk cycles", address, waited);
      axi_failures++;
    end
    axi_idle();
  endtask

  task automatic axi_read(input logic [15:0] address);
    int waited;
    @(posedge axi_clk);
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    s_axi_rready <= 1'b1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      if (s_axi_arready === 1'b1) s_axi_arvalid <= 1'b0;
      waited++;
    end while (s_axi_rvalid !== 1'b1 && waited < AXI_WAIT);
    read_response = s_axi_rresp;
    read_data = s_axi_rdata;
    if (s_axi_rvalid !== 1'b1) begin
      $display("read of 0x%04h: no response after %0d axi_clk cycles", address, waited);
      axi_failures++;
    end
    axi_idle();
  endtask

  // WATCHDOG
  initial begin
    #(CORE_PERIOD * 1000);
    $error("svr: the run did not end within 1000 clk_core cycles");
    $display("four-state check of svr: FAIL (time-out)");
    $finish;
  end

  // RESET SEQUENCE
  // Every input is unknown at power-up except the clock, the mode pins and the resets. The scan clock stays
  // unknown, since the root multiplexer must block it in functional mode.
  int core_release_cycle;
  int half_release_cycle;

  initial begin
    axi_failures = 0;
    scan_clk = 1'bx;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    adc_s1_data = 'x;
    adc_s2_data = 'x;
    adc_s3_data = 'x;
    s_axi_awaddr = 'x;
    s_axi_awprot = 'x;
    s_axi_awvalid = 1'bx;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    s_axi_wvalid = 1'bx;
    s_axi_bready = 1'bx;
    s_axi_araddr = 'x;
    s_axi_arprot = 'x;
    s_axi_arvalid = 1'bx;
    s_axi_rready = 1'bx;
    core_rst_n = CORE_RESET_CYCLES > 0 ? 1'b0 : 1'b1;
    half_rst_n = HALF_RESET ? 1'b0 : 1'b1;

    // Core reset
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    core_rst_n <= 1'b1;
    adc_s1_data <= '0;
    adc_s2_data <= '0;
    adc_s3_data <= '0;
    core_release_cycle = cycle + 1;

    // Half reset
    // The phase of clk_half is free before the core release, so the earliest clk_half edges after it are the
    // edges ending clk_core cycles 1, 3, 5 and so on. Releasing after edge 2N - 1 is the shortest legal reset.
    if (HALF_RESET_EDGES > 0) begin
      repeat (2 * HALF_RESET_EDGES - 1) @(posedge clk_core);
    end
    half_rst_n <= 1'b1;
    axi_idle();
    half_release_cycle = cycle + 1;

    // Judged run
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    judge_from = cycle + 1;
    judging = 1'b1;
    clock_gate_check_pkg::armed = 1'b1;
    repeat (20) @(posedge clk_core);
    axi_write(16'h0004, 32'h0000_00FF);
    axi_read(16'h0000);
    while (cycle < judge_from + RUN_CYCLES) @(posedge clk_core);
    #(CORE_PERIOD / 2);
    report();
    $finish;
  end

  // REPORT
  task automatic report();
    int failures;
    failures = 0;
    $display("svr: core_rst_n low for %0d clk_core edges, released in cycle %0d; half_rst_n %s, released in cycle %0d",
             CORE_RESET_CYCLES, core_release_cycle, HALF_RESET ? "low from power-up" : "never asserted",
             half_release_cycle);
    $display("svr: outputs judged from cycle %0d to cycle %0d, two samples a cycle", judge_from, cycle);
    for (int c = 0; c < CONTROLS; c++) begin
      if (unknown_samples[c] != 0) begin
        $error("svr: %s unknown in %0d samples after reset, last in cycle %0d", CONTROL_NAME[c],
               unknown_samples[c], last_unknown[c]);
        failures++;
      end else if (last_unknown[c] < 0) begin
        $display("svr: %s known from power-up", CONTROL_NAME[c]);
      end else begin
        $display("svr: %s known from cycle %0d", CONTROL_NAME[c], last_unknown[c] + 1);
      end
    end
    if ($isunknown(scan_out)) begin
      $error("svr: scan_out still unknown at the end of the run");
      failures++;
    end else if (scan_last_unknown < judge_from) begin
      $display("svr: scan_out known from the start of the judged run");
    end else begin
      $display("svr: scan_out known from cycle %0d, when the lanes' slicers have filled", scan_last_unknown + 1);
    end
    if (axi_failures != 0) begin
      $error("svr: %0d AXI transactions without a response, so the response codes were not checked", axi_failures);
      failures++;
    end
    $display("svr: write response %b, read response %b, read data 0x%08h", write_response, read_response,
             read_data);
    $display("svr: fec_valid lanes seen high 8'b%08b; fec_data lane samples unknown: %0d while valid, %0d while not valid",
             fec_valid_seen, data_unknown_valid_samples, data_unknown_idle_samples);
    if (data_unknown_valid_samples != 0) begin
      $error("svr: fec_data unknown while its fec_valid bit is high");
      failures++;
    end
    if (rdata_unknown_samples != 0) begin
      $error("svr: s_axi_rdata unknown while s_axi_rvalid is high");
      failures++;
    end
    if (clock_gate_check_pkg::gates == 0) begin
      $error("svr: no clock gate carries an enable check");
      failures++;
    end else if (clock_gate_check_pkg::unknown_gates != 0) begin
      $error("svr: %0d of %0d clock gates had an unknown enable at %0d rising clock edges after reset",
             clock_gate_check_pkg::unknown_gates, clock_gate_check_pkg::gates, clock_gate_check_pkg::unknown_edges);
      failures++;
    end else begin
      $display("svr: enables of %0d clock gates known at every rising clock edge after reset",
               clock_gate_check_pkg::gates);
    end
    if (failures == 0) begin
      $display("four-state check of svr: PASS");
    end else begin
      $display("four-state check of svr: FAIL (%0d)", failures);
    end
  endtask

endmodule

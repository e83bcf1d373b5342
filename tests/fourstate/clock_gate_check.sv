// Clock gate enable check, bound to every instance of the kit's clock gate in the four-state runs.
package clock_gate_check_pkg;

  bit armed = 1'b0;        // set by the harness once the resets have ended
  int gates = 0;           // gate instances that carry a check
  int unknown_edges = 0;   // rising clock edges with an unknown enable or test enable, over all gates
  int unknown_gates = 0;   // gates with at least one such edge

endpackage

// The gate model passes a rising clock edge on an unknown enable as an edge from 0 to unknown, which the simulator
// takes as a rising edge, so the registers behind the gate load and look known. The enable and test enable are
// therefore judged at every rising edge of the gate's own clock input.
module clock_gate_check (
  input logic CLK,
  input logic ENA,
  input logic SE
);

  bit reported;

  initial begin
    reported = 1'b0;
    clock_gate_check_pkg::gates++;
  end

  always @(posedge CLK) begin
    if (clock_gate_check_pkg::armed && $isunknown({ENA, SE})) begin
      clock_gate_check_pkg::unknown_edges++;
      if (!reported) begin
        reported = 1'b1;
        clock_gate_check_pkg::unknown_gates++;
        $display("clock gate %m: enable %b, test enable %b at a rising clock edge after reset", ENA, SE);
      end
    end
  end

endmodule

bind ICGx2_ASAP7_75t_L clock_gate_check u_enable_check (.CLK(CLK), .ENA(ENA), .SE(SE));

module svr_lane_fourstate_bad_tb;

  svr_lane_fourstate_tb #(.CORE_RESET_CYCLES(1), .HALF_RESET_EDGES(0)) harness ();

endmodule

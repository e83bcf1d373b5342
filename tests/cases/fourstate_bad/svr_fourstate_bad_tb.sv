module svr_fourstate_bad_tb;

  svr_fourstate_tb #(.HALF_RESET(1'b0)) harness ();

endmodule

export SPARE_CLOCKS = core u_clock_ctrl.u_root_mux.u_select/Y half u_clock_ctrl.u_half_gate.u_icg/GCLK

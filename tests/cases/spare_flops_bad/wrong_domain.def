# Written by tests/cases/spare_flops_bad/make_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN svr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 20000 ) ;

COMPONENTS 18 ;
    - u_clock_ctrl.u_root_mux.u_select_inv INVx2_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - u_clock_ctrl.u_root_mux.u_select AO22x2_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - clone_1_u_clock_ctrl_u_root_mux_u_select AO22x2_ASAP7_75t_SL + PLACED ( 3000 1350 ) N ;
    - u_clock_ctrl.u_half_gate.u_icg ICGx2_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - u_tap_bank0.u_read_gate.u_icg ICGx2_ASAP7_75t_L + PLACED ( 6000 1080 ) N ;
    - clock_root BUFx12f_ASAP7_75t_L + PLACED ( 8000 1080 ) N ;
    - clock_leaf_core BUFx4f_ASAP7_75t_L + PLACED ( 20000 1350 ) N ;
    - clock_leaf_half BUFx4f_ASAP7_75t_L + PLACED ( 20000 1620 ) N ;
    - u_axi_regs.address_q_0 SDFHx1_ASAP7_75t_L + PLACED ( 12000 8100 ) N ;
    - u_tap_ctrl.state_q_0 SDFHx1_ASAP7_75t_L + PLACED ( 28000 8100 ) N ;
    - u_tap_ctrl.read_data_q_0 SDFHx1_ASAP7_75t_L + PLACED ( 32000 10800 ) N ;
    - u_gather.valid_q_0 SDFHx1_ASAP7_75t_L + PLACED ( 20000 10800 ) N ;
    - spare_000_tie TIELOx1_ASAP7_75t_L + PLACED ( 10000 5400 ) N ;
    - spare_000_flop_core SDFHx1_ASAP7_75t_L + PLACED ( 10162 5400 ) N ;
    - spare_000_flop_half SDFHx1_ASAP7_75t_L + PLACED ( 11512 5400 ) N ;
    - spare_001_tie TIELOx1_ASAP7_75t_L + PLACED ( 30000 5400 ) N ;
    - spare_001_flop_core SDFHx1_ASAP7_75t_L + PLACED ( 30162 5400 ) N ;
    - spare_001_flop_half SDFHx1_ASAP7_75t_L + PLACED ( 31512 5400 ) N ;
END COMPONENTS
PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 0 1200 ) N ;
    - scan_clk + NET scan_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 0 3200 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 0 5200 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 0 7200 ) N ;
END PINS
NETS 17 ;
    - clk_core ( PIN clk_core ) ( u_clock_ctrl.u_root_mux.u_select A1 ) ( clone_1_u_clock_ctrl_u_root_mux_u_select A1 ) + USE SIGNAL ;
    - scan_clk ( PIN scan_clk ) ( u_clock_ctrl.u_root_mux.u_select B1 ) ( clone_1_u_clock_ctrl_u_root_mux_u_select B1 ) + USE SIGNAL ;
    - scan_mode ( PIN scan_mode ) ( u_clock_ctrl.u_root_mux.u_select_inv A ) ( u_clock_ctrl.u_root_mux.u_select B2 ) ( clone_1_u_clock_ctrl_u_root_mux_u_select B2 ) + USE SIGNAL ;
    - scan_mode_n ( u_clock_ctrl.u_root_mux.u_select_inv Y ) ( u_clock_ctrl.u_root_mux.u_select A2 ) ( clone_1_u_clock_ctrl_u_root_mux_u_select A2 ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_clock_ctrl.u_half_gate.u_icg SE ) ( u_tap_bank0.u_read_gate.u_icg SE ) + USE SIGNAL ;
    - phase ( u_clock_ctrl.u_half_gate.u_icg ENA ) + USE SIGNAL ;
    - read_enable ( u_tap_bank0.u_read_gate.u_icg ENA ) + USE SIGNAL ;
    - clk_root ( u_clock_ctrl.u_root_mux.u_select Y ) ( u_clock_ctrl.u_half_gate.u_icg CLK ) ( u_tap_bank0.u_read_gate.u_icg CLK ) + USE SIGNAL ;
    - clk_root_copy ( clone_1_u_clock_ctrl_u_root_mux_u_select Y ) ( clock_root A ) + USE SIGNAL ;
    - clk_root_buffered ( clock_root Y ) ( clock_leaf_core A ) + USE SIGNAL ;
    - clk_core_leaf ( clock_leaf_core Y ) ( u_gather.valid_q_0 CLK ) ( spare_000_flop_core CLK ) ( spare_001_flop_core CLK ) ( spare_000_flop_half CLK ) + USE SIGNAL ;
    - clk_half ( u_clock_ctrl.u_half_gate.u_icg GCLK ) ( clock_leaf_half A ) + USE SIGNAL ;
    - clk_half_leaf ( clock_leaf_half Y ) ( u_axi_regs.address_q_0 CLK ) ( u_tap_ctrl.state_q_0 CLK ) ( spare_001_flop_half CLK ) + USE SIGNAL ;
    - bank_read_clock ( u_tap_bank0.u_read_gate.u_icg GCLK ) ( u_tap_ctrl.read_data_q_0 CLK ) + USE SIGNAL ;
    - address_q_0_qn ( u_axi_regs.address_q_0 QN ) ( u_tap_ctrl.state_q_0 D ) + USE SIGNAL ;
    - spare_000_low ( spare_000_tie L ) ( spare_000_flop_core D ) ( spare_000_flop_core SI ) ( spare_000_flop_core SE ) ( spare_000_flop_half D ) ( spare_000_flop_half SI ) ( spare_000_flop_half SE ) + USE SIGNAL ;
    - spare_001_low ( spare_001_tie L ) ( spare_001_flop_core D ) ( spare_001_flop_core SI ) ( spare_001_flop_core SE ) ( spare_001_flop_half D ) ( spare_001_flop_half SI ) ( spare_001_flop_half SE ) + USE SIGNAL ;
END NETS
END DESIGN

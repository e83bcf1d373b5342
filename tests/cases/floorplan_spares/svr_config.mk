export MAX_ROUTING_LAYER = M7
export SPARE_REGION = svr_hub
export SPARE_GRID = 4 2
export SPARE_FOCUS = u_axi_regs.* 1 u_tap_ctrl.* 1

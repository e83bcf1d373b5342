export MAX_ROUTING_LAYER = M6
export SPARE_REGION = core
export SPARE_GRID = 2 2
export SPARE_FOCUS = u_regs.* 1 u_lms.* 1

# bagan_jc_lr's settings with two faults in the respaced outline: a frozen
# die beside PIN_RESPACE, and PIN_RESPACE naming no pin file and one die size.
export CORE_UTILIZATION = 53
export CORE_ASPECT_RATIO = 0.5
export CORE_AREA        =
export DIE_AREA         = 0 0 175.338 89.910
export PIN_PLACEMENT    =
export PIN_RESPACE      = flow/no_pins.tcl 175.338
export MACRO_PLACE_HALO = 2.0 2.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export SCAN_CHAINS      = clk_core clk_core clk_core clk_core clk_cfg clk_adc_x clk_adc_y clk_adc_c
export SCAN_SYNC_FIRST  = *u_sync*stage1_q*

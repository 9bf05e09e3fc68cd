TOP := tigress_tmu
TOP_MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist

# SYNTHESIS
top_synth_env = SYNTH_TOP=$(TOP) SYNTH_PERIOD_PS=8695 SYNTH_DRIVER=sg13g2_buf_4 SYNTH_LOAD=10.0 \
  SYNTH_ABC_SCRIPT=$(FLOW_COMMON)/abc_delay.script SYNTH_BLACKBOXES=$(GROUP)

# FLOORPLAN
# The north strip is sized for the top's own cells, with growth for scan
# flops, ties and repair, and at least for the group band and pin rows under
# the log macros.
top_floorplan_env = FP_STRIP_HEIGHT=25.2 FP_CHANNEL=24.96 FP_EDGE=20.16 FP_CORE_MARGIN_SITES=10 \
  FP_CORE_MARGIN_ROWS=1 FP_UTILIZATION=0.60 FP_GROWTH=1.35 FP_PARTITION_HALO=2.0 FP_MACRO_HALO=10 \
  FP_LOG_GAP=240 FP_LOG_CHANNEL=80 FP_MIN_ROW_SITES=10 \
  FP_LOG_MACROS="u_log_low.u_macro u_log_high.u_macro" FP_GROUP_CELLS="g_group\[{g}\]." \
  FP_READ_FLOPS="u_log_low.u_macro:log_low_data u_log_high.u_macro:log_high_data"

# RULES
top_rules_env = SIGNAL_LAYERS="Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1" \
  TRACK_LAYERS="Metal1 Metal2 Metal3 Metal4 Metal5" RESERVED_LAYER=Metal5 TRUNK_LAYERS="Metal5 TopMetal1" \
  TRUNK_NDR=clock_trunk

# PINS
top_pins_env = PIN_LAYERS="Metal2 Metal4" PIN_PITCH=1.92 PIN_CLOCKS="mclk hclk" PIN_CLOCK_LAYER=Metal5 \
  PIN_CLOCK_WIDTH=1.0 PIN_CLOCK_SPACING=-60 \
  PIN_NORTH="mrst_n hrst_n test_mode scan_en scan_in* scan_out* run_start run_stop ahb_* irq"

# SCAN
# Six mclk chains and one hclk chain of the top's own flops. Chains 0 to 27
# belong to the partitions and reach their pins straight from the ports.
top_scan_env = SCAN_CHAINS=7 SCAN_ENABLE=scan_en SCAN_IN=scan_in SCAN_OUT=scan_out \
  SCAN_PORTS="mclk:28-33 hclk:34" SCAN_AVOID_LAST="*.stage1_reg"

# PORTS
# Every stream port has its buffer and antenna diode in the south strip.
top_ports_env = PORT_BUFFER=sg13g2_buf_4 PORT_DIODE=sg13g2_antennanp PORT_BRANCH_BUFFER=sg13g2_buf_16 \
  PORT_STREAMS="drv* cmp*" PORT_CLOCKS="mclk hclk" PORT_STRIP_HEIGHT=25.2

# PLACEMENT
top_place_env = PLACE_DENSITY=0.70 PAD_SIGNAL_PINS=5 PAD_SITES=1 SIGNAL_ROUTING=Metal2-TopMetal1 \
  CLOCK_ROUTING=Metal2-TopMetal1

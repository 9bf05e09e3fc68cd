GROUP := tmu_group
GROUP_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# SYNTHESIS
group_synth_env = SYNTH_TOP=$(GROUP) SYNTH_PERIOD_PS=8695 SYNTH_DRIVER=sg13g2_buf_4 SYNTH_LOAD=10.0 \
  SYNTH_ABC_SCRIPT=$(FLOW_COMMON)/abc_delay.script

# FLOORPLAN
# The core is sized for the synthesized cell area plus growth for scan and
# repair, at the target utilization of the free area. Scan flops, the
# restored ABC buffers and placement repair took 8 to 16 bins from 1.00 to
# 1.27 times the synthesized area at global placement.
# The outline is the one frozen at RTL freeze, 759.84 x 1286.25 um. Sized
# from the netlist of 941f12f, whose synchronous clears grew it, the height
# came out 1298.01 um (r30), over the die area goal.
group_floorplan_env = FP_DIE_WIDTH=760 FP_DIE_HEIGHT=1286.25 FP_CORE_MARGIN_SITES=10 FP_CORE_MARGIN_ROWS=1 \
  FP_UTILIZATION=0.56 FP_GROWTH=1.27 FP_MACRO_HALO=10 FP_MACRO_GAP=11.34 \
  FP_WEST_MACROS="u_store_low:RM_IHPSG13_2P_512x32_c2_bm_bist u_drive_deskew:RM_IHPSG13_1P_256x32_c2_bm_bist" \
  FP_EAST_MACROS="u_store_high:RM_IHPSG13_2P_512x32_c2_bm_bist u_compare_deskew:RM_IHPSG13_1P_256x32_c2_bm_bist"

# RULES
# Each reserved lane's obstruction is 0.22 um wide. The router keeps 0.21 um
# from it, so no Metal5 edge comes nearer than 0.32 um to the centreline,
# and the tracks 0.42 um either side stay free for signals. A lane as wide as
# the 0.62 um keep-out takes those tracks too (0.24 um from a wide shape) and
# leaves the mclk pin no legal via.
group_rules_env = SIGNAL_LAYERS="Metal1 Metal2 Metal3 Metal4 Metal5" RESERVED_LAYER=Metal5 \
  TRUNK_LAYERS="Metal4 Metal5" TRUNK_NDR=clock_trunk LANE_WIDTH=0.22

# PINS
group_pins_env = PIN_LAYERS="Metal2 Metal4" PIN_PITCH=1.92 PIN_STREAM_GAP=3.84 \
  PIN_CLOCK=mclk PIN_CLOCK_LAYER=Metal5 PIN_CLOCK_WIDTH=1.0 PIN_CLOCK_GAP=7.68 \
  PIN_SOUTH_WEST="drv_valid drv_ready drv_data*" PIN_SOUTH_EAST="cmp_valid cmp_ready cmp_data*" \
  PIN_NORTH="mrst_n test_mode scan_en scan_in* scan_out* run_start run_stop cfg_req cfg_write cfg_addr* \
    cfg_wdata* cfg_ack cfg_error cfg_rdata* res_valid res_data*"

# SCAN
group_scan_env = SCAN_CHAINS=7 SCAN_ENABLE=scan_en SCAN_IN=scan_in SCAN_OUT=scan_out \
  SCAN_AVOID_LAST="u_reset_sync.stage1*" SCAN_MAX_LENGTH=500

# PLACEMENT
# Utilization at global placement is held to 56% within two points.
GROUP_UTILIZATION := 0.56 0.02
# SRAM read flops stand 11 um from their pins, 1 um outside the halo.
# Repair puts a repeater at least every 400 um (about 90 fF at the slow
# corner, which a one-drive gate takes in 0.6 ns).
group_place_env = PLACE_DENSITY=0.70 PAD_SIGNAL_PINS=5 PAD_SITES=1 READ_FLOP_REACH=11 MAX_WIRE_LENGTH=400

# CLOCK TREE
# Port buffers go in ahead of the tree. Leaf clusters stay within the
# Liberty fanout limit of 8, and repeaters are spaced 200 um apart up the
# tree. SRAM clock pins join a leaf net within 60 um, else a sibling of a
# leaf buffer at the pins.
group_cts_env = CLOCK_PORT=mclk CTS_ROOT_BUFFER=sg13g2_buf_16 CTS_BUFFERS="sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16" \
  CTS_CLUSTER_SIZE=8 CTS_CLUSTER_DIAMETER=60 CTS_BUFFER_DISTANCE=200 CTS_SRAM_REACH=60 HOLD_MARGIN=0.05 \
  PORT_BUFFER=sg13g2_buf_4

# ROUTING
# Signals route on Metal2 to Metal5 and reach the Metal1 pins by vias. Clock
# trunks stay on Metal4 and Metal5.
group_layers_env = SIGNAL_ROUTING=Metal2-Metal5 TRUNK_ROUTING=Metal4-Metal5

# Metal2 keeps half its tracks for pin access. The lower centre's vertical
# demand overflows the global route when Metal2 keeps a third, and the
# router's first passes leave twice the Metal2 violations when it keeps
# 70%.
# With the SRAM read flops at the pins, 50 rounds left one gcell over at the
# south edge of the lower centre, so global routing gets 100.
# Setup is repaired at global route with 0.1 ns to spare, and on the
# extracted routes with 0.05 ns. Detailed routing starts from a global route
# that is within 0.45 ns of setup and 0.02 ns of hold. The estimates now
# read the extraction's loads, and the pair stage's corrected-delay
# arithmetic, some 45 gates from compare_deskew to result_data with little
# wire, stays 0.3 to 0.45 ns short at global route (r08 -0.290, r10 -0.418
# ns after the clock tree's +0.019 ns), as it was at extraction in r04
# (-0.311 ns), where the repair rounds on the extracted routes took it to
# +0.068 ns. Slew and capacitance
# are repaired with 15% to spare, since the second detailed route moves
# wires again.
# Repair on the extracted routes runs for at most three rounds. Buffers
# that a round adds have no extracted wire until the next. A net routed
# again after a round may be at most three times its pins' half perimeter
# long.
ECO_ROUNDS := 3

# A round of rerouting the trunks that the rules script names took the
# partition from 32 shapes off Metal4 and Metal5 to 18.
TRUNK_CLEANUP_ROUNDS := 2
# Detailed routing starts from -0.9 ns setup at global route. On the pair
# stage's delay paths the global route's estimate read -0.863 ns where the
# extracted detailed route read -0.177 ns (r31).
# A diode of the same net within 60 um of an SRAM pin, or within 20 um of a
# gate that an SRAM drives, serves that pin or gate
# (flow/common/block_diodes.tcl).
group_route_env = ROUTE_ADJUSTMENTS="Metal2 0.5 Metal3 0.3 Metal4 0.1 Metal5 0.05" ROUTE_CONGESTION_ITERATIONS=100 \
  ROUTE_SETUP_MARGIN=0.1 ECO_SETUP_MARGIN=0.05 ROUTE_START_SETUP=-0.9 ROUTE_START_HOLD=-0.02 ROUTE_ITERATIONS=64 \
  ELECTRICAL_MARGIN=15 ANTENNA_CELL=sg13g2_antennanp ANTENNA_MARGIN=10 ANTENNA_ROUNDS=3 ROUTE_RETRIES=3 \
  DIODE_REACH=20 SRAM_DIODE_REACH=60 TRUNK_FENCE_LAYERS="Metal2 Metal3"
GROUP_DETOUR := --limit 3 --min-span 20

# The trunks are routed alone with Metal2 and Metal3 open only within 1.4 um
# of their pins, which leaves room for the via stacks.
TRUNK_PIN_REACH := 1.4

# A violation that outlasts the router's passes takes the nets of the cells
# and pins within 5 um with it when its nets are routed again.
GROUP_RIP_REACH := RIP_REACH=5

# Trunk repair (flow/common/trunk_repair.mk), as at the top, on the
# trunks' own route and on the routed database: each trunk that the rules
# script names is routed again alone, with the fence open only at its own
# pins and every other routed net held, and the new route is taken only if
# it is clean, has fewer shapes off the trunk layers and is at most 10% or
# 20 um longer. By the strict test of the rules script (7bcc54c) r10's
# database has 37 shapes off Metal4 and Metal5, every one a piece that
# begins at a pin's via stack and runs on past 1.5 um from it. On the
# routed database a clock gate's output to the buffer beside it finds
# Metal4 taken by signals and stays below it, while on the trunks' own
# route, with no signals yet, it climbs (28 shapes to 2 on r27's route).
# The mclk pin is on Metal5, a trunk layer, so the mclk port net routes
# with the trunks behind the fence and is held with them, as the top's
# clock port nets are. Routed with the other nets, it left 4 shapes off
# the trunk layers once the clock gates' buffers had moved (r28), and the
# trunk repair stage, whose fence took no port net, stopped on it.
GROUP_TRUNK_PORTS := --ports

GROUP_REPAIR_DIR = $(GROUP_DIR)
GROUP_REPAIR_PIN = $(GROUP_PIN)
GROUP_REPAIR_OPENROAD = $(GROUP_PIN) $(OPENROAD)
GROUP_REPAIR_ENV = $(group_detail_env)
GROUP_FENCE_ARGS = $(TRUNK_PIN_REACH) $(GROUP_TRUNK_PORTS)
GROUP_RULES_LEVEL := partition
GROUP_TRUNK_REPAIR_ROUNDS := 2
GROUP_TRUNK_REPAIR_ITERATIONS := 10
GROUP_TRUNK_REPAIR_REACH := --reach 20
GROUP_TRUNK_REPAIR_MERGE := --growth 10 --slack 20

# FINISHING
# Slow and fast corners take the nominal extraction with 12% more and 12%
# less capacitance.
group_final_env = FILL_CELLS="sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1" \
  RCX_RULES=$(PLATFORM_DIR)/IHP_rcx_patterns.rules SPEF_SCALES="slow 1.12 typ 1.0 fast 0.88"

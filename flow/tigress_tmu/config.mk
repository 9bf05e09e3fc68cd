TOP := tigress_tmu
TOP_MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist

# SYNTHESIS
top_synth_env = SYNTH_TOP=$(TOP) SYNTH_PERIOD_PS=8695 SYNTH_DRIVER=sg13g2_buf_4 SYNTH_LOAD=10.0 \
  SYNTH_ABC_SCRIPT=$(FLOW_COMMON)/abc_delay.script SYNTH_BLACKBOXES=$(GROUP)

# FLOORPLAN
# The north strip is sized for the top's own cells, with growth for scan
# flops, ties and repair, and at least for the channel, halos and height of
# the log macros, which set it. A channel of 80 um under them gives the
# freeze outline's strip of about 297 um. Each group's port, limit check and
# FIFO are seeded above their partition, beside the log macro where one
# stands over the column, and each merge stage at its macro's outer edge.
top_floorplan_env = FP_STRIP_HEIGHT=25.2 FP_CHANNEL=24.96 FP_EDGE=20.16 FP_CORE_MARGIN_SITES=10 \
  FP_CORE_MARGIN_ROWS=1 FP_UTILIZATION=0.60 FP_GROWTH=1.35 FP_PARTITION_HALO=2.0 FP_MACRO_HALO=10 \
  FP_LOG_GAP=240 FP_LOG_CHANNEL=80 FP_MIN_ROW_SITES=10 \
  FP_LOG_MACROS="u_log_low.u_macro u_log_high.u_macro" FP_GROUP_CELLS="g_group\[{g}\]." \
  FP_MERGE_CELLS="u_merge_west:1 u_merge_east:2" \
  FP_READ_FLOPS="u_log_low.u_macro:log_low_data u_log_high.u_macro:log_high_data"

# RULES
# The reserved lanes are 0.22 um wide, as in the partition. A lane as wide
# as the 0.62 um keep-out also takes the tracks either side, since the
# router keeps 0.21 um from it, and leaves Metal5 one track in four.
top_rules_env = SIGNAL_LAYERS="Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1" \
  TRACK_LAYERS="Metal1 Metal2 Metal3 Metal4 Metal5" RESERVED_LAYER=Metal5 TRUNK_LAYERS="Metal5 TopMetal1" \
  TRUNK_NDR=clock_trunk LANE_WIDTH=0.22

# PINS
# The clock pins are on TopMetal1, in the 24.96 um channel between the middle
# partitions at the north edge: mclk at the middle and hclk 6 um west.
top_pins_env = PIN_LAYERS="Metal2 Metal4" PIN_PITCH=1.92 PIN_CLOCKS="mclk hclk" PIN_CLOCK_LAYER=TopMetal1 \
  PIN_CLOCK_WIDTH=1.64 PIN_CLOCK_HEIGHT=3.28 PIN_CLOCK_SPACING=-6 \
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
# A placement density of 0.5 spreads the north strip's cells so that the
# global route converges on the freeze outline: at 0.7 it stopped with an
# overflow of 1,785 around the log macros, at 0.5 it routes (r09).
top_place_env = PLACE_DENSITY=0.50 PAD_SIGNAL_PINS=5 PAD_SITES=1 SIGNAL_ROUTING=Metal2-TopMetal1 \
  CLOCK_ROUTING=Metal2-TopMetal1 MAX_WIRE_LENGTH=400

# ROUTING
# Signals route on Metal2 to TopMetal1, trunks on Metal5 and TopMetal1.
# Metal3 gives up 0.1 of its tracks, against 0.3 in the partition, because
# the reserved lanes leave Metal5 few horizontal tracks here (0.15 left an
# overflow of 89 at density 0.5). Metal5 gives up none: with one track in
# 1.68 um a gcell edge holds at most four, one or two over the log macros'
# straps, and the router rounds an adjusted capacity down, so 0.05 took
# 10.5% of Metal5 and the only track of each gcell over the log macros
# that had one (r17: 26 overflows there after the first repair round,
# none without). A global route that has not converged
# after 100 rounds stops the stage. A diode of the
# same net within 20 um of a partition pin, or of a gate that a block
# drives, serves that pin or gate, and within 60 um of an SRAM pin, as in
# the partition. The south strip's port diodes stand
# within 12 um of theirs. The global route's antenna repair places diodes
# only, with 30% margin: in r19 it mended 18 nets with jumpers, the
# detailed route then found 15 nets over the ratio, and the route after
# their 26 diodes began at 540 violations and took eleven trunks off the
# fence (57 shapes off the trunk layers).
top_route_env = ROUTE_ADJUSTMENTS="Metal2 0.5 Metal3 0.1 Metal4 0.1 Metal5 0" ROUTE_CONGESTION_ITERATIONS=100 \
  ROUTE_SETUP_MARGIN=0.1 ECO_SETUP_MARGIN=0.05 ROUTE_START_SETUP=-0.1 ROUTE_START_HOLD=-0.02 ROUTE_ITERATIONS=64 \
  ANTENNA_CELL=sg13g2_antennanp ANTENNA_MARGIN=10 GLOBAL_ANTENNA_MARGIN=30 ANTENNA_ROUNDS=3 DIODE_REACH=20 SRAM_DIODE_REACH=60 \
  ROUTE_RETRIES=3 \
  TRUNK_FENCE_LAYERS="Metal2 Metal3 Metal4"

# The trunks are routed alone with Metal2 to Metal4 open only within 1.4 um
# of their pins, as in the partition.
TOP_TRUNK_PIN_REACH := 1.4

# The macros get no opening in the fence. No trunk of the top has a pin on
# a macro's lower layers, and with 2 um left open round each macro, as in
# the partition, the trunks' own route ran along the log macros' edges on
# Metal3 and Metal4 (403 um on Metal3 along the north edge of the high log
# macro, 50 to 69 um on Metal4 down the west edges).
TOP_TRUNK_MACRO_CLEARANCE := none
TOP_RIP_REACH := RIP_REACH=5

# The clock pins are on TopMetal1, a trunk layer, so the clock port nets
# route with the trunks behind the fence and are held with them. Routed
# with the other nets, r19's mclk net ran 134 um down Metal4 from its pin
# and hclk 49 um.
TOP_TRUNK_PORTS := --ports

# Trunk repair (scripts/trunk_repair.py): each trunk that the rules script
# finds off its layers after the trunks' own route, and again after the
# finishing route, is routed again alone, with the fence open only at its
# own pins and every other routed net held; cells and wires beyond 60 um of
# its guides are left out of that route, which stops after 10 passes. The
# trunk keeps its first route unless the new one is free of violations,
# stays on the trunk layers and within that reach of its guides, and is at
# most 10% or 20 um longer, whichever is more. At a reach of 20 um r34's
# three repairs kept out 30 routes that left it, made where the router saw
# no other wire; at 60 um it sees what stands where they went (r35). A
# second round takes the trunks still named, since the routes taken in the
# first can free room for them. A trunk of the last round that the router
# found blocked by other trunks' wires is then routed again together with
# them, each with the fence open at its own pins, and the new routes are
# taken if none has a violation, all are within the bound and they have
# fewer shapes off the trunk layers between them than before. On r20's trunk
# route, 2 of 16 such groups came clean and 4 more fell to one shape from
# two to four.
TOP_TRUNK_REPAIR_ROUNDS := 2
TOP_TRUNK_REPAIR_ITERATIONS := 10
TOP_TRUNK_REPAIR_REACH := --reach 60
TOP_TRUNK_REPAIR_MERGE := --growth 10 --slack 20

# The trunks' guides on Metal5 and TopMetal1 are grown by one gcell
# (7.2 um) on each side for their own route and its repair, and put back
# afterwards. A horizontal trunk's global route is a one-gcell row of
# Metal5, four bands of 1.68 um, and where another trunk's via stack lands
# in its band it stepped to the next through that trunk's fence opening on
# Metal4 or Metal3: r20's clknet_5_14_0_mclk_regs ran 259 um in one such
# row and stepped down to Metal3 under a pin of another trunk. On
# r20's global route the trunks' own route then left 74 shapes off the
# trunk layers (82 with the guides as routed) and 0 violations; routed
# again alone with grown guides, 2 of the 22 trunks that r20's repair kept
# came clean, and none of the first 5 others with 40 passes against 10.
# In r21, with the groups as well, the trunks' route and its repair left
# 23 shapes (r20: 38); grown by two gcells the route left 74 as with one.
TOP_TRUNK_GUIDE_GROW := 7.2

# A net routed again after a repair round may be at most three times its
# pins' half perimeter long, as in the partition, unless the main route had
# already routed it longer: then the round's route may keep that detour but
# not lengthen it by more than 2%. r18's fix stage buffered the driver of a
# net that the main route took round the north side of the high log macro
# (1,304.8 um for a span of 267.5 um, where the channel under the macro is
# full), and the net routed again kept that path at 1,297.8 um. The main
# route's own detours are listed in reports/5_2_detours.txt.
TOP_DETOUR := --limit 3 --min-span 20 --kept-growth 2

# Repair on the extracted routes keeps 15% from the slew and capacitance
# limits, as in the partition. Its detailed route stops after 20 passes,
# since a few violations that outlast them stay to the 64th, and the nets
# in them are then routed again, up to three times.
#
# Setup is repaired by sizing alone. On the r07 top, whose setup missed by
# 2.10 ns, buffering in the first round put the new nets on detours of up
# to 7.5 times their bounding box through the north strip, and setup fell
# to -4.78 ns, so the rounds were off until the revised top came within
# 0.2 ns of setup at extraction.
#
# The rounds repair slew and load but keep no wire-length bound (r13: the
# first round's 60 long-wire buffers over the high log macro left its route
# with 10 violations there).
top_eco_env = ELECTRICAL_MARGIN=15 ROUTE_ITERATIONS=20 ROUTE_RETRIES=3 ECO_SETUP_BUFFERING=0 ECO_WIRE_BOUND=0
TOP_ECO_ROUNDS := 2

# Targeted fixes after the rounds, each at the corner where sign-off
# judges it (flow/common/route_fix.tcl). r13's rounds left two clock pins
# at 150.6 ps against 150 ps at typ, on a leaf whose eight registers stood
# either side of the low log macro, 170 to 457 um from it, and three loads
# 1 to 5% over their limits, which the rounds' estimates did not see. A
# clock pin over 95% of the limit and its leaf's sinks within 150 um of it
# get a buffer of their own at their centre, beside their leaf's buffer on
# its parent trunk. Slew and capacitance are judged at every corner, each
# with 5% more wire capacitance than its extraction: an SRAM input's slew
# limit falls from 0.5952 ns slow to 0.38 ns fast.
TOP_FIX_CORNERS := typ slow fast

# Repair rounds again after the fix stage, while it changes anything. In
# r17 its clock buffer lengthened the parent trunk that also clocks the low
# log SRAM, whose inputs then missed hold by 63 ps at the fast corner.
TOP_FIX_ECO_ROUNDS := 2
top_fix_env = FIX_LOAD_MARGIN=5 FIX_SLEW_MARGIN=5 CLOCK_PIN_SLEW=0.150 FIX_CLOCK_REACH=150 \
  CLOCK_SPLIT_BUFFER=sg13g2_buf_8 CLOCK_MAX_FANOUT=8 FIX_BUFFER=sg13g2_buf_4

# The trunks are not routed again after the repair rounds at this level.
# Routed again without the fence, among the other nets, the 106 trunks
# that the rules script named came back with 462 shapes off the trunk
# layers, against 300 before.
TOP_TRUNK_CLEANUP_ROUNDS := 0

# The trunk repair (scripts/trunk_repair.py) runs once more after the last
# repair round. The routes of the repair rounds take trunks that stand in
# the way of their violations off the fence: r21's four rounds and fix
# stage began at 303, 71, 35 and 111 violations and left 26 more shapes on
# four trunks (16 on clknet_3_5_0_g_group[1].u_limit_check.limit_clk).
TOP_ECO_TRUNK_REPAIR := 1

# The routes of the repair rounds and of the fix stage go around the held
# trunks, as the main route does, and are finished with the trunks
# released (route.mk, top_eco_route). Redone so on r22's database, the
# first round's route left 34 shapes off the trunk layers where the
# plain route left 59.
TOP_ECO_HOLD_TRUNKS := 1

# The main route's antenna rounds run around the held trunks, before the
# release (flow/common/detailed_route.tcl, AROUND_ANTENNAS). r24's
# finishing route, with the trunks released, began its antenna round (18
# diodes) at 555 violations and left 86 shapes off the trunk layers, from
# 23 after the trunks' repair.
TOP_AROUND_ANTENNAS := 1

# FINISHING
# Plain fill only, and the partition's extraction corners: the nominal
# rules with 12% more capacitance at the slow corner and 12% less at the
# fast one.
top_final_env = FILL_CELLS="sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1" \
  RCX_RULES=$(PLATFORM_DIR)/IHP_rcx_patterns.rules SPEF_SCALES="slow 1.12 typ 1.0 fast 0.88"

# Trunks that the last step of the repair on the routed database routes
# again, each alone behind the fence with every other net held, as the trunk
# repair does; the new route replaces the old one if it is clean, within the
# length bound and has no more shapes off the trunk layers. A trunk that
# keeps its route loses its wire and is routed from its guides among all
# the other nets, without the fence (flow/tigress_tmu/rip_nets.txt).
TOP_RIP_NETS := flow/tigress_tmu/rip_nets.txt

# CONSTRAINTS
# From the clock trees on, the flow reads the functional SDC with scan_en left free, so that the
# shift paths get hold repair as well.
WPE_FLOW_SDC = $(WPE_BUILD)/constraints/wpe_flow.sdc

# CLOCK TREES
PRE_CTS_TCL = $(WPE_ROOT)/flow/clock_prep.tcl
POST_CTS_TCL = $(WPE_ROOT)/flow/after_clock_tree.tcl
HUB_DIVIDER_CELL = sky130_fd_sc_hd__dfxtp_1
# Candidates for the hub's scan muxes.
HUB_MUX_CELLS = sky130_fd_sc_hd__mux2_1 sky130_fd_sc_hd__mux2_2 sky130_fd_sc_hd__mux2_4 sky130_fd_sc_hd__mux2_8
TRUNK_BUFFER = sky130_fd_sc_hd__clkbuf_16
HUB_BUFFER =
HUB_BUFFER_POSITION = 0.8
SOURCE_BUFFER = sky130_fd_sc_hd__clkbuf_2
# DESIGNED TREE
# Roots that get the designed tree. Leaf drivers (gate copies, buffers for registers without a gate,
# a buffer for each SRAM clock pin) drive a group of at most the given count within the given span in
# microns. Built for depth, clusters of leaf drivers (count and span) get a tap each, regions of
# clusters (count and span for each root) a branch cell each from the root cell at the hub, with a
# repeater every segment in microns, for each root. The builder setting leaves the upper tree to the tree builder, and
# the designed setting builds a binary tree of taps (tap group) or, with levels, an H-tree.
CLOCK_TREE_ROOTS = smp q
CLOCK_TREE_UPPER = depth
CLOCK_TREE_INVERTER = sky130_fd_sc_hd__clkbuf_16
CLOCK_TREE_ROOT_CELL = smp sky130_fd_sc_hd__clkbuf_16 q sky130_fd_sc_hd__clkbuf_16
CLOCK_TREE_ROOT_COUNT = smp 3 q 1
CLOCK_TREE_TAP_CELL = sky130_fd_sc_hd__clkbuf_16
CLOCK_TREE_GATE = sky130_fd_sc_hd__sdlclkp_4
CLOCK_TREE_LEAF = sky130_fd_sc_hd__clkbuf_8
CLOCK_TREE_SRAM_LEAF =
CLOCK_TREE_LEAF_GROUP = 10 100
# Registers within the radius (Manhattan, microns from the hub) reach their leaf early, and take the
# larger group: fewer gate copies, at a later leaf. Groups of 16 within 200 um gave an sdlclkp_4 up to
# 200 ps of slew at typical at its registers, against the sign-off's 150 ps.
CLOCK_TREE_NEAR_GROUP = 12 150
CLOCK_TREE_NEAR_RADIUS = 1200
CLOCK_TREE_CLUSTER = smp {16 500} q {1 0}
CLOCK_TREE_REGION = smp {8 1000} q {0 0}
# Register-tree branches over 1,150 um get a repeater, which keeps the slew at their far taps low; the
# longest (2.2 mm) still gets one. The SRAM branch keeps 1,600 um.
CLOCK_TREE_SEGMENT = smp 1150 q 1600
CLOCK_TREE_TAP_GROUP = 16 500
CLOCK_TREE_MERGE_SPAN = 1000
CLOCK_TREE_LEVELS = 6
# Leaf drivers that end more than this before their tree's latest register get a delay cell, and
# those of registers that exchange data with an SRAM more than the second, since those registers must
# spread by no more than 0.15 ns.
LEAF_BALANCE_MARGIN = 0.15
# Clock wire capacitance over the platform's met3 and met4 figures, measured as the routed growth of
# each region's latest register: a factor of 1.3 took the mean growth of r19's regions from 0.29 to
# 0.03 ns.
CLOCK_WIRE_CAP_SCALE = 1.3
# Region branches and taps whose latest register ends more than twice this before the tree's latest go
# down in size while they stay this much before it, and region branches more than the region margin
# before it get delay cells at their start. The slew limit at ss at the loads of a smaller cell.
TAP_SIZE_MARGIN = 0.10
REGION_BALANCE_MARGIN = 0.10
CLOCK_TREE_SLEW = 0.25
# Leaf drivers more than this before their tap's latest go down in size, within the slew at ss that
# keeps the registers' clock pins under 150 ps at typical; leaf drivers over it are split in two.
# Routed, ss reads 1.55 to 1.9 times typical, and the estimate before routing about a fifth less.
LEAF_SIZE_MARGIN = 0.08
CLOCK_LEAF_SLEW = 0.19
SRAM_LEAF_MARGIN = 0.08
# After routing, those registers are balanced to their own latest, but a leaf of them more than this
# below the tree's latest gets a delay cell all the same: with only the trunk shared, clk_q's skew
# limit leaves 0.30 ns of spread.
SRAM_LEAF_FLOOR = 0.26
# After routing, a leaf of those registers closer than this to their latest gets no delay cell.
SRAM_LEAF_RESIZE = 0.20
# Each SRAM clock pin must rise within this window of the mean of the registers that exchange data
# with its port. The routed balance aims each pin this much before the mean, within as much again
# either way, because the SRAM pins share only the trunk with the registers and a late pin costs skew
# in clk_q. The clock-tree stage aims earlier, since routing delays the long SRAM branches more than
# the registers and a routed pin can be delayed but not hastened.
SRAM_WINDOW = 0.10
SRAM_AIM = 0.04
SRAM_CTS_AIM = 0.25
SKIP_CTS_REPAIR_TIMING = 1
SETUP_SLACK_MARGIN = 0.05
HOLD_SLACK_MARGIN = 0.1
SKIP_REPORT_METRICS = 1

# One site of padding on each side spreads the densest clusters, where the global route of the
# placement overflowed, at each legalization from here on.
CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# GLOBAL ROUTE
PRE_GLOBAL_ROUTE_TCL = $(WPE_ROOT)/flow/before_global_route.tcl
POST_GLOBAL_ROUTE_TCL = $(WPE_ROOT)/flow/after_global_route.tcl
GLOBAL_ROUTE_ADJUSTMENTS = met1 0.2 met2 0.1 met3 0.1 met4 0.1
SRAM_ANTENNA_GATE_AREA = 0.06
MAX_REPAIR_ANTENNAS_ITER_GRT =

# DETAILED ROUTE AND FILL
MAX_REPAIR_ANTENNAS_ITER_DRT = 3
USE_FILL = 0

# CLOCK BALANCE
# Leaf drivers that routing left more than this before the tree's latest register get a delay cell.
# The skew limit of 0.6 ns within a domain takes about 0.25 ns of derate on the 2.5 ns below the mux,
# which all sinks share, which leaves about 0.3 ns for the leaves. The smallest delay cell adds about
# 0.27 ns in place, so the margin is what is left of that.
CLOCK_BALANCE_MARGIN = 0.03
# Regions whose latest register routing left more than this before the tree's latest get a delay cell
# at their start, ahead of the leaf passes.
CLOCK_REGION_MARGIN = 0.06
CLOCK_REGION_SCALE = 1.15
CLOCK_REGION_PASSES = 2
# Balance passes, each routed in place.
CLOCK_BALANCE_PASSES = 3
# The delay cells' table delays are taken this many times over in place.
CLOCK_BALANCE_SCALE = 1.35

# ECO
# Via resistances of the kit, which the technology LEF lacks, and the RC rules of each corner.
ECO_HOLD_MARGIN = 0.12
# The buffer that the ECO puts between the scan_en port and its loads.
SCAN_ENABLE_BUFFER = sky130_fd_sc_hd__buf_4
ECO_VIA_OHMS = mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38
RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
FILL_CELLS = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
ECO_ENV = ECO_HOLD_MARGIN='$(ECO_HOLD_MARGIN)' SCAN_ENABLE_BUFFER=$(SCAN_ENABLE_BUFFER) ECO_HOLD_ARGS='$(ECO_HOLD_ARGS)' ECO_VIA_OHMS='$(ECO_VIA_OHMS)' ECO_SLOW_RULES=$(RC_RULES).max.calibre \
  ECO_FAST_RULES=$(RC_RULES).min.calibre FILL_CELLS='$(FILL_CELLS)'

# GDS
ADDITIONAL_GDS = $(foreach sram,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(sram).gds)

# STAGE ENVIRONMENT
# The settings reach the stages after placement alone, so that the floorplan and placement keep their
# own.
LAYOUT_VARIABLES = WPE_FLOW_SDC PRE_CTS_TCL POST_CTS_TCL HUB_DIVIDER_CELL HUB_MUX_CELLS TRUNK_BUFFER HUB_BUFFER HUB_BUFFER_POSITION SOURCE_BUFFER CTS_ARGS CTS_KEEP_ARGS \
  SKIP_CTS_REPAIR_TIMING \
  CLOCK_TREE_ROOTS CLOCK_TREE_UPPER CLOCK_TREE_INVERTER CLOCK_TREE_ROOT_CELL CLOCK_TREE_ROOT_COUNT CLOCK_TREE_TAP_CELL CLOCK_TREE_GATE CLOCK_TREE_LEAF CLOCK_TREE_SRAM_LEAF CLOCK_TREE_LEAF_GROUP CLOCK_TREE_CLUSTER CLOCK_TREE_REGION CLOCK_TREE_TAP_GROUP \
  CLOCK_TREE_SEGMENT CLOCK_TREE_MERGE_SPAN CLOCK_TREE_LEVELS CLOCK_TREE_NEAR_GROUP CLOCK_TREE_NEAR_RADIUS LEAF_BALANCE_MARGIN CLOCK_WIRE_CAP_SCALE TAP_SIZE_MARGIN REGION_BALANCE_MARGIN CLOCK_TREE_SLEW LEAF_SIZE_MARGIN CLOCK_LEAF_SLEW SRAM_LEAF_MARGIN SRAM_LEAF_RESIZE SRAM_WINDOW SRAM_AIM SRAM_CTS_AIM \
  SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN SKIP_REPORT_METRICS CELL_PAD_IN_SITES_DETAIL_PLACEMENT PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL \
  GLOBAL_ROUTE_ADJUSTMENTS SRAM_ANTENNA_GATE_AREA MAX_REPAIR_ANTENNAS_ITER_GRT MAX_REPAIR_ANTENNAS_ITER_DRT USE_FILL ADDITIONAL_GDS
LAYOUT_ENV = $(foreach variable,$(LAYOUT_VARIABLES),$(variable)='$($(variable))')

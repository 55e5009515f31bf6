ifndef WPE_ROOT
WPE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
WPE_BUILD ?= $(WPE_ROOT)/build/flow
export WPE_ROOT

# DESIGN
export DESIGN_NAME = wpe
export DESIGN_NICKNAME = wpe
export PLATFORM = sky130hd
export WORK_HOME = $(WPE_BUILD)/run
export SDC_FILE = $(WPE_ROOT)/constraints/wpe_func.sdc

# LIBRARIES
KIT_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export SRAM_MASTERS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export ADDITIONAL_LEFS = $(foreach sram,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(sram).lef)
SRAM_LIBS = $(foreach sram,$(SRAM_MASTERS),$(WPE_BUILD)/lib/$(sram)_TT_1p8V_25C.lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)
export DONT_USE_CELLS = sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_*

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(WPE_ROOT)/flow/die_area.tcl
# The outline is frozen: 3306.94 x 2214.08 um, 3:2, from 45% starting utilization at RTL freeze. The
# core keeps 22 sites and four rows of margin.
export DIE_AREA = 0 0 3306.94 2214.08
export CORE_AREA = 10.12 10.88 3296.82 2203.20
export FLOOR_UTILIZATION = 0.45
export FLOOR_ASPECT = 1.5
export TAP_DISTANCE = 14
export POST_FLOORPLAN_TCL = $(WPE_ROOT)/flow/scan_swap.tcl

# MACROS
export MACRO_PLACEMENT_TCL = $(WPE_ROOT)/flow/macro_place.tcl
export BANK_MASTER = sky130_sram_2kbyte_1rw1r_32x512_8
export LINK_MASTER = sky130_sram_1kbyte_1rw1r_32x256_8
export BANK_COLUMN_CHANNEL = 150
export BANK_ROW_CHANNEL = 75
export LINK_CHANNEL = 70
export LINK_TO_BANK_CHANNEL = 160
export MACRO_TOP_GRID = 6.9
export MACRO_TOP_OFFSET = 0.8
export MACRO_HALO = 10
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export MIN_ROW_WIDTH = 14

# PINS
export POST_MACRO_PLACE_TCL = $(WPE_ROOT)/flow/pins.tcl
export PIN_LAYER_HOR = met3
export PIN_LAYER_VER = met2

# TAPS AND POWER
export TAPCELL_TCL = $(WPE_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(WPE_ROOT)/flow/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export POWER_LAYER = met5

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(WPE_ROOT)/flow/channel_cap.tcl
export CENTRAL_CHANNEL_DENSITY = 30
# Height in microns of the east-band region that holds the clk_h units, none for no region.
export CLK_H_REGION_HEIGHT =
export POST_GLOBAL_PLACE_TCL = $(WPE_ROOT)/flow/after_global_place.tcl
export SCAN_CHAINS = 8
export LOCKUP_MASTER = sky130_fd_sc_hd__dlxtn_1

# SPARE CELLS
# Groups of spare cells in every unit's region and buffer stations along the channels, placed with the
# logic after global placement. The fill parser's groups carry two more buffers for the loaded readback
# registers, and each group in a region of gated registers a clock gate, through which its flop takes a
# gated clock in metal.
export SPARE_PLACEMENT = 1
export SPARE_GROUP = nand2_1 2 nor2_1 2 inv_1 2 mux2_1 1 a21oi_1 1 o21ai_1 1 xnor2_1 1 buf_4 2 dlygate4sd3_1 1 sdfxtp_1 1 diode_2 1
export SPARE_REGION_EXTRA = fill_parser {buf_4 2}
export SPARE_GATED_EXTRA = sdlclkp_1 1
export SPARE_GATE_TREE = 1
export SPARE_STATION = buf_4 2 diode_2 1
export SPARE_TIE = sky130_fd_sc_hd__conb_1
export SPARE_GROUPS = 50
export SPARE_GROUP_FLOOR = 2
export SPARE_REGION_FLOORS = fill_parser 6 output_stage 6
export SPARE_ANCHORS = fill_parser {u_fill_parser.rb_data_q*} output_stage {u_output_stage.underrun* u_output_stage.trigger_early*}
export SPARE_STATION_PITCH = 400
export SPARE_STATION_MERGE = 150

# SCAN ENABLE TREE
# Cell and fanout of each level from the loads up, then the root. The levels above the region drivers
# take two loads each, so that no planned net spans much over a millimetre: with four, a net across a
# quadrant of the compact outline ended at 1.59 ns of slew at ss (trial d11), and the planned nets are
# kept from repair. A leaf takes the test enables of the gate copies near it up to its cap. Left to
# repair, scan_en grew chains of up to 30 buffers and missed shift setup by 1.24 ns (run g1).
export SCAN_ENABLE_TREE = sky130_fd_sc_hd__buf_8 32 sky130_fd_sc_hd__buf_8 8 sky130_fd_sc_hd__buf_16 4 sky130_fd_sc_hd__buf_16 2 \
  sky130_fd_sc_hd__buf_16 2 sky130_fd_sc_hd__buf_16 2
export SCAN_ENABLE_LEAF_CAP = 40
export SCAN_ENABLE_KEEP = 1
export SCAN_ENABLE_ROOT = sky130_fd_sc_hd__buf_16
export SCAN_ENABLE_INVERTER = sky130_fd_sc_hd__inv_4

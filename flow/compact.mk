include $(WPE_ROOT)/flow/config.mk

# FLOORPLAN
# The compact derivative wpe_compact: 3000.0 x 2000.0 um, 3:2, about 55% starting utilization of
# revision 3's cells. The core keeps the released block's margins of 22 sites and four rows, snapped to
# whole sites and rows.
export DIE_AREA = 0 0 3000.0 2000.0
export CORE_AREA = 10.12 10.88 2989.54 1988.32
export FLOOR_UTILIZATION = 0.55

# PLACEMENT
# At 0.60 the east units packed into the north-east two thirds of the east band and left its south
# quarter empty. At 0.40 they fill the band, the way the read buses leave the east column's banks.
export PLACE_DENSITY = 0.40

# CLOCK TREES
# At the lower density a leaf group's ten registers lie farther apart, and with release 1.5.1's span of
# 100 um the tree made 3,744 gate copies against 3,122 and drew 38.8 mW against 35.3 mW (trial d10).
# A span of 140 um keeps the groups near release 1.5.1's size.
export CLOCK_TREE_LEAF_GROUP = 10 140

# SPARE CELLS
# Release 1.5's groups and stations, placed with the logic after global placement. The fill parser's
# groups carry two more buffers for the loaded readback registers, and each group in a region of gated
# registers a clock gate, through which its flop takes a gated clock in metal.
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
# quadrant ended at 1.59 ns of slew at ss (trial d11), and the planned nets are kept from repair. A
# leaf takes the test enables of the gate copies near it up to its cap.
export SCAN_ENABLE_TREE = sky130_fd_sc_hd__buf_8 32 sky130_fd_sc_hd__buf_8 8 sky130_fd_sc_hd__buf_16 4 sky130_fd_sc_hd__buf_16 2 \
  sky130_fd_sc_hd__buf_16 2 sky130_fd_sc_hd__buf_16 2
export SCAN_ENABLE_LEAF_CAP = 40
export SCAN_ENABLE_KEEP = 1
export SCAN_ENABLE_ROOT = sky130_fd_sc_hd__buf_16
export SCAN_ENABLE_INVERTER = sky130_fd_sc_hd__inv_4

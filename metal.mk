# METAL-ONLY ECO
# Release 1.5.1 on release 1.5's spare layout (doc/plan.rst, Metal-only ECO). The revision 3 copy is
# synthesized a second time with only the spare cells' functions allowed, and the changed cones of that
# netlist are mapped onto free spares of the spare layout. No cell is added, removed, resized or moved.
METAL_BUILD = build/metal
METAL_RESULTS = $(METAL_BUILD)/results
METAL_LOGS = $(METAL_BUILD)/logs
METAL_REPORTS = $(METAL_BUILD)/reports
METAL_SPARE_CELLS = $(addprefix sky130_fd_sc_hd__,nand2_1 nor2_1 inv_1 mux2_1 a21oi_1 o21ai_1 xnor2_1 buf_4)

.PHONY: metal-synth metal-patch metal-layout

# SYNTHESIS IN SPARE CELLS
$(eval $(call content_hash,metal_synth,$(ECO3_RTL_FILES) $(SDC_FILE) tools/synth.tcl flow/config.mk scripts/spare_dont_use.py,$(SYNTHESIZE) $(METAL_SPARE_CELLS)))

metal-synth: $(METAL_BUILD)/synth/1_synth.v

$(METAL_BUILD)/synth/1_synth.v: private RESULTS = $(METAL_BUILD)/synth
$(METAL_BUILD)/synth/1_synth.v: private RTL_FILES = $(ECO3_RTL_FILES)
METAL_DONT_USE := $(DONT_USE_CELLS) $(shell python3 scripts/spare_dont_use.py $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(METAL_SPARE_CELLS))
$(METAL_BUILD)/synth/1_synth.v: private DONT_USE_CELLS = $(METAL_DONT_USE)
$(METAL_BUILD)/synth/1_synth.v: $(HASHES)/metal_synth.sha
	@mkdir -p $(METAL_BUILD)/synth $(METAL_REPORTS) $(METAL_LOGS)
	@rm -rf $(METAL_BUILD)/synth/stages
	SYNTH_REPORT=$(METAL_REPORTS)/synth.rpt $(SYNTHESIZE) > $(METAL_LOGS)/1_synth.log 2>&1 \
	  || { tail -40 $(METAL_LOGS)/1_synth.log; false; }
	@cat $(METAL_REPORTS)/synth.rpt

# FUNCTIONAL PATCH
# The changed cones of the spare-cell netlist against revision 2's netlist, down to nets of the spare layout.
SPARE_LIBERTY = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(foreach sram,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(sram)_TT_1p8V_25C.lib)

metal-patch: $(METAL_RESULTS)/eco_patch.tcl

$(METAL_RESULTS)/eco_patch.tcl: $(METAL_BUILD)/synth/1_synth.v $(ECO_RESULTS)/1_synth.v $(SPARE_RESULTS)/6_final.odb \
  scripts/eco_patch.py flow/layout_pins.tcl
	@mkdir -p $(METAL_RESULTS) $(METAL_LOGS) $(METAL_REPORTS)
	LAYOUT_ODB=$(SPARE_RESULTS)/6_final.odb LAYOUT_PINS=$(METAL_RESULTS)/layout_pins.txt \
	  $(LAYOUT_SCRIPT) flow/layout_pins.tcl > $(METAL_LOGS)/layout_pins.log 2>&1 || { tail -20 $(METAL_LOGS)/layout_pins.log; false; }
	python3 scripts/eco_patch.py --liberty $(SPARE_LIBERTY) --released $(ECO_RESULTS)/1_synth.v \
	  --patched $(METAL_BUILD)/synth/1_synth.v --layout $(METAL_RESULTS)/layout_pins.txt --tcl $@ --report $(METAL_REPORTS)/eco_patch.rpt

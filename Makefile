BUILD ?= build/flow
RESULTS = $(BUILD)/results
LOGS = $(BUILD)/logs
REPORTS = $(BUILD)/reports
HASHES = $(BUILD)/hashes

export WPE_ROOT := $(CURDIR)
export WPE_BUILD := $(abspath $(BUILD))
include flow/config.mk
include tools/flow.mk

RTL_FILES = $(filter %_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
KIT_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
export TAP_CELL_NAME = sky130_fd_sc_hd__tapvpwrvgnd_1

.PHONY: synth floorplan place flow-ci equivalence early ci clean-flow FORCE
.DELETE_ON_ERROR:

synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_floorplan.def
place: $(RESULTS)/2_floorplan.def $(RESULTS)/3_place.def $(REPORTS)/timing_func.rpt $(REPORTS)/timing_shift.rpt $(REPORTS)/3_place.png

# STAGE HASHES
# A stage is redone when the content of its input files or its command line changes. Each hash file is
# rewritten only when its content differs, so make's dates follow content.
define content_hash
$(HASHES)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@{ cat $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Times each stage into the runtime table.
define timed
	@mkdir -p $(REPORTS) $(LOGS)
	@start=$$(date +%s); $(2) || exit 1; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(abspath $(REPORTS))/runtimes.txt
endef

# SRAM VIEWS
# The SRAM Liberty sets a 0.04 ns limit on address and mask pins that no cell meets, and the repair
# would stop on it. The layout reads a copy without that limit, and the SDC sets one.
$(WPE_BUILD)/lib/%.lib: $(SRAM_DIR)/lib/%.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0.04 *;/d' $< > $@

# SYNTHESIS
$(eval $(call content_hash,synth,$(RTL_FILES) $(SDC_FILE) tools/synth.tcl flow/config.mk,$(SYNTHESIZE)))

$(RESULTS)/1_synth.v: $(HASHES)/synth.sha
	@test -n "$(RTL_FILES)" || { echo "no RTL in rtl/"; exit 1; }
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	@rm -rf $(RESULTS)/stages
	$(call timed,synthesis,SYNTH_REPORT=$(REPORTS)/synth.rpt $(SYNTHESIZE) > $(LOGS)/1_synth.log 2>&1 \
	  || { tail -40 $(LOGS)/1_synth.log; false; })
	@cat $(REPORTS)/synth.rpt

# FLOORPLAN
# Floorplan, macros, pins, taps and grid, each saved as a database and a DEF.
FLOORPLAN_INPUTS = $(RESULTS)/1_synth.v $(SDC_FILE) flow/config.mk $(SRAM_LIBS) flow/die_area.tcl \
  flow/clock_root.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/pins.tcl flow/tapcell.tcl flow/pdn.tcl
$(eval $(call content_hash,floorplan,$(FLOORPLAN_INPUTS),$(FLOW_MAKE)))
FLOORPLAN_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_floorplan

$(RESULTS)/2_floorplan.odb: $(HASHES)/floorplan.sha
	cp $(RESULTS)/1_synth.v $(RESULTS)/1_2_yosys.v
	cp $(SDC_FILE) $(RESULTS)/1_2_yosys.sdc
	$(call timed,floorplan,$(FLOW_MAKE) do-1_synth do-floorplan)

$(RESULTS)/2_floorplan.def: $(RESULTS)/2_floorplan.odb
	for stage in $(FLOORPLAN_STAGES); do \
	  STAGE_ODB=$(RESULTS)/$$stage.odb STAGE_DEF=$(RESULTS)/$$stage.def \
	    $(LAYOUT_SCRIPT) flow/write_def.tcl > $(LOGS)/$$stage.def.log 2>&1 || exit 1; \
	done

# PLACEMENT
# Global placement (timing driven), scan stitch, repair and legalization.
PLACE_INPUTS = $(RESULTS)/2_floorplan.odb flow/config.mk flow/channel_cap.tcl flow/after_global_place.tcl \
  flow/clock_root.tcl flow/scan_stitch.tcl
$(eval $(call content_hash,place,$(PLACE_INPUTS),$(FLOW_MAKE)))

$(RESULTS)/3_place.odb: $(HASHES)/place.sha
	$(call timed,placement,$(FLOW_MAKE) do-place)

$(RESULTS)/3_place.def: $(RESULTS)/3_place.odb
	for stage in 3_3_place_gp 3_place; do \
	  STAGE_ODB=$(RESULTS)/$$stage.odb STAGE_DEF=$(RESULTS)/$$stage.def \
	    $(LAYOUT_SCRIPT) flow/write_def.tcl > $(LOGS)/$$stage.def.log 2>&1 || exit 1; \
	done

$(REPORTS)/timing_%.rpt: $(RESULTS)/3_place.odb flow/report_timing.tcl constraints/wpe_%.sdc
	$(call timed,timing_$*,TIMING_MODE=$* TIMING_ODB=$(RESULTS)/3_place.odb TIMING_SDC=constraints/wpe_$*.sdc \
	  TIMING_REPORT=$@ $(LAYOUT_SCRIPT) flow/report_timing.tcl > $(LOGS)/timing_$*.log 2>&1 \
	  || { tail -20 $(LOGS)/timing_$*.log; false; })
	@cat $@

$(REPORTS)/%.png: $(RESULTS)/%.def flow/save_image.tcl
	IMAGE_LEFS="$(KIT_LEFS) $(ADDITIONAL_LEFS)" STAGE_DEF=$< STAGE_IMAGE=$(abspath $@) \
	  CONGESTION_IMAGE=$(abspath $(REPORTS)/$*_congestion.png) CONGESTION_REPORT=$(abspath $(REPORTS)/$*_congestion.rpt) \
	  $(PICTURE_SCRIPT) flow/save_image.tcl > $(LOGS)/$*.png.log 2>&1
	@test -s $@ || { tail -5 $(LOGS)/$*.png.log; false; }

# CI
# Fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro placement or
# an unconnected supply.
flow-ci: place
	grep -q '^unconstrained endpoints *0$$' $(REPORTS)/timing_func.rpt
	grep -q '^unconstrained endpoints *0$$' $(REPORTS)/timing_shift.rpt
	! grep -E 'WARNING STA-[0-9]+\].*not found' \
	  $(LOGS)/timing_func.log $(LOGS)/timing_shift.log $(LOGS)/2_1_floorplan.log
	STAGE_ODB=$(RESULTS)/3_place.odb $(LAYOUT_SCRIPT) flow/check_supply.tcl > $(LOGS)/check_supply.log 2>&1 \
	  || { tail -20 $(LOGS)/check_supply.log; false; }
	python3 scripts/check_floorplan.py $(RESULTS)/3_place.def flow/config.mk $(KIT_LEFS) $(ADDITIONAL_LEFS)

# EQUIVALENCE
# The placed netlist against the RTL, with scan_en held at 0 and the scan outputs left out of both.
equivalence: $(RESULTS)/3_place.odb
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	STAGE_ODB=$(RESULTS)/3_place.odb STAGE_NETLIST=$(EQ_DIR)/in/placed.v \
	  $(LAYOUT_SCRIPT) flow/write_netlist.tcl > $(LOGS)/equivalence_netlist.log 2>&1
	sed -e 's/^\( *\)output \(\[7:0\] \)\?scan_out;/\1wire \2scan_out;/' -e '/^module wpe *(/,/);/{s/\bscan_out, *//;s/, *scan_out *)/)/}' \
	  $(EQ_DIR)/in/placed.v > $(EQ_DIR)/in/net.v
	cp -r $(RESULTS)/stages $(EQ_DIR)/in/stages
	cp $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(EQ_DIR)/in/cells.lib
	cp $(SRAM_DIR)/lib/$(BANK_MASTER)_TT_1p8V_25C.lib $(EQ_DIR)/in/bank.lib
	cp $(SRAM_DIR)/lib/$(LINK_MASTER)_TT_1p8V_25C.lib $(EQ_DIR)/in/link.lib
	$(REFERENCE) > $(LOGS)/equivalence_reference.log 2>&1
	$(call timed,equivalence,$(EQUIVALENCE))

# SIGN-OFF, EARLY
early: $(RESULTS)/3_place.def
	signoff run signoff/wpe.toml --early $(RESULTS)/3_place.def

ci: flow-ci equivalence early

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(BUILD)/hashes $(BUILD)/equivalence

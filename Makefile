BUILD ?= build/flow
RESULTS = $(BUILD)/results
LOGS = $(BUILD)/logs
REPORTS = $(BUILD)/reports
HASHES = $(BUILD)/hashes

export WPE_ROOT := $(CURDIR)
export WPE_BUILD := $(abspath $(BUILD))
include flow/config.mk
include flow/layout.mk

# PRODUCT VARIANT
# A derivative's settings file (flow/VARIANT.mk) reads the released block's and overrides them stage by
# stage. Its build folder and sources are given on the command line by the derivative's own targets.
VARIANT ?=
FLOW_CONFIG = $(if $(VARIANT),flow/$(VARIANT).mk,flow/config.mk)
FLOW_SETTINGS = flow/config.mk $(if $(VARIANT),flow/$(VARIANT).mk)
VARIANT_SETTINGS = $(if $(VARIANT),flow/$(VARIANT).mk)
ifneq ($(VARIANT),)
include $(FLOW_CONFIG)
endif

# PRODUCT SOURCES
# Every layout, bench run and check takes revision 3 of the register map, which revisions.mk makes from
# the revision 1 sources and the patches in eco/.
RTL_NAMES := $(filter %_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
include revisions.mk
PRODUCT_SOURCES ?= $(ECO3_SOURCES)
RTL_FILES := $(addprefix $(PRODUCT_SOURCES)/,$(RTL_NAMES))
WPE_BENCH ?= $(PRODUCT_SOURCES)/tb/wpe_tb.sv
BENCH_DESIGN ?= $(ECO3_BUILD)/design.json
BENCH_CASES ?= +cases=$(PRODUCT_SOURCES)/tests/cases
XSTATE_ID ?= +block_id=57504503

include tools/flow.mk
include tools/layout.mk
include verification.mk
include scripts/checks.mk
KIT_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
export TAP_CELL_NAME = sky130_fd_sc_hd__tapvpwrvgnd_1
SRAM_LAYOUT_LEFS = $(foreach sram,$(SRAM_MASTERS),$(WPE_BUILD)/lef/$(sram).lef)

.PHONY: synth floorplan place cts grt route final gds views signoff flow-ci equivalence early sources-check power-sources ci \
  clean-flow FORCE
.DELETE_ON_ERROR:

synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_floorplan.def
place: $(RESULTS)/2_floorplan.def $(RESULTS)/3_place.def $(REPORTS)/timing_func.rpt $(REPORTS)/timing_shift.rpt $(REPORTS)/3_place.png
cts: $(RESULTS)/4_cts.def $(REPORTS)/4_clock_trees.rpt
grt: $(RESULTS)/5_1_grt.def $(REPORTS)/5_1_grt_clock_trees.rpt
route: $(RESULTS)/5_4_eco.def $(RESULTS)/5_route.def
final: $(RESULTS)/6_final.def $(REPORTS)/6_clock_trees.rpt $(SRAM_LAYOUT_LEFS)
gds: $(RESULTS)/6_final.gds

# STAGE HASHES
# A stage is redone when the content of its input files, its command line or its settings change, the
# settings given on make's command line included. Each hash file is rewritten only when its content
# differs, so make's dates follow content. Each make writes its own temporary file, so that two makes
# on one build folder cannot move a hash file that did not change.
LAYOUT_SETTINGS = $(foreach variable,$(LAYOUT_VARIABLES),$(variable)=$($(variable)))
define content_hash
$(HASHES)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@{ cat $(2); echo '$(3)'; } | sha256sum > $$@.$$$$$$$$.new; \
	  if cmp -s $$@.$$$$$$$$.new $$@; then rm $$@.$$$$$$$$.new; else mv $$@.$$$$$$$$.new $$@; fi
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
$(eval $(call content_hash,synth,$(RTL_FILES) $(SDC_FILE) tools/synth.tcl $(FLOW_SETTINGS),$(SYNTHESIZE)))

$(RESULTS)/1_synth.v: $(HASHES)/synth.sha
	@test -n "$(RTL_FILES)" || { echo "no RTL in rtl/"; exit 1; }
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	@rm -rf $(RESULTS)/stages
	$(call timed,synthesis,SYNTH_REPORT=$(REPORTS)/synth.rpt $(SYNTHESIZE) > $(LOGS)/1_synth.log 2>&1 \
	  || { tail -40 $(LOGS)/1_synth.log; false; })
	@cat $(REPORTS)/synth.rpt

# FLOORPLAN
# Floorplan, macros, pins, taps and grid, each saved as a database and a DEF.
FLOORPLAN_INPUTS = $(RESULTS)/1_synth.v $(SDC_FILE) $(FLOW_SETTINGS) $(SRAM_LIBS) flow/die_area.tcl \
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
PLACE_INPUTS = $(RESULTS)/2_floorplan.odb $(FLOW_SETTINGS) flow/channel_cap.tcl flow/domain_regions.tcl flow/after_global_place.tcl \
  flow/clock_root.tcl flow/scan_stitch.tcl flow/spare_place.tcl flow/scan_enable_tree.tcl
PLACE_SETTINGS = $(foreach variable,PLACE_DENSITY CENTRAL_CHANNEL_DENSITY CLK_H_REGION_HEIGHT SCAN_CHAINS,$(variable)=$($(variable)))
$(eval $(call content_hash,place,$(PLACE_INPUTS),$(FLOW_MAKE) $(PLACE_SETTINGS)))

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

# FLOW CONSTRAINTS
# The functional SDC with scan_en left free, for the stages from the clock trees on.
$(WPE_FLOW_SDC): $(SDC_FILE)
	@mkdir -p $(@D)
	sed -e '/set_case_analysis 0 \[get_ports scan_en\]/d' $< > $@
	! grep -q 'set_case_analysis.*scan_en' $@

# CLOCK TREES
# Trunk, hub at the centre, a tree for each domain, then repair against the tree's port budgets.
CTS_INPUTS = $(RESULTS)/3_place.odb $(WPE_FLOW_SDC) flow/layout.mk tools/layout.mk flow/clock_prep.tcl flow/clock_tree.tcl \
  flow/after_clock_tree.tcl flow/sram_window.tcl flow/scan_enable_copies.tcl $(VARIANT_SETTINGS)
$(eval $(call content_hash,cts,$(CTS_INPUTS),$(FLOW_MAKE) $(LAYOUT_SETTINGS)))

$(RESULTS)/4_cts.odb: $(HASHES)/cts.sha
	$(call timed,clock_trees,$(LAYOUT_ENV) $(FLOW_MAKE) do-cts)

$(REPORTS)/4_clock_trees.rpt: $(RESULTS)/4_cts.odb flow/report_clocks.tcl
	TIMING_ODB=$(RESULTS)/4_cts.odb TIMING_SDC=$(RESULTS)/4_cts.sdc TIMING_PARASITICS=-placement TIMING_REPORT=$@ \
	  $(LAYOUT_SCRIPT) flow/report_clocks.tcl > $(LOGS)/4_clock_trees.log 2>&1 || { tail -20 $(LOGS)/4_clock_trees.log; false; }
	@head -8 $@

# GLOBAL ROUTE
# Repair on global-route parasitics and antenna repair. The overflow left at the end of the stage is
# printed and kept in the reports.
GRT_INPUTS = $(RESULTS)/4_cts.odb flow/layout.mk flow/before_global_route.tcl flow/after_global_route.tcl
$(eval $(call content_hash,grt,$(GRT_INPUTS),$(FLOW_MAKE) $(LAYOUT_SETTINGS)))

$(RESULTS)/5_1_grt.odb: $(HASHES)/grt.sha
	$(call timed,global_route,$(LAYOUT_ENV) $(FLOW_MAKE) do-5_1_grt)
	@{ grep -A9 'Final congestion report' $(LOGS)/5_1_grt.log | tail -8; grep 'GRT-9010' $(LOGS)/5_1_grt.log | tail -1; \
	  grep -E '^(tns|wns|worst slack)' $(LOGS)/5_1_grt.log; } | tee $(REPORTS)/5_1_grt_overflow.rpt

$(REPORTS)/5_1_grt_clock_trees.rpt: $(RESULTS)/5_1_grt.odb flow/report_clocks.tcl
	TIMING_ODB=$(RESULTS)/5_1_grt.odb TIMING_SDC=$(RESULTS)/5_1_grt.sdc TIMING_PARASITICS=-global_routing TIMING_REPORT=$@ \
	  $(LAYOUT_SCRIPT) flow/report_clocks.tcl > $(LOGS)/5_1_grt_clock_trees.log 2>&1 || { tail -20 $(LOGS)/5_1_grt_clock_trees.log; false; }
	@head -8 $@

# DETAILED ROUTE AND FILLER CELLS
$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_1_grt.odb flow/layout.mk
	$(call timed,detailed_route,$(LAYOUT_ENV) $(FLOW_MAKE) do-5_2_route do-5_3_fillcell)

# CLOCK BALANCE
# Delay cells in front of the leaf drivers that routing left early, on extracted wires, routed in place.
$(RESULTS)/5_3_balance.odb: $(RESULTS)/5_3_fillcell.odb flow/clock_balance.tcl flow/sram_window.tcl flow/layout.mk constraints/wpe_func.sdc
	$(call timed,clock_balance,BALANCE_INPUT=$< BALANCE_OUTPUT=$@ ECO_DIR=$(abspath $(BUILD))/eco REPORTS_DIR=$(abspath $(REPORTS)) \
	  CLOCK_BALANCE_MARGIN=$(CLOCK_BALANCE_MARGIN) CLOCK_REGION_MARGIN=$(CLOCK_REGION_MARGIN) CLOCK_REGION_SCALE=$(CLOCK_REGION_SCALE) CLOCK_REGION_PASSES=$(CLOCK_REGION_PASSES) CLOCK_BALANCE_PASSES=$(CLOCK_BALANCE_PASSES) CLOCK_BALANCE_SCALE=$(CLOCK_BALANCE_SCALE) SRAM_WINDOW=$(SRAM_WINDOW) SRAM_LEAF_MARGIN=$(SRAM_LEAF_MARGIN) SRAM_LEAF_FLOOR=$(SRAM_LEAF_FLOOR) SRAM_LEAF_RESIZE=$(SRAM_LEAF_RESIZE) SRAM_AIM=$(SRAM_AIM) $(ECO_ENV) $(LAYOUT_SCRIPT) flow/clock_balance.tcl > $(LOGS)/5_3_balance.log 2>&1 \
	  || { tail -20 $(LOGS)/5_3_balance.log; false; })
	@grep -E '^(Leaf drivers|Clock balance|SRAM pins)' $(LOGS)/5_3_balance.log | tee $(REPORTS)/5_3_balance.rpt

# ECO
# Hold repair in both modes at both corners on extracted wires, routed in place, as the stage that
# the final report reads.
$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_3_balance.odb flow/eco.tcl flow/layout.mk tools/layout.mk constraints/wpe_func.sdc constraints/wpe_shift.sdc
	$(call timed,eco,ECO_INPUT=$< ECO_OUTPUT=$@ ECO_DIR=$(abspath $(BUILD))/eco REPORTS_DIR=$(abspath $(REPORTS)) \
	  $(ECO_ENV) $(LAYOUT_SCRIPT) flow/eco.tcl > $(LOGS)/5_4_eco.log 2>&1 || { tail -20 $(LOGS)/5_4_eco.log; false; })
	@grep -E '^(before|after) ECO' $(LOGS)/5_4_eco.log | tee $(REPORTS)/5_4_eco.rpt

$(RESULTS)/5_route.odb: $(RESULTS)/5_4_eco.odb
	cp $< $@
	cp $(RESULTS)/5_1_grt.sdc $(RESULTS)/5_route.sdc

# FINAL REPORT
# Writes the final database, DEF, netlist and SPEF, with the flow's own extraction and drop analysis.
$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(call timed,final_report,$(LAYOUT_ENV) $(FLOW_MAKE) do-finish)

$(RESULTS)/6_final.def: $(RESULTS)/6_final.odb
	@test -s $@

$(REPORTS)/6_clock_trees.rpt: $(RESULTS)/6_final.odb flow/report_clocks.tcl
	TIMING_ODB=$(RESULTS)/6_final.odb TIMING_SDC=$(RESULTS)/6_final.sdc TIMING_PARASITICS=extracted \
	  TIMING_RULES=$(RC_RULES).max.calibre TIMING_VIA_OHMS='$(ECO_VIA_OHMS)' TIMING_REPORT=$@ \
	  $(LAYOUT_SCRIPT) flow/report_clocks.tcl > $(LOGS)/6_clock_trees.log 2>&1 || { tail -20 $(LOGS)/6_clock_trees.log; false; }
	@head -8 $@

# GDS
# The flow's stream with the SRAM layouts merged in, and every pin shape copied from datatype 16 to
# 20, where the top's wires and the decks look for it.
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def flow/gds_pins.py
	$(call timed,gds,$(LAYOUT_ENV) $(FLOW_MAKE) do-gds)
	python3 flow/gds_pins.py $@

# STAGE DEFS
# The stages that the flow writes no DEF for.
$(RESULTS)/4_cts.def $(RESULTS)/5_1_grt.def $(RESULTS)/5_4_eco.def $(RESULTS)/5_route.def: $(RESULTS)/%.def: $(RESULTS)/%.odb
	STAGE_ODB=$< STAGE_DEF=$@ $(LAYOUT_SCRIPT) flow/write_def.tcl > $(LOGS)/$*.def.log 2>&1

# SRAM LEF
# The layout's copy of each SRAM LEF gives every input pin the gate area that the flow assumed for
# antenna repair.
$(WPE_BUILD)/lef/%.lef: $(SRAM_DIR)/lef/%.lef flow/layout.mk
	@mkdir -p $(@D)
	awk '{ print } /^ *DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA $(SRAM_ANTENNA_GATE_AREA) ;" }' $< > $@


# HAND-OFF VIEWS
# Every view of a corner is written in sessions that load that corner alone, as sign-off times it. With
# both loaded, at_mean_arrival picks one reference for both, and a fast model can take the slow
# corner's clock-to-output. The models are written from an SDC without the driving cells, so that the port
# driver enters no arc.
VIEWS = $(BUILD)/views
VIEW_MODES = func shift
VIEW_CORNERS = ss_100C_1v60 ff_n40C_1v95
VIEW_LIBS_ss_100C_1v60 = $(SLOW_LIB_FILES)
VIEW_LIBS_ff_n40C_1v95 = $(FAST_LIB_FILES)
VIEW_RULES_ss_100C_1v60 = $(RC_RULES).max.calibre
VIEW_RULES_ff_n40C_1v95 = $(RC_RULES).min.calibre
VIEW_SDC_FILES = $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(VIEWS)/wpe_$(mode)_$(corner).sdc \
  $(VIEWS)/wpe_model_$(mode)_$(corner).sdc))
VIEW_MODEL_FILES = $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(VIEWS)/wpe_$(mode)_$(corner).lib))
VIEW_FILES = $(VIEWS)/wpe.gds $(VIEWS)/wpe.lef $(VIEWS)/wpe.v $(VIEWS)/wpe_pg.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/wpe_$(corner).spef) $(VIEW_MODEL_FILES) $(VIEW_SDC_FILES)
views: $(VIEW_FILES) $(VIEWS)/manifest.txt

# The commit that the views were built from, with a flag when the working tree differed from it, and a
# checksum of each view.
$(VIEWS)/manifest.txt: $(VIEW_FILES)
	@{ echo "commit $$(git rev-parse HEAD 2>/dev/null || echo unknown)$$(git diff --quiet HEAD -- 2>/dev/null || echo ' with local changes')"; \
	  echo "layout $(abspath $(RESULTS))/6_final.odb"; cd $(VIEWS) && sha256sum $(notdir $(VIEW_FILES)); } > $@
	@cat $@

$(VIEWS)/wpe.gds: $(RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# VIEW SDCS
# Each mode's SDC at each corner is the project's own with its port references resolved on the routed
# layout at that corner, so that it reads in a timer without the sign-off's SDC procedures. They are
# evaluated in OpenROAD on the DEF, as the sign-off evaluates them, because the procedures take another
# branch in the router.
SDC_PROCEDURES = /opt/signoff/sdc.tcl
RESOLVE_SDC = openroad -exit -no_init -no_splash -threads $(THREADS) scripts/view_sdc.tcl

# $(1) mode
define view_sdc
$(VIEWS)/wpe_$(1)_%.sdc: constraints/wpe_$(1).sdc scripts/view_sdc.tcl $(RESULTS)/6_final.def $(SRAM_LAYOUT_LEFS) $(SRAM_LIBS) \
  $(VIEWS)/wpe_%.spef
	@mkdir -p $$(@D) $(LOGS)
	VIEW_LEFS="$(KIT_LEFS) $(SRAM_LAYOUT_LEFS)" VIEW_DEF=$(RESULTS)/6_final.def VIEW_MODE=$(1) VIEW_CONSTRAINTS=$$< \
	  VIEW_SDC_PROCEDURES=$(SDC_PROCEDURES) VIEW_SDC=$$@ VIEW_CORNER=$$* VIEW_LIBS="$$(VIEW_LIBS_$$*)" VIEW_SPEF=$(VIEWS)/wpe_$$*.spef \
	  $(RESOLVE_SDC) > $(LOGS)/views_$(1)_$$*_sdc.log 2>&1 || { tail -20 $(LOGS)/views_$(1)_$$*_sdc.log; false; }
	@grep -E '^[a-z_]+: reference' $(LOGS)/views_$(1)_$$*_sdc.log
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call view_sdc,$(mode))))

# $(1) mode
define view_model_sdc
$(VIEWS)/wpe_model_$(1)_%.sdc: $(VIEWS)/wpe_$(1)_%.sdc
	{ echo '# wpe_$(1)_$$*.sdc without its set_driving_cell lines, for the timing model.'; sed -e '/set_driving_cell/d' $$<; } > $$@
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call view_model_sdc,$(mode))))

# ABSTRACT, NETLISTS, PARASITICS AND MODELS
$(VIEWS)/wpe.lef $(VIEWS)/wpe.v $(VIEWS)/wpe_pg.v &: $(RESULTS)/6_final.odb flow/write_views.tcl
	@mkdir -p $(@D) $(LOGS)
	VIEW_ODB=$< VIEW_LEF=$(VIEWS)/wpe.lef VIEW_NETLIST=$(VIEWS)/wpe.v VIEW_POWER_NETLIST=$(VIEWS)/wpe_pg.v \
	  $(LAYOUT_SCRIPT) flow/write_views.tcl > $(LOGS)/views_abstract.log 2>&1 || { tail -20 $(LOGS)/views_abstract.log; false; }

$(VIEWS)/wpe_%.spef: $(RESULTS)/6_final.odb flow/write_views.tcl
	@mkdir -p $(@D) $(LOGS)
	VIEW_ODB=$< VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_RULES=$(VIEW_RULES_$*) VIEW_VIA_OHMS='$(ECO_VIA_OHMS)' VIEW_SPEF=$@ \
	  $(LAYOUT_SCRIPT) flow/write_views.tcl > $(LOGS)/views_$*_spef.log 2>&1 || { tail -20 $(LOGS)/views_$*_spef.log; false; }

# Each mode's model at each corner, in a session of its own.
# $(1) mode
define view_model
$(VIEWS)/wpe_$(1)_%.lib: $(RESULTS)/6_final.odb $(VIEWS)/wpe_%.spef $(VIEWS)/wpe_model_$(1)_%.sdc flow/write_views.tcl
	@mkdir -p $$(@D) $(LOGS)
	VIEW_ODB=$$< VIEW_SDC=$(VIEWS)/wpe_model_$(1)_$$*.sdc VIEW_SDC_PROCEDURES=$(SDC_PROCEDURES) VIEW_MODE=$(1) VIEW_CORNER=$$* \
	  VIEW_LIBS="$$(VIEW_LIBS_$$*)" VIEW_SPEF=$(VIEWS)/wpe_$$*.spef VIEW_LIB=$$@ \
	  $(LAYOUT_SCRIPT) flow/write_views.tcl > $(LOGS)/views_$(1)_$$*.log 2>&1 || { tail -20 $(LOGS)/views_$(1)_$$*.log; false; }
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call view_model,$(mode))))

# READ-BACK
# Each view is read into a tool other than the one that wrote it: the abstract into OpenROAD, the GDS
# into KLayout, the timing models into OpenSTA, which prints their clk_smp arcs and compares their
# clock-to-output delays, and the netlist with each corner's SPEF and that corner's SDC of each mode into
# OpenSTA, a session for each mode and corner as sign-off times them. No session has the sign-off's SDC
# procedures, and every view SDC must source no file and call none of them. A read that fails fails the
# target. Of the content, only the models' corners and the SDCs' references are judged.
READ_LAYOUT = openroad -exit -no_init -no_splash -threads $(THREADS)
READ_TIMING = sta -exit -no_init -no_splash -threads $(THREADS)
KLAYOUT_PYTHON = $(or $(PYTHON_EXE),python3)

VIEW_CLOCK_func = clk_smp
VIEW_CLOCK_shift = scan_clk

# $(1) views folder, $(2) mode; the slow corner's model comes first
read_models = VIEW_MODELS="$(foreach corner,$(VIEW_CORNERS),$(1)/wpe_$(2)_$(corner).lib)" VIEW_CLOCK=$(VIEW_CLOCK_$(2)) \
  $(READ_TIMING) scripts/read_views.tcl

# Each model against the block's own timing in its mode at its corner. The model writer leaves the OCV
# derate out of the clock-to-output arcs, so the check derates them by the SDC's factors, as the chip
# must. rst_n is bounded by a maximum delay from its port, not by clk_smp, so its arc is not compared.
# Each model must hold arcs at every port that its mode times.
VIEW_MODEL_DERATE = 0.95 1.05
VIEW_MODEL_SKIP = rst_n
VIEW_MODEL_REQUIRE_func = fill_* rb_* trig_in smp_*
VIEW_MODEL_REQUIRE_shift = scan_en scan_in* scan_out* fill_* rb_* trig_in smp_*
# $(1) views folder, $(2) mode, $(3) corner, $(4) model
check_model = VIEW_MODEL_CHECK=$(4) VIEW_CLOCK=$(VIEW_CLOCK_$(2)) VIEW_MODEL_DERATE='$(VIEW_MODEL_DERATE)' \
  VIEW_MODEL_SKIP='$(VIEW_MODEL_SKIP)' VIEW_MODEL_REQUIRE='$(VIEW_MODEL_REQUIRE_$(2))' VIEW_NETLIST=$(1)/wpe.v VIEW_SPEF=$(1)/wpe_$(3).spef VIEW_LIBS="$(VIEW_LIBS_$(3))" \
  VIEW_SDC=$(1)/wpe_model_$(2)_$(3).sdc $(READ_TIMING) scripts/read_views.tcl

# $(1) views folder, $(2) log folder
define read_views
( mkdir -p $(2) && status=0; \
  VIEW_TECH_LEF=$(word 1,$(KIT_LEFS)) VIEW_LEF=$(1)/wpe.lef \
    $(READ_LAYOUT) scripts/read_views.tcl > $(2)/abstract.log 2>&1 || status=1; cat $(2)/abstract.log; \
  $(KLAYOUT_PYTHON) scripts/read_gds.py $(1)/wpe.gds > $(2)/gds.log 2>&1 || status=1; cat $(2)/gds.log; \
  $(foreach mode,$(VIEW_MODES),$(call read_models,$(1),$(mode)) > $(2)/models_$(mode).log 2>&1 || status=1; \
    cat $(2)/models_$(mode).log;) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(call check_model,$(1),$(mode),$(corner),$(1)/wpe_$(mode)_$(corner).lib) > $(2)/model_$(mode)_$(corner).log 2>&1 \
    || status=1; tail -2 $(2)/model_$(mode)_$(corner).log;)) \
  VIEW_SDCS="$(foreach sdc,$(VIEW_SDC_FILES),$(1)/$(notdir $(sdc)))" \
    $(READ_TIMING) scripts/read_views.tcl > $(2)/constraints.log 2>&1 || status=1; cat $(2)/constraints.log; \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  VIEW_NETLIST=$(1)/wpe.v VIEW_SDC=$(1)/wpe_$(mode)_$(corner).sdc VIEW_LIBS="$(VIEW_LIBS_$(corner))" VIEW_SPEF=$(1)/wpe_$(corner).spef \
    $(READ_TIMING) scripts/read_views.tcl > $(2)/netlist_$(mode)_$(corner).log 2>&1 || status=1; \
    tail -6 $(2)/netlist_$(mode)_$(corner).log;)) \
  exit $$status )
endef

views-smoke: $(VIEW_FILES)
	@$(call read_views,$(VIEWS),$(VIEWS)/read)

# An abstract cut off inside its first pin, a slow timing model cut off inside its first cell, the func
# model at ss offered as the shift model, the shift model at ss offered as the one at ff, the func model
# at ff with the arcs of trig_in under another name, a stream
# whose bank SRAM cell is empty, as if the merge had not found its layout, the project's func SDC, which
# sources the sign-off's SDC procedures, a shift SDC that calls at_mean_arrival again, and the slow
# corner's func SDC in place of the fast one's. Each must be refused.
FAULT_SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
FAULT_VIEWS = $(CHECKS)/faults/views
FAULT_REPLACED = $(VIEWS)/wpe.lef $(VIEWS)/wpe_func_ss_100C_1v60.lib $(VIEWS)/wpe.gds $(VIEWS)/wpe_func_ss_100C_1v60.sdc \
  $(VIEWS)/wpe_shift_ff_n40C_1v95.sdc $(VIEWS)/wpe_func_ff_n40C_1v95.sdc $(VIEWS)/wpe_shift_ss_100C_1v60.lib \
  $(VIEWS)/wpe_shift_ff_n40C_1v95.lib $(VIEWS)/wpe_func_ff_n40C_1v95.lib
fault-views: $(VIEW_FILES)
	@rm -rf $(FAULT_VIEWS) && mkdir -p $(FAULT_VIEWS)
	ln -s $(abspath $(filter-out $(FAULT_REPLACED),$(VIEW_FILES))) $(FAULT_VIEWS)/
	sed -e '/^  PIN /,$$d' $(VIEWS)/wpe.lef > $(FAULT_VIEWS)/wpe.lef
	sed -e '/^  cell *(/,$$d' $(VIEWS)/wpe_func_ss_100C_1v60.lib > $(FAULT_VIEWS)/wpe_func_ss_100C_1v60.lib
	cp $(VIEWS)/wpe_func_ss_100C_1v60.lib $(FAULT_VIEWS)/wpe_shift_ss_100C_1v60.lib
	cp $(VIEWS)/wpe_shift_ss_100C_1v60.lib $(FAULT_VIEWS)/wpe_shift_ff_n40C_1v95.lib
	sed -e 's/pin("trig_in")/pin("trig_in_unused")/' $(VIEWS)/wpe_func_ff_n40C_1v95.lib > $(FAULT_VIEWS)/wpe_func_ff_n40C_1v95.lib
	$(KLAYOUT_PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  sram = layout.cell(sys.argv[3]); sram.prune_subcells(); sram.clear_shapes(); layout.write(sys.argv[2])' \
	  $(VIEWS)/wpe.gds $(FAULT_VIEWS)/wpe.gds $(FAULT_SRAM)
	cp constraints/wpe_func.sdc $(FAULT_VIEWS)/wpe_func_ss_100C_1v60.sdc
	sed -e 's/^set outside .*/set outside [at_mean_arrival scan_clk]/' $(VIEWS)/wpe_shift_ff_n40C_1v95.sdc \
	  > $(FAULT_VIEWS)/wpe_shift_ff_n40C_1v95.sdc
	! cmp -s $(VIEWS)/wpe_shift_ff_n40C_1v95.sdc $(FAULT_VIEWS)/wpe_shift_ff_n40C_1v95.sdc
	cp $(VIEWS)/wpe_func_ss_100C_1v60.sdc $(FAULT_VIEWS)/wpe_func_ff_n40C_1v95.sdc
	$(call expect_fault,views,$(call read_views,$(FAULT_VIEWS),$(FAULT_VIEWS)/read),\
	  read-back: .*wpe.lef)
	grep -q 'read-back: .*wpe_func_ss_100C_1v60.lib' $(CHECKS)/faults/views.out
	grep -q 'read-back: .*wpe_shift_ss_100C_1v60.lib: no arcs from scan_clk' $(CHECKS)/faults/views.out
	grep -q 'read-back: .*wpe_shift_ff_n40C_1v95.lib: .* in the model, .* in the block, more than 0.05 ns apart' \
	  $(CHECKS)/faults/views.out
	grep -q 'read-back: .*wpe_func_ff_n40C_1v95.lib: no setup_rising arc from clk_smp at trig_in' $(CHECKS)/faults/views.out
	grep -q 'read-back: .*no layout for $(FAULT_SRAM)' $(CHECKS)/faults/views.out
	grep -q 'read-back: .*wpe_func_ss_100C_1v60.sdc line [0-9]* sources $(SDC_PROCEDURES)' $(CHECKS)/faults/views.out
	grep -q 'read-back: .*wpe_shift_ff_n40C_1v95.sdc line [0-9]* calls at_mean_arrival' $(CHECKS)/faults/views.out
	grep -q 'read-back: .*wpe_func_ff_n40C_1v95.sdc: the reference .* arrives at [0-9.]* ns here' $(CHECKS)/faults/views.out

# A fast model with the slow corner's delays, written in a session with both corners loaded, beside the
# slow model as make views writes it.
FAULT_MODELS = $(CHECKS)/faults/view_models
fault-view-corners: $(RESULTS)/6_final.odb $(VIEWS)/wpe_func_ss_100C_1v60.lib $(VIEWS)/wpe_ss_100C_1v60.spef \
  $(VIEWS)/wpe_ff_n40C_1v95.spef $(VIEWS)/wpe_model_func_ff_n40C_1v95.sdc tests/faults/two_corner_model.tcl
	@rm -rf $(FAULT_MODELS) && mkdir -p $(FAULT_MODELS)
	ln -s $(abspath $(VIEWS)/wpe_func_ss_100C_1v60.lib) $(FAULT_MODELS)/
	MODEL_ODB=$< MODEL_SDC=$(VIEWS)/wpe_model_func_ff_n40C_1v95.sdc MODEL_LIB=$(FAULT_MODELS)/wpe_func_ff_n40C_1v95.lib \
	  MODEL_SLOW_LIBS="$(VIEW_LIBS_ss_100C_1v60)" MODEL_SLOW_SPEF=$(VIEWS)/wpe_ss_100C_1v60.spef \
	  MODEL_FAST_LIBS="$(VIEW_LIBS_ff_n40C_1v95)" MODEL_FAST_SPEF=$(VIEWS)/wpe_ff_n40C_1v95.spef \
	  $(LAYOUT_SCRIPT) tests/faults/two_corner_model.tcl > $(FAULT_MODELS)/model.log 2>&1 || { tail -20 $(FAULT_MODELS)/model.log; false; }
	$(call expect_fault,view_corners,$(call read_models,$(FAULT_MODELS),func),\
	  read-back: .*wpe_func_ff_n40C_1v95.lib: clock-to-output)

# PIN TABLE
# The pin table of doc/integration.rst is generated from the final DEF.
pin-table: $(RESULTS)/6_final.def
	python3 scripts/pin_table.py $< doc/integration.rst

pin-table-check: $(RESULTS)/6_final.def
	python3 scripts/pin_table.py $< doc/integration.rst --check

# The notes with the first pin of the table moved by one met3 track.
fault-pin-table: $(RESULTS)/6_final.def
	@mkdir -p $(CHECKS)/faults
	awk '/^\.\. Generated by scripts\/pin_table\.py/ { inside = 1 } \
	  inside && !moved && /^     - [0-9]+\.[0-9]+$$/ { sub(/[0-9]+\.[0-9]+/, sprintf("%.2f", $$2 + 0.68)); moved = 1 } \
	  { print }' doc/integration.rst > $(CHECKS)/faults/integration.rst
	! cmp -s doc/integration.rst $(CHECKS)/faults/integration.rst
	$(call expect_fault,pin_table,python3 scripts/pin_table.py $< $(CHECKS)/faults/integration.rst --check,\
	  differs from the pins)

# README PICTURE
# The routed block from the final DEF, drawn by KLayout: macros, standard cells without fill and taps, and
# the longer signal wires on met1 to met4. doc/wpe_layout.png is a copy of it.
picture: $(REPORTS)/wpe_layout.png

$(REPORTS)/wpe_layout.png: $(RESULTS)/6_final.def flow/layout_picture.py
	@mkdir -p $(@D) $(LOGS)
	PICTURE_LEFS="$(KIT_LEFS) $(ADDITIONAL_LEFS)" $(KLAYOUT_PYTHON) flow/layout_picture.py $< $@ > $(LOGS)/wpe_layout.log 2>&1 \
	  || { tail -5 $(LOGS)/wpe_layout.log; false; }
	@tail -1 $(LOGS)/wpe_layout.log

.PHONY: views-smoke fault-views fault-view-corners pin-table pin-table-check fault-pin-table picture

# CLOCK-NET PICTURE
# The clock connections of a database, drawn by domain, as the run records show them.
CLOCK_PICTURE_DB ?= $(RESULTS)/4_cts.odb
clock-picture: $(CLOCK_PICTURE_DB) scripts/clock_edges.tcl scripts/clock_picture.py
	@mkdir -p $(REPORTS) $(LOGS)
	CLOCK_DB=$(CLOCK_PICTURE_DB) CLOCK_EDGES=$(REPORTS)/clock_edges.txt $(LAYOUT_SCRIPT) scripts/clock_edges.tcl \
	  > $(LOGS)/clock_edges.log 2>&1 || { tail -5 $(LOGS)/clock_edges.log; false; }
	$(KLAYOUT_PYTHON) scripts/clock_picture.py $(REPORTS)/clock_edges.txt $(REPORTS)/clock_nets.png \
	  $(word 3,$(DIE_AREA)) $(word 4,$(DIE_AREA))

.PHONY: clock-picture

# COMPACT DERIVATIVE
# Left out where this Makefile runs on the derivative's own build folder.
ifeq ($(VARIANT),)
include compact.mk
endif

# SPARE TABLE
# doc/spare_cells.csv is the routed layout's table, committed for the hand-off, and must equal it.
SPARE_TABLE = doc/spare_cells.csv
$(REPORTS)/spare_cells.csv: $(RESULTS)/6_final.odb flow/spare_table.tcl
	SPARE_ODB=$< SPARE_TABLE=$@ $(LAYOUT_SCRIPT) flow/spare_table.tcl > $(LOGS)/spare_table.log 2>&1 \
	  || { tail -20 $(LOGS)/spare_table.log; false; }
	@tail -1 $(LOGS)/spare_table.log

.PHONY: spare-table spare-table-check fault-spare-table
spare-table: $(REPORTS)/spare_cells.csv
	{ echo "# Generated by flow/spare_table.tcl through make spare-table: one row for each spare cell of wpe, places in um."; \
	  cat $<; } > $(SPARE_TABLE)

spare-table-check: $(REPORTS)/spare_cells.csv
	python3 scripts/spare_table.py $(SPARE_TABLE) $< $(RESULTS)/6_final.def $(word 2,$(KIT_LEFS))

# A table with one spare moved by a site, and a layout whose spare flop is hung on a clock net.
fault-spare-table: $(REPORTS)/spare_cells.csv
	@mkdir -p $(CHECKS)/faults
	awk -F, 'BEGIN { OFS = "," } NR == 3 { $$3 = sprintf("%.3f", $$3 + 0.46) } { print }' $(SPARE_TABLE) \
	  > $(CHECKS)/faults/spare_cells.csv
	$(call expect_fault,spare_table,python3 scripts/spare_table.py $(CHECKS)/faults/spare_cells.csv $< \
	  $(RESULTS)/6_final.def $(word 2,$(KIT_LEFS)),differs from the spare stage)
	cp $(RESULTS)/6_final.def $(CHECKS)/faults/spare_clocked.def
	python3 tests/faults/spare_clock_sink.py $(CHECKS)/faults/spare_clocked.def $(SPARE_TABLE)
	$(call expect_fault,spare_clock_sink,python3 scripts/spare_table.py $(SPARE_TABLE) $< \
	  $(CHECKS)/faults/spare_clocked.def $(word 2,$(KIT_LEFS)),input CLK on net .*not its tie net)

# ROUTED CHECKS
# The project's own checks of a routed layout, and their bad inputs. The power checks read the sign-off
# run's reports, so they follow it.
ROUTED_CHECKS = check-clocks check-scan check-xstate check-trigger check-trigger-netlist check-utilization \
  check-sram-order check-sram-order-netlist check-shift-reset check-shift-reset-netlist random-start \
  clock-power clock-branches grid-current
ROUTED_FAULTS = fault-clocks fault-scan fault-xstate fault-trigger fault-utilization fault-floorplan fault-sources \
  fault-clock-power fault-grid-current fault-sram-order fault-shift-reset fault-random-start
.PHONY: routed-checks routed-faults
routed-checks: flow-ci sources-check spare-table-check $(ROUTED_CHECKS)
routed-faults: fault-spare-table $(ROUTED_FAULTS)

# SIGN-OFF
# Both products built from their sources to GDS and signed off by their configurations, then the
# project's own checks of each routed layout with their bad inputs, and the hand-off views of each with
# their read-back (build/flow/views, build/compact/handoff). Every part runs, and the target fails if
# any part failed.
signoff: $(RESULTS)/1_synth.v $(RESULTS)/6_final.def $(RESULTS)/6_final.gds $(SRAM_LAYOUT_LEFS) compact-layout
	@status=0; \
	signoff run signoff/wpe.toml || status=1; \
	signoff run signoff/wpe_compact.toml || status=1; \
	$(MAKE) --no-print-directory -k routed-checks routed-faults views views-smoke fault-views fault-view-corners \
	  pin-table-check clock-cells fault-clock-cells formal fault-formal model eco-model eco3-model || status=1; \
	$(MAKE) --no-print-directory -k compact-checks compact-faults compact-views compact-pin-table-check || status=1; \
	$(COMPACT_MAKE) -k fault-views fault-view-corners || status=1; \
	exit $$status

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
	python3 scripts/check_floorplan.py $(RESULTS)/3_place.def $(FLOW_CONFIG) $(KIT_LEFS) $(ADDITIONAL_LEFS)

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
	signoff run signoff/wpe.toml --early $(RESULTS)/3_place.def --out $(SIGNOFF_OUT)/early

# POWER FEED POINTS
# signoff/wpe_sources.toml is generated from the floorplan's straps and must match them.
POWER_SOURCES ?= signoff/wpe_sources.toml
sources-check: $(RESULTS)/2_floorplan.def
	python3 scripts/power_sources.py $(RESULTS)/2_floorplan.def $(POWER_SOURCES) --check

power-sources: $(RESULTS)/2_floorplan.def
	python3 scripts/power_sources.py $(RESULTS)/2_floorplan.def $(POWER_SOURCES)

# CI
# The patched models and their cases, the bench, its coverage and mutants, the flow through placement
# with its checks, equivalence, the early sign-off and the own checks that need no routed layout, each
# with its bad input, then the derivative's lock check, flow through placement and early sign-off.
SIGNOFF_OUT = $(patsubst %/,%,$(dir $(BUILD)))/signoff
ci: tools model eco-model eco3-model
	signoff run signoff/wpe.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/ci
	$(MAKE) --no-print-directory flow-ci sources-check equivalence early
	$(MAKE) --no-print-directory check-xstate check-trigger check-utilization random-start
	$(MAKE) --no-print-directory fault-xstate fault-trigger fault-utilization fault-floorplan fault-sources fault-random-start
	$(MAKE) --no-print-directory check-sram-order check-sram-order-netlist fault-sram-order
	$(MAKE) --no-print-directory check-shift-reset check-shift-reset-netlist fault-shift-reset
	$(MAKE) --no-print-directory formal fault-formal
	signoff run signoff/wpe_compact.toml --only lock -j $(THREADS) --out $(SIGNOFF_OUT)/compact_ci
	$(MAKE) --no-print-directory compact-flow-ci compact-early

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(BUILD)/hashes $(BUILD)/equivalence \
	  $(BUILD)/views $(BUILD)/lef $(BUILD)/constraints

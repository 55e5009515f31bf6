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

# METAL STAGE
# The hand patch (eco/revision3/metal_patch.tcl, checked on simulated vectors in runs/metal.rst) mapped
# onto free spares of the spare layout, long nets through spare buffers, and a route of the changed nets
# with every other net held, spliced into the spare layout's DEF. Only spare and tie-cell pins, two
# standing gate inputs and two scan links change.
METAL_BUFFER_PITCH = 400
# The small spare gates and a loaded register output drive about 150 um at ss within the slew limit.
METAL_DRIVER_REACH = 150
# A register output that keeps standing loads gives a new load a buffer beyond this distance (um).
METAL_STANDING_REACH = 0
METAL_INPUTS = flow/metal_eco.tcl flow/metal_load.tcl flow/metal_report.tcl flow/eco_timing.tcl eco/revision3/metal_patch.tcl \
  scripts/metal_splice.py
$(eval $(call content_hash,metal,$(METAL_INPUTS),$(LAYOUT_SCRIPT) $(ECO_ENV) $(METAL_BUFFER_PITCH) $(METAL_DRIVER_REACH) $(METAL_STANDING_REACH) $(METAL_ROUTE_ARGS)))
METAL_STAGE_ENV = METAL_INPUT=$(SPARE_RESULTS)/6_final.odb METAL_OUTPUT=$(METAL_RESULTS)/5_route.odb \
  METAL_ROUTED_DEF=$(METAL_BUILD)/route/routed.def METAL_CHANGED=$(METAL_BUILD)/route/changed.txt \
  METAL_DEF=$(METAL_BUILD)/route/metal.def METAL_LEFS="$(KIT_LEFS) $(ADDITIONAL_LEFS)" METAL_USED=$(METAL_REPORTS)/spares_used.txt \
  SCAN_CHAINS_IN=$(SPARE_REPORTS)/scan_chains.rpt SCAN_CHAINS_OUT=$(METAL_REPORTS)/scan_chains.rpt \
  METAL_PATCH=eco/revision3/metal_patch.tcl METAL_BUFFER_PITCH=$(METAL_BUFFER_PITCH) METAL_DRIVER_REACH=$(METAL_DRIVER_REACH) METAL_STANDING_REACH=$(METAL_STANDING_REACH) METAL_ROUTE_ARGS='$(METAL_ROUTE_ARGS)' SPARE_OUTPUT=$(METAL_RESULTS)/5_route.odb \
  ECO_DIR=$(abspath $(METAL_BUILD))/parasitics REPORTS_DIR=$(abspath $(METAL_REPORTS)) $(ECO_ENV)

$(METAL_RESULTS)/5_route.odb: $(SPARE_RESULTS)/6_final.odb $(SPARE_RESULTS)/6_final.def $(ECO3_RESULTS)/1_synth.v $(HASHES)/metal.sha
	@mkdir -p $(METAL_RESULTS) $(METAL_LOGS) $(METAL_REPORTS) $(METAL_BUILD)/parasitics $(METAL_BUILD)/route
	$(METAL_STAGE_ENV) $(LAYOUT_SCRIPT) flow/metal_eco.tcl > $(METAL_LOGS)/5_1_metal.log 2>&1 \
	  || { tail -20 $(METAL_LOGS)/5_1_metal.log; false; }
	python3 scripts/metal_splice.py $(SPARE_RESULTS)/6_final.def $(METAL_BUILD)/route/routed.def $(METAL_BUILD)/route/changed.txt \
	  $(METAL_BUILD)/route/metal.def | tee $(METAL_LOGS)/5_1_splice.log
	$(METAL_STAGE_ENV) $(LAYOUT_SCRIPT) flow/metal_load.tcl > $(METAL_LOGS)/5_1_load.log 2>&1 \
	  || { tail -20 $(METAL_LOGS)/5_1_load.log; false; }
	$(METAL_STAGE_ENV) $(LAYOUT_SCRIPT) flow/metal_report.tcl > $(METAL_LOGS)/5_2_metal_report.log 2>&1 \
	  || { tail -20 $(METAL_LOGS)/5_2_metal_report.log; false; }
	cp $(SPARE_RESULTS)/5_route.sdc $(METAL_RESULTS)/5_route.sdc
	cp $(ECO3_RESULTS)/1_synth.v $(METAL_RESULTS)/1_synth.v
	@cat $(METAL_LOGS)/5_1_metal.log $(METAL_LOGS)/5_1_splice.log $(METAL_LOGS)/5_1_load.log $(METAL_LOGS)/5_2_metal_report.log \
	  | grep -E '^(metal|after metal)' | tee $(METAL_REPORTS)/5_metal.rpt

METAL_FINAL = $(METAL_RESULTS)/6_final.odb $(METAL_RESULTS)/6_final.gds
$(METAL_FINAL): private RESULTS = $(METAL_RESULTS)
$(METAL_FINAL): private LOGS = $(METAL_LOGS)
$(METAL_FINAL): private REPORTS = $(METAL_REPORTS)

$(METAL_RESULTS)/6_final.odb: $(METAL_RESULTS)/5_route.odb
	$(LAYOUT_ENV) $(FLOW_MAKE) do-finish > $(METAL_LOGS)/6_finish.log 2>&1 || { tail -20 $(METAL_LOGS)/6_finish.log; false; }

$(METAL_RESULTS)/6_final.def $(METAL_RESULTS)/6_final.v: $(METAL_RESULTS)/6_final.odb
	@test -s $@

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_final.def flow/gds_pins.py
	$(LAYOUT_ENV) $(FLOW_MAKE) do-gds > $(METAL_LOGS)/6_gds.log 2>&1 || { tail -20 $(METAL_LOGS)/6_gds.log; false; }
	python3 flow/gds_pins.py $@

metal-layout: $(METAL_RESULTS)/6_final.def $(METAL_RESULTS)/6_final.gds $(METAL_RESULTS)/6_final.v

# THE METAL ECO'S OWN CHECKS
# The base rules, run on the metal ECO's build folder with the revision 3 sources and bench.
METAL_MAKE = $(MAKE) --no-print-directory BUILD=$(METAL_BUILD) CHECKS=$(METAL_BUILD)/checks RTL_FILES="$(ECO3_RTL_FILES)" \
  WPE_BENCH=$(ECO3_SOURCES)/tb/wpe_tb.sv BENCH_DESIGN=$(ECO3_BUILD)/design.json BENCH_CASES=+cases=$(ECO3_SOURCES)/tests/cases \
  XSTATE_ID=+block_id=57504503 CLOCK_POWER_TABLE=build/signoff/wpe_metal/power/instances.tsv \
  GRID_CURRENTS=build/signoff/wpe_metal/ir \
  -o $(METAL_RESULTS)/6_final.odb -o $(METAL_RESULTS)/6_final.def -o $(METAL_RESULTS)/6_final.gds -o $(METAL_RESULTS)/6_final.v \
  -o $(METAL_RESULTS)/1_synth.v
METAL_VIEWS_IN = $(foreach sram,$(SRAM_MASTERS),$(abspath $(METAL_BUILD))/lib/$(sram)_TT_1p8V_25C.lib $(abspath $(METAL_BUILD))/lef/$(sram).lef)

.PHONY: metal-checks
metal-checks: metal-layout eco3-sources
	$(METAL_MAKE) $(METAL_VIEWS_IN)
	$(METAL_MAKE) -k $(ECO_CHECKS)

# SPARES AFTER THE FIX
# Every spare still at its place, the used ones connected and every other one tied.
.PHONY: metal-table-check fault-metal-splice metal-views
metal-table-check: metal-layout $(SPARE_REPORTS)/spare_cells.csv
	python3 scripts/spare_table.py $(SPARE_TABLE) $(SPARE_REPORTS)/spare_cells.csv $(METAL_RESULTS)/6_final.def \
	  $(word 2,$(KIT_LEFS)) $(METAL_REPORTS)/spares_used.txt

# The splice refuses a reconnected standing pin that the stage did not list, and a used spare left on its
# tie net.
fault-metal-splice: metal-layout
	@mkdir -p $(METAL_BUILD)/checks/faults
	grep -v '^pin .*/SCD$$' $(METAL_BUILD)/route/changed.txt > $(METAL_BUILD)/checks/faults/changed.txt
	$(call expect_fault,metal_splice,python3 scripts/metal_splice.py $(SPARE_RESULTS)/6_final.def $(METAL_BUILD)/route/routed.def \
	  $(METAL_BUILD)/checks/faults/changed.txt $(METAL_BUILD)/checks/faults/metal.def,standing pin .*/SCD reconnected)
	awk -F, 'NR == FNR { used[$$1] = 1; next } $$2 ~ /__nand2_1$$/ && !($$1 in used) { print $$1, "metal_unused"; exit }' \
	  FS=' ' $(METAL_REPORTS)/spares_used.txt FS=, $(SPARE_TABLE) | cat $(METAL_REPORTS)/spares_used.txt - \
	  > $(METAL_BUILD)/checks/faults/spares_used.txt
	$(call expect_fault,metal_unused_spare,python3 scripts/spare_table.py $(SPARE_TABLE) $(SPARE_REPORTS)/spare_cells.csv \
	  $(METAL_RESULTS)/6_final.def $(word 2,$(KIT_LEFS)) $(METAL_BUILD)/checks/faults/spares_used.txt,used spare .* input)

# HAND-OFF VIEWS
# From the metal ECO's layout, with the spare table and the list of the spares that revision 3 used.
metal-views: metal-layout
	$(METAL_MAKE) $(METAL_VIEWS_IN)
	$(METAL_MAKE) views views-smoke
	cp $(SPARE_TABLE) $(METAL_BUILD)/views/spare_cells.csv
	cp $(METAL_REPORTS)/spares_used.txt $(METAL_BUILD)/views/spares_used.txt
	cd $(METAL_BUILD)/views && { grep -v -e ' spare_cells.csv$$' -e ' spares_used.txt$$' manifest.txt; \
	  sha256sum spare_cells.csv spares_used.txt; } > manifest.new && mv manifest.new manifest.txt

# PICTURE
# The spares that revision 3 used (red) over the groups (green) and buffer stations (amber).
.PHONY: metal-picture
metal-picture: $(METAL_REPORTS)/spares_used.png

$(METAL_REPORTS)/spares_used.png: $(METAL_RESULTS)/6_final.def $(SPARE_TABLE) scripts/spare_picture.py
	$(KLAYOUT_PYTHON) scripts/spare_picture.py --used $(METAL_REPORTS)/spares_used.txt $(SPARE_TABLE) $(METAL_RESULTS)/6_final.def $@ \
	  $(ADDITIONAL_LEFS)

# RELEASED LAYOUT
# Release 1.5.1's layout joins the chain of recorded layouts, as the start of any later metal fix.
RELEASED_LAYOUTS += m4=$(METAL_RESULTS)/6_final.def
layout-digest: $(METAL_RESULTS)/6_final.def

# FUNCTIONAL ECO
# Release 1.4 on release 1.3.1's routed layout (doc/plan.rst, Functional ECO). The patches in eco/ are
# applied to a copy of the sources in build/eco/src, the patched RTL is synthesized, and the ECO stage
# edits the released layout to match it. The released sources and the base flow are left as they are.
ECO_BUILD = build/eco
ECO_SOURCES = $(ECO_BUILD)/src
ECO_RESULTS = $(ECO_BUILD)/results
ECO_LOGS = $(ECO_BUILD)/logs
ECO_REPORTS = $(ECO_BUILD)/reports
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/bench.patch eco/cases.patch eco/design.patch
ECO_COPIED = rtl tb model tests design.json
ECO_RTL_FILES := $(addprefix $(ECO_SOURCES)/,$(RTL_FILES))
ECO_LIBERTY = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(foreach sram,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(sram)_TT_1p8V_25C.lib)

# The base layout, fixed here so that the ECO rules' own settings of RESULTS do not move it.
BASE_RESULTS := $(RESULTS)
BASE_REPORTS := $(REPORTS)

.PHONY: eco-sources eco-synth eco-layout eco-views eco-checks eco-bench eco-model

# PATCHED SOURCES
$(eval $(call content_hash,eco_sources,$(ECO_PATCHES) scripts/eco_design.py $(sort $(shell find $(ECO_COPIED) -type f)),))

eco-sources: $(ECO_BUILD)/design.json

$(ECO_BUILD)/design.json: $(HASHES)/eco_sources.sha
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp -r $(ECO_COPIED) $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO_SOURCES) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(ECO_SOURCES) > $@

$(ECO_RTL_FILES): $(ECO_BUILD)/design.json ;

# The patched model's own tests and its cases, which the patch carries, regenerated and compared.
eco-model: $(ECO_BUILD)/design.json
	cd $(ECO_SOURCES) && python3 model/gen_cases.py --check && python3 -m pytest -q -p no:cacheprovider model/test_model.py

# PATCHED SYNTHESIS
# The same script and settings as the base synthesis.
$(eval $(call content_hash,eco_synth,$(ECO_RTL_FILES) $(SDC_FILE) tools/synth.tcl flow/config.mk,$(SYNTHESIZE)))

eco-synth: $(ECO_RESULTS)/1_synth.v

$(ECO_RESULTS)/1_synth.v: private RESULTS = $(ECO_RESULTS)
$(ECO_RESULTS)/1_synth.v: private RTL_FILES = $(ECO_RTL_FILES)
$(ECO_RESULTS)/1_synth.v: $(HASHES)/eco_synth.sha
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	@rm -rf $(ECO_RESULTS)/stages
	SYNTH_REPORT=$(ECO_REPORTS)/synth.rpt $(SYNTHESIZE) > $(ECO_LOGS)/1_synth.log 2>&1 || { tail -40 $(ECO_LOGS)/1_synth.log; false; }
	@cat $(ECO_REPORTS)/synth.rpt

# FUNCTIONAL PATCH
# The changed cones, found by comparing the two netlists by function against the released layout.
$(ECO_RESULTS)/eco_patch.tcl: $(ECO_RESULTS)/1_synth.v $(BASE_RESULTS)/1_synth.v $(BASE_RESULTS)/6_final.odb \
  scripts/eco_patch.py flow/layout_pins.tcl
	LAYOUT_ODB=$(BASE_RESULTS)/6_final.odb LAYOUT_PINS=$(ECO_RESULTS)/layout_pins.txt \
	  $(LAYOUT_SCRIPT) flow/layout_pins.tcl > $(ECO_LOGS)/layout_pins.log 2>&1 || { tail -20 $(ECO_LOGS)/layout_pins.log; false; }
	python3 scripts/eco_patch.py --liberty $(ECO_LIBERTY) --released $(BASE_RESULTS)/1_synth.v \
	  --patched $(ECO_RESULTS)/1_synth.v --layout $(ECO_RESULTS)/layout_pins.txt --tcl $@ --report $(ECO_REPORTS)/eco_patch.rpt

# ECO STAGE
# The released routed database edited in place: new cones, dead gates out, placement with every standing
# cell locked, clock and scan, repair of the new nets, incremental routing, antennas and fill.
ECO_STAGE_ENV = ECO_PATCH=$(ECO_RESULTS)/eco_patch.tcl ECO_EDITED=$(ECO_RESULTS)/5_1_eco_edit.odb ECO_OUTPUT=$(ECO_RESULTS)/5_route.odb \
  ECO_DIR=$(abspath $(ECO_BUILD))/parasitics REPORTS_DIR=$(abspath $(ECO_REPORTS)) $(ECO_ENV)

$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/eco_patch.tcl flow/functional_eco.tcl flow/functional_eco_repair.tcl \
  flow/eco_timing.tcl flow/eco_report.tcl flow/layout.mk tools/layout.mk constraints/wpe_func.sdc constraints/wpe_shift.sdc \
  $(BASE_REPORTS)/scan_chains.rpt
	ECO_INPUT=$(BASE_RESULTS)/6_final.odb SCAN_CHAINS_IN=$(BASE_REPORTS)/scan_chains.rpt \
	  SCAN_CHAINS_OUT=$(ECO_REPORTS)/scan_chains.rpt $(ECO_STAGE_ENV) \
	  $(LAYOUT_SCRIPT) flow/functional_eco.tcl > $(ECO_LOGS)/5_1_eco_edit.log 2>&1 || { tail -20 $(ECO_LOGS)/5_1_eco_edit.log; false; }
	$(ECO_STAGE_ENV) $(LAYOUT_SCRIPT) flow/functional_eco_repair.tcl > $(ECO_LOGS)/5_2_eco_repair.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/5_2_eco_repair.log; false; }
	$(ECO_STAGE_ENV) $(LAYOUT_SCRIPT) flow/eco_report.tcl > $(ECO_LOGS)/5_3_eco_report.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/5_3_eco_report.log; false; }
	cp $(BASE_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	@cat $(ECO_LOGS)/5_1_eco_edit.log $(ECO_LOGS)/5_2_eco_repair.log $(ECO_LOGS)/5_3_eco_report.log \
	  | grep -E '^(ECO|before ECO|routed ECO|after ECO|  removed)' | tee $(ECO_REPORTS)/5_eco.rpt

# FINAL REPORT AND GDS
# The flow's own final stage and stream, on the ECO's results.
ECO_FINAL = $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds
$(ECO_FINAL): private RESULTS = $(ECO_RESULTS)
$(ECO_FINAL): private LOGS = $(ECO_LOGS)
$(ECO_FINAL): private REPORTS = $(ECO_REPORTS)

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_route.odb
	$(LAYOUT_ENV) $(FLOW_MAKE) do-finish > $(ECO_LOGS)/6_finish.log 2>&1 || { tail -20 $(ECO_LOGS)/6_finish.log; false; }

$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v: $(ECO_RESULTS)/6_final.odb
	@test -s $@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def flow/gds_pins.py
	$(LAYOUT_ENV) $(FLOW_MAKE) do-gds > $(ECO_LOGS)/6_gds.log 2>&1 || { tail -20 $(ECO_LOGS)/6_gds.log; false; }
	python3 flow/gds_pins.py $@

eco-layout: $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.v

# THE ECO'S VIEWS AND OWN CHECKS
# The base rules, run on the ECO's build folder with its finished layout taken as it stands.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) CHECKS=$(ECO_BUILD)/checks RTL_FILES="$(ECO_RTL_FILES)" \
  WPE_BENCH=$(ECO_SOURCES)/tb/wpe_tb.sv BENCH_DESIGN=$(ECO_BUILD)/design.json BENCH_CASES=+cases=$(ECO_SOURCES)/tests/cases \
  XSTATE_ID=+block_id=57504502 CLOCK_POWER_TABLE=build/signoff/wpe_eco/power/instances.tsv \
  GRID_CURRENTS=build/signoff/wpe_eco/ir \
  -o $(ECO_RESULTS)/6_final.odb -o $(ECO_RESULTS)/6_final.def -o $(ECO_RESULTS)/6_final.gds -o $(ECO_RESULTS)/6_final.v \
  -o $(ECO_RESULTS)/1_synth.v

ECO_VIEWS_IN = $(foreach sram,$(SRAM_MASTERS),$(abspath $(ECO_BUILD))/lib/$(sram)_TT_1p8V_25C.lib $(abspath $(ECO_BUILD))/lef/$(sram).lef)

# The SRAM views of the ECO's build folder first, which the view rules read without naming them.
eco-views: eco-layout
	$(ECO_MAKE) $(ECO_VIEWS_IN)
	$(ECO_MAKE) views views-smoke

# The power checks read the ECO's own sign-off run, which make signoff runs first.
ECO_CHECKS = check-clocks check-scan check-xstate check-trigger check-trigger-netlist check-utilization \
  check-sram-order check-sram-order-netlist check-shift-reset check-shift-reset-netlist random-start \
  clock-power clock-branches grid-current
eco-checks: eco-layout $(ECO_BUILD)/design.json
	$(ECO_MAKE) $(ECO_VIEWS_IN)
	$(ECO_MAKE) -k $(ECO_CHECKS)

# The patched bench on the unpatched RTL must fail (registers on the ID, status_clear on the first clear).
eco-bench:
	signoff run signoff/wpe_eco.toml --only lock,design,bench --out $(ECO_BUILD)/signoff/bench

# PICTURE
# Where the ECO's cells went (green) and where the removed gates stood (red), over the SRAMs.
eco-picture: $(ECO_REPORTS)/eco_cells.png

$(ECO_REPORTS)/eco_cells.png: $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/6_final.def scripts/eco_picture.py
	$(KLAYOUT_PYTHON) scripts/eco_picture.py $(ECO_REPORTS)/5_eco.rpt $(BASE_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def $@ \
	  $(ADDITIONAL_LEFS)

# REVISION 3
# Revision 3 of the register map (TRIGGER_MISSED, ID 0x5750_4503) as a second layer of patches in
# eco/revision3, applied to a copy of the revision 2 sources, for the metal-only ECO on the spare layout
# (doc/plan.rst, Metal-only ECO).
ECO3_BUILD = build/eco3
ECO3_SOURCES = $(ECO3_BUILD)/src
ECO3_PATCHES = $(addprefix eco/revision3/,rtl.patch model.patch bench.patch cases.patch design.patch)

.PHONY: eco3-sources eco3-model eco3-bench

$(eval $(call content_hash,eco3_sources,$(ECO3_PATCHES),))

eco3-sources: $(ECO3_BUILD)/design.json

$(ECO3_BUILD)/design.json: $(HASHES)/eco3_sources.sha $(ECO_BUILD)/design.json
	rm -rf $(ECO3_SOURCES) && mkdir -p $(ECO3_SOURCES)
	cp -r $(addprefix $(ECO_SOURCES)/,$(ECO_COPIED)) $(ECO3_SOURCES)/
	for patch in $(ECO3_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO3_SOURCES) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(ECO3_SOURCES) > $@

eco3-model: $(ECO3_BUILD)/design.json
	cd $(ECO3_SOURCES) && python3 model/gen_cases.py --check && python3 -m pytest -q -p no:cacheprovider model/test_model.py

# Synthesis of the revision 3 copy with the base script and settings.
ECO3_RESULTS = $(ECO3_BUILD)/results
ECO3_RTL_FILES := $(addprefix $(ECO3_SOURCES)/,$(RTL_FILES))
$(ECO3_RTL_FILES): $(ECO3_BUILD)/design.json ;
$(eval $(call content_hash,eco3_synth,$(ECO3_RTL_FILES) $(SDC_FILE) tools/synth.tcl flow/config.mk,$(SYNTHESIZE)))

.PHONY: eco3-synth
eco3-synth: $(ECO3_RESULTS)/1_synth.v

$(ECO3_RESULTS)/1_synth.v: private RESULTS = $(ECO3_RESULTS)
$(ECO3_RESULTS)/1_synth.v: private RTL_FILES = $(ECO3_RTL_FILES)
$(ECO3_RESULTS)/1_synth.v: $(HASHES)/eco3_synth.sha
	@mkdir -p $(ECO3_RESULTS) $(ECO3_BUILD)/reports $(ECO3_BUILD)/logs
	@rm -rf $(ECO3_RESULTS)/stages
	SYNTH_REPORT=$(ECO3_BUILD)/reports/synth.rpt $(SYNTHESIZE) > $(ECO3_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -40 $(ECO3_BUILD)/logs/1_synth.log; false; }
	@cat $(ECO3_BUILD)/reports/synth.rpt

# The configuration's faults include the revision 3 bench on revision 2's RTL, which must fail.
eco3-bench: $(ECO3_BUILD)/design.json
	signoff run signoff/wpe_metal.toml --only lock,design,bench,faults -j $(THREADS) --out $(ECO3_BUILD)/signoff/bench

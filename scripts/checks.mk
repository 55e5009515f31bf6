include tools/sim.mk

# The including Makefile keeps its own default goal.
including_goal := $(.DEFAULT_GOAL)

CHECKS = $(patsubst %/,%,$(dir $(BUILD)))/checks
CHECK_TARGETS = check-clocks check-scan check-xstate check-trigger check-trigger-netlist check-utilization clock-cells
POWER_TARGETS = clock-power clock-branches grid-current
FAULT_TARGETS = fault-clocks fault-scan fault-xstate fault-trigger fault-utilization fault-floorplan fault-sources \
  fault-clock-cells fault-clock-power fault-grid-current

.PHONY: checks check-faults $(CHECK_TARGETS) $(FAULT_TARGETS) $(POWER_TARGETS)

checks: $(CHECK_TARGETS)
check-faults: $(FAULT_TARGETS)
checks check-faults $(CHECK_TARGETS) $(FAULT_TARGETS) $(POWER_TARGETS): THREADS = 4

# The latest layout stage that has a database, and the latest that has a DEF.
LAYOUT_STAGES = 3_place 4_cts 5_route 6_final
LATEST_STAGE = $(lastword $(foreach stage,$(LAYOUT_STAGES),$(if $(wildcard $(RESULTS)/$(stage).odb),$(stage))))
LATEST_DEF = $(lastword $(foreach stage,$(LAYOUT_STAGES),$(wildcard $(RESULTS)/$(stage).def)))
need_stage = @test -n "$(LATEST_STAGE)" || { echo "no placed or later database in $(RESULTS)"; exit 1; }

# CLOCK TREES
# One corner of the clock report on a database. A routed one is extracted with the corner's RC rules
# (maximum at ss, minimum at ff) and the kit's via resistances. It exits 0 only on a report that ends
# in a pass.
# $(1) database, $(2) report, $(3) corner
define clock_report
( rm -f $(2); mkdir -p $(dir $(2)); \
  CLOCK_CORNER=$(3) CLOCK_DB=$(1) CLOCK_SDC=$(SDC_FILE) CLOCK_REPORT=$(2) \
  CLOCK_RULES=$(RC_RULES).$$(if [ "$(3)" = ff ]; then echo min; else echo max; fi).calibre CLOCK_VIA_OHMS='$(ECO_VIA_OHMS)' \
    timeout 900 $(LAYOUT_SCRIPT) scripts/clock_report.tcl > $(2:.rpt=.log) 2>&1; code=$$?; \
  if [ -s $(2) ]; then cat $(2); else tail -20 $(2:.rpt=.log); echo "no clock report in $(2)"; fi; \
  tail -1 $(2) 2>/dev/null | grep -q '^clock report: passed' && exit $$code; exit 1 )
endef

check-clocks:
	$(need_stage)
	@status=0; for corner in ss ff; do \
	  $(call clock_report,$(RESULTS)/$(LATEST_STAGE).odb,$(CHECKS)/clocks/$(LATEST_STAGE)_$$corner.rpt,$$corner) \
	    || status=1; echo; \
	done; exit $$status

# CLOCK CELLS
# Delay and output slew of the clock structure's cells at ss with the late derate, timed on a netlist
# and pi wire loads that the script writes, and the arrival along the latest path of each tree. It
# needs no layout. It exits 0 only on a full report.
# $(1) report, $(2) working folder, $(3) extra environment
CLOCK_CELLS_SRAM_LIB = $(SRAM_DIR)/lib/$(BANK_MASTER)_TT_1p8V_25C.lib
define clock_cells
( rm -f $(1); mkdir -p $(dir $(1)) $(2); \
  CLOCK_CELLS_LIB=$(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib CLOCK_CELLS_MACRO_LIBS=$(CLOCK_CELLS_SRAM_LIB) \
  CLOCK_CELLS_LEFS='$(KIT_LEFS) $(SRAM_DIR)/lef/$(BANK_MASTER).lef' CLOCK_CELLS_DIR=$(2) \
  CLOCK_CELLS_REPORT=$(1) $(3) timeout 300 $(LAYOUT_SCRIPT) scripts/clock_cells.tcl > $(2)/clock_cells.log 2>&1; code=$$?; \
  if [ -s $(1) ]; then cat $(1); else grep -E '^(FAIL|Error)' $(2)/clock_cells.log || tail -5 $(2)/clock_cells.log; \
    echo "no clock cell report in $(1)"; fi; \
  [ $$code -eq 0 ] && tail -1 $(1) 2>/dev/null | grep -q '^clock cells: [0-9]* measured$$' )
endef

clock-cells:
	@$(call clock_cells,$(REPORTS)/clock_cells.rpt,$(CHECKS)/clock_cells)

# SCAN SHIFT
# The stitched netlist of the latest stage, shifted through every chain of the stitch report.
check-scan:
	$(need_stage)
	@mkdir -p $(CHECKS)/scan
	STAGE_ODB=$(RESULTS)/$(LATEST_STAGE).odb STAGE_NETLIST=$(CHECKS)/scan/$(LATEST_STAGE).v \
	  $(LAYOUT_SCRIPT) flow/write_netlist.tcl > $(CHECKS)/scan/netlist.log 2>&1 || { tail -20 $(CHECKS)/scan/netlist.log; false; }
	THREADS=$(THREADS) python3 scripts/scan_shift.py $(REPORTS)/scan_chains.rpt $(CHECKS)/scan/$(LATEST_STAGE).v \
	  $(CHECKS)/scan/simulation $(CHECKS)/scan/$(LATEST_STAGE).rpt

# RESET X CHECK
# The RTL and the synthesized netlist, four-state, from power-up through reset and 400 idle cycles.
XSTATE_BENCH = tb/sram_models.sv tests/reset_xstate_tb.sv --top reset_xstate_tb $(XSTATE_ID)
XSTATE_ID ?=

check-xstate:
	@mkdir -p $(CHECKS)/xstate
	@status=0; \
	python3 scripts/reset_xstate.py $(CHECKS)/xstate/rtl.log -- $(FOUR_STATE_SIM) $(RTL_FILES) $(XSTATE_BENCH) || status=1; \
	python3 scripts/reset_xstate.py $(CHECKS)/xstate/netlist.log -- $(FOUR_STATE_SIM) $(RESULTS)/1_synth.v $(XSTATE_BENCH) || status=1; \
	exit $$status

# TRIGGER LATENCY
check-trigger:
	@mkdir -p $(CHECKS)
	python3 scripts/trigger_latency.py $(CHECKS)/trigger.log -- \
	  $(FOUR_STATE_SIM) $(RTL_FILES) tb/sram_models.sv $(WPE_BENCH) --top wpe_tb +test=trigger $(BENCH_CASES)

# TRIGGER LATENCY ON THE ROUTED NETLIST
# The same run on the routed netlist, with scan_mode and scan_en held at 0 by the testbench.
ROUTED_NETLIST ?= $(RESULTS)/6_final.v

check-trigger-netlist:
	@test -s $(ROUTED_NETLIST) || { echo "no routed netlist $(ROUTED_NETLIST)"; exit 1; }
	@mkdir -p $(CHECKS)
	python3 scripts/trigger_latency.py $(CHECKS)/trigger_netlist.log -- \
	  $(NETLIST_SIM) $(ROUTED_NETLIST) tb/sram_models.sv $(WPE_BENCH) --top wpe_tb +test=trigger $(BENCH_CASES)

# CORE UTILIZATION
check-utilization:
	@test -n "$(LATEST_DEF)" || { echo "no placed or later DEF in $(RESULTS)"; exit 1; }
	python3 scripts/core_utilization.py $(LATEST_DEF) $(FLOW_CONFIG) $(CHECKS)/utilization $(KIT_LEFS) $(ADDITIONAL_LEFS)

# BAD INPUTS
# Each check runs on an input that must fail, and passes here only with exit 1 and the expected
# reason in its output.
# $(1) name, $(2) command, $(3) pattern of the expected fault line
define expect_fault
	@mkdir -p $(CHECKS)/faults
	@echo "bad input: $(1)"
	@$(2) > $(CHECKS)/faults/$(1).out 2>&1; code=$$?; cat $(CHECKS)/faults/$(1).out; \
	if [ $$code -ne 1 ]; then echo "bad input $(1): exit $$code, not 1"; exit 1; fi; \
	pattern="$(strip $(3))"; grep -q -e "$$pattern" $(CHECKS)/faults/$(1).out || { echo "bad input $(1): no line like $$pattern"; exit 1; }; \
	echo "bad input $(1): failed for the expected reason"
endef

# CLOCK POWER
# The clock network's power by part, from the sign-off's power by instance on the final database, at
# typical. The table must come from a sign-off run of the same layout: the script fails on a clock
# cell that the table lacks. It exits 0 only on a report that ends in a pass.
# $(1) database, $(2) power table, $(3) report
CLOCK_POWER_TABLE ?= $(SIGNOFF_OUT)/wpe/power/instances.tsv
define clock_power
( rm -f $(3); mkdir -p $(dir $(3)); \
  CLOCK_POWER_LIBS='$(KIT_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_LIBS)' CLOCK_POWER_DB=$(1) \
  CLOCK_POWER_TABLE=$(2) CLOCK_POWER_REPORT=$(3) CLOCK_POWER_RULES=$(RC_RULES).nom.calibre \
  CLOCK_POWER_VIA_OHMS='$(ECO_VIA_OHMS)' timeout 900 $(LAYOUT_SCRIPT) scripts/clock_power.tcl > $(3:.rpt=.log) 2>&1; \
  code=$$?; if [ -s $(3) ]; then cat $(3); else tail -20 $(3:.rpt=.log); echo "no clock power report in $(3)"; fi; \
  [ $$code -eq 0 ] && tail -1 $(3) 2>/dev/null | grep -q '^clock power: passed' )
endef

clock-power:
	@test -f $(RESULTS)/6_final.odb || { echo "no final database in $(RESULTS)"; exit 1; }
	@test -f $(CLOCK_POWER_TABLE) || { echo "no power table $(CLOCK_POWER_TABLE): run the sign-off's power check first"; exit 1; }
	@$(call clock_power,$(RESULTS)/6_final.odb,$(CLOCK_POWER_TABLE),$(CHECKS)/power/clock_power.rpt)

# GRID CURRENT
# The worst DC current use of each metal and cut layer on each rail, from the currents that the sign-off's
# drop analysis writes for each segment of the final database's grid, against the technology LEF's limits.
# $(1) folder of the currents
GRID_CURRENTS ?= $(SIGNOFF_OUT)/wpe/ir
GRID_NETS = VDD VSS
grid_current = GRID_TECH_LEF=$(word 1,$(KIT_LEFS)) GRID_ODB=$(RESULTS)/6_final.odb GRID_NETS='$(GRID_NETS)' GRID_CURRENTS=$(1) \
  timeout 600 $(LAYOUT_SCRIPT) scripts/grid_current.tcl

grid-current:
	@test -f $(RESULTS)/6_final.odb || { echo "no final database in $(RESULTS)"; exit 1; }
	@mkdir -p $(CHECKS)/power
	@$(call grid_current,$(GRID_CURRENTS)) > $(CHECKS)/power/grid_current.log 2>&1; code=$$?; \
	grep -E '^(VDD|VSS|  |grid current)' $(CHECKS)/power/grid_current.log | tee $(CHECKS)/power/grid_current.rpt; \
	[ $$code -eq 0 ] && tail -1 $(CHECKS)/power/grid_current.rpt | grep -q '^grid current: every segment'

# The currents with the VDD rows tripled, which takes the feed vias over their limit, and with one VSS row
# moved off the grid.
FAULT_GRID = $(CHECKS)/faults/grid_current
fault-grid-current:
	@test -f $(GRID_CURRENTS)/VDD.current.csv || { echo "no currents in $(GRID_CURRENTS)"; exit 1; }
	@rm -rf $(FAULT_GRID) && mkdir -p $(FAULT_GRID)/tripled $(FAULT_GRID)/moved
	awk -F, 'BEGIN { OFS = "," } NR > 1 { $$7 = $$7 * 3 } { print }' $(GRID_CURRENTS)/VDD.current.csv > $(FAULT_GRID)/tripled/VDD.current.csv
	ln -s $(abspath $(GRID_CURRENTS)/VSS.current.csv) $(FAULT_GRID)/tripled/
	ln -s $(abspath $(GRID_CURRENTS)/VDD.current.csv) $(FAULT_GRID)/moved/
	awk -F, 'BEGIN { OFS = "," } NR == 2 { $$3 = $$3 + 1.0; $$6 = $$6 + 1.0 } { print }' $(GRID_CURRENTS)/VSS.current.csv > $(FAULT_GRID)/moved/VSS.current.csv
	$(call expect_fault,grid_current_tripled,$(call grid_current,$(FAULT_GRID)/tripled),VDD: 1 layers over their DC current limit)
	$(call expect_fault,grid_current_moved,$(call grid_current,$(FAULT_GRID)/moved),VSS.current.csv line 2: no met1 shape of VSS)

# Each region branch of the register tree at ss: driver, repeaters, length, load and delay to its taps.
clock-branches:
	$(need_stage)
	@rm -f $(CHECKS)/power/$(LATEST_STAGE)_branches.rpt; mkdir -p $(CHECKS)/power; \
	CLOCK_BRANCH_DB=$(RESULTS)/$(LATEST_STAGE).odb CLOCK_BRANCH_SDC=$(SDC_FILE) \
	  CLOCK_BRANCH_REPORT=$(CHECKS)/power/$(LATEST_STAGE)_branches.rpt CLOCK_BRANCH_RULES=$(RC_RULES).max.calibre \
	  CLOCK_BRANCH_VIA_OHMS='$(ECO_VIA_OHMS)' timeout 900 $(LAYOUT_SCRIPT) scripts/clock_branches.tcl \
	  > $(CHECKS)/power/$(LATEST_STAGE)_branches.log 2>&1; code=$$?; \
	cat $(CHECKS)/power/$(LATEST_STAGE)_branches.rpt 2>/dev/null || tail -20 $(CHECKS)/power/$(LATEST_STAGE)_branches.log; \
	[ $$code -eq 0 ] && tail -1 $(CHECKS)/power/$(LATEST_STAGE)_branches.rpt | grep -q '^clock branches: passed'

# The final database with the clk_smp port's loads taken off, and the power table with every clock
# gate's power at zero.
fault-clock-power:
	@test -f $(RESULTS)/6_final.odb || { echo "no final database in $(RESULTS)"; exit 1; }
	@test -f $(CLOCK_POWER_TABLE) || { echo "no power table $(CLOCK_POWER_TABLE)"; exit 1; }
	@mkdir -p $(CHECKS)/faults
	CUT_IN=$(RESULTS)/6_final.odb CUT_OUT=$(CHECKS)/faults/clock_cut.odb $(LAYOUT_SCRIPT) tests/faults/clock_cut.tcl \
	  > $(CHECKS)/faults/clock_cut.log 2>&1 || { tail -20 $(CHECKS)/faults/clock_cut.log; false; }
	$(call expect_fault,clock_power_cut,$(call clock_power,$(CHECKS)/faults/clock_cut.odb,$(CLOCK_POWER_TABLE),$(CHECKS)/faults/clock_cut_power.rpt),\
	  FAIL no clock network below the clk_smp port)
	awk -F'\t' 'BEGIN { OFS = "\t" } $$2 ~ /sdlclkp/ { $$3 = $$4 = $$5 = $$6 = 0 } { print }' $(CLOCK_POWER_TABLE) \
	  > $(CHECKS)/faults/gates_unpowered.tsv
	$(call expect_fault,clock_power_gates,$(call clock_power,$(RESULTS)/6_final.odb,$(CHECKS)/faults/gates_unpowered.tsv,$(CHECKS)/faults/gates_unpowered_power.rpt),\
	  FAIL part 'leaf gates and gate copies (sdlclkp)' sums to nothing)

# A delay cell name with a typing error.
fault-clock-cells:
	$(call expect_fault,clock_cells,$(call clock_cells,$(CHECKS)/faults/clock_cells.rpt,$(CHECKS)/faults/clock_cells,\
	  CLOCK_CELLS_DELAYS='clkdlybuf4s51_1 clkbuf_1'),FAIL no cell sky130_fd_sc_hd__clkdlybuf4s51_1 in)

# A chain of delay cells in front of one clock pin of the latest stage's database.
# $(1) name, $(2) sink kind, $(3) stages
define clock_detour
	DETOUR_IN=$(RESULTS)/$(LATEST_STAGE).odb DETOUR_OUT=$(CHECKS)/faults/$(1).odb DETOUR_SINK=$(2) DETOUR_STAGES=$(3) \
	  DETOUR_RECORD=$(CHECKS)/faults/$(1).txt $(LAYOUT_SCRIPT) tests/faults/clock_detour.tcl \
	  > $(CHECKS)/faults/$(1).log 2>&1 || { tail -20 $(CHECKS)/faults/$(1).log; false; }
endef
detour_pin = $$(sed 's/[][$$.]/\\&/g' $(CHECKS)/faults/$(1).txt)

# Sixteen delay cells in front of one clk_q register, four in front of one SRAM clock pin, the clk_h
# phase register moved from its leaf onto the divider's clock net, and a standing register's clock pin
# tied low as a spare flop's is.
fault-clocks:
	$(need_stage)
	@mkdir -p $(CHECKS)/faults
	$(call clock_detour,clock_detour,clk_q,16)
	$(call expect_fault,clocks,$(call clock_report,$(CHECKS)/faults/clock_detour.odb,$(CHECKS)/faults/clock_detour_ss.rpt,ss),\
	  FAIL skew within clk_q .* $(call detour_pin,clock_detour) late)
	$(call clock_detour,clock_sram,sram,4)
	$(call expect_fault,clocks_sram,$(call clock_report,$(CHECKS)/faults/clock_sram.odb,$(CHECKS)/faults/clock_sram_ss.rpt,ss),\
	  FAIL skew within clk_q .* $(call detour_pin,clock_sram) late)
	TRUNK_IN=$(RESULTS)/$(LATEST_STAGE).odb TRUNK_OUT=$(CHECKS)/faults/clock_phase.odb TRUNK_REGISTER=u_clock_reset.h_enable \
	  $(LAYOUT_SCRIPT) tests/faults/clock_trunk.tcl > $(CHECKS)/faults/clock_phase.log 2>&1 \
	  || { tail -20 $(CHECKS)/faults/clock_phase.log; false; }
	$(call expect_fault,clocks_phase,$(call clock_report,$(CHECKS)/faults/clock_phase.odb,$(CHECKS)/faults/clock_phase_ss.rpt,ss),\
	  FAIL hub register u_clock_reset\.h_enable is not counted in clk_smp)
	TIED_IN=$(RESULTS)/$(LATEST_STAGE).odb TIED_OUT=$(CHECKS)/faults/clock_tied.odb TIED_REGISTER=u_output_stage.trigger_early \
	  $(LAYOUT_SCRIPT) tests/faults/clock_tied.tcl > $(CHECKS)/faults/clock_tied.log 2>&1 \
	  || { tail -20 $(CHECKS)/faults/clock_tied.log; false; }
	$(call expect_fault,clocks_tied,$(call clock_report,$(CHECKS)/faults/clock_tied.odb,$(CHECKS)/faults/clock_tied_ss.rpt,ss),\
	  FAIL register u_output_stage\.trigger_early.* has its clock pin tied)

# The second flop of chain 4 taken out of the chain: the pattern comes out one cycle early.
fault-scan:
	$(need_stage)
	@mkdir -p $(CHECKS)/faults
	STAGE_ODB=$(RESULTS)/$(LATEST_STAGE).odb STAGE_NETLIST=$(CHECKS)/faults/scan_netlist.v \
	  $(LAYOUT_SCRIPT) flow/write_netlist.tcl > $(CHECKS)/faults/scan_netlist.log 2>&1 || { tail -20 $(CHECKS)/faults/scan_netlist.log; false; }
	python3 tests/faults/scan_bypass.py $(REPORTS)/scan_chains.rpt $(CHECKS)/faults/scan_netlist.v 4 $(CHECKS)/faults/scan_bypass.v
	$(call expect_fault,scan,THREADS=$(THREADS) python3 scripts/scan_shift.py $(REPORTS)/scan_chains.rpt \
	  $(CHECKS)/faults/scan_bypass.v $(CHECKS)/faults/scan_simulation $(CHECKS)/faults/scan_bypass.rpt,\
	  FAIL chain 4: its pattern came out after $$(( $$(sed -n 's/^chain 4: \([0-9]*\) flops.*/\1/p' $(REPORTS)/scan_chains.rpt) - 1 )) cycles)

# The output stage without the reset of its held-word flag.
fault-xstate:
	@mkdir -p $(CHECKS)/faults/rtl
	sed '/if (reset) begin/,/end else begin/{/^ *word_valid *<= *1.b0;/d}' $(filter %/wpe_output_stage.sv,$(RTL_FILES)) \
	  > $(CHECKS)/faults/rtl/wpe_output_stage.sv
	! cmp -s $(filter %/wpe_output_stage.sv,$(RTL_FILES)) $(CHECKS)/faults/rtl/wpe_output_stage.sv
	$(call expect_fault,xstate,python3 scripts/reset_xstate.py $(CHECKS)/faults/xstate.log -- $(FOUR_STATE_SIM) \
	  $(filter-out %/wpe_output_stage.sv,$(RTL_FILES)) $(CHECKS)/faults/rtl/wpe_output_stage.sv $(XSTATE_BENCH),\
	  FAIL smp_valid is X or Z)

# A saved trigger run whose phase 2 latency is one cycle longer.
fault-trigger:
	$(call expect_fault,trigger,python3 scripts/trigger_latency.py tests/cases/trigger_unequal.log,\
	  FAIL latencies differ between phases)

# A small core at 74 % utilization, filled to the brim with filler cells, which must be left out.
fault-utilization:
	$(call expect_fault,utilization,python3 scripts/core_utilization.py tests/cases/dense_core.def $(FLOW_CONFIG) \
	  $(CHECKS)/faults/utilization $(KIT_LEFS),FAIL utilization 0\.737 outside)

# A placed DEF with ports on the wrong edges and layers, and a signal routed on met5.
fault-floorplan:
	$(call expect_fault,floorplan,python3 scripts/check_floorplan.py tests/cases/bad_floorplan.def $(FLOW_CONFIG) \
	  $(KIT_LEFS) $(ADDITIONAL_LEFS),floorplan check: failed)

# Feed points with one strap moved by a micron.
fault-sources:
	$(call expect_fault,sources,python3 scripts/power_sources.py $(RESULTS)/2_floorplan.def tests/cases/bad_wpe_sources.toml \
	  --check,differs from the straps)

.DEFAULT_GOAL := $(including_goal)

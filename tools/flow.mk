THREADS ?= 8
LAYPNR := $(shell command -v laypnr)

# SYNTHESIS
SYNTH_ENV = THREADS=$(THREADS) SYNTH_OUT=$(RESULTS) DESIGN_NAME=$(DESIGN_NAME) \
  RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(SDC_FILE) SYNTH_LIB=$(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
  SYNTH_MACRO_LIBS="$(foreach sram,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(sram)_TT_1p8V_25C.lib)" \
  TECH_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  HUB_INSTANCE=u_clock_reset CLOCK_GATE_CELLS='sky130_fd_sc_hd__*lclkp_*'
SYNTHESIZE = $(SYNTH_ENV) gatesyn tools/synth.tcl

# LAYOUT
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(WPE_ROOT)/$(FLOW_CONFIG) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
  RESULTS_DIR=$(abspath $(RESULTS)) LOG_DIR=$(abspath $(LOGS)) \
  REPORTS_DIR=$(abspath $(REPORTS)) OBJECTS_DIR=$(abspath $(BUILD)/objects)
LAYOUT_SCRIPT = $(LAYPNR) -exit -no_init -threads $(THREADS)
# OpenROAD draws the pictures from DEF, since it can't read laypnr's databases.
PICTURE_SCRIPT = QT_QPA_PLATFORM=offscreen openroad -no_init -gui -threads $(THREADS)

# EQUIVALENCE
# eqcheck refuses paths through links and inputs in its own folder: it runs in the real folder,
# with its inputs one level below.
EQ_DIR = $(realpath $(BUILD))/equivalence
REFERENCE = gatesyn ref --top $(DESIGN_NAME) --lib $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(foreach sram,$(SRAM_MASTERS),--lib $(SRAM_DIR)/lib/$(sram)_TT_1p8V_25C.lib) \
  --remove-port 'scan_out' -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.findings $(RTL_FILES)
EQUIVALENCE = cd $(EQ_DIR) && eqcheck --config $(WPE_ROOT)/tools/eqcheck.yaml

# TOOLS
.PHONY: tools
tools:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# FOUR-STATE SIMULATION
# The simulator with the kit's cell models, as scripts/checks.mk runs it. Sources, the top and plusargs
# follow on the command line.
FOUR_STATE_SIM = poppy sim -f $(WPE_ROOT)/tools/xcheck.f --threads $(THREADS) --build-threads $(THREADS) --seed 1

# GATE-LEVEL SIMULATION
# The routed netlist with the kit's functional cell models. Flops get a 1 ns clock-to-output delay, and
# gates, lockup latches and clock-gate latches none, so a clock tree reaches all its leaves before any
# register output moves. With zero delay that order is left to the event queue.
KIT_VERILOG = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
NETLIST_SIM = poppy sim +define+FUNCTIONAL +define+UNIT_DELAY=\#1 -nospecify \
  -v $(KIT_VERILOG)/primitives.v -v $(KIT_VERILOG)/sky130_fd_sc_hd.v \
  --threads $(THREADS) --build-threads $(THREADS) --seed 1

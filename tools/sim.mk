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

# VERILATOR MODE
# The simulator's Verilator-compatible build of a bench, two-state, with the kit's functional cell models.
# With --x-initial unique every register and memory takes its start value at run time, so that
# +verilator+rand+reset+2 and +verilator+seed+N give a random start. Sources, the top, the build folder
# and the binary's name follow on the command line.
VERILATE = poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= \
  -v $(KIT_VERILOG)/primitives.v -v $(KIT_VERILOG)/sky130_fd_sc_hd.v -j $(THREADS)

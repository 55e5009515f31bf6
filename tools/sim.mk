# FOUR-STATE SIMULATION
# The simulator with the kit's cell models, as scripts/checks.mk runs it. Sources, the top and plusargs
# follow on the command line.
FOUR_STATE_SIM = poppy sim -f $(WPE_ROOT)/tools/xcheck.f --threads $(THREADS) --build-threads $(THREADS) --seed 1

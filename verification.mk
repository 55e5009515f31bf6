# REFERENCE MODEL
# The cases in tests/cases are generated: the check regenerates them and fails on any difference.
.PHONY: model bench
model:
	python3 model/gen_cases.py --check
	python3 -m pytest -q model/test_model.py

# TESTBENCH
# Sign-off runs the bench in the simulator that it builds itself.
bench:
	signoff run signoff/wpe.toml --only lock,design,bench

# RANDOM START
# The bench's runs of design.json, each from a start in which every register and memory holds a
# random value, at the first clock's period. The seed is fixed so that a failure repeats. A run passes
# on exit 0 with BENCH PASS and no BENCH FAIL.
RANDOM_START_SEED ?= 7
# The Makefile gives revision 3's bench, design description and case folder.
WPE_BENCH ?= tb/wpe_tb.sv
BENCH_DESIGN ?= design.json
BENCH_CASES ?=
export BENCH_DESIGN
BENCH_RUNS = python3 -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))'
BENCH_PERIOD = python3 -c 'import json; print(json.load(open("$(BENCH_DESIGN)"))["clocks"][0]["period_ns"])'

# $(1) build folder, $(2) RTL files
define random_start
( rm -rf $(1) && mkdir -p $(1) && $(BENCH_RUNS) > $(1)/runs.txt && period=$$($(BENCH_PERIOD)) || exit 1; \
  $(VERILATE) --Mdir $(1)/obj --top-module wpe_tb -o bench $(2) tb/sram_models.sv $(WPE_BENCH) > $(1)/build.log 2>&1 \
    || { tail -20 $(1)/build.log; echo "random start: the bench did not build"; exit 1; }; \
  passed=0; failed=0; \
  while read -r run; do \
    name=$$(echo "$$run" | sed -e 's/ *+cases=[^ ]*//' | tr -d + | tr ' ' ,); \
    timeout 300 $(1)/obj/bench +verilator+seed+$(RANDOM_START_SEED) +verilator+rand+reset+2 $$run +period_ns=$$period \
      > $(1)/$$name.log 2>&1; code=$$?; \
    if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $(1)/$$name.log && ! grep -q '^BENCH FAIL' $(1)/$$name.log; then \
      passed=$$((passed + 1)); \
    else \
      failed=$$((failed + 1)); echo "FAIL $$name (exit $$code)"; grep -m 3 -i -e error -e 'BENCH FAIL' $(1)/$$name.log; \
    fi; \
  done < $(1)/runs.txt; \
  echo "random start, seed $(RANDOM_START_SEED): $$passed passed, $$failed failed"; \
  [ $$failed -eq 0 ] && [ $$passed -gt 0 ] )
endef

.PHONY: random-start fault-random-start
random-start:
	@$(call random_start,$(CHECKS)/random_start,$(RTL_FILES))

# The FIFO's checks enabled by its reset input alone, as they were before the flag. At this seed the
# hub has not yet reset the FIFO at the first clk_smp edge, and its count starts above the depth.
fault-random-start:
	@mkdir -p $(CHECKS)/faults/rtl
	sed -e 's/end else if (reset_seen) begin/end else begin/' $(filter %/wpe_sample_fifo.sv,$(RTL_FILES)) > $(CHECKS)/faults/rtl/wpe_sample_fifo.sv
	! cmp -s $(filter %/wpe_sample_fifo.sv,$(RTL_FILES)) $(CHECKS)/faults/rtl/wpe_sample_fifo.sv
	$(call expect_fault,random_start,$(call random_start,$(CHECKS)/faults/random_start,\
	  $(filter-out %/wpe_sample_fifo.sv,$(RTL_FILES)) $(CHECKS)/faults/rtl/wpe_sample_fifo.sv),wpe_sample_fifo: overflow)

# PROOFS
# Only sby's PASS passes. The fault run lowers the bound on the FIFO count to 30, which the proof
# must refute with a trace.
PROOFS = $(abspath $(patsubst %/,%,$(dir $(BUILD)))/proofs)
.PHONY: formal fault-formal
formal:
	cd tb/formal && sby -f -d $(PROOFS)/fifo_depth fifo_depth.sby proof

fault-formal:
	@mkdir -p $(PROOFS)
	@cd tb/formal && sby -f -d $(PROOFS)/fifo_depth_fault fifo_depth.sby fault > $(PROOFS)/fifo_depth_fault.out 2>&1; \
	code=$$?; tail -3 $(PROOFS)/fifo_depth_fault.out; \
	if [ $$code -ne 2 ] || ! grep -q "failed assertion" $(PROOFS)/fifo_depth_fault.out; then \
	  echo "bad input fifo_depth: exit $$code and no refuted bound"; exit 1; \
	fi; \
	echo "bad input fifo_depth: failed for the expected reason"

# SRAM INPUT ORDER
# The bench's runs of design.json with a monitor bound into every SRAM macro model, zero delay, from a
# random start: no input of a port (csb, web, wmask, addr, din) may change in the time step of a rising
# edge of that port's clock pin, on the RTL and on the synthesized netlist. Counting starts at the
# first rise of rst_n. The fault run feeds the store banks' SRAMs straight from the clk_q registers,
# past their input stage.
SRAM_ORDER_SEED ?= 7
SRAM_ORDER_BENCH = tb/sram_models.sv $(WPE_BENCH) tests/sram_order_monitor.sv

# $(1) build folder, $(2) design sources, $(3) label
define sram_order
( rm -rf $(1) && mkdir -p $(1) || exit 1; \
  $(VERILATE) --Mdir $(1)/obj --top-module wpe_tb -o bench $(2) $(SRAM_ORDER_BENCH) > $(1)/build.log 2>&1 \
    || { tail -20 $(1)/build.log; echo "sram order: the bench did not build"; exit 1; }; \
  python3 scripts/sram_order.py $(3) $(1) $(1)/obj/bench $(SRAM_ORDER_SEED) )
endef

.PHONY: check-sram-order check-sram-order-netlist fault-sram-order
check-sram-order check-sram-order-netlist fault-sram-order: THREADS = 4
check-sram-order:
	@$(call sram_order,$(CHECKS)/sram_order/rtl,$(RTL_FILES),rtl)

check-sram-order-netlist:
	@test -s $(RESULTS)/1_synth.v || { echo "no synthesized netlist $(RESULTS)/1_synth.v"; exit 1; }
	@$(call sram_order,$(CHECKS)/sram_order/netlist,$(RESULTS)/1_synth.v,netlist)

fault-sram-order:
	@mkdir -p $(CHECKS)/faults/rtl
	patch -s -o - $(filter %/wpe_store_bank.sv,$(RTL_FILES)) tests/faults/sram_stage_bypass.patch > $(CHECKS)/faults/rtl/wpe_store_bank.sv
	! cmp -s $(filter %/wpe_store_bank.sv,$(RTL_FILES)) $(CHECKS)/faults/rtl/wpe_store_bank.sv
	$(call expect_fault,sram_order,$(call sram_order,$(CHECKS)/faults/sram_order,\
	  $(filter-out %/wpe_store_bank.sv,$(RTL_FILES)) $(CHECKS)/faults/rtl/wpe_store_bank.sv,bypassed-rtl),\
	  FAIL .*port 0: an input changed in the step of the clk0 edge)

# SHIFT, RESET AND PLAY
# The locked bench run after a scan shift of random data (tests/shift_reset_tb.sv): the divider of the
# SRAM clock is not scanned while the phase registers are, and rst_n must realign them. Each run leaves
# the divider high or low, shifts, asserts rst_n, returns to the functional mode and plays a bench run;
# in play every rising edge of the hub's clk_q must come in the time step of a rising edge of clk_sram,
# and clk_sram must rise at no other time. The RTL has no chains, so its shift clocks every register
# but the divider; the netlist half shifts the stitched chains of the latest layout stage. The fault run
# leaves the divider out of the reset.
SHIFT_RESET_SEED ?= 7
SHIFT_RESET_CYCLES ?= 1800
SHIFT_RESET_BENCH = tb/sram_models.sv $(WPE_BENCH) tests/shift_reset_tb.sv

# $(1) build folder, $(2) design sources, $(3) label, $(4) shift cycles, $(5) more build options, $(6) stitch report
define shift_reset
( rm -rf $(1) && mkdir -p $(1) || exit 1; \
  $(VERILATE) $(5) --Mdir $(1)/obj --top-module shift_reset_tb -o bench $(2) $(SHIFT_RESET_BENCH) > $(1)/build.log 2>&1 \
    || { tail -20 $(1)/build.log; echo "shift reset: the bench did not build"; exit 1; }; \
  python3 scripts/shift_reset.py $(3) $(1) $(1)/obj/bench $(SHIFT_RESET_SEED) $(4) $(6) )
endef

.PHONY: check-shift-reset check-shift-reset-netlist fault-shift-reset
check-shift-reset check-shift-reset-netlist fault-shift-reset: THREADS = 4
check-shift-reset:
	@$(call shift_reset,$(CHECKS)/shift_reset/rtl,$(RTL_FILES),rtl,$(SHIFT_RESET_CYCLES))

# The longest chain of the stitch report and 100 cycles more.
check-shift-reset-netlist:
	$(need_stage)
	@mkdir -p $(CHECKS)/shift_reset
	STAGE_ODB=$(RESULTS)/$(LATEST_STAGE).odb STAGE_NETLIST=$(CHECKS)/shift_reset/$(LATEST_STAGE).v \
	  $(LAYOUT_SCRIPT) flow/write_netlist.tcl > $(CHECKS)/shift_reset/netlist.log 2>&1 \
	  || { tail -20 $(CHECKS)/shift_reset/netlist.log; false; }
	@longest=$$(sed -n 's/^chain [0-9]*: \([0-9]*\) flops.*/\1/p' $(REPORTS)/scan_chains.rpt | sort -n | tail -1); \
	test -n "$$longest" || { echo "no chains in $(REPORTS)/scan_chains.rpt"; exit 1; }; \
	$(call shift_reset,$(CHECKS)/shift_reset/netlist,$(CHECKS)/shift_reset/$(LATEST_STAGE).v,$(LATEST_STAGE),\
	  $$((longest + 100)),-DSHIFT_RESET_NETLIST,$(REPORTS)/scan_chains.rpt)

fault-shift-reset:
	@mkdir -p $(CHECKS)/faults/rtl
	patch -s -o - $(filter %/wpe_clock_reset.sv,$(RTL_FILES)) tests/faults/divider_no_reset.patch > $(CHECKS)/faults/rtl/wpe_clock_reset.sv
	! cmp -s $(filter %/wpe_clock_reset.sv,$(RTL_FILES)) $(CHECKS)/faults/rtl/wpe_clock_reset.sv
	$(call expect_fault,shift_reset,$(call shift_reset,$(CHECKS)/faults/shift_reset,\
	  $(filter-out %/wpe_clock_reset.sv,$(RTL_FILES)) $(CHECKS)/faults/rtl/wpe_clock_reset.sv,unreset-divider-rtl,\
	  $(SHIFT_RESET_CYCLES)),FAIL .*: clk_q rose at [0-9]* ps without clk_sram)

# SURVIVOR PROOFS
# Each fault task must end in sby's FAIL (exit 2) with a failed assertion, never in an error, a
# time-out or an undecided induction.
# $(1) proof name, $(2) what the trace shows
define formal_fault
	@mkdir -p $(PROOFS)
	@cd tb/formal && sby -f -d $(PROOFS)/$(1)_fault $(1).sby fault > $(PROOFS)/$(1)_fault.out 2>&1; \
	code=$$?; tail -3 $(PROOFS)/$(1)_fault.out; \
	if [ $$code -ne 2 ] || ! grep -q "failed assertion" $(PROOFS)/$(1)_fault.out; then \
	  echo "bad input $(1): exit $$code and no trace of $(2)"; exit 1; \
	fi; \
	echo "bad input $(1): failed for the expected reason"
endef

formal: formal-stage-clock formal-link-stage-clock formal-window-hit formal-window-valid
fault-formal: fault-formal-stage-clock fault-formal-link-stage-clock fault-formal-window-hit fault-formal-window-valid

.PHONY: formal-stage-clock fault-formal-stage-clock formal-link-stage-clock fault-formal-link-stage-clock
.PHONY: formal-window-hit fault-formal-window-hit formal-window-valid fault-formal-window-valid

# The store bank against a copy whose SRAM input stage is clocked from the inverted root. The fault
# run lets the bank inputs change on falling edges too.
formal-stage-clock:
	cd tb/formal && sby -f -d $(PROOFS)/stage_clock stage_clock.sby proof

fault-formal-stage-clock:
	$(call formal_fault,stage_clock,a differing SRAM access)

# The same for the link table, whose stage gate is built like the bank's.
formal-link-stage-clock:
	cd tb/formal && sby -f -d $(PROOFS)/link_stage_clock link_stage_clock.sby proof

fault-formal-link-stage-clock:
	$(call formal_fault,link_stage_clock,a differing SRAM access)

# The line buffer and the window under any line stream. With both lines loaded a group end lies
# at byte 55 or before. The fault run claims that none does.
formal-window-hit:
	cd tb/formal && sby -f -d $(PROOFS)/window_hit window_hit.sby proof

fault-formal-window-hit:
	$(call formal_fault,window_hit,a group end)

# The line buffer and the window under segments that keep the coding rules. No group end lies
# after byte 52, so byte 55 never ends a group. The proof takes the hit proof's lemmas as given,
# so it runs after it. The fault run drops the rules.
formal-window-valid: formal-window-hit
	cd tb/formal && sby -f -d $(PROOFS)/window_valid_parse window_valid.sby parse
	cd tb/formal && sby -f -d $(PROOFS)/window_valid window_valid.sby proof

fault-formal-window-valid:
	$(call formal_fault,window_valid,a pointer inside a token of a new pass)

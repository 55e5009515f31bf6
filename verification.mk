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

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

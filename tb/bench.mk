# Mudgee-ROB bench

.PHONY: bench bench-cases

# Regenerate the cases from the reference model
bench-cases:
	python3 model/gen_cases.py

# Build the bench and run every run
bench:
	tb/run_bench.sh

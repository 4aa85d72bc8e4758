# Tests and sign-off runs

SIGNOFF_CONFIG = signoff/ilvaite_hrc.toml
SIGNOFF_CONFIG_1100 = signoff/ilvaite_hrc_1100.toml
SIGNOFF_OUT = build/signoff

.PHONY: test test_model test_function test_early test_checks bench

# Model tests
test_model:
	python3 -m pytest -q model/tests

# Bench, coverage and mutants on the RTL
test_function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# Constraints and taps on the placed design, in both grades
test_early: $(FLOW_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_place.odb --out $(SIGNOFF_OUT)/early_1000
	signoff run $(SIGNOFF_CONFIG_1100) --early $(FLOW_DIR)/3_place.odb --out $(SIGNOFF_OUT)/early_1100

# Every run of the bench, for a quick look, with the runs that the design description lists
BENCH_TESTS = $(shell python3 -c "import json; print(' '.join(arg.split('=', 1)[1] for arg in json.load(open('design.json'))['bench']['plusargs'] if arg.startswith('+test=')))")

bench:
	bash tb/run_bench.sh $(BENCH_TESTS)

# Own checks that need only the RTL or the placed design
test_checks: $(FLOW_DIR)/3_place.odb
	$(MAKE) --no-print-directory check_x_after_reset check_adaptation_latency check_utilization

# CI stops at placement, so that it stays within its time
test: test_model test_function place check_floorplan test_early test_checks prove

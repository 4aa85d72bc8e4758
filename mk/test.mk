# Tests and sign-off runs

SIGNOFF_CONFIG = signoff/ilvaite_hrc.toml
SIGNOFF_OUT = build/signoff

.PHONY: test test_model test_function test_early test_checks test_clips bench

# Model tests
test_model:
	python3 -m pytest -q model/tests

# Bench, coverage and mutants on the RTL
test_function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# Model tests and bench of the CLIPS ECO on the patched copy. Its coverage and mutants run in make
# signoff, since CI would then pass its 20 minutes.
test_clips: clips_src
	python3 -m pytest -q $(CLIPS_SRC)/model/tests
	signoff run $(CLIPS_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/clips_function

# Constraints and taps on the placed design
test_early: $(FLOW_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_place.odb

# Every run of the bench, for a quick look
bench:
	bash tb/run_bench.sh

# Own checks that need only the RTL or the placed design
test_checks: $(FLOW_DIR)/3_place.odb
	$(MAKE) --no-print-directory check_x_after_reset check_adaptation_latency check_utilization

# CI stops at placement, so that it stays within its time
test: test_model test_function test_clips place check_floorplan test_early test_checks prove

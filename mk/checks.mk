# Ilvaite-HRC project checks

FLOW_DIR ?= build/flow
CHECK_DIR ?= build/checks
CHECK_THREADS ?= 2
CHECK_ODB ?= $(FLOW_DIR)/6_final.odb
CHECK_PLACED_ODB ?= $(FLOW_DIR)/3_place.odb
CHECK_NETLIST ?= $(FLOW_DIR)/6_final.v
CHECK_SPEF ?=
CHECK_DESIGN ?= design.json

CHECK_OPENROAD = THREADS=$(CHECK_THREADS) CHECK_DIR=$(CHECK_DIR) $(if $(CHECK_SPEF),SPEF=$(CHECK_SPEF)) \
  openroad -no_splash -exit -threads $(CHECK_THREADS)
CHECKS = slvt_share hold_buffers utilization clock_tree scan_shift x_after_reset adaptation_latency

.PHONY: checks $(addprefix check_,$(CHECKS))

# Every check, each run to its end
checks:
	@failed=0; \
	for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check_$$check || failed=$$((failed + 1)); \
	done; \
	echo "checks: $$failed of $(words $(CHECKS)) failed"; \
	[ $$failed -eq 0 ]

# Layout checks on an OpenROAD database
check_slvt_share:
	DATABASE=$(CHECK_ODB) $(CHECK_OPENROAD) scripts/checks/slvt_share.tcl

check_hold_buffers:
	DATABASE=$(CHECK_ODB) $(CHECK_OPENROAD) scripts/checks/hold_buffers.tcl

check_utilization:
	DATABASE=$(CHECK_PLACED_ODB) $(CHECK_OPENROAD) scripts/checks/utilization.tcl

check_clock_tree:
	DATABASE=$(CHECK_ODB) $(CHECK_OPENROAD) scripts/checks/clock_tree.tcl

# Simulations of the final netlist and of the RTL
check_scan_shift:
	python3 scripts/checks/scan_shift.py --netlist $(CHECK_NETLIST) --check-dir $(CHECK_DIR)

check_x_after_reset:
	python3 scripts/checks/x_after_reset.py --design $(CHECK_DESIGN) --check-dir $(CHECK_DIR)

check_adaptation_latency:
	python3 scripts/checks/adaptation_latency.py --design $(CHECK_DESIGN) --check-dir $(CHECK_DIR)

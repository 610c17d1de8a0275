# Scan shift simulation

SCAN_SIM_DIR   := $(or $(BUILD),build)/scan_sim
SCAN_SIM_GATES ?= $(if $(wildcard $(BUILD_DIR)/final.v),$(BUILD_DIR)/final.v,$(BUILD_DIR)/place.odb)
# The tree stage orders the chains again, so a netlist after it has the new order
SCAN_CHAINS    ?= $(if $(wildcard $(BUILD_DIR)/final.v),$(BUILD_DIR)/reports/scan_chains_tree.txt,$(BUILD_DIR)/reports/scan_chains.txt)

.PHONY: scan-sim scan-sim-case

# Shift through every chain of the latest netlist
scan-sim:
	python3 scripts/scan_shift.py $(SCAN_SIM_GATES) --chains $(SCAN_CHAINS) --build $(SCAN_SIM_DIR)/run

# Check that a broken and a reordered chain each fail on their own chain
scan-sim-case:
	python3 tests/cases/scan_bad_chains.py $(SCAN_SIM_GATES) --chains $(SCAN_CHAINS) --out $(SCAN_SIM_DIR)/case
	@set -o pipefail; \
	while read -r fault chain kind; do \
	  log=$(SCAN_SIM_DIR)/case/$$fault.log; \
	  python3 scripts/scan_shift.py $(SCAN_SIM_DIR)/case/$$fault.v --chains $(SCAN_CHAINS) \
	    --build $(SCAN_SIM_DIR)/case/$$fault < /dev/null | tee $$log; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then \
	    echo "scan-sim-case: FAIL, the $$fault netlist ended with status $$status, expected 1"; \
	    exit 1; \
	  fi; \
	  rows=$$(awk '$$3 == "FAIL"' $$log); \
	  if [ "$$(echo "$$rows" | wc -l)" -ne 1 ] || ! echo "$$rows" | awk -v chain=$$chain -v kind="$$kind:" \
	      '$$1 == chain && $$4 == kind { found = 1 } END { exit !found }'; then \
	    echo "scan-sim-case: FAIL, the $$fault netlist must fail on chain $$chain alone, by $$kind"; \
	    exit 1; \
	  fi; \
	  echo "scan-sim-case: $$fault netlist fails on chain $$chain by $$kind, as it must"; \
	done < $(SCAN_SIM_DIR)/case/expected.txt
	@echo "scan-sim-case: PASS"

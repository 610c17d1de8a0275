# Four-state reset simulation

XSIM_DIR := $(or $(BUILD),build)/xsim
XSIM_GATES ?= $(if $(wildcard $(BUILD_DIR)/final.v),$(BUILD_DIR)/final.v,$(BUILD_DIR)/place.odb)

.PHONY: xsim xsim-case

# Check the RTL and the latest netlist
xsim:
	python3 scripts/xsim.py --rtl --gates $(XSIM_GATES) --build $(XSIM_DIR)

# Check that the simulation fails on an event valid without reset
xsim-case:
	python3 tests/cases/xsim_lost_reset.py $(XSIM_DIR)/case/umh_event.sv
	@set -o pipefail; \
	if python3 scripts/xsim.py --rtl --replace $(XSIM_DIR)/case/umh_event.sv --build $(XSIM_DIR)/case \
	    | tee $(XSIM_DIR)/case/xsim.log; then \
	  echo "xsim-case: FAIL, the check passed an event_valid without reset"; \
	  exit 1; \
	fi; \
	if ! grep -q "^ *reset *event_valid .*FAIL$$" $(XSIM_DIR)/case/xsim.log; then \
	  echo "xsim-case: FAIL, the check failed without finding the unreset event_valid"; \
	  exit 1; \
	fi; \
	echo "xsim-case: PASS, the check failed on the unreset event_valid as it must"

# Larimar-UMH revision B1

B1_DIR        := $(or $(BUILD),build)/b1
B1_RTL_PATCH  := eco/b1_rtl.patch
B1_TB_PATCH   := eco/b1_tb.patch
B1_EDITS      ?= eco/b1_edits.tcl
B1_RTL_FILES  := $(patsubst rtl/%,$(B1_DIR)/rtl/%,$(RTL_FILES))
# The ECO's detailed route covers the whole die, about 25 minutes a pass at
# 12 threads; run it alone, because it needs about 35 GB
B1_THREADS    := 12

.PHONY: b1-patch-check b1-rtl b1-synth b1-eco b1-connect b1-connect-equiv b1-spares b1-spares-case b1-final-checks

# Check that the patches apply to the RTL and testbench of this checkout
b1-patch-check:
	patch --dry-run --fuzz=0 -p1 < $(B1_RTL_PATCH)
	if [ -f $(B1_TB_PATCH) ]; then patch --dry-run --fuzz=0 -p1 < $(B1_TB_PATCH); fi

# Patched copy of the RTL, the testbench and the design description
b1-rtl: $(B1_DIR)/design.json
$(B1_DIR)/design.json: design.json $(B1_RTL_PATCH) $(wildcard $(B1_TB_PATCH)) $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv scripts/run_bench_b1.sh) scripts/b1_design.py signoff/larimar_umh_b1.toml
	rm -rf $(B1_DIR)/rtl $(B1_DIR)/tb
	mkdir -p $(B1_DIR)
	cp -r rtl $(B1_DIR)/rtl
	patch --fuzz=0 --no-backup-if-mismatch -d $(B1_DIR) -p1 < $(B1_RTL_PATCH)
	if [ -f $(B1_TB_PATCH) ]; then \
	  cp -r tb $(B1_DIR)/tb && patch --fuzz=0 --no-backup-if-mismatch -d $(B1_DIR) -p1 < $(B1_TB_PATCH); \
	fi
	python3 scripts/b1_design.py design.json $(B1_DIR) $@

# Synthesis of the patched RTL, flat for sign-off and by unit for the
# cells of each change
b1-synth: $(B1_DIR)/synth/1_synth.v
$(B1_DIR)/synth/1_synth.v: $(B1_DIR)/design.json flow/synth.tcl flow/synth_units.tcl | $(SS_LIBS)
	@mkdir -p $(B1_DIR)/synth/logs $(B1_DIR)/synth/reports
	BUILD_DIR=$(B1_DIR)/synth RTL_FILES="$(B1_RTL_FILES)" FLOW_THREADS=$(SYNTH_THREADS) \
	  $(YOSYS) -l $(B1_DIR)/synth/logs/1_synth.log -c flow/synth.tcl
	BUILD_DIR=$(B1_DIR)/synth RTL_FILES="$(B1_RTL_FILES)" FLOW_THREADS=$(SYNTH_THREADS) \
	  $(YOSYS) -l $(B1_DIR)/synth/logs/synth_units.log -c flow/synth_units.tcl
	python3 scripts/b1_spares.py --units $(BUILD_DIR)/reports/synth_units.txt $(B1_DIR)/synth/reports/synth_units.txt

# Metal-only ECO on A0's finished layout
# make b1-connect stops after the spares are connected and writes
# connected.v and connected.def, to judge the edits before the detailed
# route, which needs about 35 GB.
b1-eco: $(B1_DIR)/$(DESIGN)/final.gds
$(B1_DIR)/$(DESIGN)/final.gds: $(BUILD_DIR)/final.odb flow/b1_eco.tcl flow/corners.tcl $(B1_EDITS)
	@mkdir -p $(B1_DIR)/$(DESIGN)/logs
	B1_DIR=$(B1_DIR)/$(DESIGN) B1_EDITS=$(B1_EDITS) B1_LOG=$(B1_DIR)/$(DESIGN)/logs/b1_eco.log \
	  $(call openroad,$(B1_THREADS)) -log $(B1_DIR)/$(DESIGN)/logs/b1_eco.log flow/b1_eco.tcl
b1-connect: $(BUILD_DIR)/final.odb
	@mkdir -p $(B1_DIR)/$(DESIGN)/logs
	B1_CONNECT=1 B1_DIR=$(B1_DIR)/$(DESIGN) B1_EDITS=$(B1_EDITS) B1_LOG=$(B1_DIR)/$(DESIGN)/logs/b1_connect.log \
	  $(call openroad,$(B1_THREADS)) -log $(B1_DIR)/$(DESIGN)/logs/b1_connect.log flow/b1_eco.tcl

# Sign-off's equivalence check of the connected netlist, before routing,
# against B1's synthesis: the edit list must form the patched RTL's logic
B1_EQUIV_DIR  := $(B1_DIR)/connect_equiv
b1-connect-equiv: $(B1_DIR)/design.json $(B1_DIR)/synth/1_synth.v
	rm -rf $(B1_EQUIV_DIR)
	mkdir -p $(B1_EQUIV_DIR)/$(DESIGN) $(B1_EQUIV_DIR)/synth
	cp $(B1_DIR)/design.json $(B1_EQUIV_DIR)/
	cp $(B1_DIR)/synth/1_synth.v $(B1_EQUIV_DIR)/synth/
	NETLIST=$(B1_DIR)/$(DESIGN)/connected.v ODB=$(B1_EQUIV_DIR)/$(DESIGN)/final.odb \
	  $(call openroad,2) scripts/netlist_odb.tcl
	signoff run signoff/larimar_umh_b1.toml -D b1=$(B1_EQUIV_DIR) -D a0=$(BUILD_DIR) --only equiv --out $(B1_EQUIV_DIR)/signoff

# Spare cells of each change, and no other cell changed
b1-spares:
	python3 scripts/b1_spares.py --edits $(B1_EDITS) $(BUILD_DIR)/final.def $(B1_DIR)/$(DESIGN)/final.def

# Own checks of B1's finished layout: floorplan, scan and the free spares'
# share and reach, then the spare cells of each change
# Utilization is taken from A0's start of placement, because B1 places no cell.
b1-final-checks: $(B1_DIR)/$(DESIGN)/final.gds
	python3 scripts/check_floorplan.py --def $(B1_DIR)/$(DESIGN)/final.def --start-def $(BUILD_DIR)/5_1_start.def --flow flow
	$(MAKE) b1-spares

# The check must pass a good pair of layouts and fail each bad one on its
# own rule
b1-spares-case:
	@mkdir -p $(B1_DIR)/cases
	python3 tests/cases/b1_spares_case.py $(B1_DIR)/cases
	python3 scripts/b1_spares.py --edits $(B1_DIR)/cases/good.tcl $(B1_DIR)/cases/a0.def $(B1_DIR)/cases/good.def > $(B1_DIR)/cases/good.log
	for bad in moved added over rerouted; do \
	  ! python3 scripts/b1_spares.py --edits $(B1_DIR)/cases/$$bad.tcl $(B1_DIR)/cases/a0.def $(B1_DIR)/cases/$$bad.def > $(B1_DIR)/cases/$$bad.log || exit 1; \
	  grep -q "^FAIL  $$bad" $(B1_DIR)/cases/$$bad.log || exit 1; \
	  test $$(grep -c "^FAIL" $(B1_DIR)/cases/$$bad.log) -eq 1 || exit 1; \
	done
	@echo "b1-spares-case: the good layout passes and the moved, added, over-budget and rerouted layouts fail"

# B1's sign-off, on this build folder's copy and layout
B1_SIGNOFF    := signoff run signoff/larimar_umh_b1.toml -D b1=$(B1_DIR) -D a0=$(BUILD_DIR)
.PHONY: b1-signoff-quick b1-signoff
b1-signoff-quick: $(B1_DIR)/design.json
	$(B1_SIGNOFF) --only lock,design,bench --out $(B1_DIR)/signoff/quick
b1-signoff: $(B1_DIR)/design.json $(B1_DIR)/synth/1_synth.v $(B1_DIR)/$(DESIGN)/final.gds
	status=0; \
	$(B1_SIGNOFF) --record --out $(B1_DIR)/signoff/full || status=1; \
	$(MAKE) b1-final-checks || status=1; \
	exit $$status

# Larimar-UMH clock tree, routing and finishing

# Fast-corner views for hold, unzipped like the slow ones
FF_LIBS_GZ    := $(foreach vt,$(VT_NAMES),$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_FF_nldm_2[12]*.lib.gz)))
FF_SEQ_LIBS   := $(foreach vt,$(VT_NAMES),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)
FF_LIBS       := $(addprefix $(LIB_COPY_DIR)/,$(notdir $(FF_LIBS_GZ:.gz=))) $(FF_SEQ_LIBS)
export FF_LIBS

# Typical views, for the repair ECO's check of the clock slew limit
TT_LIBS_GZ    := $(foreach vt,$(VT_NAMES),$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2[12]*.lib.gz)))
TT_SEQ_LIBS   := $(foreach vt,$(VT_NAMES),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
TT_LIBS       := $(addprefix $(LIB_COPY_DIR)/,$(notdir $(TT_LIBS_GZ:.gz=))) $(TT_SEQ_LIBS)
export TT_LIBS

# Layout views for streaming, read in place
GDS_FILES     := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH  := $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES KLAYOUT_TECH

.PHONY: cts route finish

# Threads of each stage, fixed as in flow/flow.mk
CTS_THREADS    := 8
ROUTE_THREADS  := 14
ECO_THREADS    := 12
FINISH_THREADS := 8

cts: $(BUILD_DIR)/6_cts.odb
# Each macro's clock is planned early enough for its own inputs' hold,
# with this margin in ps (flow/cts.tcl)
MACRO_HOLD_MARGIN := 5
export MACRO_HOLD_MARGIN
$(BUILD_DIR)/6_cts.inputs: flow/cts.tcl flow/clock_balance.tcl flow/scan_order.tcl flow/corners.tcl $(FUNC_SDC) $(PORTS_SDC) FORCE
	$(call record_inputs,$(CTS_THREADS),echo "MACRO_HOLD_MARGIN=$(MACRO_HOLD_MARGIN)";)
$(BUILD_DIR)/6_cts.odb: $(BUILD_DIR)/6_cts.inputs $(BUILD_DIR)/place.odb | $(SS_LIBS) $(FF_LIBS)
	$(call openroad,$(CTS_THREADS)) -log $(BUILD_DIR)/logs/6_cts.log flow/cts.tcl

route: $(BUILD_DIR)/7_route.odb
$(BUILD_DIR)/7_route.inputs: flow/route.tcl flow/detail_route.tcl flow/eco_procs.tcl flow/corners.tcl $(FUNC_SDC) $(PORTS_SDC) FORCE
	$(call record_inputs,$(ROUTE_THREADS))
$(BUILD_DIR)/7_route.odb: $(BUILD_DIR)/7_route.inputs $(BUILD_DIR)/6_cts.odb | $(SS_LIBS) $(FF_LIBS)
	$(call openroad,$(ROUTE_THREADS)) -log $(BUILD_DIR)/logs/7_route.log flow/route.tcl

# Global routing alone, to judge a change before detailed routing
.PHONY: global-route
global-route: $(BUILD_DIR)/7_route.inputs $(BUILD_DIR)/6_cts.odb | $(SS_LIBS) $(FF_LIBS)
	GLOBAL_ROUTE_ONLY=1 $(call openroad,$(ROUTE_THREADS)) -log $(BUILD_DIR)/logs/7_1_global_route.log flow/route.tcl

# Threshold-swap ECO on the routed layout (flow/eco_vt.tcl)
# Cells swap between the L, R and SL flavours, which share footprint and
# pins, so no wire changes; the stage extracts the routed wires itself.
.PHONY: eco-vt
eco-vt: $(BUILD_DIR)/8_vt.odb
$(BUILD_DIR)/8_vt.inputs: flow/eco_vt.tcl flow/eco_vt_apply.tcl flow/eco_procs.tcl flow/clock_balance.tcl flow/corners.tcl $(FUNC_SDC) $(PORTS_SDC) FORCE
	$(call record_inputs,$(ECO_THREADS))
$(BUILD_DIR)/8_vt.odb: $(BUILD_DIR)/8_vt.inputs $(BUILD_DIR)/7_route.odb | $(SS_LIBS) $(FF_LIBS)
	$(call openroad,$(ECO_THREADS)) -log $(BUILD_DIR)/logs/8_vt.log flow/eco_vt.tcl
	$(call openroad,$(ECO_THREADS)) -log $(BUILD_DIR)/logs/8_vt_apply.log flow/eco_vt_apply.tcl

# Repair ECO on the routed layout (flow/eco_repair.tcl)
# Endpoints that still miss hold get a delay cell, found by query on the
# layout's own extraction; only the changed nets are routed again.
.PHONY: eco-repair
eco-repair: $(BUILD_DIR)/8_repair.odb
$(BUILD_DIR)/8_repair.inputs: flow/eco_extract.tcl flow/eco_repair.tcl flow/eco_procs.tcl flow/corners.tcl $(FUNC_SDC) $(PORTS_SDC) FORCE
	$(call record_inputs,$(ECO_THREADS))
$(BUILD_DIR)/8_repair.odb: $(BUILD_DIR)/8_repair.inputs $(BUILD_DIR)/8_vt.odb | $(SS_LIBS) $(FF_LIBS) $(TT_LIBS)
	$(call openroad,$(ECO_THREADS)) -log $(BUILD_DIR)/logs/8_extract.log flow/eco_extract.tcl
	$(call openroad,$(ECO_THREADS)) -log $(BUILD_DIR)/logs/8_repair.log flow/eco_repair.tcl

# Fix ECO on the repaired layout (flow/eco_fix.tcl)
# Register clock pins over the slew target at TT, found in a session with
# the typical views alone, get their leaf net split or its driver moved;
# cells far from every via on their rails move to a fed row.
.PHONY: eco-fix
eco-fix: $(BUILD_DIR)/8_fix.odb
$(BUILD_DIR)/8_fix.inputs: flow/eco_fix_extract.tcl flow/eco_fix_clock.tcl flow/eco_fix.tcl flow/eco_procs.tcl flow/corners.tcl $(FUNC_SDC) $(PORTS_SDC) FORCE
	$(call record_inputs,$(ECO_THREADS))
$(BUILD_DIR)/8_fix.odb: $(BUILD_DIR)/8_fix.inputs $(BUILD_DIR)/8_repair.odb | $(SS_LIBS) $(FF_LIBS) $(TT_LIBS)
	$(call openroad,$(ECO_THREADS)) -log $(BUILD_DIR)/logs/8_fix_extract.log flow/eco_fix_extract.tcl
	$(call openroad,$(ECO_THREADS)) -log $(BUILD_DIR)/logs/8_fix_clock.log flow/eco_fix_clock.tcl
	$(call openroad,$(ECO_THREADS)) -log $(BUILD_DIR)/logs/8_fix.log flow/eco_fix.tcl

finish: $(BUILD_DIR)/final.gds
$(BUILD_DIR)/final.inputs: flow/finish.tcl flow/corners.tcl FORCE
	$(call record_inputs,$(FINISH_THREADS))
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.inputs $(BUILD_DIR)/8_fix.odb
	$(call openroad,$(FINISH_THREADS)) -log $(BUILD_DIR)/logs/8_finish.log flow/finish.tcl

# Clock insertion and skew of the final layout, one corner a session
# SPEF_DIR may name the folder of sign-off's extracted parasitics (SS.spef
# and FF.spef).
SPEF_DIR      ?=
.PHONY: clock-figures
clock-figures: | $(SS_LIBS) $(FF_LIBS)
	for corner in slow fast; do \
	  CORNER=$$corner ODB=$(BUILD_DIR)/final.odb SPEF=$(if $(SPEF_DIR),$(SPEF_DIR)/$$([ $$corner = slow ] && echo SS || echo FF).spef) \
	    $(call openroad,$(FINISH_THREADS)) -log $(BUILD_DIR)/logs/clock_figures_$$corner.log scripts/clock_figures.tcl || exit 1; \
	done

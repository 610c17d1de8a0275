# Larimar-UMH clock tree, routing and finishing

# Fast-corner views for hold, unzipped like the slow ones
FF_LIBS_GZ    := $(foreach vt,$(VT_NAMES),$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_FF_nldm_2[12]*.lib.gz)))
FF_SEQ_LIBS   := $(foreach vt,$(VT_NAMES),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)
FF_LIBS       := $(addprefix $(LIB_COPY_DIR)/,$(notdir $(FF_LIBS_GZ:.gz=))) $(FF_SEQ_LIBS)
export FF_LIBS

# Layout views for streaming, read in place
GDS_FILES     := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH  := $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES KLAYOUT_TECH

.PHONY: cts route finish

cts: $(BUILD_DIR)/6_cts.odb
# MACRO_HOLD_MARGIN (ps) also plans each macro's clock early enough for its
# own inputs' hold (flow/cts.tcl); 5 by default, the layout of
# runs/route_v14.rst. Set it empty for the tree of runs/route_v13.rst.
MACRO_HOLD_MARGIN ?= 5
export MACRO_HOLD_MARGIN
$(BUILD_DIR)/6_cts.inputs: flow/cts.tcl flow/clock_balance.tcl flow/scan_order.tcl flow/corners.tcl $(FUNC_SDC) $(PORTS_SDC) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "CONTEXTS=$(CONTEXTS)"; echo "MACRO_HOLD_MARGIN=$(MACRO_HOLD_MARGIN)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
$(BUILD_DIR)/6_cts.odb: $(BUILD_DIR)/6_cts.inputs $(BUILD_DIR)/place.odb | $(SS_LIBS) $(FF_LIBS)
	$(OPENROAD) -log $(BUILD_DIR)/logs/6_cts.log flow/cts.tcl

route: $(BUILD_DIR)/7_route.odb
$(BUILD_DIR)/7_route.inputs: flow/route.tcl flow/detail_route.tcl flow/eco_procs.tcl flow/corners.tcl $(FUNC_SDC) $(PORTS_SDC) FORCE
	$(record_inputs)
$(BUILD_DIR)/7_route.odb: $(BUILD_DIR)/7_route.inputs $(BUILD_DIR)/6_cts.odb | $(SS_LIBS) $(FF_LIBS)
	$(OPENROAD) -log $(BUILD_DIR)/logs/7_route.log flow/route.tcl

# Global routing alone, to judge a change before detailed routing
.PHONY: global-route
global-route: $(BUILD_DIR)/7_route.inputs $(BUILD_DIR)/6_cts.odb | $(SS_LIBS) $(FF_LIBS)
	GLOBAL_ROUTE_ONLY=1 $(OPENROAD) -log $(BUILD_DIR)/logs/7_1_global_route.log flow/route.tcl

# Detailed routing alone, from the global route checkpoint
# ROUTE_END_ITER caps the router's passes.
.PHONY: detail-route
detail-route: | $(SS_LIBS) $(FF_LIBS)
	ROUTE_END_ITER=$(ROUTE_END_ITER) $(OPENROAD) -log $(BUILD_DIR)/logs/7_2_detail_route.log flow/detail_route.tcl

# Threshold-swap ECO on the routed layout (flow/eco_vt.tcl)
# Cells swap between the L, R and SL flavours, which share footprint and
# pins, so no wire changes; the stage extracts the routed wires itself.
.PHONY: eco-vt
eco-vt: $(BUILD_DIR)/8_vt.odb
$(BUILD_DIR)/8_vt.inputs: flow/eco_vt.tcl flow/eco_vt_apply.tcl flow/eco_procs.tcl flow/clock_balance.tcl flow/corners.tcl $(FUNC_SDC) $(PORTS_SDC) FORCE
	$(record_inputs)
$(BUILD_DIR)/8_vt.odb: $(BUILD_DIR)/8_vt.inputs $(BUILD_DIR)/7_route.odb | $(SS_LIBS) $(FF_LIBS)
	$(OPENROAD) -log $(BUILD_DIR)/logs/8_vt.log flow/eco_vt.tcl
	$(OPENROAD) -log $(BUILD_DIR)/logs/8_vt_apply.log flow/eco_vt_apply.tcl

# Rewiring ECO on the routed layout (flow/eco_wire.tcl)
# The edits of flow/eco_wire_edits.tcl take buffers out of failing paths
# and connect spare cells; only the changed nets are routed again, and
# flow/eco_wire_report.tcl times the result on its own extraction.
.PHONY: eco-wire
eco-wire: $(BUILD_DIR)/8_wire.odb
# ECO_WIRE_EDITS names the edit list, which belongs to one routed netlist:
# flow/eco_wire_edits_v14.tcl (the default) for route_v14,
# flow/eco_wire_edits.tcl for route_v13 (with MACRO_HOLD_MARGIN empty).
ECO_WIRE_EDITS ?= flow/eco_wire_edits_v14.tcl
export ECO_WIRE_EDITS
$(BUILD_DIR)/8_wire.inputs: flow/eco_wire.tcl $(ECO_WIRE_EDITS) flow/eco_wire_report.tcl flow/eco_procs.tcl flow/corners.tcl $(FUNC_SDC) $(PORTS_SDC) FORCE
	$(record_inputs)
$(BUILD_DIR)/8_wire.odb: $(BUILD_DIR)/8_wire.inputs $(BUILD_DIR)/8_vt.odb | $(SS_LIBS) $(FF_LIBS)
	ECO_ITER=$(ECO_ITER) $(OPENROAD) -log $(BUILD_DIR)/logs/8_wire.log flow/eco_wire.tcl
	$(OPENROAD) -log $(BUILD_DIR)/logs/8_wire_report.log flow/eco_wire_report.tcl

# FINISH_FROM names the checkpoint that is finished: 8_wire (the default)
# finishes the layout after the rewiring ECO (runs/route_v14.rst), 8_vt
# the layout after the threshold-swap ECO alone, 7_route the routed
# layout as it is, and 8_eco the layout after the rerouting timing ECO,
# whose detailed routing does not yet complete on the full layout
# (runs/route_v8.rst, runs/eco_v9.rst).
FINISH_FROM   ?= 8_wire
export FINISH_FROM
finish: $(BUILD_DIR)/final.gds
$(BUILD_DIR)/final.inputs: flow/finish.tcl flow/corners.tcl FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "CONTEXTS=$(CONTEXTS)"; echo "FINISH_FROM=$(FINISH_FROM)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.inputs $(BUILD_DIR)/$(FINISH_FROM).odb
	$(OPENROAD) -log $(BUILD_DIR)/logs/8_finish.log flow/finish.tcl

# Clock insertion and skew of the final layout, one corner a session
# SPEF_DIR may name the folder of sign-off's extracted parasitics (SS.spef
# and FF.spef).
SPEF_DIR      ?=
.PHONY: clock-figures
clock-figures: | $(SS_LIBS) $(FF_LIBS)
	for corner in slow fast; do \
	  CORNER=$$corner ODB=$(BUILD_DIR)/final.odb SPEF=$(if $(SPEF_DIR),$(SPEF_DIR)/$$([ $$corner = slow ] && echo SS || echo FF).spef) \
	    $(OPENROAD) -log $(BUILD_DIR)/logs/clock_figures_$$corner.log scripts/clock_figures.tcl || exit 1; \
	done

# Timing ECO on the routed layout
# eco.tcl repairs on extracted wires, routes the changed nets globally and
# writes 8_1_eco_groute.odb with every wire taken out; detail_route.tcl
# routes it in a session of its own (DETAIL_STAGE=eco), and eco_report.tcl
# times the result. ROUTE_END_ITER caps the router's passes.
.PHONY: eco
eco: $(BUILD_DIR)/8_eco.odb
$(BUILD_DIR)/8_eco.inputs: flow/eco.tcl flow/eco_procs.tcl flow/clock_balance.tcl flow/detail_route.tcl flow/eco_report.tcl flow/corners.tcl $(FUNC_SDC) $(PORTS_SDC) FORCE
	$(record_inputs)
$(BUILD_DIR)/8_1_eco_groute.odb: $(BUILD_DIR)/8_eco.inputs $(BUILD_DIR)/7_route.odb | $(SS_LIBS) $(FF_LIBS)
	$(OPENROAD) -log $(BUILD_DIR)/logs/8_1_eco.log flow/eco.tcl
$(BUILD_DIR)/8_eco.odb: $(BUILD_DIR)/8_1_eco_groute.odb | $(SS_LIBS) $(FF_LIBS)
	DETAIL_STAGE=eco ROUTE_END_ITER=$(ROUTE_END_ITER) $(OPENROAD) -log $(BUILD_DIR)/logs/8_2_eco_detail_route.log flow/detail_route.tcl
	$(OPENROAD) -log $(BUILD_DIR)/logs/8_3_eco_report.log flow/eco_report.tcl

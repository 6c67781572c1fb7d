# pab back end: clock tree, routing, finishing, power feed points and own checks of the final layout

# The router's result can follow its thread count, so the back end runs on a fixed number, which every stamp holds.
BACKEND_CORES := 8
BACKEND := PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD) openroad -exit -no_init -threads $(BACKEND_CORES)

# ---------------------------------------------------------------------------
# Clock tree

.PHONY: cts
cts: $(BUILD)/7_cts.odb

$(BUILD)/7_cts.odb: $(STAMPS)/cts
	@mkdir -p $(LOGS)
	$(BACKEND) flow/cts.tcl 2>&1 | tee $(LOGS)/7_cts.log

$(STAMPS)/cts: $(BUILD)/6_placed.odb FORCE
	@$(STAMP) $@ $< flow/load.tcl flow/cts.tcl constraints/pab_func.sdc --text "threads $(BACKEND_CORES)"

# ---------------------------------------------------------------------------
# Routing

.PHONY: route
route: $(BUILD)/9_route.odb

$(BUILD)/8_grt.odb: $(STAMPS)/grt
	ROUTE_STEP=global $(BACKEND) flow/route.tcl 2>&1 | tee $(LOGS)/8_grt.log

$(STAMPS)/grt: $(BUILD)/7_cts.odb FORCE
	@$(STAMP) $@ $< flow/load.tcl flow/route.tcl constraints/pab_func.sdc --text "threads $(BACKEND_CORES)"

$(BUILD)/9_route.odb: $(STAMPS)/route
	ROUTE_STEP=detail $(BACKEND) flow/route.tcl 2>&1 | tee $(LOGS)/9_route.log

$(STAMPS)/route: $(BUILD)/8_grt.odb FORCE
	@$(STAMP) $@ $< flow/load.tcl flow/route.tcl constraints/pab_func.sdc --text "threads $(BACKEND_CORES)"

# pab build targets

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# ---------------------------------------------------------------------------
# Implementation flow settings

NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD := build/pab
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs

# Each stage is redone when the content of its inputs changes, not their date (scripts/stamp.py).
STAMP := python3 scripts/stamp.py
OPENROAD := PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD) openroad -exit -no_init -threads $(NUM_CORES)

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------------------
# Synthesis (OpenROAD-flow-scripts)

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS := TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) \
	RESULTS_DIR=$(CURDIR)/$(BUILD) LOG_DIR=$(CURDIR)/$(LOGS) \
	REPORTS_DIR=$(CURDIR)/$(BUILD)/reports OBJECTS_DIR=$(CURDIR)/$(BUILD)/objects \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)"
RTL := rtl/files.f $(sort $(wildcard rtl/*.sv rtl/*.svh))

.PHONY: synth
synth: $(BUILD)/1_synth.odb

$(BUILD)/1_synth.odb: $(STAMPS)/synth
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(BUILD)/1_2_yosys.v $(BUILD)/1_synth.v
	python3 scripts/synth_units.py $(BUILD)/reports/synth_stat.txt | tee $(BUILD)/reports/synth_units.txt

$(STAMPS)/synth: FORCE
	@$(STAMP) $@ flow/config.mk $(RTL) --text "$(DONT_USE_CELLS)"

# ---------------------------------------------------------------------------
# Floorplan and power grid

.PHONY: floorplan
floorplan: $(BUILD)/3_pdn.odb

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

$(STAMPS)/floorplan: $(BUILD)/1_synth.odb FORCE
	@$(STAMP) $@ $< flow/load.tcl flow/floorplan.tcl flow/pins.tcl constraints/pab_func.sdc

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log

$(STAMPS)/pdn: $(BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/load.tcl flow/pdn.tcl constraints/pab_func.sdc

# ---------------------------------------------------------------------------
# Scan and placement

.PHONY: place
place: $(BUILD)/6_placed.odb

$(BUILD)/4_scan_replace.odb: $(STAMPS)/scan_replace
	SCAN_STEP=replace $(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/4_scan_replace.log

$(STAMPS)/scan_replace: $(BUILD)/3_pdn.odb FORCE
	@$(STAMP) $@ $< $(BUILD)/1_2_yosys.v flow/load.tcl flow/scan.tcl constraints/pab_func.sdc

$(BUILD)/5_1_global_place.odb: $(STAMPS)/global_place
	PLACE_STEP=global $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/5_1_global_place.log

$(STAMPS)/global_place: $(BUILD)/4_scan_replace.odb FORCE
	@$(STAMP) $@ $< flow/load.tcl flow/place.tcl constraints/pab_func.sdc

$(BUILD)/5_2_scan_stitch.odb: $(STAMPS)/scan_stitch
	SCAN_STEP=stitch $(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/5_2_scan_stitch.log

$(STAMPS)/scan_stitch: $(BUILD)/5_1_global_place.odb FORCE
	@$(STAMP) $@ $< $(BUILD)/1_2_yosys.v flow/load.tcl flow/scan.tcl constraints/pab_func.sdc

$(BUILD)/6_placed.odb: $(STAMPS)/placed
	PLACE_STEP=detail $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/6_placed.log

$(STAMPS)/placed: $(BUILD)/5_2_scan_stitch.odb FORCE
	@$(STAMP) $@ $< flow/load.tcl flow/place.tcl constraints/pab_func.sdc

# ---------------------------------------------------------------------------
# Checks of the placed design

# Constraints and taps by the sign-off command, before routing
SIGNOFF_CONFIG ?= signoff/pab.toml

.PHONY: early
early: $(BUILD)/6_placed.odb
	signoff run $(SIGNOFF_CONFIG) --early $< --out build/signoff/pab.early -j $(NUM_CORES)

# Cell density and global-route overflow by region, for the run record
.PHONY: congestion
congestion: $(BUILD)/6_placed.odb
	$(OPENROAD) flow/congestion.tcl 2>&1 | tee $(LOGS)/6_congestion.log

# Floorplan and scan targets that the sign-off command does not measure
CHECK_FLOORPLAN := openroad -python scripts/check_floorplan.py

.PHONY: check-floorplan
check-floorplan: $(BUILD)/6_placed.odb
	$(CHECK_FLOORPLAN) $<

# The check must fail on a bad input, and for the reason given: once with a chain count that the design does not
# have, once on a copy of the placed database in which pass_out[100] is one M4 pitch off pass_in[100], and once on a
# copy with an M6 strap added over the highest pass-through pin on M6.
FLOORPLAN_TEST := build/flow/check

.PHONY: test-check-floorplan
test-check-floorplan: $(BUILD)/6_placed.odb
	@mkdir -p $(FLOORPLAN_TEST)
	if $(CHECK_FLOORPLAN) $< --chains 9 > $(FLOORPLAN_TEST)/chains.txt 2>&1; then exit 1; fi
	grep '^FAIL exactly 9 chains' $(FLOORPLAN_TEST)/chains.txt
	printf '%s\n' 'read_db $<' \
		'set box [lindex [[lindex [[[ord::get_db_block] findBTerm {pass_out[100]}] getBPins] 0] getBoxes] 0]' \
		'place_pin -pin_name {pass_out[100]} -layer [[$$box getTechLayer] getName] -pin_size {0.192 0.032} \
			-location [list [expr {[$$box xMax] / 1000.0}] [expr {([$$box yMin] + [$$box yMax]) / 2000.0 + 0.048}]] \
			-force_to_die_boundary' \
		'write_db $(FLOORPLAN_TEST)/moved_pin.odb' | openroad -no_init -exit
	if $(CHECK_FLOORPLAN) $(FLOORPLAN_TEST)/moved_pin.odb > $(FLOORPLAN_TEST)/moved_pin.txt 2>&1; then exit 1; fi
	grep '^FAIL pass-through bits in order' $(FLOORPLAN_TEST)/moved_pin.txt
	printf '%s\n' 'read_db $<' \
		'set block [ord::get_db_block]' \
		'foreach bit [lsort -integer -decreasing [lmap n [lsearch -all -inline [lmap t [$$block getBTerms] {$$t getName}] pass_in*] {string range $$n 8 end-1}]] {' \
		'    set box [lindex [[lindex [[$$block findBTerm "pass_in\[$$bit\]"] getBPins] 0] getBoxes] 0]' \
		'    if {[[$$box getTechLayer] getName] eq "M6"} break' \
		'}' \
		'set wire [odb::dbSWire_create [$$block findNet VDD] ROUTED]' \
		'odb::dbSBox_create $$wire [$$box getTechLayer] 2160 [expr {[$$box yMin] - 100}] 20000 [expr {[$$box yMax] + 100}] STRIPE' \
		'write_db $(FLOORPLAN_TEST)/strap_on_pin.odb' | openroad -no_init -exit
	if $(CHECK_FLOORPLAN) $(FLOORPLAN_TEST)/strap_on_pin.odb > $(FLOORPLAN_TEST)/strap_on_pin.txt 2>&1; then exit 1; fi
	grep '^FAIL no M6 strap on the track of a pass-through pin on M6 (1 found)' $(FLOORPLAN_TEST)/strap_on_pin.txt

# ---------------------------------------------------------------------------
# Stage check for CI: constraints that match nothing, unconstrained endpoints,
# illegal macros and unconnected supplies stop the flow.

.PHONY: check-global-place check-placed
check-global-place: $(BUILD)/5_2_scan_stitch.odb
	CHECK_DATABASE=5_2_scan_stitch.odb $(OPENROAD) flow/check_stage.tcl 2>&1 | tee $(LOGS)/check_global_place.log

check-placed: $(BUILD)/6_placed.odb
	CHECK_DATABASE=6_placed.odb $(OPENROAD) flow/check_stage.tcl 2>&1 | tee $(LOGS)/check_placed.log

# The stage check must fail on a constraint that names a missing register.
.PHONY: test-check-stage
STAGE_TEST := build/flow/stage_check
test-check-stage: $(BUILD)/5_2_scan_stitch.odb
	@mkdir -p $(STAGE_TEST)
	echo 'set_false_path -to [get_pins u_missing/stage1/D]' > $(STAGE_TEST)/unmatched.sdc
	if CHECK_DATABASE=5_2_scan_stitch.odb CHECK_EXTRA_SDC=$(STAGE_TEST)/unmatched.sdc $(OPENROAD) flow/check_stage.tcl \
		> $(STAGE_TEST)/unmatched.txt 2>&1; then exit 1; fi
	grep '^FAIL constraint matches nothing: get_pins u_missing/stage1/D' $(STAGE_TEST)/unmatched.txt

# ---------------------------------------------------------------------------
# Model, vectors and testbench

.PHONY: test-model bench function
test-model:
	python3 -m pytest -q tests/test_model*.py tests/test_flow*.py
	python3 model/gen_cases.py --check

# Every run of the bench, and pilot_load at one lane
bench:
	scripts/run_bench.sh

# Bench, coverage and mutants by the sign-off command
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(NUM_CORES)

# ---------------------------------------------------------------------------
# Continuous integration

# The bench and the function checks run beside the flow through placement, on threads of their own.
CI_FUNCTION_CORES := 6

.PHONY: ci
ci: test-model
	@mkdir -p $(LOGS)
	$(MAKE) --no-print-directory bench function NUM_CORES=$(CI_FUNCTION_CORES) > $(LOGS)/ci_function.log 2>&1 & \
	function=$$!; \
	status=0; \
	$(MAKE) --no-print-directory check-global-place test-check-stage place check-placed check-floorplan \
		test-check-floorplan early || status=1; \
	wait $$function || { echo "bench or function checks failed"; status=1; }; \
	cat $(LOGS)/ci_function.log; \
	exit $$status

include flow/backend.mk
include flow/views.mk
include flow/revisions.mk

# ---------------------------------------------------------------------------
# Sign-off of the whole block

# make -n runs every recipe line that names $(MAKE). The lines of stages and signoff below, and of revision-checks and
# revision-signoff in flow/revisions.mk, also start the sign-off command, the own checks or the stage timer, so they
# call sub-makes through SUBMAKE instead, and a dry run only prints them.
SUBMAKE = $(MAKE)

# Every stage in order, each rebuilt one timed on the thread counts that the stages pin, then the hand-off views and the own
# checks beside the sign-off command. Every own check runs (make -k) before the verdict, and any miss fails the target.
# RECORD=1 adds the run's figures to runs/signoff.csv.
STAGE_FILES := $(BUILD)/1_synth.odb $(BUILD)/3_pdn.odb $(BUILD)/6_placed.odb $(BUILD)/7_cts.odb \
	$(BUILD)/8_grt.odb $(BUILD)/9_route.odb $(BUILD)/10_eco.odb $(BUILD)/10_eco_slew.odb $(BUILD)/final.gds
STAGE_TIMES := $(LOGS)/stage_times.csv
OWN_CHECKS := check-floorplan check-clock-slew check-pass-skew check-vt four-state scan-flush
SIGNOFF_OUT := build/signoff/pab

.PHONY: stages signoff four-state scan-flush
stages:
	@mkdir -p $(LOGS)
	for stage in $(STAGE_FILES); do \
		start=$$(date +%s); \
		before=$$(stat -c %Y $$stage 2> /dev/null || echo none); \
		$(SUBMAKE) --no-print-directory $$stage || exit 1; \
		[ "$$before" = "$$(stat -c %Y $$stage)" ] || \
			echo "$$(basename $$stage),$(NUM_CORES)/$(BACKEND_CORES),$$(( $$(date +%s) - start ))" >> $(STAGE_TIMES); \
	done

four-state:
	scripts/four_state_sim.sh

scan-flush: $(BUILD)/final.odb
	scripts/scan_flush.sh $<

# Each must fail on a bad input: the four-state run with the core reset left out and with the fit's result_valid
# left out of its reset, and the scan flush on a netlist whose second flop of chain 3 takes scan_in[3] as its SI.
OWN_SIM_TEST := build/g/bad

.PHONY: test-own-sims
test-own-sims: $(BUILD)/final.odb
	@mkdir -p $(OWN_SIM_TEST)
	if scripts/four_state_sim.sh +skip_core_reset > $(OWN_SIM_TEST)/four_state_reset.txt 2>&1; then exit 1; fi
	grep '^FAIL .*result_valid is x' $(OWN_SIM_TEST)/four_state_reset.txt
	sed '/if (rst) begin/,/end else/{/result_valid <= 1.b0;/d}' rtl/pab_fit.sv > $(OWN_SIM_TEST)/pab_fit.sv
	! cmp -s rtl/pab_fit.sv $(OWN_SIM_TEST)/pab_fit.sv
	if scripts/four_state_sim.sh $(OWN_SIM_TEST)/pab_fit.sv > $(OWN_SIM_TEST)/four_state_fit.txt 2>&1; then exit 1; fi
	grep '^FAIL .*result_valid is x' $(OWN_SIM_TEST)/four_state_fit.txt
	scripts/scan_flush.sh $< > $(OWN_SIM_TEST)/scan_flush_good.txt 2>&1
	flop=$$(awk '$$1 == 3 {print $$2}' $(BUILD)/reports/scan_chains.txt | sed -n 2p | tr -d '\\'); \
	awk -v flop="$$flop" '$$1 ~ /^SDFH/ && index($$0, flop " ") {hit = 1} \
		hit && /\.SI\(/ {sub(/\.SI\([^)]*\)/, ".SI(scan_in[3])"); hit = 0} 1' \
		build/g/scan_flush/pab_scan.v > $(OWN_SIM_TEST)/pab_scan.v
	! cmp -s build/g/scan_flush/pab_scan.v $(OWN_SIM_TEST)/pab_scan.v
	if scripts/scan_flush.sh --netlist $(OWN_SIM_TEST)/pab_scan.v > $(OWN_SIM_TEST)/scan_flush.txt 2>&1; then exit 1; fi
	grep '^FAIL: chain 3 ' $(OWN_SIM_TEST)/scan_flush.txt

# The base's sign-off runs beside its views and own checks (signoff-base). The ECO revisions follow, each built and
# signed off in its tree with its own checks (signoff-eco1, signoff-eco2), and then the ECO revision's views (make -k,
# so that a failed sign-off or own check of pab_eco2 does not stop them); they run even when the base fails, and any
# failure fails the target. ECO 2 starts from ECO 1's final layout: where that layout was not made, ECO 2 and the views
# are not tried, since they would only build ECO 1 again, for hours, to the same failure.
.PHONY: signoff-base
signoff-base: stages power-sources
	$(SUBMAKE) --no-print-directory -k views-base $(OWN_CHECKS) > $(LOGS)/own_checks.log 2>&1 & own=$$!; \
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(NUM_CORES) $(if $(RECORD),--record) || status=1; \
	wait $$own || { echo "an own check or the views failed, see $(LOGS)/own_checks.log"; status=1; }; \
	grep -E 'PASS|FAIL|passed|failed|Error' $(LOGS)/own_checks.log; \
	exit $$status

signoff: stages power-sources
	status=0; \
	$(SUBMAKE) --no-print-directory signoff-base || { echo "pab failed its sign-off, own checks or views"; status=1; }; \
	$(SUBMAKE) --no-print-directory signoff-eco1 || { echo "pab_eco1 failed its layout, sign-off or own checks"; status=1; }; \
	if [ ! -f build/pab_eco1/tree/$(BUILD)/final.gds ]; then \
		echo "pab_eco2 and its views not tried: pab_eco1 has no final layout (build/pab_eco1/tree/$(LOGS))"; status=1; \
	else \
		$(SUBMAKE) --no-print-directory -k signoff-eco2 views-eco || \
			{ echo "pab_eco2 failed its sign-off, own checks or views"; status=1; }; \
	fi; \
	exit $$status

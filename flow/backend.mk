# pab back end: clock tree, routing, ECO, finishing, power feed points and own checks of the final layout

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

# ---------------------------------------------------------------------------
# ECO on the routed database

.PHONY: eco
eco: $(BUILD)/10_eco.odb

# The base starts from its routed database, an ECO revision from its netlist change
ECO_START ?= 9_route.odb
export ECO_START
CLOCK_WIRES_FROM ?= $(BUILD)/$(ECO_START)

# Between repair and route, new and resized cells whose pins lie under a held clock wire move to the nearest clear
# site, and held signal wires across a new or moved cell are removed (flow/eco_clear.py). Run 035's repair put the
# outputs of two slew buffers under clock leaf wires on M2, and the route kept both shorts through three attempts. A
# revision sets its own start and the clock leaves it routes again (flow/revisions.mk).
ECO_CLEAR_INPUTS ?= flow/eco_clear.py flow/eco_clear.tcl flow/eco_markers.py
ECO_CLEAR ?= rm -f $(BUILD)/reports/10_eco_drc_* $(BUILD)/reports/10_eco_check_accepted.rpt; \
	openroad -python flow/eco_clear.py --start $(BUILD)/$(ECO_START) --database $(BUILD)/10_2_eco_unrouted.odb \
		--clock-reroute /dev/null --moves $(BUILD)/reports/10_eco_clear_moves.txt \
		--release $(BUILD)/reports/10_eco_clear_release.txt --report $(BUILD)/reports/10_eco_clear.txt \
		> $(LOGS)/10_eco_clear.log 2>&1 || { tail -n 5 $(LOGS)/10_eco_clear.log; exit 1; }; \
	ECO_CLEAR_MOVES=$(BUILD)/reports/10_eco_clear_moves.txt ECO_CLEAR_RELEASE=$(BUILD)/reports/10_eco_clear_release.txt \
		$(BACKEND) flow/eco_clear.tcl >> $(LOGS)/10_eco_clear.log 2>&1 || { tail -n 5 $(LOGS)/10_eco_clear.log; exit 1; }; \
	head -n 3 $(BUILD)/reports/10_eco_clear.txt

# A route attempt that leaves violations, or whose layout the check finds new markers in, is kept: the release then
# removes the wires around each violation from the routed layout, and the next attempt routes only those nets. Run
# 024 rerouted all of ECO 1's nets in every attempt, about 25 minutes each, and each attempt left new violations
# elsewhere. Run 035's base, which still started every attempt from its unrouted database, found 18, 11 and 17 new
# markers after attempts 2 to 4, some on the same net twice.
ECO_KEEP_ROUTED = cp $(1)/10_eco.odb $(1)/10_2_eco_unrouted.odb;

# Every way out of a route loop but its end says why, with the tail of the log of the step that failed: the route or
# check that stopped with no verdict (a crash or a kill leaves none), the last attempt, and a release or set-aside
# step that failed. Arguments: the attempt's name, the step's log.
ECO_LOOP_FAILED = { echo "$(1) $$attempt failed (exit code $$code), see $(2):"; tail -n 5 $(2); exit 1; }
ECO_RELEASE_FAILED = { echo "$(1) $$attempt: the release failed, see $(2):"; tail -n 5 $(2); exit 1; }

# A new marker of the check that the router made again unchanged, after its nets were released and routed once
# more, is set aside for the sign-off's DRC (flow/eco_markers.py, run 025), and the loop ends when none is left.
ECO_SET_ASIDE = if grep -q 'check of the routed layout found' $(2); then \
		python3 flow/eco_markers.py --reports $(1)/reports --attempt $$attempt >> $(1)/reports/10_eco_violations.txt \
			|| { echo "$(3) $$attempt: setting aside the markers failed"; exit 1; }; \
		tail -n 1 $(1)/reports/10_eco_violations.txt; \
		[ -s $(1)/reports/10_eco_drc_$$attempt.rpt ] || { echo "$(3) $$attempt: every new marker set aside"; break; }; \
	fi;

# Each mode is timed before and after in a session of its own, and every one runs before the verdict.
ECO_REPORTS := $(BUILD)/reports/10_eco_{before,after}_{func,shift}.txt

$(BUILD)/10_eco.odb: $(STAMPS)/eco
	rm -f $(ECO_REPORTS) $(BUILD)/10_eco_before.spef $(BUILD)/10_eco_after.spef
	for mode in func shift; do \
		ECO_STEP=report ECO_STAGE=before ECO_MODE=$$mode $(BACKEND) flow/eco.tcl \
			> $(LOGS)/10_eco_before_$$mode.log 2>&1 || exit 1; \
	done
	ECO_STEP=repair $(BACKEND) flow/eco.tcl 2>&1 | tee $(LOGS)/10_1_eco_repair.log
	cp $(BUILD)/10_1_eco_repair.odb $(BUILD)/10_2_eco_unrouted.odb
	$(ECO_CLEAR)

	# The route, and the check of the whole layout after it, run again after each release of the nets around a pin
	# without access, a remaining violation or a new marker, and the clock wiring must come out unchanged.
	for attempt in 1 2 3 4 5 6 7 8; do \
		log=$(LOGS)/10_eco_$$attempt.log; \
		ECO_STEP=route $(BACKEND) flow/eco.tcl > $$log 2>&1 && ECO_STEP=check $(BACKEND) flow/eco.tcl >> $$log 2>&1; \
		code=$$?; [ $$code -ne 0 ] || break; \
		[ $$attempt -lt 8 ] || $(call ECO_LOOP_FAILED,route attempt,$$log); \
		pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $$log); \
		if [ -n "$$pin" ]; then \
			echo "route attempt $$attempt: no access to $$pin"; \
			ECO_STEP=release ECO_PIN="$$pin" $(BACKEND) flow/eco.tcl > $(LOGS)/10_eco_release_$$attempt.log 2>&1 || \
				$(call ECO_RELEASE_FAILED,route attempt,$(LOGS)/10_eco_release_$$attempt.log); \
		elif grep -q 'detailed route left [0-9]* violations\|check of the routed layout found' $$log; then \
			cp $(BUILD)/reports/10_eco_drc.rpt $(BUILD)/reports/10_eco_drc_$$attempt.rpt; \
			$(call ECO_SET_ASIDE,$(BUILD),$$log,route attempt) \
			echo "route attempt $$attempt: $$(grep -c '^[[:space:]]*bbox' $(BUILD)/reports/10_eco_drc_$$attempt.rpt) violations left"; \
			$(call ECO_KEEP_ROUTED,$(BUILD)) ECO_STEP=release ECO_DRC=$(BUILD)/reports/10_eco_drc_$$attempt.rpt $(BACKEND) flow/eco.tcl \
				> $(LOGS)/10_eco_release_$$attempt.log 2>&1 || \
				$(call ECO_RELEASE_FAILED,route attempt,$(LOGS)/10_eco_release_$$attempt.log); \
		else \
			$(call ECO_LOOP_FAILED,route attempt,$$log); \
		fi; \
	done
	openroad -python scripts/compare_clock_wires.py $(CLOCK_WIRES_FROM) $(BUILD)/10_eco.odb \
		2>&1 | tee $(BUILD)/reports/10_eco_clock_wires.txt
	status=0; \
	for mode in func shift; do \
		ECO_STEP=report ECO_STAGE=after ECO_MODE=$$mode $(BACKEND) flow/eco.tcl \
			> $(LOGS)/10_eco_after_$$mode.log 2>&1 || { $(call ECO_SETUP_LATER,$(LOGS)/10_eco_after_$$mode.log) status=1; }; \
		tail -n 3 $(LOGS)/10_eco_after_$$mode.log; \
	done; \
	printf '%-6s %-7s %10s %10s %10s %10s %10s\n' Mode Stage "Setup SS" "Hold SS" "Setup FF" "Hold FF" "Pins over" \
		| cat - $(ECO_REPORTS) > $(BUILD)/reports/10_eco_timing.txt || status=1; \
	cat $(BUILD)/reports/10_eco_timing.txt; \
	exit $$status

$(STAMPS)/eco: $(BUILD)/$(ECO_START) FORCE
	@$(STAMP) $@ $< flow/load.tcl flow/eco.tcl constraints/pab_func.sdc constraints/pab_shift.sdc \
		constraints/pab_shift_ports.sdc flow/eco_modules.tcl scripts/compare_clock_wires.py $(ECO_CLEAR_INPUTS) \
		--text "threads $(BACKEND_CORES)"

# Slew misses left after the route: each driver takes its cell's SLVT flavour, with no new wiring. A revision's
# drivers are first sized on its routed database, and its setup misses then mended (flow/revisions.mk).
ECO_SLEW_FROM := $(if $(REVISION),10_eco_setup,10_eco)

$(BUILD)/10_eco_slew.odb: $(STAMPS)/eco_slew
	rm -f $@
	for mode in func shift; do \
		ECO_MODE=$$mode ECO_SLEW_FROM=$(ECO_SLEW_FROM) $(BACKEND) flow/eco_slew.tcl > $(LOGS)/10_eco_slew_$$mode.log 2>&1 || \
			{ tail -n 5 $(LOGS)/10_eco_slew_$$mode.log; exit 1; }; \
	done
	cat $(BUILD)/reports/10_eco_slew_func.txt $(BUILD)/reports/10_eco_slew_shift.txt

$(STAMPS)/eco_slew: $(BUILD)/$(ECO_SLEW_FROM).odb FORCE
	@$(STAMP) $@ $< $(BUILD)/$(ECO_SLEW_FROM)_after.spef flow/load.tcl flow/eco_slew.tcl constraints/pab_func.sdc \
		constraints/pab_shift.sdc constraints/pab_shift_ports.sdc --text "threads $(BACKEND_CORES)"

# ---------------------------------------------------------------------------
# Fill, final database and GDS

.PHONY: final
final: $(BUILD)/final.gds

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.spef &: $(STAMPS)/finish
	$(BACKEND) flow/finish.tcl 2>&1 | tee $(LOGS)/final.log

$(STAMPS)/finish: $(BUILD)/10_eco_slew.odb FORCE
	@$(STAMP) $@ $< flow/load.tcl flow/finish.tcl constraints/pab_func.sdc --text "threads $(BACKEND_CORES)"

# The layer map and technology are the platform's. Their LEF paths count from the DEF's folder, so the run-time copy
# is written for build/pab.
KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(KLAYOUT_LEFS) --reference-dir $(BUILD)

# The kit ships no layout of the SRAM macros, which stay empty cells, as in the platform's own flow.
$(BUILD)/final.gds: $(BUILD)/final.def $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=pab -rd in_def=$(BUILD)/final.def \
		-rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/final_gds.log

# ---------------------------------------------------------------------------
# Static IR feed points

# The top's M8 straps run every 21.6 um for each net (two M7 pitches of ours).
TOP_M8_PITCH := 21.6

.PHONY: power-sources
power-sources: signoff/pab_power.toml

signoff/pab_power.toml: $(BUILD)/final.odb scripts/power_sources.py
	openroad -python scripts/power_sources.py $< $@ --pitch $(TOP_M8_PITCH)

# ---------------------------------------------------------------------------
# Floorplan picture for the README

.PHONY: picture
picture: doc/images/pab_layout.png

doc/images/pab_layout.png: $(BUILD)/final.odb scripts/layout_picture.py
	openroad -python scripts/layout_picture.py $< $@

# ---------------------------------------------------------------------------
# Checks of the final layout that the sign-off command does not make

CHECK_SESSION := PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit -no_init -threads $(BACKEND_CORES)
CHECKS := $(BUILD)/checks
FINAL := DATABASE=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef

# Each corner and mode is a session of its own, and every one runs before the verdict.
.PHONY: check-clock-slew
check-clock-slew: $(BUILD)/final.odb $(BUILD)/final.spef
	@mkdir -p $(CHECKS)
	status=0; \
	for corner in slow typical fast; do \
		for mode in func shift; do \
			$(FINAL) CORNER=$$corner MODE=$$mode $(CHECK_SESSION) scripts/check_clock_slew.tcl \
				> $(CHECKS)/clock_slew_$${corner}_$${mode}.log 2>&1 || status=1; \
			sed -n '/^Corner/,$$p' $(CHECKS)/clock_slew_$${corner}_$${mode}.log; \
		done; \
	done; \
	exit $$status

.PHONY: check-pass-skew
check-pass-skew: $(BUILD)/final.odb $(BUILD)/final.spef
	@mkdir -p $(CHECKS)
	status=0; \
	for corner in slow typical fast; do \
		$(FINAL) CORNER=$$corner $(CHECK_SESSION) scripts/check_pass_skew.tcl \
			> $(CHECKS)/pass_skew_$$corner.log 2>&1 || status=1; \
		sed -n '/registers, mean arrival/,$$p' $(CHECKS)/pass_skew_$$corner.log; \
	done; \
	exit $$status

.PHONY: check-vt
check-vt: $(BUILD)/final.odb
	openroad -python scripts/check_vt.py $<

# Each check must fail on a bad input, and for the reason given: the clock slew check on a copy of the final
# database whose pilot macro clock buffer is a BUFx2, the skew check on a copy with four BUFx4 ahead of the clock pin
# of the first register of pass_in[100], the Vt check with a cap of 5% SLVT, and the ECO's clock wiring comparison on
# a copy of its result with one clock net's wire taken out, and the ECO's slew step on a copy whose INVx1 of
# pass_out[36] (run 018's last slew miss) is an INVxp33, which even its SLVT flavour leaves over the limit.
CHECK_TEST := $(CHECKS)/test

.PHONY: test-backend-checks
test-backend-checks: $(BUILD)/final.odb $(BUILD)/final.spef $(BUILD)/9_route.odb $(BUILD)/10_eco.odb
	@mkdir -p $(CHECK_TEST)
	printf '%s\n' 'read_db $(BUILD)/final.odb' \
		'set buffer [[ord::get_db_block] findInst sram_clock_u_pilot_ref_u_sram_u_macro]' \
		'$$buffer swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]' \
		'write_db $(CHECK_TEST)/weak_sram_clock.odb' | openroad -no_init -exit
	if DATABASE=$(CHECK_TEST)/weak_sram_clock.odb SPEF=$(BUILD)/final.spef CORNER=typical MODE=func \
		$(CHECK_SESSION) scripts/check_clock_slew.tcl > $(CHECK_TEST)/clock_slew.txt 2>&1; then exit 1; fi
	grep '^FAIL typical func u_pilot_ref/u_sram/u_macro/clk' $(CHECK_TEST)/clock_slew.txt
	printf '%s\n' 'read_db $(BUILD)/final.odb' \
		'set block [ord::get_db_block]' \
		'proc first_register {net} {' \
		'    foreach iterm [$$net getITerms] {' \
		'        if {[$$iterm getIoType] ne "INPUT"} continue' \
		'        set inst [$$iterm getInst]' \
		'        if {[string match SDFH* [[$$inst getMaster] getName]]} { return $$inst }' \
		'        if {[regexp {^(BUF|INV)} [[$$inst getMaster] getName]]} { return [first_register [[$$inst findITerm Y] getNet]] }' \
		'    }' \
		'}' \
		'set clock [[first_register [[$$block findBTerm {pass_in[100]}] getNet]] findITerm CLK]' \
		'for {set pad 0} {$$pad < 4} {incr pad} {' \
		'    set buffer [odb::dbInst_create $$block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] skew_pad_$$pad]' \
		'    set net [odb::dbNet_create $$block skew_pad_$$pad]' \
		'    [$$buffer findITerm A] connect [$$clock getNet]' \
		'    $$clock disconnect' \
		'    $$clock connect $$net' \
		'    [$$buffer findITerm Y] connect $$net' \
		'    $$buffer setLocation {*}[[$$clock getInst] getLocation]' \
		'    $$buffer setPlacementStatus PLACED' \
		'}' \
		'write_db $(CHECK_TEST)/late_pass_register.odb' | openroad -no_init -exit
	if DATABASE=$(CHECK_TEST)/late_pass_register.odb SPEF=$(BUILD)/final.spef CORNER=typical \
		$(CHECK_SESSION) scripts/check_pass_skew.tcl > $(CHECK_TEST)/pass_skew.txt 2>&1; then exit 1; fi
	grep '^FAIL typical pass_stage_1 ' $(CHECK_TEST)/pass_skew.txt
	if openroad -python scripts/check_vt.py $< --max-slvt 5 > $(CHECK_TEST)/vt.txt 2>&1; then exit 1; fi
	grep '^FAIL SLVT share' $(CHECK_TEST)/vt.txt
	printf '%s\n' 'read_db $(BUILD)/10_eco.odb' \
		'foreach net [[ord::get_db_block] getNets] {' \
		'    if {[$$net getSigType] ne "CLOCK" || [$$net getWire] eq "NULL"} continue' \
		'    puts "damaged [$$net getName]"' \
		'    odb::dbWire_destroy [$$net getWire]' \
		'    break' \
		'}' \
		'write_db $(CHECK_TEST)/clock_wire_removed.odb' | openroad -no_init -exit
	if openroad -python scripts/compare_clock_wires.py $(BUILD)/9_route.odb $(CHECK_TEST)/clock_wire_removed.odb \
		> $(CHECK_TEST)/clock_wires.txt 2>&1; then exit 1; fi
	grep '^FAIL .* is wired differently' $(CHECK_TEST)/clock_wires.txt
	@mkdir -p $(CHECK_TEST)/slew/reports
	printf '%s\n' 'read_db $(BUILD)/10_eco.odb' \
		'set driver [[ord::get_db_block] findInst u_pass_through/_1499_]' \
		'$$driver swapMaster [[ord::get_db] findMaster INVxp33_ASAP7_75t_L]' \
		'write_db $(CHECK_TEST)/slew/10_eco.odb' | openroad -no_init -exit
	ln -sf $(CURDIR)/$(BUILD)/10_eco_after.spef $(CHECK_TEST)/slew/10_eco_after.spef
	if ECO_MODE=func PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(CHECK_TEST)/slew openroad -exit -no_init -threads 4 \
		flow/eco_slew.tcl > $(CHECK_TEST)/slew.txt 2>&1; then exit 1; fi
	grep 'pins over the slew limit after the swap' $(CHECK_TEST)/slew.txt

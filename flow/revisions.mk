# pab ECO revisions: each is built in a tree of its own, the frozen files with its patches (scripts/eco_tree.sh),
# from its start database. ECO 1 starts from the base's final layout and ECO 2 from ECO 1's.

REVISION_MAKE := $(MAKE) --no-print-directory -C

.PHONY: eco-trees eco1 eco2 signoff-eco1 signoff-eco2 bench-eco1 bench-eco2
eco-trees:
	scripts/eco_tree.sh

eco1: eco-trees $(BUILD)/final.odb
	$(REVISION_MAKE) build/pab_eco1/tree revision REVISION=pab_eco1 REVISION_FROM=$(CURDIR)/$(BUILD) \
		ECO_START=9_netlist.odb

eco2: eco1
	$(REVISION_MAKE) build/pab_eco2/tree revision REVISION=pab_eco2 \
		REVISION_FROM=$(CURDIR)/build/pab_eco1/tree/$(BUILD) ECO_START=9_netlist.odb

bench-eco1: eco-trees
	$(REVISION_MAKE) build/pab_eco1/tree test-model bench

bench-eco2: eco-trees
	$(REVISION_MAKE) build/pab_eco2/tree test-model bench

# Sign-off of a revision, with its own checks beside it, inside its tree. With RECORD=1 the tree's recorded figures
# replace the revision's rows of runs/signoff.csv even when an own check fails, as the base's figures are recorded,
# and the target still fails then. The failure is kept in a file, so that a dry run (make -n) merges nothing.
RECORD_MERGE = { grep -v '^$(1),' runs/signoff.csv; grep '^$(1),' build/$(1)/tree/runs/signoff.csv; } \
	> runs/signoff.csv.partial && mv runs/signoff.csv.partial runs/signoff.csv

signoff-eco1: eco1
	@rm -f build/pab_eco1/signoff.failed
	-$(REVISION_MAKE) build/pab_eco1/tree revision-signoff REVISION=pab_eco1 REVISION_FROM=$(CURDIR)/$(BUILD) \
		FROZEN_FROM=$(CURDIR)/$(BUILD) ECO_START=9_netlist.odb $(if $(RECORD),RECORD=1) \
		|| { touch build/pab_eco1/signoff.failed; exit 1; }
	$(if $(RECORD),$(call RECORD_MERGE,pab_eco1))
	@[ ! -f build/pab_eco1/signoff.failed ] || { echo "pab_eco1: the sign-off or an own check failed"; exit 1; }

signoff-eco2: eco2
	@rm -f build/pab_eco2/signoff.failed
	-$(REVISION_MAKE) build/pab_eco2/tree revision-signoff REVISION=pab_eco2 \
		REVISION_FROM=$(CURDIR)/build/pab_eco1/tree/$(BUILD) FROZEN_FROM=$(CURDIR)/$(BUILD) ECO_START=9_netlist.odb \
		$(if $(RECORD),RECORD=1) || { touch build/pab_eco2/signoff.failed; exit 1; }
	$(if $(RECORD),$(call RECORD_MERGE,pab_eco2))
	@[ ! -f build/pab_eco2/signoff.failed ] || { echo "pab_eco2: the sign-off or an own check failed"; exit 1; }

# Hand-off views of the ECO revision (pab_eco2 carries both ECOs)
.PHONY: views-eco
views-eco: eco2
	$(REVISION_MAKE) build/pab_eco2/tree views REVISION=pab_eco2 \
		REVISION_FROM=$(CURDIR)/build/pab_eco1/tree/$(BUILD) ECO_START=9_netlist.odb

# ---------------------------------------------------------------------------
# Inside a revision's tree

ifdef REVISION

.PHONY: revision revision-signoff revision-checks
revision: $(BUILD)/final.gds

# Netlist change
# The patched RTL's synthesis is brought into the start database by register names; new flip-flops join existing
# clock leaves and scan chains.
$(BUILD)/9_netlist.odb: $(STAMPS)/netlist
	@mkdir -p $(BUILD)/reports $(LOGS)
	openroad -python flow/eco_netlist.py apply --database $(REVISION_FROM)/final.odb \
		--base $(REVISION_FROM)/1_synth.v --patched $(BUILD)/1_synth.v \
		--chains $(REVISION_FROM)/reports/scan_chains.txt --prefix $(subst pab_,,$(REVISION)) \
		--output $@ --chains-out $(BUILD)/reports/scan_chains.txt --report $(BUILD)/reports/9_netlist.txt \
		--work $(BUILD)/netlist 2>&1 | tee $(LOGS)/9_netlist.log
	awk '/^Clock nets with changed sinks/ { found = 1; getline; next } found && /^$$/ { exit } found' \
		$(BUILD)/reports/9_netlist.txt > $(BUILD)/reports/9_netlist_clock_nets.txt
	test "$$(wc -l < $(BUILD)/reports/9_netlist_clock_nets.txt)" = \
		"$$(awk '/^clock nets with new sinks/ { print $$NF }' $(BUILD)/reports/9_netlist.txt)" || \
		{ echo "the clock nets to route again do not match the netlist change's count"; exit 1; }

$(STAMPS)/netlist: $(BUILD)/1_synth.odb FORCE
	@$(STAMP) $@ $(BUILD)/1_synth.v $(REVISION_FROM)/final.odb $(REVISION_FROM)/1_synth.v \
		$(REVISION_FROM)/reports/scan_chains.txt flow/eco_netlist.py

# The ECO stage routes the clock leaves that gained flip-flops again, and compares every other clock net with the
# start's.
export ECO_CLOCK_REROUTE := $(CURDIR)/$(BUILD)/reports/9_netlist_clock_nets.txt
CLOCK_WIRES_FROM := $(REVISION_FROM)/final.odb

# Between repair and route, new and resized cells whose pins or obstructions lie under a held clock wire move to the
# nearest clear site, since the router cannot take a pin's access past a held wire (run 023), and the held signal
# wires that cross a new, resized or moved cell are removed, since the router does not report those shorts (run 024).
# A revision searches as many rows as its 8 um reach covers (flow/eco_clear_revision.py, run 037).
ECO_CLEAR_INPUTS := flow/eco_clear.py flow/eco_clear_revision.py flow/eco_clear.tcl flow/eco_markers.py
ECO_CLEAR = rm -f $(BUILD)/reports/10_eco_drc_* $(BUILD)/reports/10_eco_check_accepted.rpt; \
	openroad -python flow/eco_clear_revision.py --start $(REVISION_FROM)/final.odb \
		--database $(BUILD)/10_2_eco_unrouted.odb --clock-reroute $(ECO_CLOCK_REROUTE) \
		--moves $(BUILD)/reports/10_eco_clear_moves.txt --release $(BUILD)/reports/10_eco_clear_release.txt \
		--report $(BUILD)/reports/10_eco_clear.txt \
		> $(LOGS)/10_eco_clear.log 2>&1 || { tail -n 5 $(LOGS)/10_eco_clear.log; exit 1; }; \
	ECO_CLEAR_MOVES=$(BUILD)/reports/10_eco_clear_moves.txt ECO_CLEAR_RELEASE=$(BUILD)/reports/10_eco_clear_release.txt \
		$(BACKEND) flow/eco_clear.tcl >> $(LOGS)/10_eco_clear.log 2>&1 || { tail -n 5 $(LOGS)/10_eco_clear.log; exit 1; }; \
	head -n 3 $(BUILD)/reports/10_eco_clear.txt; tail -n +4 $(BUILD)/reports/10_eco_clear.txt | grep -m 1 '^held signal nets'

# In a revision, setup after the route is judged by the setup stage, after the drive stage has sized the drivers
# over the slew limit. Run 025's route left ECO 1 at -51.6 ps, on paths through a base INVx1 that the netlist change
# had given far loads and that the repair had timed without wire, and the drive stage left it at -3.8 ps. The after
# report's log is $(1); any other failure of that report still fails the stage.
ECO_SETUP_LATER = grep -q '^Error: eco.tcl, [0-9]* [a-z]* setup at [a-z]* is [-0-9.]* ps after the ECO$$' \
	$(1) && echo "$$mode: setup is judged by the setup stage" ||

# A driver that the route leaves over the slew limit takes a stronger drive, a hold path that the routed parasitics
# show missing gets buffers (run 026), and their nets are routed again by the ECO's route loop in a folder of their
# own, against the same start markers and timing (run 024).
DRIVE := $(BUILD)/drive
DRIVE_SESSION := PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(DRIVE) openroad -exit -no_init -threads $(BACKEND_CORES)

$(BUILD)/10_eco_drive.odb: $(STAMPS)/eco_drive
	rm -rf $(DRIVE) $@ $(BUILD)/10_eco_drive_after.spef
	mkdir -p $(DRIVE)/reports
	cp $(BUILD)/reports/10_eco_check_start.rpt $(BUILD)/reports/10_eco_before_func.txt \
		$(BUILD)/reports/10_eco_before_shift.txt $(DRIVE)/reports/
	[ ! -f $(BUILD)/reports/10_eco_check_accepted.rpt ] || \
		cp $(BUILD)/reports/10_eco_check_accepted.rpt $(DRIVE)/reports/
	ECO_DRIVE_FROM=$(BUILD)/10_eco.odb ECO_DRIVE_SPEF=$(BUILD)/10_eco_after.spef $(DRIVE_SESSION) flow/eco_drive.tcl \
		> $(LOGS)/10_eco_drive.log 2>&1 || { tail -n 5 $(LOGS)/10_eco_drive.log; exit 1; }
	cp $(DRIVE)/reports/10_eco_drive.txt $(BUILD)/reports/10_eco_drive.txt
	cat $(BUILD)/reports/10_eco_drive.txt
	if [ ! -f $(DRIVE)/10_2_eco_unrouted.odb ]; then \
		cp $(BUILD)/10_eco_after.spef $(BUILD)/10_eco_drive_after.spef && cp $(BUILD)/10_eco.odb $@; \
		exit; \
	fi; \
	for attempt in 1 2 3 4 5 6; do \
		log=$(LOGS)/10_eco_drive_$$attempt.log; \
		ECO_STEP=route $(DRIVE_SESSION) flow/eco.tcl > $$log 2>&1 && ECO_STEP=check $(DRIVE_SESSION) flow/eco.tcl >> $$log 2>&1; \
		code=$$?; [ $$code -ne 0 ] || break; \
		[ $$attempt -lt 6 ] || $(call ECO_LOOP_FAILED,drive route attempt,$$log); \
		pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $$log); \
		if [ -n "$$pin" ]; then \
			echo "drive route attempt $$attempt: no access to $$pin"; \
			ECO_STEP=release ECO_PIN="$$pin" $(DRIVE_SESSION) flow/eco.tcl > $(LOGS)/10_eco_drive_release_$$attempt.log 2>&1 \
				|| $(call ECO_RELEASE_FAILED,drive route attempt,$(LOGS)/10_eco_drive_release_$$attempt.log); \
		elif grep -q 'detailed route left [0-9]* violations\|check of the routed layout found' $$log; then \
			cp $(DRIVE)/reports/10_eco_drc.rpt $(DRIVE)/reports/10_eco_drc_$$attempt.rpt; \
			$(call ECO_SET_ASIDE,$(DRIVE),$$log,drive route attempt) \
			echo "drive route attempt $$attempt: $$(grep -c '^[[:space:]]*bbox' $(DRIVE)/reports/10_eco_drc_$$attempt.rpt) violations left"; \
			$(call ECO_KEEP_ROUTED,$(DRIVE)) ECO_STEP=release ECO_DRC=$(DRIVE)/reports/10_eco_drc_$$attempt.rpt $(DRIVE_SESSION) flow/eco.tcl \
				> $(LOGS)/10_eco_drive_release_$$attempt.log 2>&1 || \
				$(call ECO_RELEASE_FAILED,drive route attempt,$(LOGS)/10_eco_drive_release_$$attempt.log); \
		else \
			$(call ECO_LOOP_FAILED,drive route attempt,$$log); \
		fi; \
	done; \
	openroad -python scripts/compare_clock_wires.py $(CLOCK_WIRES_FROM) $(DRIVE)/10_eco.odb \
		2>&1 | tee $(BUILD)/reports/10_eco_drive_clock_wires.txt || exit 1; \
	for mode in func shift; do \
		ECO_STEP=report ECO_STAGE=after ECO_MODE=$$mode $(DRIVE_SESSION) flow/eco.tcl \
			> $(LOGS)/10_eco_drive_after_$$mode.log 2>&1 || \
			{ $(call ECO_SETUP_LATER,$(LOGS)/10_eco_drive_after_$$mode.log) { tail -n 3 $(LOGS)/10_eco_drive_after_$$mode.log; exit 1; }; }; \
		tail -n 3 $(LOGS)/10_eco_drive_after_$$mode.log; \
	done; \
	cat $(DRIVE)/reports/10_eco_violations.txt >> $(BUILD)/reports/10_eco_drive.txt; \
	cp $(DRIVE)/10_eco_after.spef $(BUILD)/10_eco_drive_after.spef && cp $(DRIVE)/10_eco.odb $@

$(STAMPS)/eco_drive: $(BUILD)/10_eco.odb FORCE
	@$(STAMP) $@ $< $(BUILD)/10_eco_after.spef $(BUILD)/reports/10_eco_check_start.rpt flow/load.tcl \
		flow/eco_drive.tcl flow/eco_modules.tcl flow/eco.tcl flow/eco_markers.py constraints/pab_func.sdc \
		constraints/pab_shift.sdc constraints/pab_shift_ports.sdc scripts/compare_clock_wires.py \
		--text "threads $(BACKEND_CORES)"

# Paths still short of setup after the drive stage: their LVT cells take the SLVT flavour, which needs no new
# wiring (flow/eco_setup.tcl). Each mode is a session of its own, the shift mode on the functional mode's result,
# and the stage fails where setup stays negative or hold goes negative at either corner.
$(BUILD)/10_eco_setup.odb: $(STAMPS)/eco_setup
	rm -f $@ $(BUILD)/10_eco_setup_after.spef
	for mode in func shift; do \
		ECO_MODE=$$mode ECO_SETUP_FROM=$(BUILD)/10_eco_drive.odb ECO_SETUP_SPEF=$(BUILD)/10_eco_drive_after.spef \
			$(BACKEND) flow/eco_setup.tcl > $(LOGS)/10_eco_setup_$$mode.log 2>&1 || \
			{ tail -n 5 $(LOGS)/10_eco_setup_$$mode.log; exit 1; }; \
	done
	cat $(BUILD)/reports/10_eco_setup_func.txt $(BUILD)/reports/10_eco_setup_shift.txt
	cp $(BUILD)/10_eco_drive_after.spef $(BUILD)/10_eco_setup_after.spef

$(STAMPS)/eco_setup: $(BUILD)/10_eco_drive.odb FORCE
	@$(STAMP) $@ $< $(BUILD)/10_eco_drive_after.spef flow/load.tcl flow/eco_setup.tcl flow/eco_modules.tcl \
		constraints/pab_func.sdc constraints/pab_shift.sdc --text "threads $(BACKEND_CORES)"

# Own checks of the revision's final layout
REVISION_CHECKS := check-clock-slew check-pass-skew check-vt four-state scan-flush

# A failure of the floorplan check does not keep the others from running. The floorplan check judges the starting
# utilization on the frozen RTL's synthesis in FROZEN_FROM, the base's build folder, whose outline the revision keeps.
# The recipe is not echoed, so that its FAIL text does not show in the summary that revision-signoff greps from the log.
revision-checks: $(BUILD)/final.odb
	@status=0; \
	if [ -f "$(FROZEN_FROM)/1_synth.odb" ]; then \
		$(CHECK_FLOORPLAN) $(BUILD)/final.odb --frozen-synth $(FROZEN_FROM)/1_synth.odb || status=1; \
	else \
		echo "FAIL no frozen RTL synthesis in FROZEN_FROM ($(FROZEN_FROM)) for the floorplan check"; status=1; \
	fi; \
	$(SUBMAKE) --no-print-directory -k $(REVISION_CHECKS) || status=1; \
	exit $$status

revision-signoff: revision
	$(SUBMAKE) --no-print-directory -k revision-checks > $(LOGS)/own_checks.log 2>&1 & own=$$!; \
	status=0; \
	signoff run signoff/$(REVISION).toml --out build/signoff/$(REVISION) -j $(NUM_CORES) $(if $(RECORD),--record) \
		|| status=1; \
	wait $$own || { echo "an own check failed, see $(LOGS)/own_checks.log"; status=1; }; \
	grep -E 'PASS|FAIL|passed|failed|Error' $(LOGS)/own_checks.log; \
	exit $$status

# Timing from the lock_status port registers to the scheduler's start selection, one session a corner and mode
LOCK_PATH_SESSION := PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit -no_init -threads 2

.PHONY: lock-path
lock-path: $(BUILD)/final.odb $(BUILD)/final.spef
	@mkdir -p $(BUILD)/reports $(LOGS)
	status=0; \
	for corner in slow typical fast; do \
		for mode in func shift; do \
			log=$(LOGS)/lock_path_$${corner}_$${mode}.log; \
			DATABASE=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef CORNER=$$corner MODE=$$mode \
				$(LOCK_PATH_SESSION) scripts/report_lock_path.tcl > $$log 2>&1 || status=1; \
			grep -E '^(lock_path|FAIL)' $$log || { echo "FAIL lock_path $$corner $$mode: no summary in $$log"; status=1; }; \
		done; \
	done > $(BUILD)/reports/lock_path.txt; \
	cat $(BUILD)/reports/lock_path.txt; \
	exit $$status

endif

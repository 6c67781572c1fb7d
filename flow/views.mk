# pab hand-off views for chip integration, written from the final layout

VIEWS := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views_work
VIEW_CORNERS := slow typical fast
VIEWS_SESSION := PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit -no_init -threads 2
PIN_EDGES := north east south west
PIN_FILES := $(foreach edge,$(PIN_EDGES),pab_pins_$(edge).txt)
VIEW_FILES := $(VIEWS)/pab.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/pab_$(corner).lib) \
	$(VIEWS)/pab.v $(VIEWS)/pab.pg.v $(VIEWS)/pab.spef $(VIEWS)/pab.def $(VIEWS)/pab.gds \
	$(VIEWS)/pab_func.sdc $(VIEWS)/pab_shift.sdc $(VIEWS)/pab_shift_ports.sdc $(addprefix $(VIEWS)/,$(PIN_FILES))

# make views writes the base's views and the ECO revision's (pab_eco2, which carries both ECOs, in its tree's
# build/pab/views); views-base writes only the base's. Inside a revision's tree, views are that revision's.
.PHONY: views views-base
views-base: $(VIEWS)/MANIFEST.txt
ifdef REVISION
views: views-base
else
views: views-base views-eco
endif

$(STAMPS)/views: $(BUILD)/final.odb $(BUILD)/final.spef FORCE
	@$(STAMP) $@ $(BUILD)/final.odb $(BUILD)/final.spef flow/views.tcl flow/eco_modules.tcl constraints/pab_func.sdc \
		--text "$(VIEW_CORNERS)"

# Constraints of the timing models
# write_timing_model counts the clock port's driving cell into every arc, and the top adds its own driver, so the
# models are written from the functional SDC without set_driving_cell (or set_drive).
VIEWS_SDC_FILTER = sed -e '1i \# Written by make views from $(1) without its input drivers' \
	-e '/^[[:space:]]*set_driv\(e\|ing_cell\)[[:space:]]/d' $(1) > $(2) && ! grep -n '^[^\#]*set_driv' $(2)

$(VIEWS_WORK)/pab_func_model.sdc: $(STAMPS)/views
	@mkdir -p $(VIEWS_WORK)
	$(call VIEWS_SDC_FILTER,constraints/pab_func.sdc,$@)

# Timing models
# Each corner is written in a session of its own and read back in a fresh one before it joins the views.
$(VIEWS)/pab_%.lib: $(STAMPS)/views $(VIEWS_WORK)/pab_func_model.sdc
	@mkdir -p $(VIEWS) $(LOGS)
	VIEWS_STEP=model CORNER=$* DATABASE=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef \
		SDC=$(VIEWS_WORK)/pab_func_model.sdc LIBERTY=$(VIEWS_WORK)/pab_$*.lib \
		$(VIEWS_SESSION) flow/views.tcl 2>&1 | tee $(LOGS)/views_model_$*.log
	@! grep -m 3 -E 'STA-16(48|50)' $(LOGS)/views_model_$*.log || \
		{ echo "FAIL the parasitics name pins or nets that the database lacks, and their wires are left out"; exit 1; }
	VIEWS_STEP=check_liberty LIBERTY=$(VIEWS_WORK)/pab_$*.lib $(VIEWS_SESSION) flow/views.tcl 2>&1 \
		| tee $(LOGS)/views_check_$*.log
	cp $(VIEWS_WORK)/pab_$*.lib $@

# Abstract and netlists
$(VIEWS)/pab.lef $(VIEWS)/pab.v $(VIEWS)/pab.pg.v &: $(STAMPS)/views
	@mkdir -p $(VIEWS) $(LOGS)
	VIEWS_STEP=layout DATABASE=$(BUILD)/final.odb VIEWS_DIR=$(VIEWS) $(VIEWS_SESSION) flow/views.tcl 2>&1 \
		| tee $(LOGS)/views_layout.log
	VIEWS_STEP=check_abstract ABSTRACT=$(VIEWS)/pab.lef $(VIEWS_SESSION) flow/views.tcl 2>&1 \
		| tee $(LOGS)/views_check_abstract.log

# Pin order of each edge
PIN_ORDER := openroad -python -threads 2 scripts/pin_order.py
PIN_WORK := $(VIEWS_WORK)/pins

$(STAMPS)/pin_order: $(BUILD)/final.odb FORCE
	@$(STAMP) $@ $(BUILD)/final.odb scripts/pin_order.py

$(addprefix $(VIEWS)/,$(PIN_FILES)) &: $(STAMPS)/pin_order
	@mkdir -p $(VIEWS) $(LOGS)
	$(PIN_ORDER) write $(BUILD)/final.odb $(PIN_WORK) 2>&1 | tee $(LOGS)/views_pins.log
	$(PIN_ORDER) check $(BUILD)/final.odb $(PIN_WORK) 2>&1 | tee $(LOGS)/views_check_pins.log
	cp $(addprefix $(PIN_WORK)/,$(PIN_FILES)) $(VIEWS)

# Copies
# ASAP7 has one set of extraction rules, so the flow's typical extraction serves every corner.
$(VIEWS)/pab.spef: $(BUILD)/final.spef
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/pab.def: $(BUILD)/final.def
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/pab.gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/pab_%.sdc: constraints/pab_%.sdc
	@mkdir -p $(VIEWS)
	cp $< $@

# Manifest
$(VIEWS)/MANIFEST.txt: $(VIEW_FILES)
	{ echo '# Written by make views: file, size in bytes, SHA-256'; \
		cd $(VIEWS) && for file in $(notdir $(VIEW_FILES)); do \
			printf '%-18s %11d  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1); \
		done; } > $@.partial
	mv $@.partial $@
	cat $@

# Each check must fail on a bad input, and for the reason given: the Liberty check on a copy of the slow model cut
# after 20,000 lines, on a copy whose pilot_valid setup arc is turned into a second hold arc, and on a copy whose
# pass_out[0] arc is made combinational from pass_in[0]; the abstract check on a copy without the VDD pin and on one
# with VSS moved to M6; the model SDC's filter on a driver set inside a loop, which it cannot take out; and the pin
# order check (test-pin-order) on a copy whose east pins at orders 101 and 102 trade places and on one without the
# last east pin.
VIEWS_TEST := $(VIEWS_WORK)/test

.PHONY: test-views-checks test-pin-order
test-views-checks: $(VIEWS)/pab_slow.lib $(VIEWS)/pab.lef test-pin-order
	@mkdir -p $(VIEWS_TEST)
	head -n 20000 $(VIEWS)/pab_slow.lib > $(VIEWS_TEST)/truncated.lib
	if VIEWS_STEP=check_liberty LIBERTY=$(VIEWS_TEST)/truncated.lib $(VIEWS_SESSION) flow/views.tcl \
		> $(VIEWS_TEST)/truncated.txt 2>&1; then exit 1; fi
	grep '^FAIL $(VIEWS_TEST)/truncated.lib does not parse' $(VIEWS_TEST)/truncated.txt
	sed '/pin("pilot_valid")/,/^    }/s/setup_rising/hold_rising/' $(VIEWS)/pab_slow.lib > $(VIEWS_TEST)/no_setup.lib
	if VIEWS_STEP=check_liberty LIBERTY=$(VIEWS_TEST)/no_setup.lib $(VIEWS_SESSION) flow/views.tcl \
		> $(VIEWS_TEST)/no_setup.txt 2>&1; then exit 1; fi
	grep '^FAIL .* has no setup arc from core_clk to pilot_valid$$' $(VIEWS_TEST)/no_setup.txt
	sed '/pin("pass_out\[0\]")/,/^    }/{s/related_pin : "core_clk"/related_pin : "pass_in[0]"/;s/rising_edge/combinational/}' \
		$(VIEWS)/pab_slow.lib > $(VIEWS_TEST)/through.lib
	if VIEWS_STEP=check_liberty LIBERTY=$(VIEWS_TEST)/through.lib $(VIEWS_SESSION) flow/views.tcl \
		> $(VIEWS_TEST)/through.txt 2>&1; then exit 1; fi
	grep '^FAIL .* has a combinational arc from pass_in\[0\] to pass_out\[0\]$$' $(VIEWS_TEST)/through.txt
	sed '/^  PIN VDD$$/,/^  END VDD$$/d' $(VIEWS)/pab.lef > $(VIEWS_TEST)/no_vdd.lef
	if VIEWS_STEP=check_abstract ABSTRACT=$(VIEWS_TEST)/no_vdd.lef $(VIEWS_SESSION) flow/views.tcl \
		> $(VIEWS_TEST)/no_vdd.txt 2>&1; then exit 1; fi
	grep '^FAIL .* has no POWER pin VDD$$' $(VIEWS_TEST)/no_vdd.txt
	sed '/^  PIN VSS$$/,/^  END VSS$$/s/LAYER M7/LAYER M6/' $(VIEWS)/pab.lef > $(VIEWS_TEST)/vss_on_m6.lef
	if VIEWS_STEP=check_abstract ABSTRACT=$(VIEWS_TEST)/vss_on_m6.lef $(VIEWS_SESSION) flow/views.tcl \
		> $(VIEWS_TEST)/vss_on_m6.txt 2>&1; then exit 1; fi
	grep '^FAIL .* pin VSS is on layers {M6}, not M7 alone$$' $(VIEWS_TEST)/vss_on_m6.txt
	printf '%s\n' 'set_load 4 [all_outputs]' \
		'foreach port [all_inputs] { set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $$port }' \
		> $(VIEWS_TEST)/loop_driver.sdc
	if $(call VIEWS_SDC_FILTER,$(VIEWS_TEST)/loop_driver.sdc,$(VIEWS_TEST)/loop_driver_model.sdc) \
		> $(VIEWS_TEST)/loop_driver.txt; then exit 1; fi
	grep '^3:foreach port .*set_driving_cell' $(VIEWS_TEST)/loop_driver.txt

test-pin-order: $(addprefix $(VIEWS)/,$(PIN_FILES))
	@mkdir -p $(VIEWS_TEST)/swapped $(VIEWS_TEST)/dropped
	cp $(addprefix $(VIEWS)/,$(PIN_FILES)) $(VIEWS_TEST)/swapped
	awk 'NR == FNR { if ($$1 == 101) first = $$2; if ($$1 == 102) second = $$2; next } \
		$$1 == 101 { $$2 = second } $$1 == 102 { $$2 = first } 1' \
		$(VIEWS)/pab_pins_east.txt $(VIEWS)/pab_pins_east.txt > $(VIEWS_TEST)/swapped/pab_pins_east.txt
	if $(PIN_ORDER) check $(BUILD)/final.odb $(VIEWS_TEST)/swapped > $(VIEWS_TEST)/swapped.txt 2>&1; then exit 1; fi
	grep '^FAIL east order 101 is pass_out\[101\] where the east neighbour has pass_out\[100\]$$' \
		$(VIEWS_TEST)/swapped.txt
	cp $(addprefix $(VIEWS)/,$(PIN_FILES)) $(VIEWS_TEST)/dropped
	sed '$$d' $(VIEWS)/pab_pins_east.txt > $(VIEWS_TEST)/dropped/pab_pins_east.txt
	if $(PIN_ORDER) check $(BUILD)/final.odb $(VIEWS_TEST)/dropped > $(VIEWS_TEST)/dropped.txt 2>&1; then exit 1; fi
	grep '^FAIL pass_out\[511\] is in no edge file$$' $(VIEWS_TEST)/dropped.txt

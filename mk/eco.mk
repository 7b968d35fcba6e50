# METAL-ONLY ECO, RELEASE 1.2
# The RTL, model, bench and constraint changes stand as patches in eco/,
# applied to a copy of the released sources under build/eco/src.
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(sort $(shell find rtl model tb constraints -type f -not -name '*.pyc')) design.json

$(ECO_SRC)/sources.stamp: FORCE
	@$(STAMP) $@ $(ECO_PATCHES) $(ECO_SOURCES) model/make_cases.py scripts/eco_design.py

$(ECO_SRC)/design.json: $(ECO_SRC)/sources.stamp
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/constraints $(ECO_SRC)/tests
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl model tb constraints $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	cd $(ECO_SRC) && $(PYTHON) model/make_cases.py --out tests/cases > cases.log
	$(PYTHON) scripts/eco_design.py design.json $(ECO_SRC)

eco-sources: $(ECO_SRC)/design.json

# PATCHED NETLIST
# The patched RTL, synthesized by the flow's own script, is the netlist
# that the ECO's layout is proved equal to
ECO_FLOW := $(ECO)/flow
ECO_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')
ECO_SDC = $(ECO_SRC)/constraints/func.sdc $(ECO_SRC)/constraints/rosella_dls.sdc
ECO_START := $(FLOW)/9_final.odb
ECO_ENV = FLOW_DIR=$(ECO_FLOW) FLOW_SDC="$(ECO_SDC)" ECO_START=$(ECO_START)

# Runs one stage in the ECO's folder, as run_stage does in the flow's
define run_eco_stage
@mkdir -p $(ECO_FLOW)
@echo "$(2): running"
@start=$$(date +%s); \
$(1) > $(ECO_FLOW)/$(2).log 2>&1 || { tail -40 $(ECO_FLOW)/$(2).log; echo "$(2): failed, see $(ECO_FLOW)/$(2).log"; exit 1; }; \
grep -h "^$(2):" $(ECO_FLOW)/$(2).log || true; \
echo "$(2): $$(( $$(date +%s) - start )) s at $(THREADS) threads"
endef

$(ECO_FLOW)/1_synth.stamp: $(ECO_SRC)/design.json FORCE
	@mkdir -p $(ECO_FLOW)
	@$(STAMP) $@ $(ECO_RTL) flow/synth.tcl flow/abc.script -- $(TOP) $(TOP_PARAMETERS) $(ABC_PERIOD_PS) $(ECO_RTL)

$(ECO_FLOW)/1_synth.v: $(ECO_FLOW)/1_synth.stamp
	$(call run_eco_stage,FLOW_DIR=$(ECO_FLOW) RTL_FILES="$(ECO_RTL)" yosys -c flow/synth.tcl,1_synth)

# MAPPING ONTO SPARE CELLS
$(ECO_FLOW)/eco1_1_map.stamp: FORCE
	@$(STAMP) $@ $(SETUP) flow/eco1_map.tcl

$(ECO_FLOW)/eco1_1_map.odb: $(ECO_START) $(ECO_FLOW)/eco1_1_map.stamp
	$(call run_eco_stage,$(ECO_ENV) $(OPENROAD) flow/eco1_map.tcl,eco1_1_map)
	@grep -h "^eco1: [0-9]" $(ECO_FLOW)/eco1_1_map.log

eco-map: $(ECO_FLOW)/eco1_1_map.odb

# ROUTE
# Only the nets whose pins changed are routed again; every other wire is
# held as it was
$(ECO_FLOW)/8_eco.stamp: FORCE
	@$(STAMP) $@ $(SETUP) flow/eco.tcl flow/eco1_route.tcl

$(ECO_FLOW)/8_eco.odb: $(ECO_FLOW)/eco1_1_map.odb $(ECO_FLOW)/8_eco.stamp
	$(call run_eco_stage,$(ECO_ENV) $(OPENROAD) flow/eco1_route.tcl,eco1_2_route)

# FINAL VIEWS, PARASITICS AND GDS
# The release flow's own final stage and stream, on the ECO's folder
$(ECO_FLOW)/9_final.stamp: FORCE
	@$(STAMP) $@ $(SETUP) flow/final.tcl $(ECO_SDC)

$(ECO_FLOW)/9_final.odb: $(ECO_FLOW)/8_eco.odb $(ECO_FLOW)/9_final.stamp
	$(call run_eco_stage,$(ECO_ENV) $(OPENROAD) flow/final.tcl,9_final)
	cp $(FLOW)/pins.tcl $(ECO_FLOW)/pins.tcl

$(ECO_FLOW)/9_final.gds: $(ECO_FLOW)/9_final.odb flow/gds.sh
	$(call run_eco_stage,flow/gds.sh $(ECO_FLOW),9_gds)

eco-route: $(ECO_FLOW)/8_eco.odb
eco-gds: $(ECO_FLOW)/1_synth.v $(ECO_FLOW)/9_final.gds

# LAYOUT OF RELEASE 1.2
# The ECO's netlist and DEF are held to the signed-off run's sha256
ECO_LAYOUT ?= runs/layout_eco1.sha256

eco-check-layout:
	sha256sum $(ECO_FLOW)/9_final.v $(ECO_FLOW)/9_final.def | tee $(ECO_FLOW)/layout.sha256
	sha256sum --strict -c $(ECO_LAYOUT)

# OWN CHECKS AND VIEWS OF THE ECO'S LAYOUT
# The same checks, with the patched bench, cases and constraints, in
# folders of their own
ECO_CHECKS_VARS = CHECKS=$(ECO)/checks CHECKS_ODB=$(ECO_FLOW)/9_final.odb CHECKS_SPEF=$(ECO_FLOW)/9_final.spef \
	CHECKS_SYNTH=$(ECO_FLOW)/1_synth.v CHECKS_FUNC_SDC="$(ECO_SDC)" \
	CHECKS_TB=$(ECO_SRC)/tb/rosella_dls_tb.sv CHECKS_CASES=$(ECO_SRC)/tests/cases

# Operand hold on the ECO's final netlist, with the patched bench and cases
ECO_OPERANDS_VARS = OPERANDS=$(ECO)/checks/operands OPERANDS_NETLIST=$(ECO_FLOW)/9_final.v \
	OPERANDS_TB=$(ECO_SRC)/tb/rosella_dls_tb.sv OPERANDS_PLUSARGS=+cases=$(ECO_SRC)/tests/cases

eco-operands: $(ECO_FLOW)/9_final.gds
	$(MAKE) check-operands check-operands-fails $(ECO_OPERANDS_VARS)

eco-own-checks: $(ECO_FLOW)/9_final.gds
	status=0; \
	$(MAKE) -k checks checks-fails $(ECO_CHECKS_VARS) || status=1; \
	$(MAKE) -k check-floorplan check-floorplan-fails CHECK_ROUTED_ODB=$(ECO_FLOW)/9_final.odb || status=1; \
	$(MAKE) -k check-operands check-operands-fails $(ECO_OPERANDS_VARS) || status=1; \
	exit $$status

eco-views: $(ECO_FLOW)/9_final.gds
	$(MAKE) views check-views check-views-fails FLOW=$(abspath $(ECO_FLOW)) VIEWS=$(ECO)/views VIEWS_CONFIG=signoff/rosella_dls_eco1.toml

eco-signoff: $(ECO_FLOW)/9_final.gds
	signoff run signoff/rosella_dls_eco1.toml --out build/signoff/eco1 -j $(THREADS)

.PHONY: eco-route eco-gds eco-check-layout eco-own-checks eco-operands eco-views eco-signoff

# RELEASE 1.1'S RESET LOOP
# The patched bench's pixel-reset phase on release 1.1's RTL, comparing
# only release 1.1's fields: STATUS must come back after the clearing
# write during the reset
ECO_LOOP := $(ECO)/loop_r11

$(ECO_LOOP)/bench: $(ECO_SRC)/design.json $(RTL_FILES)
	@mkdir -p $(ECO_LOOP)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
		--Mdir $(ECO_LOOP)/obj --top-module rosella_dls_tb -o ../bench \
		sim/*.sv $(RTL_FILES) $(ECO_SRC)/tb/rosella_dls_tb.sv > $(ECO_LOOP)/build.log 2>&1

eco-loop-r11: $(ECO_LOOP)/bench
	$(ECO_LOOP)/bench +test=resets_flight +period_ns=0.8417 +layout_revision=0 +cases=$(ECO_SRC)/tests/cases > $(ECO_LOOP)/resets_flight.log 2>&1 || true
	@if grep -q '^BENCH PASS' $(ECO_LOOP)/resets_flight.log; then echo "eco-loop-r11: release 1.1 passed the pixel-reset phase"; exit 1; fi
	@grep -m3 'MISMATCH.* addr 04 data 0001, expected data 0000' $(ECO_LOOP)/resets_flight.log
	@echo "eco-loop-r11: $$(grep -c 'MISMATCH.* addr 04 data 0001, expected data 0000' $(ECO_LOOP)/resets_flight.log) STATUS reads in release 1.1 return the flag after the clearing write during the pixel reset"

.PHONY: eco-loop-r11

# ROUTE CHECK
# Every net but the rerouted ones keeps its released shapes, in the
# database and in a DEF written from it, and no cell or fill changes
check-eco-route: $(ECO_FLOW)/8_eco.odb
	$(ECO_ENV) $(OPENROAD) scripts/check_eco_route.tcl
	$(ECO_ENV) CHECK_LAYOUT=$(ECO_FLOW)/check_eco_route/8_eco.def $(OPENROAD) scripts/check_eco_route.tcl

# The check must fail on a held net that gains a 1 um M5 stub
check-eco-route-fails: $(ECO_FLOW)/8_eco.odb
	@mkdir -p $(ECO_FLOW)/fails/eco_route
	@printf '%s\n' \
		'read_db $(ECO_FLOW)/8_eco.odb' \
		'set block [ord::get_db_block]' \
		'set tech [ord::get_db_tech]' \
		'set rerouted [lmap line [split [read [open $(ECO_FLOW)/eco1_2_route_nets.txt]] \n] { lindex [split $$line \t] 0 }]' \
		'foreach net [$$block getNets] { if {![$$net isSpecial] && [$$net getWire] ne "NULL" && [$$net getName] ni $$rerouted} break }' \
		'set stub [odb::dbNet_create $$block bad_input_stub]' \
		'set encoder [odb::dbWireEncoder]' \
		'$$encoder begin [odb::dbWire_create $$stub]' \
		'$$encoder newPath [$$tech findLayer M5] ROUTED' \
		'$$encoder addPoint 100536 51000' \
		'$$encoder addPoint 100536 52000' \
		'$$encoder end' \
		'[$$net getWire] append [$$stub getWire]' \
		'odb::dbNet_destroy $$stub' \
		'write_db $(ECO_FLOW)/fails/eco_route/8_eco.odb' > $(ECO_FLOW)/fails/eco_route/bad_wire.tcl
	@$(OPENROAD) $(ECO_FLOW)/fails/eco_route/bad_wire.tcl > $(ECO_FLOW)/fails/eco_route/bad_wire.log 2>&1
	@if $(ECO_ENV) CHECK_LAYOUT=$(ECO_FLOW)/fails/eco_route/8_eco.odb $(OPENROAD) scripts/check_eco_route.tcl > $(ECO_FLOW)/fails/eco_route/check.log 2>&1; then \
		echo "check_eco_route passed a held net with a new stub"; exit 1; fi
	@grep "FAIL held_wires" $(ECO_FLOW)/fails/eco_route/check.log || { tail -20 $(ECO_FLOW)/fails/eco_route/check.log; exit 1; }
	@echo "check_eco_route fails a held net with a new stub, as it must"

.PHONY: check-eco-route check-eco-route-fails

# TIMING OF THE NEW REGISTERS
# Clock arrival, setup and hold of each new register at SS and FF, one
# corner a session
eco-timing: $(ECO_FLOW)/9_final.odb
	for corner in SS FF; do \
		CHECK_CORNER=$$corner CHECK_ODB=$(ECO_FLOW)/9_final.odb CHECK_SPEF=$(ECO_FLOW)/9_final.spef CHECK_SDC="$(ECO_SDC)" \
		CHECK_MAPPING=$(ECO_FLOW)/eco1_mapping.csv THREADS=4 FLOW_SCRIPTS=flow FLOW_DIR=$(ECO_FLOW) \
		$(OPENROAD) scripts/eco1_timing.tcl > $(ECO_FLOW)/eco1_timing_$$corner.log 2>&1 || { tail -20 $(ECO_FLOW)/eco1_timing_$$corner.log; exit 1; }; \
		grep "^eco1 timing" $(ECO_FLOW)/eco1_timing_$$corner.log; \
	done

.PHONY: eco-timing

# LAYOUT FIGURES AND WORST PATHS OF THE ECO'S LAYOUT
# Release 1.2 hands off the ECO's layout, so the integration notes'
# generated figures and the worst-path record come from it
eco-records: $(ECO_FLOW)/9_final.gds
	$(MAKE) records check-records FLOW=$(abspath $(ECO_FLOW)) RECORDS=$(ECO)/records RECORDS_CONFIG=signoff/rosella_dls_eco1.toml

eco-records-fails: $(ECO_FLOW)/9_final.gds
	$(MAKE) check-records-fails FLOW=$(abspath $(ECO_FLOW)) RECORDS=$(ECO)/records RECORDS_CONFIG=signoff/rosella_dls_eco1.toml

eco-worst-paths: $(ECO_FLOW)/9_final.gds
	$(MAKE) worst-paths worst-paths-fails PATHS=$(ECO)/worst_paths PATHS_RECORD=$(ECO)/worst_paths.rst \
		PATHS_ODB=$(ECO_FLOW)/9_final.odb PATHS_SPEF=$(ECO_FLOW)/9_final.spef PATHS_CONFIG=signoff/rosella_dls_eco1.toml

.PHONY: eco-records eco-records-fails eco-worst-paths

# A DEF with one coordinate moved must fail the comparison
eco-check-layout-fails:
	@mkdir -p $(ECO_FLOW)/fails/layout/$(ECO_FLOW)
	@cp $(ECO_FLOW)/9_final.v $(ECO_FLOW)/fails/layout/$(ECO_FLOW)/
	@sed '0,/ PLACED ( /s// PLACED ( 1/' $(ECO_FLOW)/9_final.def > $(ECO_FLOW)/fails/layout/$(ECO_FLOW)/9_final.def
	@if (cd $(ECO_FLOW)/fails/layout && sha256sum --strict -c $(abspath $(ECO_LAYOUT))) > $(ECO_FLOW)/fails/layout.log 2>&1; then \
		echo "eco-check-layout passed a moved cell"; exit 1; fi
	@grep "9_final.def: FAILED" $(ECO_FLOW)/fails/layout.log
	@echo "eco-check-layout fails on a moved cell, as it must"

.PHONY: eco-check-layout-fails

# The ECO's configuration names spare flops: the clock sinks that its
# [frozen] table excepts and the held causes of its crossing entry. They
# must be the mapping's.
ECO_CONFIG ?= signoff/rosella_dls_eco1.toml

eco-config-check: $(ECO_FLOW)/eco1_1_map.odb
	$(PYTHON) -c 'import csv, sys, tomllib; \
	rows = [row for row in csv.reader(open("$(ECO_FLOW)/eco1_mapping.csv")) if row and not row[0].startswith("#")][1:]; \
	flops = sorted(row[1] for row in rows if row[2] == "SDFHx1"); \
	held = sorted(row[1] for row in rows if row[0].startswith("align_held_causes")); \
	config = tomllib.load(open("$(ECO_CONFIG)", "rb")); \
	excepted = sorted(config["frozen"]["except"]); \
	entry = next(sorted(item["from"]) for item in config["crossing"] if all(name.startswith("spare_") for name in item["from"])); \
	problems = (["frozen.except %s, mapping %s" % (excepted, flops)] if excepted != flops else []) + (["held causes %s, mapping %s" % (entry, held)] if entry != held else []); \
	print("eco-config-check: " + ("; ".join(problems) if problems else "%d new registers and %d held causes as mapped" % (len(flops), len(held)))); \
	sys.exit(1 if problems else 0)'

# Bad input: the configuration with one excepted register renamed
eco-config-check-fails: $(ECO_FLOW)/eco1_1_map.odb
	@mkdir -p $(ECO_FLOW)/fails
	@sed 's/"spare_34_sdfhx1_9"/"spare_26_sdfhx1_9"/' $(ECO_CONFIG) > $(ECO_FLOW)/fails/config.toml
	@if $(MAKE) -s eco-config-check ECO_CONFIG=$(ECO_FLOW)/fails/config.toml > $(ECO_FLOW)/fails/config.log 2>&1; then \
		echo "eco-config-check passed a renamed register"; exit 1; fi
	@grep "frozen.except" $(ECO_FLOW)/fails/config.log
	@echo "eco-config-check fails on a renamed register, as it must"

.PHONY: eco-config-check eco-config-check-fails

# PICTURE OF THE ECO'S LAYOUT
eco-picture: $(ECO_FLOW)/9_final.odb
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(abspath $(ECO_FLOW)) PICTURE_STAGE=9_final $(OPENROAD) -no_splash -gui flow/picture.tcl > $(ECO_FLOW)/picture_final.log 2>&1
	@echo "picture: $(ECO_FLOW)/9_final.png"

.PHONY: eco-picture

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

# SETTINGS
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
design = $(shell $(PYTHON) -c 'import json; v = json.load(open("design.json"))$(1); print(" ".join(v) if isinstance(v, list) else (v or ""))')
TOP := $(call design,["top"])
RTL_FILES ?= $(or $(call design,["files"]),$(sort $(wildcard rtl/*.sv)))
FLOW_SDC := $(call design,["flow"]["sdc"])
SDC_FILES := $(wildcard constraints/*.sdc)
TOP_PARAMETERS ?=
ABC_PERIOD_PS ?= 800

FLOW ?= build/flow
export FLOW_HOME THREADS TOP RTL_FILES FLOW_SDC TOP_PARAMETERS ABC_PERIOD_PS
export FLOW_DIR := $(FLOW)
export FLOW_SCRIPTS := flow
export TMPDIR := /tmp

OPENROAD := openroad -no_init -exit
STAMP := flow/stamp.sh
SETUP := flow/setup.tcl

# Runs one stage, keeps its log, and prints its summary and run time
define run_stage
@echo "$(2): running"
@start=$$(date +%s); \
$(1) > $(FLOW)/$(2).log 2>&1 || { tail -40 $(FLOW)/$(2).log; echo "$(2): failed, see $(FLOW)/$(2).log"; exit 1; }; \
grep -h "^$(2):" $(FLOW)/$(2).log || true; \
echo "$(2): $$(( $$(date +%s) - start )) s at $(THREADS) threads"
endef

.PHONY: judge synth floorplan scan grid global place tree cts global-route route eco final gds signoff release check-layout check-layout-fails own-checks ci check-flow-ci check-signoff-ci \
	model-test cases bench bench-k function \
	check-flow check-flow-fails check-floorplan check-floorplan-fails early report picture picture-final clean-flow FORCE

synth: $(FLOW)/1_synth.v
floorplan: $(FLOW)/2_floorplan.odb
scan: $(FLOW)/3_scan.odb
grid: $(FLOW)/4_grid.odb
global: $(FLOW)/5_global.odb
place: $(FLOW)/6_placed.odb
tree: $(FLOW)/7_tree.odb
cts: $(FLOW)/7_cts.odb
global-route: $(FLOW)/8_global_route.odb
route: $(FLOW)/8_routed.odb
eco: $(FLOW)/8_eco.odb
final: $(FLOW)/9_final.odb
gds: $(FLOW)/9_final.gds

# STAGES
# Each stage hangs on a stamp of its inputs' contents, so a fresh
# checkout with new file dates reruns nothing.
$(FLOW)/1_synth.stamp: FORCE
	@$(STAMP) $@ $(RTL_FILES) flow/synth.tcl flow/abc.script -- $(TOP) $(TOP_PARAMETERS) $(ABC_PERIOD_PS) $(RTL_FILES)

$(FLOW)/1_synth.v: $(FLOW)/1_synth.stamp
	$(call run_stage,yosys -c flow/synth.tcl,1_synth)
	@awk '/cells$$/ && !done { print "1_synth: " $$0; done = 1 } /Chip area/ { print "1_synth: " $$0 }' $(FLOW)/synth_stat.txt

$(FLOW)/2_floorplan.stamp: FORCE
	@$(STAMP) $@ $(SETUP) flow/floorplan.tcl

$(FLOW)/2_floorplan.odb: $(FLOW)/1_synth.v $(FLOW)/2_floorplan.stamp
	$(call run_stage,$(OPENROAD) flow/floorplan.tcl,2_floorplan)

$(FLOW)/3_scan.stamp: FORCE
	@$(STAMP) $@ $(SETUP) flow/scan.tcl

$(FLOW)/3_scan.odb: $(FLOW)/2_floorplan.odb $(FLOW)/3_scan.stamp
	$(call run_stage,$(OPENROAD) flow/scan.tcl,3_scan)

$(FLOW)/4_grid.stamp: FORCE
	@$(STAMP) $@ $(SETUP) flow/grid.tcl

$(FLOW)/4_grid.odb: $(FLOW)/3_scan.odb $(FLOW)/4_grid.stamp
	$(call run_stage,$(OPENROAD) flow/grid.tcl,4_grid)

$(FLOW)/5_global.stamp: FORCE
	@$(STAMP) $@ $(SETUP) flow/stitch.tcl flow/place.tcl flow/spares.tcl $(SDC_FILES) -- $(FLOW_SDC)

$(FLOW)/5_global.odb: $(FLOW)/4_grid.odb $(FLOW)/5_global.stamp
	$(call run_stage,$(OPENROAD) flow/place.tcl,5_global)

$(FLOW)/6_placed.stamp: FORCE
	@$(STAMP) $@ $(SETUP) flow/detail.tcl $(SDC_FILES) -- $(FLOW_SDC)

$(FLOW)/6_placed.odb: $(FLOW)/5_global.odb $(FLOW)/6_placed.stamp
	$(call run_stage,$(OPENROAD) flow/detail.tcl,6_placed)

$(FLOW)/7_tree.stamp: FORCE
	@$(STAMP) $@ $(SETUP) flow/tree.tcl flow/stitch.tcl $(SDC_FILES) -- $(FLOW_SDC)

$(FLOW)/7_tree.odb: $(FLOW)/6_placed.odb $(FLOW)/7_tree.stamp
	$(call run_stage,$(OPENROAD) flow/tree.tcl,7_tree)

$(FLOW)/7_cts.stamp: FORCE
	@$(STAMP) $@ $(SETUP) flow/cts.tcl $(SDC_FILES) -- $(FLOW_SDC)

$(FLOW)/7_cts.odb: $(FLOW)/7_tree.odb $(FLOW)/7_cts.stamp
	$(call run_stage,$(OPENROAD) flow/cts.tcl,7_cts)

$(FLOW)/8_global_route.stamp: FORCE
	@$(STAMP) $@ $(SETUP) flow/global_route.tcl $(SDC_FILES) -- $(FLOW_SDC)

$(FLOW)/8_global_route.odb: $(FLOW)/7_cts.odb $(FLOW)/8_global_route.stamp
	$(call run_stage,$(OPENROAD) flow/global_route.tcl,8_global_route)

$(FLOW)/8_routed.stamp: FORCE
	@$(STAMP) $@ $(SETUP) flow/route.tcl

$(FLOW)/8_routed.odb: $(FLOW)/8_global_route.odb $(FLOW)/8_routed.stamp
	$(call run_stage,$(OPENROAD) flow/route.tcl,8_routed)

# The hold ECO times the routed wires, which a session of its own
# extracts, since extraction drops the router's patches
$(FLOW)/8_eco.stamp: FORCE
	@$(STAMP) $@ $(SETUP) flow/eco_extract.tcl flow/eco.tcl $(SDC_FILES) -- $(FLOW_SDC)

$(FLOW)/8_eco.odb: $(FLOW)/8_routed.odb $(FLOW)/8_eco.stamp
	$(call run_stage,$(OPENROAD) flow/eco_extract.tcl,8_eco_extract)
	$(call run_stage,$(OPENROAD) flow/eco.tcl,8_eco)

$(FLOW)/9_final.stamp: FORCE
	@$(STAMP) $@ $(SETUP) flow/final.tcl $(SDC_FILES) -- $(FLOW_SDC)

$(FLOW)/9_final.odb: $(FLOW)/8_eco.odb $(FLOW)/9_final.stamp
	$(call run_stage,$(OPENROAD) flow/final.tcl,9_final)

# The layout is streamed by the platform's KLayout technology, whose LEF
# paths count from the DEF's folder
$(FLOW)/9_final.gds: $(FLOW)/9_final.odb flow/gds.sh
	$(call run_stage,flow/gds.sh $(FLOW),9_gds)

# HAND-OFF VIEWS
-include mk/views.mk

# OPERAND HOLDING
-include mk/operands.mk

# BENCH AT OTHER K
-include mk/bench_k.mk

# LAYOUT FIGURES
-include mk/records.mk

# METAL-ONLY ECO ROUTE
-include mk/eco.mk

# WORST PATHS
-include mk/paths.mk

# SIGN-OFF
# A clean build from the checkout to GDS, then the project's own checks,
# the views and every check of the signoff command. All run even if one
# fails, and any failure fails the target.
-include mk/checks.mk
-include mk/power_groups.mk

# Every own check runs on the final layout with its bad input; power and
# operand hold at both grades
own-checks:
	status=0; \
	$(MAKE) -k checks checks-fails CHECKS_ODB=$(FLOW)/9_final.odb CHECKS_SPEF=$(FLOW)/9_final.spef || status=1; \
	$(MAKE) -k check-floorplan check-floorplan-fails check-operands-grades check-operands-fails-grades || status=1; \
	exit $$status

# Both grades' sign-off runs, then the own checks and the views
signoff:
	$(MAKE) clean-flow
	$(MAKE) gds THREADS=$(THREADS)
	status=0; \
	signoff run signoff/rosella_dls_1300.toml --out build/signoff/full_1300 -j $(THREADS) || status=1; \
	signoff run signoff/rosella_dls.toml --out build/signoff/full -j $(THREADS) || status=1; \
	$(MAKE) own-checks THREADS=$(THREADS) || status=1; \
	$(MAKE) views check-views check-views-fails || status=1; \
	exit $$status

# RELEASE
# The same clean build, judged by the release bars at both grades. The
# netlist and DEF must equal those of the run that was signed off.
RELEASE_LAYOUT ?= runs/layout_n6.sha256

release:
	$(MAKE) clean-flow
	$(MAKE) gds THREADS=$(THREADS)
	status=0; \
	$(MAKE) check-layout check-layout-fails || status=1; \
	signoff run signoff/rosella_dls_1300.toml --release --out build/signoff/release_1300 -j $(THREADS) || status=1; \
	signoff run signoff/rosella_dls.toml --release --out build/signoff/release -j $(THREADS) || status=1; \
	$(MAKE) own-checks THREADS=$(THREADS) || status=1; \
	$(MAKE) views check-views check-views-fails || status=1; \
	$(MAKE) records check-records check-records-fails || status=1; \
	$(MAKE) worst-paths worst-paths-fails PATHS_SIGNOFF_1188=build/signoff/release PATHS_SIGNOFF_1300=build/signoff/release_1300 || status=1; \
	exit $$status

check-layout:
	sha256sum $(FLOW)/1_synth.v $(FLOW)/9_final.def | tee $(FLOW)/layout.sha256
	sha256sum --strict -c $(RELEASE_LAYOUT)

# A DEF with one coordinate moved must fail the comparison
check-layout-fails:
	@mkdir -p $(FLOW)/fails/layout/$(FLOW)
	@cp $(FLOW)/1_synth.v $(FLOW)/fails/layout/$(FLOW)/
	@sed '0,/ PLACED ( /s// PLACED ( 1/' $(FLOW)/9_final.def > $(FLOW)/fails/layout/$(FLOW)/9_final.def
	@if (cd $(FLOW)/fails/layout && sha256sum --strict -c $(abspath $(RELEASE_LAYOUT))) > $(FLOW)/fails/layout.log 2>&1; then \
		echo "check-layout passed a moved cell"; exit 1; fi
	@grep "9_final.def: FAILED" $(FLOW)/fails/layout.log
	@echo "check-layout fails on a moved cell, as it must"

# CHECKS
check-flow: $(FLOW)/6_placed.odb
	$(call run_stage,$(OPENROAD) flow/check.tcl,check_flow)

# The wire check reads the final database. Once the flow has set up its
# final stage that database must be there, while CI, which stops after
# placement, is told that the check did not run.
check-floorplan: $(FLOW)/6_placed.odb
	CHECK_ROUTED_ODB=$(or $(CHECK_ROUTED_ODB),$(if $(wildcard $(FLOW)/9_final.stamp),$(FLOW)/9_final.odb)) $(OPENROAD) scripts/check_floorplan.tcl

# The flow check must fail on constraints that name a missing register
check-flow-fails: $(FLOW)/6_placed.odb
	@printf '%s\n' 'source constraints/flow.sdc' 'set_false_path -to [get_pins u_missing_register/D]' > $(FLOW)/bad_names.sdc
	@if FLOW_SDC=$(FLOW)/bad_names.sdc $(OPENROAD) flow/check.tcl > $(FLOW)/check_flow_bad.log 2>&1; then \
		echo "check_flow passed a constraint that matches nothing"; exit 1; fi
	@grep "FAIL flow_sdc_names" $(FLOW)/check_flow_bad.log || { tail -20 $(FLOW)/check_flow_bad.log; exit 1; }
	@echo "check_flow fails a constraint that matches nothing, as it must"

# The floorplan check must fail on a layout whose block-maximum SRAM
# turns its pins to the west edge, and on an M2 wire across the monitor
# path
check-floorplan-fails: $(FLOW)/6_placed.odb
	@printf '%s\n' \
		'read_db $(FLOW)/6_placed.odb' \
		'foreach inst [[ord::get_db_block] getInsts] {' \
		'    if {[[$$inst getMaster] getName] eq "fakeram7_256x32"} { $$inst setPlacementStatus PLACED; $$inst setOrient R0 }' \
		'}' \
		'write_db $(FLOW)/bad_orientation.odb' > $(FLOW)/bad_orientation.tcl
	@$(OPENROAD) $(FLOW)/bad_orientation.tcl > $(FLOW)/bad_orientation.log 2>&1
	@if CHECK_ODB=$(FLOW)/bad_orientation.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW)/check_floorplan_bad.log 2>&1; then \
		echo "check_floorplan passed a flipped SRAM"; exit 1; fi
	@grep "FAIL macro_orientation" $(FLOW)/check_floorplan_bad.log || { tail -20 $(FLOW)/check_floorplan_bad.log; exit 1; }
	@echo "check_floorplan fails a flipped SRAM, as it must"
	@printf '%s\n' \
		'read_db $(FLOW)/6_placed.odb' \
		'set block [ord::get_db_block]' \
		'foreach obstruction [$$block getObstructions] {' \
		'    set box [$$obstruction getBBox]' \
		'    if {[$$box yMin] == 0 && [[$$box getTechLayer] getName] eq "M2"} { set path $$box }' \
		'}' \
		'foreach net [$$block getNets] { if {[$$net getSigType] eq "SIGNAL"} break }' \
		'set y [expr {([$$path yMin] + [$$path yMax]) / 2}]' \
		'set encoder [odb::dbWireEncoder]' \
		'$$encoder begin [odb::dbWire_create $$net]' \
		'$$encoder newPath [[ord::get_db_tech] findLayer M2] ROUTED' \
		'$$encoder addPoint [expr {[$$path xMin] - 1000}] $$y' \
		'$$encoder addPoint [expr {[$$path xMax] + 1000}] $$y' \
		'$$encoder end' \
		'write_db $(FLOW)/bad_path_wire.odb' > $(FLOW)/bad_path_wire.tcl
	@$(OPENROAD) $(FLOW)/bad_path_wire.tcl > $(FLOW)/bad_path_wire.log 2>&1
	@if CHECK_ROUTED_ODB=$(FLOW)/bad_path_wire.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW)/check_floorplan_wire.log 2>&1; then \
		echo "check_floorplan passed a wire across the monitor path"; exit 1; fi
	@grep -A1 "FAIL monitor_path_wires" $(FLOW)/check_floorplan_wire.log || { tail -20 $(FLOW)/check_floorplan_wire.log; exit 1; }
	@echo "check_floorplan fails a wire across the monitor path, as it must"

# Functional-mode timing of a stage's database at SS and FF, with the
# sign-off mode's constraints at the grade's period and propagated clocks
JUDGE_STAGE ?= 8_global_route

judge:
	PIX_PERIOD_PS=$(GRADE_PERIOD_PS) JUDGE_STAGE=$(JUDGE_STAGE) FLOW_DIR=$(FLOW) FLOW_SCRIPTS=flow THREADS=$(THREADS) \
		$(OPENROAD) scripts/judge_stage.tcl > $(FLOW)/judge_$(JUDGE_STAGE).log 2>&1 || { tail -20 $(FLOW)/judge_$(JUDGE_STAGE).log; exit 1; }
	@grep -h "^judge" $(FLOW)/judge_$(JUDGE_STAGE).log | head -22

report: $(FLOW)/6_placed.odb
	$(call run_stage,$(OPENROAD) flow/report.tcl,report)
	@grep -h "^func:" $(FLOW)/report.log
	@grep -h "GRT-0096\|Total  " $(FLOW)/report.log || true

picture: $(FLOW)/6_placed.odb
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(abspath $(FLOW)) $(OPENROAD) -no_splash -gui flow/picture.tcl > $(FLOW)/picture.log 2>&1
	@echo "picture: $(FLOW)/6_placed.png"

picture-final: $(FLOW)/9_final.odb
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(abspath $(FLOW)) PICTURE_STAGE=9_final $(OPENROAD) -no_splash -gui flow/picture.tcl > $(FLOW)/picture_final.log 2>&1
	@echo "picture: $(FLOW)/9_final.png"

early: $(FLOW)/6_placed.odb
	signoff run signoff/rosella_dls_1300.toml --early $(FLOW)/6_placed.odb --out $(FLOW)/early_1300 -j $(THREADS)
	signoff run signoff/rosella_dls.toml --early $(FLOW)/6_placed.odb --out $(FLOW)/early -j $(THREADS)

# FUNCTION
# The model's own tests, the cases it writes, and signoff's function checks
# on the RTL with the bench
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/make_cases.py --out tests/cases
	$(PYTHON) model/make_cases.py --out tests/cases_1300 --period-ps 770

function:
	signoff run signoff/rosella_dls.toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(THREADS)
	signoff run signoff/rosella_dls_1300.toml --only lock,design,bench --out build/signoff/function_1300 -j $(THREADS)

# CI
check-flow-ci: check-flow check-flow-fails check-floorplan check-floorplan-fails

check-signoff-ci: early

ci: model-test function check-signoff-ci check-flow-ci

clean-flow:
	rm -rf $(FLOW)/*.odb $(FLOW)/*.stamp $(FLOW)/*.log $(FLOW)/*.v $(FLOW)/*.def $(FLOW)/*.gds $(FLOW)/*.spef
	rm -rf $(ECO_FLOW)

FORCE:

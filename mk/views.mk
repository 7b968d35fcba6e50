# HAND-OFF VIEWS
# Every view comes from one copy of the final database. A layout outside
# the checkout (FLOW=/path) is read as it stands and never rebuilt, so
# that make writes nothing beside it.
include mk/grades.mk
VIEWS ?= build/views
VIEWS_WORK := $(VIEWS)/work
VIEWS_THREADS ?= 4
VIEWS_OPENROAD := THREADS=$(VIEWS_THREADS) FLOW_SCRIPTS=flow openroad -no_init -exit
VIEWS_STA := THREADS=$(VIEWS_THREADS) FLOW_SCRIPTS=flow sta -no_init -exit
VIEWS_LAYOUT := $(if $(filter /%,$(FLOW)),,$(FLOW)/9_final.gds)
VIEWS_SDC_FILES := $(wildcard constraints/*.sdc)
VIEWS_CONFIGS := $(foreach grade,$(GRADES),$(GRADE_CONFIG_$(grade)))

# The functional mode has a view at each grade's period, the shift mode one
VIEWS_MODES := $(addprefix func_,$(GRADES)) shift

VIEW := $(VIEWS)/$(TOP)
VIEW_FILES := $(VIEW).gds $(VIEW).lef $(VIEW).v $(VIEW).spef $(VIEW)_ss.lib $(VIEW)_ff.lib \
	$(foreach mode,$(VIEWS_MODES),$(VIEW)_$(mode).sdc)

# A view's mode and grade from its name (func_1300, shift), and the
# mode's files in the order that sign-off reads them, with its variables
views_mode = $(firstword $(subst _, ,$(1)))
views_grade = $(or $(word 2,$(subst _, ,$(1))),$(GRADE))
views_sdc = $(call grade_sdc,$(call views_grade,$(1)),$(call views_mode,$(1)))
views_vars = $(call grade_vars,$(call views_grade,$(1)),$(call views_mode,$(1)))
views_period = $(if $(filter func,$(call views_mode,$(1))),$(call grade_period_ps,$(call views_grade,$(1))))

.PHONY: views check-views check-views-fails

views: $(VIEW_FILES)
	@echo "views: $(words $(VIEW_FILES)) views of $(FLOW)/9_final.odb in $(VIEWS)"

# Runs one tool session into its log, prints the log's summary and run
# time, and fails if the session fails or leaves a view empty
define views_session
@mkdir -p $(VIEWS_WORK)
@start=$$(date +%s); \
{ $(1); } > $(VIEWS_WORK)/$(2).log 2>&1 || { tail -20 $(VIEWS_WORK)/$(2).log; echo "views: $(2) failed, see $(VIEWS_WORK)/$(2).log"; exit 1; }; \
for file in $(or $(3),$@); do test -s $$file || { echo "views: $(2) wrote no $$file"; exit 1; }; done; \
grep -h "^views" $(VIEWS_WORK)/$(2).log || true; \
echo "views: $(2) took $$(( $$(date +%s) - start )) s at $(VIEWS_THREADS) threads"
endef

# LAYOUT
$(VIEWS_WORK)/layout.stamp: $(VIEWS_LAYOUT) FORCE
	@for file in $(FLOW)/9_final.odb $(FLOW)/9_final.gds; do \
		test -s $$file || { echo "views: $$file is missing"; exit 1; }; \
	done
	@$(STAMP) $@ $(FLOW)/9_final.odb $(FLOW)/9_final.gds

$(VIEWS_WORK)/final.odb: $(VIEWS_WORK)/layout.stamp
	cp $(FLOW)/9_final.odb $@

$(VIEW).gds: $(VIEWS_WORK)/layout.stamp
	cp $(FLOW)/9_final.gds $@

# PARASITICS
# The platform has one extraction model, so one SPEF serves both corners
$(VIEW).spef: $(VIEWS_WORK)/final.odb scripts/views_extract.tcl flow/setup.tcl
	$(call views_session,VIEWS_ODB=$< VIEWS_SPEF=$@ $(VIEWS_OPENROAD) scripts/views_extract.tcl,extract)

# ABSTRACT AND NETLIST
# The tool blocks every layer over the whole block. M1 to M4 are opened
# again over the keep-out and M1 to M3 over the monitor path, which they
# leave to the level above for the monitor, and the VDD and VSS stripes
# over the keep-out become M5 pin shapes. A second abstract, without
# bloat or those obstructions, must show no drawn shape in either area.
VIEWS_KEEPOUT := $(VIEWS_WORK)/keepout.txt

$(VIEW).lef $(VIEW).v $(VIEWS_KEEPOUT) &: $(VIEWS_WORK)/final.odb scripts/views_abstract.tcl scripts/views_keepout.py flow/setup.tcl
	$(call views_session,VIEWS_ODB=$< VIEWS_LEF=$(VIEWS_WORK)/abstract_bloated.lef VIEWS_SHAPES=$(VIEWS_WORK)/abstract_shapes.lef \
		VIEWS_KEEPOUT=$(VIEWS_KEEPOUT) VIEWS_NETLIST=$(VIEW).v $(VIEWS_OPENROAD) scripts/views_abstract.tcl,abstract,\
		$(VIEWS_WORK)/abstract_bloated.lef $(VIEWS_WORK)/abstract_shapes.lef $(VIEWS_KEEPOUT) $(VIEW).v)
	$(call views_session,$(PYTHON) scripts/views_keepout.py shapes $(VIEWS_WORK)/abstract_shapes.lef $(VIEWS_KEEPOUT),keepout_shapes,$(VIEWS_KEEPOUT))
	$(call views_session,$(PYTHON) scripts/views_keepout.py open $(VIEWS_WORK)/abstract_bloated.lef $(VIEWS_KEEPOUT) $(VIEW).lef,keepout_open,$(VIEW).lef)

# TIMING MODELS
# A model holds no clock period. Written from run R6's layout with the
# functional mode at 841.7 and at 769.2 ps, the two models differ only in
# the fourth decimal of the falling clock-tree delays, so one model at
# the flow's period serves both grades.
VIEWS_LIBERTY_GRADE ?= 1300
$(VIEW)_ss.lib: VIEW_CORNER := SS
$(VIEW)_ff.lib: VIEW_CORNER := FF

$(VIEW)_%.lib: $(VIEWS_WORK)/final.odb $(VIEW).spef flow/views.tcl flow/setup.tcl $(VIEWS_SDC_FILES) $(VIEWS_CONFIGS)
	$(call views_session,VIEW_CORNER=$(VIEW_CORNER) VIEW_SDC_FILES="$(call views_sdc,func_$(VIEWS_LIBERTY_GRADE))" \
		$(call views_vars,func_$(VIEWS_LIBERTY_GRADE)) VIEWS_ODB=$< VIEWS_SPEF=$(VIEW).spef VIEWS_LIB=$@ \
		$(VIEWS_OPENROAD) flow/views.tcl,liberty_$*)

# MODE CONSTRAINTS
$(VIEW)_%.sdc: $(VIEWS_WORK)/final.odb $(VIEW).spef scripts/views_sdc.tcl flow/setup.tcl $(VIEWS_SDC_FILES) $(VIEWS_CONFIGS)
	$(call views_session,VIEW_MODE=$* VIEW_SDC_FILES="$(call views_sdc,$*)" $(call views_vars,$*) \
		VIEWS_ODB=$< VIEWS_SPEF=$(VIEW).spef VIEWS_SDC=$@ $(VIEWS_OPENROAD) scripts/views_sdc.tcl,sdc_$*)

# READ-BACK
# Each view is read once by the tool that consumes it. The functional
# mode holds scan_en and test_mode by case analysis, and the timing model
# lists the supplies as plain pins, so these four carry no arc.
VIEWS_CHECK := $(VIEWS_WORK)/check
VIEWS_UNTIMED_PINS := scan_en test_mode VDD VSS

# A driver without a load has no parasitics and is counted apart, so no
# loaded net may go without them
VIEWS_UNANNOTATED_MAX ?= 0

# The first stage of each reset synchronizer samples a constant
VIEWS_UNCONSTRAINED_MAX ?= 2

$(VIEWS_WORK)/parent.v: $(VIEW).v scripts/views_parent.py
	$(PYTHON) scripts/views_parent.py $< $(TOP) $@

check_views_gds = klayout -b -r scripts/check_views_gds.py -rd gds=$(1) -rd lef=$(2) -rd top=$(TOP) -rd abstracts="$(call design,["macros"])"
check_views_lef = VIEWS_LEF=$(1) VIEWS_PARENT=$(2) VIEWS_KEEPOUT=$(VIEWS_KEEPOUT) $(VIEWS_OPENROAD) scripts/check_views_lef.tcl
check_views_liberty = VIEW_CORNER=$(1) VIEWS_LIB=$(2) VIEWS_PARENT=$(3) VIEWS_UNTIMED_PINS="$(VIEWS_UNTIMED_PINS)" \
	$(VIEWS_STA) scripts/check_views_liberty.tcl
check_views_timing = VIEWS_MODE=$(1) VIEWS_NETLIST=$(2) VIEWS_SPEF=$(3) VIEWS_SDC=$(4) VIEWS_UNANNOTATED_MAX=$(VIEWS_UNANNOTATED_MAX) \
	VIEWS_UNCONSTRAINED_MAX=$(VIEWS_UNCONSTRAINED_MAX) VIEWS_PERIOD_PS=$(call views_period,$(1)) \
	$(VIEWS_STA) scripts/check_views_timing.tcl

# One read-back into its log. It passes only on its own PASS line, and a
# session that ends without a FAIL line gets one for the record.
views_read_back = start=$$(date +%s); \
	{ $(3); } > $(VIEWS_CHECK)/$(1).log 2>&1 && exit_code=0 || exit_code=$$?; \
	echo "views: $(2) read back in $$(( $$(date +%s) - start )) s"; \
	grep -q '^check_views: $(2) FAIL' $(VIEWS_CHECK)/$(1).log || \
		grep -q '^check_views: $(2) PASS' $(VIEWS_CHECK)/$(1).log || \
		echo "check_views: $(2) FAIL, the session ended with exit $$exit_code: $$(grep -v '^check_views:' $(VIEWS_CHECK)/$(1).log | grep . | tail -1)" >> $(VIEWS_CHECK)/$(1).log; \
	[ $$exit_code -eq 0 ] && grep -q '^check_views: $(2) PASS' $(VIEWS_CHECK)/$(1).log || status=1

check-views: $(VIEW_FILES) $(VIEWS_WORK)/parent.v $(VIEWS_KEEPOUT)
	@rm -rf $(VIEWS_CHECK) && mkdir -p $(VIEWS_CHECK)
	@status=0; \
	$(call views_read_back,gds,gds,$(call check_views_gds,$(VIEW).gds,$(VIEW).lef)); \
	$(call views_read_back,lef,lef,$(call check_views_lef,$(VIEW).lef,$(VIEWS_WORK)/parent.v)); \
	$(foreach corner,ss ff,$(call views_read_back,liberty_$(corner),liberty $(corner),$(call check_views_liberty,$(corner),$(VIEW)_$(corner).lib,$(VIEWS_WORK)/parent.v)); ) \
	$(foreach mode,$(VIEWS_MODES),$(call views_read_back,timing_$(mode),timing $(mode),$(call check_views_timing,$(mode),$(VIEW).v,$(VIEW).spef,$(VIEW)_$(mode).sdc)); ) \
	{ \
		echo "Read-back of the views in $(VIEWS), made from $(FLOW)/9_final.odb (sha256 $$(cut -c1-16 $(VIEWS_WORK)/layout.stamp)):"; \
		for name in gds lef liberty_ss liberty_ff $(addprefix timing_,$(VIEWS_MODES)); do sed -n 's/^check_views: //p' $(VIEWS_CHECK)/$$name.log; done; \
		[ $$status -eq 0 ] && echo "check-views: PASS" || echo "check-views: FAIL"; \
	} > $(VIEWS)/check_views.txt; \
	cat $(VIEWS)/check_views.txt; \
	exit $$status

# BAD INPUTS
# Each read-back must fail once on a view spoiled in one way
VIEWS_FAILS := $(VIEWS_WORK)/fails
VIEWS_OTHER_GRADE := $(firstword $(filter-out $(GRADE),$(GRADES)))

define views_expect_fail
@if { $(1); } > $(2) 2>&1; then echo "check-views: passed $(4), see $(2)"; exit 1; fi
@grep -E '$(3)' $(2) || { tail -20 $(2); echo "check-views: $(4) failed otherwise than expected, see $(2)"; exit 1; }
@echo "check-views: fails on $(4), as it must"
endef

check-views-fails: $(VIEW_FILES) $(VIEWS_WORK)/parent.v $(VIEWS_KEEPOUT)
	@mkdir -p $(VIEWS_FAILS)
	@$(PYTHON) scripts/views_bad_input.py truncate $(VIEW).lef $(VIEWS_FAILS)/truncated.lef 50
	$(call views_expect_fail,$(call check_views_lef,$(VIEWS_FAILS)/truncated.lef,$(VIEWS_WORK)/parent.v),$(VIEWS_FAILS)/lef.log,ODB-0292,a LEF cut in half)
	$(call views_expect_fail,$(PYTHON) scripts/views_keepout.py shapes $(VIEWS_WORK)/abstract_bloated.lef $(VIEWS_KEEPOUT),$(VIEWS_FAILS)/keepout_shapes.log,^views: the block draws [0-9]+ shapes on .* inside the keep-out,an abstract with shapes over the keep-out)
	@$(PYTHON) scripts/views_keepout.py full-die $(VIEW).lef M2 $(VIEWS_FAILS)/full_die_m2.lef
	$(call views_expect_fail,$(call check_views_lef,$(VIEWS_FAILS)/full_die_m2.lef,$(VIEWS_WORK)/parent.v),$(VIEWS_FAILS)/full_die_m2.log,^check_views: lef FAIL M2 obstruction .* covers the keep-out,a LEF with M2 blocked over the whole die)
	@$(PYTHON) scripts/views_keepout.py drop $(VIEW).lef M3 $(VIEWS_FAILS)/open_m3.lef
	$(call views_expect_fail,$(call check_views_lef,$(VIEWS_FAILS)/open_m3.lef,$(VIEWS_WORK)/parent.v),$(VIEWS_FAILS)/open_m3.log,^check_views: lef FAIL M3 leaves .* open outside the keep-out,a LEF without its M3 obstruction)
	@$(PYTHON) scripts/views_keepout.py block $(VIEW).lef $(VIEWS_KEEPOUT) path M3 $(VIEWS_FAILS)/blocked_path.lef
	$(call views_expect_fail,$(call check_views_lef,$(VIEWS_FAILS)/blocked_path.lef,$(VIEWS_WORK)/parent.v),$(VIEWS_FAILS)/blocked_path.log,^check_views: lef FAIL M3 obstruction .* covers the path,a LEF with M3 blocked over the monitor path)
	@$(PYTHON) scripts/views_keepout.py full-die $(VIEW).lef M5 $(VIEWS_FAILS)/full_die_m5.lef
	$(call views_expect_fail,$(call check_views_lef,$(VIEWS_FAILS)/full_die_m5.lef,$(VIEWS_WORK)/parent.v),$(VIEWS_FAILS)/full_die_m5.log,^check_views: lef FAIL M5 obstruction .* covers pin VDD,a LEF with M5 blocked over the supply pins)
	@$(PYTHON) scripts/views_bad_input.py drop-pin $(VIEW)_ss.lib $(VIEWS_FAILS)/missing_pin.lib dp_valid
	$(call views_expect_fail,$(call check_views_liberty,ss,$(VIEWS_FAILS)/missing_pin.lib,$(VIEWS_WORK)/parent.v),$(VIEWS_FAILS)/liberty.log,^check_views: liberty ss FAIL 1 ports of the netlist have no pin,a Liberty model without dp_valid)
	@$(PYTHON) scripts/views_bad_input.py rename-cell $(VIEW).v $(VIEWS_FAILS)/unknown_cell.v UNKNOWN_CELL
	$(call views_expect_fail,$(call check_views_timing,func_$(GRADE),$(VIEWS_FAILS)/unknown_cell.v,$(VIEW).spef,$(VIEW)_func_$(GRADE).sdc),$(VIEWS_FAILS)/netlist.log,^check_views: timing func_$(GRADE) FAIL .* does not link,a netlist with an unknown cell)
	@{ cat $(VIEW)_shift.sdc; echo 'set_case_analysis 1 [get_ports {scan_en}]'; } > $(VIEWS_FAILS)/held_scan_en.sdc
	$(call views_expect_fail,$(call check_views_timing,shift,$(VIEW).v,$(VIEW).spef,$(VIEWS_FAILS)/held_scan_en.sdc),$(VIEWS_FAILS)/held_scan_en.log,^check_views: timing shift FAIL [0-9]+ registers unclocked,a shift view that holds scan_en at 1)
	@$(PYTHON) scripts/views_bad_input.py drop-nets $(VIEW).spef $(VIEWS_FAILS)/missing_nets.spef 20
	$(call views_expect_fail,$(call check_views_timing,func_$(GRADE),$(VIEW).v,$(VIEWS_FAILS)/missing_nets.spef,$(VIEW)_func_$(GRADE).sdc),$(VIEWS_FAILS)/spef.log,^check_views: timing func_$(GRADE) FAIL 20 loaded nets without parasitics,a SPEF without 20 nets)
	@cp $(VIEW)_func_$(VIEWS_OTHER_GRADE).sdc $(VIEWS_FAILS)/other_grade.sdc
	$(call views_expect_fail,$(call check_views_timing,func_$(GRADE),$(VIEW).v,$(VIEW).spef,$(VIEWS_FAILS)/other_grade.sdc),$(VIEWS_FAILS)/other_grade.log,^check_views: timing func_$(GRADE) FAIL clk_pix has a period of [0-9.]+ ps$(comma) and the grade sets,the functional view of grade $(VIEWS_OTHER_GRADE) read at grade $(GRADE))

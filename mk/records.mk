# LAYOUT FIGURES
# The figures of the integration notes that are read from the final
# layout, written as fragments that the notes include. The layout is read
# as it stands and never rebuilt, so FLOW=/path works on a finished build.
include mk/grades.mk
RECORDS ?= build/records
RECORDS_WORK := $(RECORDS)/work
RECORDS_DOC ?= doc/generated
RECORDS_THREADS ?= 4
RECORDS_FRAGMENTS := outline pins keepout monitor_supply macros straps spares scan_chains port_slack clock_arrival
RECORDS_FILES := $(foreach name,$(RECORDS_FRAGMENTS),$(RECORDS)/$(name).rst)
RECORDS_INPUTS := $(FLOW)/9_final.odb $(FLOW)/9_final.spef $(FLOW)/pins.tcl
RECORDS_SPOILED := $(RECORDS_WORK)/spoiled

# Port slack is taken at SS and FF at every grade. The clock arrivals
# don't depend on the period and come from the flow's grade, which alone
# gets the TT session.
RECORDS_CLOCK_GRADE ?= 1300
RECORDS_SESSIONS := layout $(foreach grade,$(GRADES),SS_$(grade) FF_$(grade)) TT_$(RECORDS_CLOCK_GRADE)
records_grades = $(foreach grade,$(GRADES),$(grade)=$(call grade_period_ps,$(grade)))

.PHONY: records check-records check-records-fails

records: $(RECORDS_FILES)

$(RECORDS_WORK)/inputs.stamp: FORCE
	@for file in $(RECORDS_INPUTS); do \
		test -s $$file || { echo "records: $$file is missing"; exit 1; }; \
	done
	@$(STAMP) $@ $(RECORDS_INPUTS) -- $(foreach grade,$(GRADES),$(call grade_sdc,$(grade),func) $(call grade_vars,$(grade),func))

# One tool session for the geometry and one for each corner and grade,
# with the grade's functional constraints in the order that sign-off
# reads them
records_session_grade = $(word 2,$(subst _, ,$(1)))

$(RECORDS_WORK)/%.done: $(RECORDS_WORK)/inputs.stamp scripts/layout_figures.tcl flow/setup.tcl flow/stitch.tcl $(SDC_FILES) \
		$(foreach grade,$(GRADES),$(GRADE_CONFIG_$(grade)))
	@rm -f $@
	@start=$$(date +%s); \
	FIGURES_SESSION=$(firstword $(subst _, ,$*)) FIGURES_GRADE=$(call records_session_grade,$*) FIGURES_OUT=$(RECORDS_WORK) \
	FIGURES_ODB=$(FLOW)/9_final.odb FIGURES_SPEF=$(FLOW)/9_final.spef FIGURES_PINS=$(FLOW)/pins.tcl \
	$(if $(call records_session_grade,$*),FIGURES_SDC="$(call grade_sdc,$(call records_session_grade,$*),func)" \
		$(call grade_vars,$(call records_session_grade,$*),func)) \
	THREADS=$(RECORDS_THREADS) FLOW_SCRIPTS=flow \
	openroad -no_init -exit scripts/layout_figures.tcl > $(RECORDS_WORK)/$*.log 2>&1 || \
		{ tail -20 $(RECORDS_WORK)/$*.log; echo "records: session $* failed, see $(RECORDS_WORK)/$*.log"; exit 1; }; \
	grep -h "^figures:" $(RECORDS_WORK)/$*.log; \
	echo "records: session $* took $$(( $$(date +%s) - start )) s at $(RECORDS_THREADS) threads"
	@touch $@

$(RECORDS_FILES) &: $(foreach session,$(RECORDS_SESSIONS),$(RECORDS_WORK)/$(session).done) scripts/layout_figures.py
	$(PYTHON) scripts/layout_figures.py --tables $(RECORDS_WORK) --out $(RECORDS) \
		$(foreach grade,$(records_grades),--grade $(grade)) --clock-grade $(RECORDS_CLOCK_GRADE)

# Every committed fragment must equal the one written from the layout,
# and each must have its counterpart
define records_compare
status=0; \
for file in $(RECORDS_FILES); do \
	committed=$(1)/$$(basename $$file); \
	if [ ! -f $$committed ]; then \
		echo "records: $$committed is missing"; status=1; \
	elif ! diff -u $$committed $$file; then \
		echo "records: $$committed differs from the figures of $(FLOW)"; status=1; \
	fi; \
done; \
for committed in $(1)/*.rst; do \
	test -f $(RECORDS)/$$(basename $$committed) || { echo "records: $$committed is written by no rule"; status=1; }; \
done; \
if [ $$status -ne 0 ]; then echo "check-records: FAIL"; exit 1; fi; \
echo "check-records: $(words $(RECORDS_FILES)) fragments in $(1) match $(FLOW)"
endef

check-records: $(RECORDS_FILES)
	@$(call records_compare,$(RECORDS_DOC))

# Bad input: the fragments just written, with the first figure of the
# clock arrivals raised by one
check-records-fails: $(RECORDS_FILES)
	@rm -rf $(RECORDS_SPOILED)
	@mkdir -p $(RECORDS_SPOILED)
	@cp $(RECORDS_FILES) $(RECORDS_SPOILED)
	@awk 'NR > 1 && !done && match($$0, /[0-9]+\.[0-9]+/) { \
		$$0 = substr($$0, 1, RSTART - 1) (substr($$0, RSTART, RLENGTH) + 1) substr($$0, RSTART + RLENGTH); done = 1 } 1' \
		$(RECORDS)/clock_arrival.rst > $(RECORDS_SPOILED)/clock_arrival.rst
	@if cmp -s $(RECORDS)/clock_arrival.rst $(RECORDS_SPOILED)/clock_arrival.rst; then \
		echo "check-records-fails: the spoiled copy equals the original"; exit 1; fi
	@if ( $(call records_compare,$(RECORDS_SPOILED)) ) > $(RECORDS_WORK)/spoiled.log 2>&1; then \
		cat $(RECORDS_WORK)/spoiled.log; echo "check-records-fails: check-records passed a changed figure"; exit 1; fi
	@grep -E '^[-+][^-+]|differs' $(RECORDS_WORK)/spoiled.log || { cat $(RECORDS_WORK)/spoiled.log; exit 1; }
	@echo "check-records: fails on a changed figure, as it must"

# WORST PATHS
# The ten worst endpoints of setup at SS at every grade, and of hold at
# SS, TT and FF in both modes, each in its own session, on the final
# layout and its SPEF. Hold in the functional mode runs at every grade,
# since the period can enter a path between the two clocks. The mode's
# constraint files are read in sign-off's order, from PATHS_SDC_ROOT.
include mk/grades.mk
PATHS := build/records/worst_paths
PATHS_RECORD := build/records/worst_paths.rst
PATHS_ODB ?= $(FLOW)/9_final.odb
PATHS_SPEF ?= $(FLOW)/9_final.spef
PATHS_SDC_ROOT ?= .
PATHS_RUN ?= commit $(shell git rev-parse --short HEAD)
PATHS_COUNT := 10
PATHS_THREADS ?= 4
PATHS_SESSIONS := $(foreach grade,$(GRADES),func_SS_max_$(grade)) \
	$(foreach corner,SS TT FF,$(foreach grade,$(GRADES),func_$(corner)_min_$(grade))) \
	$(foreach corner,SS TT FF,shift_$(corner)_min)

# Sign-off's output folder of each grade (PATHS_SIGNOFF_1300=build/signoff/NAME),
# whose reports the record is compared with
PATHS_SIGNOFF_1188 ?=
PATHS_SIGNOFF_1300 ?=

# A session's mode, corner, delay and grade come from its name. The shift
# mode is the same in every configuration.
paths_word = $(word $(2),$(subst _, ,$(1)))
paths_grade = $(or $(call paths_word,$(1),4),$(GRADE))
paths_config = $(PATHS_SDC_ROOT)/$(GRADE_CONFIG_$(call paths_grade,$(1)))
paths_sdc = $(call config_mode,$(call paths_config,$(1)),$(call paths_word,$(1),1),sdc)
paths_vars = $(call config_mode,$(call paths_config,$(1)),$(call paths_word,$(1),1),vars)
paths_env = PATHS_MODE=$(call paths_word,$(1),1) PATHS_CORNER=$(call paths_word,$(1),2) PATHS_DELAY=$(call paths_word,$(1),3) \
	PATHS_GRADE=$(call paths_word,$(1),4) PATHS_COUNT=$(PATHS_COUNT) PATHS_ODB=$(PATHS_ODB) PATHS_SPEF=$(PATHS_SPEF) \
	PATHS_SDC_ROOT=$(PATHS_SDC_ROOT) PATHS_SDC="$(call paths_sdc,$(1)) $(2)" $(call paths_vars,$(1)) \
	THREADS=$(PATHS_THREADS) FLOW_SCRIPTS=flow

.PHONY: worst-paths worst-paths-fails

worst-paths: $(PATHS_RECORD)

$(PATHS)/inputs.stamp: FORCE
	@for file in $(PATHS_ODB) $(PATHS_SPEF) $(foreach grade,$(GRADES),$(PATHS_SDC_ROOT)/$(GRADE_CONFIG_$(grade))); do \
		test -s $$file || { echo "worst paths: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(PATHS)
	@$(STAMP) $@ $(PATHS_ODB) $(PATHS_SPEF) scripts/worst_paths.tcl flow/setup.tcl \
		$(wildcard $(PATHS_SDC_ROOT)/constraints/*.sdc) $(foreach grade,$(GRADES),$(PATHS_SDC_ROOT)/$(GRADE_CONFIG_$(grade)))

# One session per table
$(PATHS)/%.tsv: $(PATHS)/inputs.stamp
	@$(call paths_env,$*) PATHS_TSV=$@.part \
	openroad -no_init -exit scripts/worst_paths.tcl > $(PATHS)/$*.log 2>&1 || { tail -20 $(PATHS)/$*.log; echo "worst paths: $* failed, see $(PATHS)/$*.log"; exit 1; }
	@grep "^worst paths:" $(PATHS)/$*.log
	@test -s $@.part || { echo "worst paths: $* wrote no table"; exit 1; }
	@mv $@.part $@

paths_grades = $(foreach grade,$(GRADES),--grade $(grade)=$(call grade_period_ps,$(grade)))

$(PATHS_RECORD): $(foreach session,$(PATHS_SESSIONS),$(PATHS)/$(session).tsv) scripts/worst_paths.py
	$(PYTHON) scripts/worst_paths.py --folder $(PATHS) --out $@ --run "$(PATHS_RUN)" $(paths_grades) \
		$(foreach grade,$(GRADES),$(if $(PATHS_SIGNOFF_$(grade)),--signoff $(grade)=$(PATHS_SIGNOFF_$(grade))))

# Bad inputs: the shift session with scan_en held at 1 again must stop on
# the flops behind the clock gates, and the record must refuse a setup
# table of one grade filed under the other
PATHS_SWAPPED := $(PATHS)/fails/swapped

worst-paths-fails: $(PATHS)/inputs.stamp $(foreach session,$(PATHS_SESSIONS),$(PATHS)/$(session).tsv)
	@mkdir -p $(PATHS)/fails
	@echo 'set_case_analysis 1 [get_ports scan_en]' > $(PATHS)/fails/held_scan_en.sdc
	@if $(call paths_env,shift_FF_min,$(abspath $(PATHS)/fails/held_scan_en.sdc)) PATHS_TSV=$(PATHS)/fails/shift_FF_min.tsv \
		openroad -no_init -exit scripts/worst_paths.tcl > $(PATHS)/fails/shift_FF_min.log 2>&1; then \
		echo "worst paths: passed a shift mode with scan_en held at 1"; exit 1; fi
	@grep -E "^worst paths: [0-9]+ flops see no rising clock edge" $(PATHS)/fails/shift_FF_min.log
	@echo "worst paths: fails on a shift mode with scan_en held at 1, as it must"
	@rm -rf $(PATHS_SWAPPED) && mkdir -p $(PATHS_SWAPPED)
	@cp $(foreach session,$(PATHS_SESSIONS),$(PATHS)/$(session).tsv) $(PATHS_SWAPPED)
	@cp $(PATHS)/func_SS_max_$(lastword $(GRADES)).tsv $(PATHS_SWAPPED)/func_SS_max_$(firstword $(GRADES)).tsv
	@if $(PYTHON) scripts/worst_paths.py --folder $(PATHS_SWAPPED) --out $(PATHS_SWAPPED).rst --run "a bad input" \
		$(paths_grades) > $(PATHS_SWAPPED).log 2>&1; then \
		echo "worst paths: passed the setup table of grade $(lastword $(GRADES)) as grade $(firstword $(GRADES))"; exit 1; fi
	@grep -E "^worst paths: the func SS max session of grade $(firstword $(GRADES)) times clk_pix at" $(PATHS_SWAPPED).log
	@echo "worst paths: fails on a setup table of the wrong grade, as it must"

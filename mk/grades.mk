# SPEED GRADES
# One layout is signed off at two pixel-pair periods. Each grade has its
# sign-off configuration, whose functional mode sets PIX_PERIOD_PS, and
# its bench cases. A check that depends on the period runs at GRADE and
# keeps its results in a folder of that grade, and CHECK-GRADE runs it at
# another (make check-power-1188).
ifndef grades_read
grades_read := 1

GRADES := 1188 1300
GRADE ?= 1300
GRADE_CONFIG_1188 ?= signoff/$(TOP).toml
GRADE_CONFIG_1300 ?= signoff/$(TOP)_1300.toml
GRADE_CASES_1188 ?= tests/cases
GRADE_CASES_1300 ?= tests/cases_1300
BENCH_LAYOUT_REVISION ?= 2
comma := ,

ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE is $(GRADE), which is none of $(GRADES))
endif

# A mode's constraint files, and its variables as NAME=VALUE words, in a
# grade's configuration
config_mode = $(shell $(PYTHON) -c 'import sys, tomllib; \
	mode = next(mode for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"] if mode["name"] == sys.argv[2]); \
	print(" ".join(mode["sdc"]) if sys.argv[3] == "sdc" else " ".join(f"{name}={value}" for name, value in mode.get("vars", {}).items()))' \
	$(1) $(2) $(3))
grade_sdc = $(call config_mode,$(GRADE_CONFIG_$(1)),$(2),sdc)
grade_vars = $(call config_mode,$(GRADE_CONFIG_$(1)),$(2),vars)
grade_period_ps = $(patsubst PIX_PERIOD_PS=%,%,$(filter PIX_PERIOD_PS=%,$(call grade_vars,$(1),func)))

# THIS GRADE
# The configuration is read on first use, and once, so that targets
# without a bench or a timing session don't wait for it
GRADE_CONFIG := $(GRADE_CONFIG_$(GRADE))
GRADE_CASES := $(GRADE_CASES_$(GRADE))
GRADE_FUNC_SDC = $(eval GRADE_FUNC_SDC := $(call grade_sdc,$(GRADE),func))$(GRADE_FUNC_SDC)
GRADE_FUNC_VARS = $(eval GRADE_FUNC_VARS := $(call grade_vars,$(GRADE),func))$(GRADE_FUNC_VARS)
GRADE_PERIOD_PS = $(eval GRADE_PERIOD_PS := $(patsubst PIX_PERIOD_PS=%,%,$(filter PIX_PERIOD_PS=%,$(GRADE_FUNC_VARS))))$(GRADE_PERIOD_PS)
GRADE_PERIOD_NS = $(eval GRADE_PERIOD_NS := $(shell awk 'BEGIN { if ("$(GRADE_PERIOD_PS)" != "") printf "%.4f", $(or $(GRADE_PERIOD_PS),0) / 1000 }'))$(GRADE_PERIOD_NS)

# The locked bench defaults to another case folder and revision, so every
# run names both. It rounds half the period to a whole picosecond.
BENCH_PLUSARGS = $(if $(GRADE_PERIOD_NS),,$(error $(GRADE_CONFIG) sets no PIX_PERIOD_PS in its functional mode))+period_ns=$(GRADE_PERIOD_NS) \
	+cases=$(GRADE_CASES) +layout_revision=$(BENCH_LAYOUT_REVISION)

# TARGET-GRADE runs TARGET at that grade. The files that the grades share
# are its prerequisites, so that two grades under make -j never build
# them at once.
define at_grade
.PHONY: $(1)-$(2)
$(1)-$(2): $(3)
	+@$$(MAKE) --no-print-directory $(1) GRADE=$(2)
endef

# TARGET-grades runs it at every grade. A % in the prerequisites stands
# for the grade.
define at_grades
.PHONY: $(1)-grades
$(1)-grades: $(foreach grade,$(GRADES),$(1)-$(grade))
$(foreach grade,$(GRADES),$(eval $(call at_grade,$(1),$(grade),$(subst %,$(grade),$(2)))))
endef

endif

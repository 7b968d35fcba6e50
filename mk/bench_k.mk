# OTHER ITERATION COUNTS
# The bench and the design are built from copies with ITERATIONS changed,
# one build per K, and each runs the model's workload case for its K at
# the grade, with the logs of each grade in a folder of their own
include mk/grades.mk
BENCH_K := build/bench_k
BENCH_K_RUNS := $(BENCH_K)/$(GRADE)
BENCH_K_VALUES ?= 3 5 6
BENCH_K_THREADS ?= 4
BENCH_K_ENV = PYTHON=$(or $(PYTHON),python3) BENCH_K_THREADS=$(BENCH_K_THREADS) BENCH_PLUSARGS="$(BENCH_PLUSARGS)"
BENCH_K_SOURCES := $(wildcard rtl/*.sv sim/*.sv) tb/rosella_dls_tb.sv design.json scripts/bench_k.sh scripts/bench_k_edit.py

.PHONY: bench-k bench-k-fails $(foreach k,$(BENCH_K_VALUES),bench-k$(k))

$(BENCH_K)/K%/sim: $(BENCH_K_SOURCES)
	$(BENCH_K_ENV) scripts/bench_k.sh build $* $(@D)

# Every K runs under make -k even after a failure
bench-k: $(foreach k,$(BENCH_K_VALUES),bench-k$(k))

$(foreach k,$(BENCH_K_VALUES),bench-k$(k)): bench-k%: $(BENCH_K)/K%/sim
	$(BENCH_K_ENV) scripts/bench_k.sh run $* $(<D) k$*_workload $(BENCH_K_RUNS)/K$*

# BAD INPUTS
# A top whose default was already edited, a top with the default twice,
# the K = 5 bench with the design left at K = 4, the K = 5 build on the
# K = 3 case, and a run limit too short for any run. The builds are
# shared by the grades and have folders of their own, so that this
# target and bench-k can run at once.
BENCH_K_FAILS := $(BENCH_K)/fails
BENCH_K_FAILS_RUNS := $(BENCH_K_FAILS)/$(GRADE)
BENCH_K_EDIT = $(or $(PYTHON),python3) scripts/bench_k_edit.py $(BENCH_K_FAILS_RUNS)/$(1).sv $(BENCH_K_FAILS_RUNS)/$(1).K5.sv \
	'parameter int ITERATIONS = 4,' 'parameter int ITERATIONS = 5,'
BENCH_K_RUN = $(BENCH_K_ENV) $(2) scripts/bench_k.sh run 5 $(BENCH_K_FAILS)/$(1) $(3) $(BENCH_K_FAILS_RUNS)/$(1)

$(BENCH_K_FAILS)/K5_design_K4/sim: $(BENCH_K_SOURCES)
	$(BENCH_K_ENV) scripts/bench_k.sh build 5 $(@D) 4

$(BENCH_K_FAILS)/K5/sim: $(BENCH_K_SOURCES)
	$(BENCH_K_ENV) scripts/bench_k.sh build 5 $(@D)

# Runs a command on a bad input into a log, and fails unless the command
# fails with the given line
define bench_k_expect_fail
@if { $(1); } > $(2) 2>&1; then \
	cat $(2); echo "bench-k: passed a bad input, see $(2)"; exit 1; fi
@grep -E '$(3)' $(2) || { tail -20 $(2); echo "bench-k: failed otherwise than expected, see $(2)"; exit 1; }
endef

bench-k-fails: $(BENCH_K_FAILS)/K5_design_K4/sim $(BENCH_K_FAILS)/K5/sim
	@mkdir -p $(BENCH_K_FAILS_RUNS)
	@sed 's/parameter int ITERATIONS = 4,/parameter int ITERATIONS = 5,/' rtl/rosella_dls.sv > $(BENCH_K_FAILS_RUNS)/edited.sv
	@sed 's/^  parameter int RING_NODE = 0$$/  parameter int ITERATIONS = 4,\n&/' rtl/rosella_dls.sv > $(BENCH_K_FAILS_RUNS)/twice.sv
	$(call bench_k_expect_fail,$(call BENCH_K_EDIT,edited),$(BENCH_K_FAILS_RUNS)/edited.log,^bench_k: FAIL .* found 0 times)
	$(call bench_k_expect_fail,$(call BENCH_K_EDIT,twice),$(BENCH_K_FAILS_RUNS)/twice.log,^bench_k: FAIL .* found 2 times)
	$(call bench_k_expect_fail,$(call BENCH_K_RUN,K5_design_K4,,k5_workload),$(BENCH_K_FAILS_RUNS)/design_K4.log,^BENCH FAIL [0-9]+ mismatches)
	$(call bench_k_expect_fail,$(call BENCH_K_RUN,K5,,k3_workload),$(BENCH_K_FAILS_RUNS)/wrong_case.log,^BENCH FAIL .*is for K = 3$(comma) the bench instantiates K = 5)
	$(call bench_k_expect_fail,$(call BENCH_K_RUN,K5,BENCH_K_RUN_TIMEOUT=0.05,k5_workload),$(BENCH_K_FAILS_RUNS)/time_out.log,^bench-k K=5: FAIL k5_workload timed out)
	@echo "bench-k: fails on every bad input, as it must"

# GRADES
$(eval $(call at_grades,bench-k,$(foreach k,$(BENCH_K_VALUES),$(BENCH_K)/K$(k)/sim)))
$(eval $(call at_grades,bench-k-fails,$(BENCH_K_FAILS)/K5_design_K4/sim $(BENCH_K_FAILS)/K5/sim))

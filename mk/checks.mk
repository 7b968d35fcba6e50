# PROJECT CHECKS
# The database, netlists and SPEF are variables, so that the same checks
# run on the placed and on the final layout
include mk/grades.mk
CHECKS := build/checks
CHECKS_ODB ?= $(FLOW)/6_placed.odb
CHECKS_SPEF ?=
CHECKS_SYNTH ?= $(FLOW)/1_synth.v
CHECKS_FUNC_SDC ?= $(GRADE_FUNC_SDC)
CHECKS_FLOW_SDC ?= $(firstword $(FLOW_SDC))
CHECKS_POWER_CORNER ?= TT
CHECKS_THREADS ?= 4
CHECKS_TB ?= tb/rosella_dls_tb.sv

CHECKS_OPENROAD := THREADS=$(CHECKS_THREADS) FLOW_SCRIPTS=flow openroad -no_init -exit
CHECKS_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -j $(CHECKS_THREADS)
CHECKS_MACRO_MODELS := $(wildcard sim/fakeram*_model.sv)
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Each database gets its own folder, so that placed and final results
# stand side by side
LAYOUT := $(CHECKS)/$(basename $(notdir $(CHECKS_ODB)))
CHECKS_NETLIST ?= $(LAYOUT)/netlist.v
RESET_FLOP := u_reset_pix.stage1$$_DFF_P_

.PHONY: checks checks-fails check-power check-power-fails power-activity check-gating check-gating-fails \
	check-xcheck check-xcheck-fails check-scan check-scan-fails check-shift-timing check-shift-timing-fails

# Power runs at every grade, and the checks that don't depend on the
# period run once
checks: check-power-grades check-gating check-xcheck check-scan check-shift-timing

checks-fails: check-power-fails-grades check-gating-fails check-xcheck-fails check-scan-fails check-shift-timing-fails

# Runs a command into a log, and prints the log's report from its first
# line that starts with the given word
define run_check
@mkdir -p $(dir $(2))
@{ $(1); } > $(2) 2>&1 && status=0 || status=$$?; \
sed -n '/^$(3):/,$$p' $(2); \
if [ $$status -ne 0 ]; then \
	grep -q '^$(3):' $(2) || tail -20 $(2); \
	echo "$(3): FAIL (exit $$status), see $(2)"; exit 1; \
fi
endef

# Runs a check on a bad input and fails unless the check fails with the
# given line
define expect_fail
@mkdir -p $(dir $(2))
@if { $(1); } > $(2) 2>&1; then \
	echo "$(4): the check passed a bad input, see $(2)"; exit 1; fi
@grep -E '$(3)' $(2) || { tail -20 $(2); echo "$(4): failed otherwise than expected, see $(2)"; exit 1; }
@echo "$(4): fails on the bad input, as it must"
endef

# DESIGN
# The database is copied once, so that a flow run in between cannot mix
# two versions of the design
$(LAYOUT)/design.stamp: FORCE
	@$(STAMP) $@ $(CHECKS_ODB) -- $(CHECKS_ODB)

$(LAYOUT)/design.odb: $(LAYOUT)/design.stamp
	cp $(CHECKS_ODB) $@

$(LAYOUT)/netlist.v: $(LAYOUT)/design.odb scripts/write_netlist.tcl
	$(call run_check,CHECK_ODB=$< CHECK_NETLIST=$@ $(CHECKS_OPENROAD) scripts/write_netlist.tcl,$(LAYOUT)/netlist.log,netlist)

# CELL MODELS
# Two-state models from Liberty with a clock gate of our own, for
# Verilator; the kit's four-state models under each Vt's names, for Icarus
$(CHECKS)/models/cells.v: scripts/cell_models.tcl
	@mkdir -p $(@D)
	CELL_MODELS=$@ yosys -q -c scripts/cell_models.tcl

# Flop outputs get 10 ps, so that flops behind a clock gate sample the
# old value of a flop on the free clock in a simulation without delays
$(CHECKS)/models/kit_cells.v:
	@mkdir -p $(@D)
	@for vt in R L SL; do \
		for file in $(KIT_VERILOG)/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v; do \
			sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
				-e 's/^\tbuf (\(QN\?\), \(int_fwire_IQN\?\));/\tbuf #0.01 (\1, \2);/' $$file; \
		done; \
	done > $@
	@echo "kit models: $$(grep -c '^module' $@) cells in $@"

# POWER
# The bench runs on the netlist at the grade's period and records its
# inputs. The run is then replayed with SAIF tracing, since Verilator
# cannot trace the bench itself, over the window that the bench printed.
# Both simulations serve every grade.
POWER_SIMS := $(LAYOUT)/power
POWER := $(POWER_SIMS)/$(GRADE)
POWER_RUNS := workload idle partial
power_window = $(if $(filter workload,$(1)),full,$(1))

$(POWER_SIMS)/record/sim: $(CHECKS_NETLIST) $(CHECKS)/models/cells.v $(CHECKS_MACRO_MODELS) $(CHECKS_TB) scripts/power_record.sv
	@mkdir -p $(@D)
	$(call run_check,$(CHECKS_VERILATOR) --top-module power_record --Mdir $(@D) -o sim $^,$(POWER_SIMS)/record.log,power)

$(POWER_SIMS)/replay/sim: $(CHECKS_NETLIST) $(CHECKS)/models/cells.v $(CHECKS_MACRO_MODELS) scripts/power_replay.sv
	@mkdir -p $(@D)
	$(call run_check,$(CHECKS_VERILATOR) --trace-saif --trace-underscore --top-module power_replay --Mdir $(@D) -o sim $^,$(POWER_SIMS)/replay.log,power)

# The grade's configuration holds its period, so the bench runs again
# when it or the plusargs change
$(POWER)/bench.stamp: FORCE
	@$(STAMP) $@ $(GRADE_CONFIG) -- $(BENCH_PLUSARGS)

# Every run's window, stimulus and pin activity
$(POWER)/activity.done: $(POWER_SIMS)/record/sim $(POWER_SIMS)/replay/sim $(POWER)/bench.stamp scripts/power_activity.sh \
		scripts/saif_pins.py scripts/netlist.py $(foreach run,$(POWER_RUNS),$(wildcard $(GRADE_CASES)/$(run)/*))
	$(call run_check,PYTHON=$(PYTHON) BENCH_PLUSARGS="$(BENCH_PLUSARGS)" \
		scripts/power_activity.sh $(POWER_SIMS) $(POWER) $(CHECKS_NETLIST) $(TOP) $(POWER_RUNS),$(POWER)/activity.log,power)
	@touch $@

power-activity: $(POWER)/activity.done

power_activity = $(foreach run,$(POWER_RUNS),$(call power_window,$(run)) $(POWER)/$(run).saif $(POWER)/$(run).names.tcl)
power_windows = $(foreach run,$(POWER_RUNS),$(run) $$(cat $(POWER)/$(run).window | tr ' ' -) ps)
power_env = CHECK_ODB=$(LAYOUT)/design.odb CHECK_NETLIST=$(CHECKS_NETLIST) CHECK_SPEF=$(CHECKS_SPEF) \
	CHECK_CORNER=$(CHECKS_POWER_CORNER) CHECK_SDC="$(CHECKS_FUNC_SDC)" CHECK_GRADE=$(GRADE) $(GRADE_FUNC_VARS)

check-power: $(LAYOUT)/design.odb $(POWER)/activity.done
	$(call run_check,$(power_env) CHECK_ACTIVITY="$(power_activity)" CHECK_WINDOWS="$(power_windows)" \
		$(CHECKS_OPENROAD) scripts/power.tcl,$(POWER)/power.log,power)

# Bad inputs: the idle run with scan_en (bit 17 of the recorded inputs)
# held high, so that every clock gate stays open, and this grade's
# activity timed at the other grade's period
POWER_FAILS := $(POWER)/fails
POWER_OTHER_GRADE := $(firstword $(filter-out $(GRADE),$(GRADES)))

check-power-fails: $(LAYOUT)/design.odb $(POWER)/activity.done
	@mkdir -p $(POWER_FAILS)
	@$(PYTHON) scripts/bad_input.py stimulus-bit $(POWER)/idle.stim $(POWER_FAILS)/idle.stim 17 1
	@read start end < $(POWER)/idle.window; \
	$(POWER_SIMS)/replay/sim +stimulus=$(POWER_FAILS)/idle.stim +saif=$(POWER_FAILS)/idle.nets.saif \
		+start_ps=$$start +end_ps=$$end > $(POWER_FAILS)/idle.replay.log 2>&1 && \
	$(PYTHON) scripts/saif_pins.py --netlist $(CHECKS_NETLIST) --top $(TOP) --saif $(POWER_FAILS)/idle.nets.saif \
		--scope power_replay/dut --start-ps $$start --end-ps $$end --out $(POWER_FAILS)/idle.saif \
		--tcl $(POWER_FAILS)/idle.names.tcl
	$(call expect_fail,$(power_env) CHECK_WINDOWS="idle with scan_en held high" \
		CHECK_ACTIVITY="full $(POWER)/workload.saif $(POWER)/workload.names.tcl idle $(POWER_FAILS)/idle.saif $(POWER_FAILS)/idle.names.tcl partial $(POWER)/partial.saif $(POWER)/partial.names.tcl" \
		$(CHECKS_OPENROAD) scripts/power.tcl,$(POWER_FAILS)/power.log,^idle / full .*FAIL,check-power)
	$(call expect_fail,$(power_env) PIX_PERIOD_PS=$(call grade_period_ps,$(POWER_OTHER_GRADE)) CHECK_ACTIVITY="$(power_activity)" \
		CHECK_WINDOWS="$(power_windows)" $(CHECKS_OPENROAD) scripts/power.tcl,$(POWER_FAILS)/other_period.log,^power: FAIL clk_pix .* ps in the activity of,check-power)

# GATED FLOPS AND SLVT
check-gating: $(LAYOUT)/design.odb
	$(call run_check,CHECK_ODB=$< $(CHECKS_OPENROAD) scripts/gating.tcl,$(LAYOUT)/gating.log,gating)

# Bad input: the database with its clock gates taken out and every cell
# swapped to SLVT
check-gating-fails: $(LAYOUT)/design.odb
	@mkdir -p $(LAYOUT)/fails
	@CHECK_ODB=$< CHECK_OUT=$(LAYOUT)/fails/open_gates.odb $(CHECKS_OPENROAD) scripts/open_gates.tcl \
		> $(LAYOUT)/fails/open_gates.log 2>&1 || { tail -20 $(LAYOUT)/fails/open_gates.log; exit 1; }
	$(call expect_fail,CHECK_ODB=$(LAYOUT)/fails/open_gates.odb $(CHECKS_OPENROAD) scripts/gating.tcl,$(LAYOUT)/fails/gating.log,^(flops behind|SLVT) .*FAIL,check-gating)

# FOUR-STATE RESET
# Icarus on the synthesized netlist with the kit's models: no control
# output may be unknown once the resets have acted
XCHECK := $(CHECKS)/xcheck

# The netlist is copied once, as the database is
$(XCHECK)/synth.stamp: FORCE
	@$(STAMP) $@ $(CHECKS_SYNTH) -- $(CHECKS_SYNTH)

$(XCHECK)/synth.v: $(XCHECK)/synth.stamp
	cp $(CHECKS_SYNTH) $@

$(XCHECK)/%.vvp: $(XCHECK)/%.v $(CHECKS)/models/kit_cells.v $(CHECKS_MACRO_MODELS) tb/xcheck_tb.sv
	iverilog -g2012 -s xcheck_tb -o $@ $(CHECKS)/models/kit_cells.v $< $(CHECKS_MACRO_MODELS) tb/xcheck_tb.sv \
		2>&1 | grep -v 'ifnone with an edge-sensitive path' || true
	@test -s $@

check-xcheck: $(XCHECK)/synth.vvp
	$(call run_check,vvp -n $< && grep -q '^XCHECK PASS' $(XCHECK)/synth.log,$(XCHECK)/synth.log,xcheck)

# Bad input: the netlist with the clock of the pixel reset synchronizer's
# first flop tied low, so that the pixel reset never acts
$(XCHECK)/no_reset.v: $(XCHECK)/synth.v scripts/bad_input.py
	@$(PYTHON) scripts/bad_input.py tie-pin $< $@ '$(RESET_FLOP)' CLK "1'b0"

check-xcheck-fails: $(XCHECK)/no_reset.vvp
	$(call expect_fail,vvp -n $< && grep -q '^XCHECK PASS' $(XCHECK)/no_reset.log,$(XCHECK)/no_reset.log,^XCHECK FAIL,check-xcheck)

# SCAN SHIFT
# The chains are traced on the netlist, and a pattern is shifted through
# all of them in Icarus with scan_en and test_mode high
SCAN := $(LAYOUT)/scan

$(SCAN)/%.chains: scripts/scan_chains.py scripts/netlist.py
	@mkdir -p $(@D)
	$(call run_check,$(PYTHON) scripts/scan_chains.py --netlist $(SCAN_NETLIST) --top $(TOP) --chains 16 --out $@,$(SCAN)/$*.trace.log,chain)

$(SCAN)/%.vvp: $(CHECKS)/models/kit_cells.v $(CHECKS_MACRO_MODELS) tb/scan_shift_tb.sv
	@mkdir -p $(@D)
	iverilog -g2012 -s scan_shift_tb -o $@ $(CHECKS)/models/kit_cells.v $(SCAN_NETLIST) $(CHECKS_MACRO_MODELS) tb/scan_shift_tb.sv \
		2>&1 | grep -v 'ifnone with an edge-sensitive path' || true
	@test -s $@

$(SCAN)/design.chains $(SCAN)/design.vvp: SCAN_NETLIST = $(CHECKS_NETLIST)
$(SCAN)/design.chains $(SCAN)/design.vvp: $(CHECKS_NETLIST)

check-scan: $(SCAN)/design.chains $(SCAN)/design.vvp
	$(call run_check,vvp -n $(SCAN)/design.vvp +chains=$(SCAN)/design.chains && grep -q '^SCAN PASS' $(SCAN)/design.log,$(SCAN)/design.log,scan)

# Bad input: the netlist with the scan enable of one flop tied low
$(SCAN)/one_flop_off.v: $(CHECKS_NETLIST) scripts/bad_input.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/bad_input.py tie-pin $< $@ '$(RESET_FLOP)' SE "1'b0"

$(SCAN)/one_flop_off.chains $(SCAN)/one_flop_off.vvp: SCAN_NETLIST = $(SCAN)/one_flop_off.v
$(SCAN)/one_flop_off.chains $(SCAN)/one_flop_off.vvp: $(SCAN)/one_flop_off.v

check-scan-fails: $(SCAN)/one_flop_off.chains $(SCAN)/one_flop_off.vvp
	$(call expect_fail,vvp -n $(SCAN)/one_flop_off.vvp +chains=$(SCAN)/one_flop_off.chains && grep -q '^SCAN PASS' $(LAYOUT)/fails/scan.log,$(LAYOUT)/fails/scan.log,^SCAN FAIL,check-scan)

# SHIFT-MODE TIMING
# The flow's constraints with both clocks at the shift period and the
# scan controls free, at the slow and the fast corner
SHIFT_TIMING := $(LAYOUT)/shift_timing
shift_env = CHECK_ODB=$(LAYOUT)/design.odb CHECK_SPEF=$(CHECKS_SPEF) CHECK_FLOW_SDC=$(CHECKS_FLOW_SDC)

check-shift-timing: $(LAYOUT)/design.odb
	@mkdir -p $(SHIFT_TIMING)/SS $(SHIFT_TIMING)/FF
	@status=0; for corner in SS FF; do \
		$(shift_env) CHECK_CORNER=$$corner CHECK_DIR=$(SHIFT_TIMING)/$$corner CHECK_EXTRA_SDC= \
			$(CHECKS_OPENROAD) scripts/shift_timing.tcl > $(SHIFT_TIMING)/$$corner.log 2>&1 || status=1; \
		sed -n '/^shift timing:/,/^shift timing [A-Z]*:/p' $(SHIFT_TIMING)/$$corner.log; \
		grep -q "^shift timing $$corner:" $(SHIFT_TIMING)/$$corner.log || { tail -20 $(SHIFT_TIMING)/$$corner.log; status=1; }; \
	done; exit $$status

# Bad input: shift constraints that hold scan_en and test_mode at 1
check-shift-timing-fails: $(LAYOUT)/design.odb
	@mkdir -p $(LAYOUT)/fails/shift_timing
	$(call expect_fail,$(shift_env) CHECK_CORNER=SS CHECK_DIR=$(LAYOUT)/fails/shift_timing \
		CHECK_EXTRA_SDC=tests/cases/checks/held_scan_en.sdc $(CHECKS_OPENROAD) scripts/shift_timing.tcl,$(LAYOUT)/fails/shift_timing.log,^scan flops unclocked .*FAIL,check-shift-timing)

# GRADES
$(eval $(call at_grades,power-activity,$(LAYOUT)/design.odb $(POWER_SIMS)/record/sim $(POWER_SIMS)/replay/sim))
$(eval $(call at_grades,check-power,power-activity-%))
$(eval $(call at_grades,check-power-fails,power-activity-%))

# The grades' figures side by side, from each grade's log
check-power-grades:
	@{ \
		echo "Standard-cell power of $(CHECKS_ODB) at each grade (make check-power-grades), in mW"; \
		printf '%-6s %8s %9s %9s %9s %10s %13s\n' grade "clk_pix" full idle partial "idle/full" "partial/full"; \
		for grade in $(GRADES); do \
			awk -v grade=$$grade '/^power: grade / { period = $$5 } /^(full|idle|partial) +[0-9]/ { power[$$1] = $$5 } \
				/^(idle|partial) \/ full / { share[$$1] = $$4 } \
				END { printf "%-6s %5s ps %9s %9s %9s %10s %13s\n", grade, period, power["full"], power["idle"], power["partial"], share["idle"], share["partial"] }' \
				$(POWER_SIMS)/$$grade/power.log; \
		done; \
	} | tee $(POWER_SIMS)/grades.txt

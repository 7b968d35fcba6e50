# OPERAND HOLD
# The bench is built once on the netlist and run at the grade, with the
# runs of each grade in a folder of their own
include mk/grades.mk
OPERANDS ?= build/checks/operands
OPERANDS_NETLIST ?= $(FLOW)/9_final.v
OPERANDS_RUNS := idle partial
OPERANDS_THREADS ?= 4
OPERANDS_MODELS := $(wildcard sim/fakeram*_model.sv)
OPERANDS_TB ?= tb/rosella_dls_tb.sv
OPERANDS_GRADE := $(OPERANDS)/$(GRADE)
OPERANDS_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -j $(OPERANDS_THREADS)
OPERANDS_SOURCE = $<

.PHONY: check-operands check-operands-fails
.PRECIOUS: $(OPERANDS)/%/operand_probes.svh $(OPERANDS)/%/sim

# The netlist is copied once, so that a flow run in between cannot mix
# two versions of the design
$(OPERANDS)/netlist.stamp: FORCE
	@$(STAMP) $@ $(OPERANDS_NETLIST) -- $(OPERANDS_NETLIST)

$(OPERANDS)/cells.v: scripts/cell_models.tcl
	@mkdir -p $(@D)
	CELL_MODELS=$@ yosys -q -c scripts/cell_models.tcl

# Fill, decap and tap cells have no model and no pins, so they stay out
$(OPERANDS)/design/netlist.v: $(OPERANDS)/netlist.stamp $(OPERANDS)/cells.v $(OPERANDS_MODELS) scripts/operand_hold.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/operand_hold.py netlist $(OPERANDS_NETLIST) $@ --models $(OPERANDS)/cells.v $(OPERANDS_MODELS)

$(OPERANDS)/design/operand_probes.svh: OPERANDS_SOURCE = $(OPERANDS_NETLIST)

$(OPERANDS)/%/operand_probes.svh: $(OPERANDS)/%/netlist.v scripts/operand_hold.py scripts/netlist.py
	$(PYTHON) scripts/operand_hold.py probes --netlist $< --source $(OPERANDS_SOURCE) --top $(TOP) \
		--out $@ --units $(@D)/units.json

$(OPERANDS)/%/sim: $(OPERANDS)/%/netlist.v $(OPERANDS)/%/operand_probes.svh $(OPERANDS)/cells.v $(OPERANDS_MODELS) \
		$(OPERANDS_TB) scripts/operand_hold.sv
	@echo "operands: building the bench $(OPERANDS_TB) on $<"
	@$(OPERANDS_VERILATOR) --top-module operand_hold -I$(@D) --Mdir $(@D)/obj -o ../sim \
		$< $(OPERANDS)/cells.v $(OPERANDS_MODELS) $(OPERANDS_TB) scripts/operand_hold.sv > $(@D)/build.log 2>&1 \
		|| { tail -20 $(@D)/build.log; echo "operands: FAIL the bench does not build, see $(@D)/build.log"; exit 1; }

operands_run = PYTHON=$(PYTHON) BENCH_PLUSARGS="$(BENCH_PLUSARGS)" scripts/operand_hold.sh $(OPERANDS)/$(1) $(OPERANDS_GRADE)/$(1) $(TOP) $(OPERANDS_RUNS)

check-operands: $(OPERANDS)/design/sim
	$(call operands_run,design)

# BAD INPUTS
# A gate tied open: the gate trace must fail. The toggle counts cannot see
# it, because every register ahead of the gate holds in the cycles without
# a pixel, so a reload there changes nothing.
OPERANDS_TIED_GATE := u_display_path.g_lane[0].u_division_lane.u_gate12.u_icg

$(OPERANDS)/tied_gate/netlist.v: $(OPERANDS)/design/netlist.v scripts/bad_input.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/bad_input.py tie-pin $< $@ '$(OPERANDS_TIED_GATE)' ENA "1'b1"

# Every gate on lane 0's pixel path tied open, from the pins to the
# channel operands: the zeros on the pins in blank cycles reach those
# operands, and the toggle counts must fail. The pipeline never stalls, so
# the outputs stay right and the bench still passes.
OPERANDS_OPEN_GATES := u_dp_input.u_data_gate.u_icg u_stream_timing.u_dp_data_gate.u_icg \
	$(foreach stage,2 3 4 5 6,u_display_path.g_delay_gate[$(stage)].u_delay_gate.u_icg) \
	$(foreach stage,7 8 9_delay 10 11_delay 12,u_display_path.g_lane[0].u_division_lane.u_gate$(stage).u_icg)

$(OPERANDS)/open_gates/netlist.v: $(OPERANDS)/design/netlist.v scripts/bad_input.py
	@mkdir -p $(@D)
	@cp $< $@.edit
	@for gate in $(foreach gate,$(OPERANDS_OPEN_GATES),'$(gate)'); do \
		$(PYTHON) scripts/bad_input.py tie-pin $@.edit $@.edit "$$gate" ENA "1'b1" || exit 1; \
	done
	@mv $@.edit $@

# Runs a check on a bad input and fails unless it fails with the given line
define operands_expect_fail
@if { $(1); } > $(2) 2>&1; then \
	cat $(2); echo "check-operands: the check passed a bad input, see $(2)"; exit 1; fi
@grep -E '$(3)' $(2) || { tail -20 $(2); echo "check-operands: failed otherwise than expected, see $(2)"; exit 1; }
endef

check-operands-fails: $(OPERANDS)/tied_gate/netlist.v $(OPERANDS)/open_gates/sim
	@mkdir -p $(OPERANDS_GRADE)/tied_gate $(OPERANDS_GRADE)/open_gates
	$(call operands_expect_fail,$(PYTHON) scripts/operand_hold.py gates --netlist $< --top $(TOP) \
		--out $(OPERANDS_GRADE)/tied_gate/gates.json,$(OPERANDS_GRADE)/tied_gate/check.log,^operands: FAIL the enable of .*u_gate12.* tied to a constant)
	$(call operands_expect_fail,$(call operands_run,open_gates),\
		$(OPERANDS_GRADE)/open_gates/check.log,^operands: FAIL lane 0 (red|green|blue) product: [0-9]+ operand toggles)
	@echo "check-operands: fails on both bad inputs, as it must"

# GRADES
$(eval $(call at_grades,check-operands,$(OPERANDS)/design/sim))
$(eval $(call at_grades,check-operands-fails,$(OPERANDS)/tied_gate/netlist.v $(OPERANDS)/open_gates/sim))

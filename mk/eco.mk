# METAL-ONLY ECO ROUTE
# A metal-only change of the released layout is made on its spare cells
# by connections alone, in a copy of the final database (ECO_EDIT). This
# stage routes again only the nets whose pins changed, and those whose
# released wire covers a newly connected spare pin, while every other wire
# is held as released; check-eco-route proves that. Release 1.2 was made
# so on release 1.1's layout (runs/eco1.rst, commit 849b6e5).
ECO := build/eco
ECO_FLOW := $(ECO)/flow
ECO_START ?= $(FLOW)/9_final.odb
ECO_EDIT ?= $(ECO_FLOW)/eco_edit.odb
ECO_SDC ?= constraints/func.sdc constraints/rosella_dls.sdc
ECO_ENV = FLOW_DIR=$(ECO_FLOW) FLOW_SDC="$(ECO_SDC)" ECO_START=$(ECO_START) ECO_EDIT=$(ECO_EDIT)

# Runs one stage in the ECO's folder, as run_stage does in the flow's
define run_eco_stage
@mkdir -p $(ECO_FLOW)
@echo "$(2): running"
@start=$$(date +%s); \
$(1) > $(ECO_FLOW)/$(2).log 2>&1 || { tail -40 $(ECO_FLOW)/$(2).log; echo "$(2): failed, see $(ECO_FLOW)/$(2).log"; exit 1; }; \
grep -h "^$(2):" $(ECO_FLOW)/$(2).log || true; \
echo "$(2): $$(( $$(date +%s) - start )) s at $(THREADS) threads"
endef

$(ECO_FLOW)/8_eco.stamp: FORCE
	@mkdir -p $(ECO_FLOW)
	@$(STAMP) $@ $(SETUP) flow/eco.tcl flow/eco_route.tcl

$(ECO_FLOW)/8_eco.odb: $(ECO_EDIT) $(ECO_START) $(ECO_FLOW)/8_eco.stamp
	$(call run_eco_stage,$(ECO_ENV) $(OPENROAD) flow/eco_route.tcl,eco_route)

eco-route: $(ECO_FLOW)/8_eco.odb

.PHONY: eco-route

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
		'set rerouted [lmap line [split [read [open $(ECO_FLOW)/eco_route_nets.txt]] \n] { lindex [split $$line \t] 0 }]' \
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

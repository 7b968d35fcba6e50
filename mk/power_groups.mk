# POWER BY GROUP
# check-power's inputs at the grade, read as they stand and never
# rebuilt, so that CHECKS=/path reads the checks folder of a finished
# build. The copy of the database must equal CHECKS_ODB, and its activity
# must be younger.
include mk/grades.mk
POWER_GROUPS ?= $(POWER)
POWER_GROUPS_INPUTS = $(CHECKS_ODB) $(LAYOUT)/design.odb $(POWER)/power.log $(CHECKS_SPEF) \
	$(foreach run,$(POWER_RUNS),$(POWER)/$(run).saif $(POWER)/$(run).window)
groups_env = $(power_env) CHECK_WINDOWS="$(power_windows)" CHECK_POWER_LOG=$(POWER)/power.log

.PHONY: power-groups power-groups-fails power-groups-inputs

power-groups-inputs:
	@for file in $(POWER_GROUPS_INPUTS); do \
		test -s $$file || { echo "power groups: $$file is missing, make check-power makes it"; exit 1; }; \
	done
	@for file in $(POWER)/activity.done $(foreach run,$(POWER_RUNS),$(POWER)/$(run).names.tcl); do \
		test -f $$file || { echo "power groups: $$file is missing, make check-power makes it"; exit 1; }; \
	done
	@cmp -s $(CHECKS_ODB) $(LAYOUT)/design.odb || { echo "power groups: $(LAYOUT)/design.odb is not $(CHECKS_ODB)"; exit 1; }
	@test $(POWER)/activity.done -nt $(LAYOUT)/design.odb || { echo "power groups: the activity in $(POWER) is older than the database"; exit 1; }
	@mkdir -p $(POWER_GROUPS)

power-groups: power-groups-inputs
	$(call run_check,$(groups_env) CHECK_ACTIVITY="$(power_activity)" CHECK_GROUPS=$(POWER_GROUPS)/groups.rst \
		$(CHECKS_OPENROAD) scripts/power_groups.tcl,$(POWER_GROUPS)/groups.log,power groups)

# Two bad inputs: the idle SAIF without the hold buffers, as written
# from a netlist older than the hold repair, and the database with the
# pixel reset synchronizer's first flop off the clock tree
POWER_GROUPS_FAILS := $(POWER_GROUPS)/fails
groups_bad_activity = $(subst $(POWER)/idle.saif,$(POWER_GROUPS_FAILS)/idle_no_hold.saif,$(power_activity))

power-groups-fails: power-groups-inputs
	@mkdir -p $(POWER_GROUPS_FAILS)
	@awk '/^\(INSTANCE hold[0-9]+$$/ { skip = 1 } !skip { print } skip && /^\)\)$$/ { skip = 0 }' \
		$(POWER)/idle.saif > $(POWER_GROUPS_FAILS)/idle_no_hold.saif
	@echo "power groups: $$(grep -c '^(INSTANCE hold' $(POWER)/idle.saif) hold buffers left out of $(POWER_GROUPS_FAILS)/idle_no_hold.saif"
	$(call expect_fail,$(groups_env) CHECK_ACTIVITY="$(groups_bad_activity)" CHECK_GROUPS= \
		$(CHECKS_OPENROAD) scripts/power_groups.tcl,$(POWER_GROUPS_FAILS)/no_hold.log,^power groups: idle: [0-9]+ driven output pins have no activity,power-groups)
	@printf '%s\n' \
		'read_db $(LAYOUT)/design.odb' \
		'set flop [[ord::get_db_block] findInst {$(RESET_FLOP)}]' \
		'[$$flop findITerm CLK] disconnect' \
		'write_db $(POWER_GROUPS_FAILS)/unclocked.odb' > $(POWER_GROUPS_FAILS)/unclocked.tcl
	@$(CHECKS_OPENROAD) $(POWER_GROUPS_FAILS)/unclocked.tcl > $(POWER_GROUPS_FAILS)/unclocked_db.log 2>&1 || { tail -20 $(POWER_GROUPS_FAILS)/unclocked_db.log; exit 1; }
	$(call expect_fail,$(groups_env) CHECK_ODB=$(POWER_GROUPS_FAILS)/unclocked.odb CHECK_ACTIVITY="$(power_activity)" CHECK_GROUPS= \
		$(CHECKS_OPENROAD) scripts/power_groups.tcl,$(POWER_GROUPS_FAILS)/unclocked.log,^power groups: .* is not classified,power-groups)

# GRADES
$(eval $(call at_grades,power-groups))
$(eval $(call at_grades,power-groups-fails))

# project checks beside sign-off, on the flow's latest databases
CHECKS := build/checks
CHECK_RESULTS ?= $(RESULTS)
PLACED_DB ?= $(CHECK_RESULTS)/3_place.odb
# scan shift and the critical paths read the furthest database there is, the ECO's last
LATEST_DB := $(lastword $(wildcard $(CHECK_RESULTS)/3_place.odb $(CHECK_RESULTS)/4_cts.odb \
	$(CHECK_RESULTS)/5_route.odb $(CHECK_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.odb))
PATHS_DB ?= $(LATEST_DB)
SCAN_DB ?= $(LATEST_DB)
BREAKDOWN_DB ?= $(LATEST_DB)
OPENROAD_CHECK = openroad -no_init -exit -threads 4

.PHONY: check-scan check-scan-selftest check-four-state check-four-state-selftest check-clock-tree \
	check-clock-tree-selftest check-critical-paths check-critical-paths-selftest checks selftests \
	cell-breakdown cell-breakdown-selftest clock-power grade-classes

SIGNOFF_CHECKS = checks selftests

checks: check-scan check-four-state check-clock-tree check-critical-paths

selftests: check-scan-selftest check-four-state-selftest check-clock-tree-selftest check-critical-paths-selftest

# scan shift through every chain
check-scan:
	@test -n "$(SCAN_DB)" || { echo "no database in $(CHECK_RESULTS)"; exit 1; }
	python3 scripts/scan_shift.py --db $(SCAN_DB) --work $(CHECKS)/scan

# a cut link and two flops changing places in chain 3 must each fail, and on chain 3
check-scan-selftest:
	@mkdir -p $(CHECKS)
	@for mutation in cut swap; do \
		if python3 scripts/scan_shift.py --db $(SCAN_DB) --work $(CHECKS)/scan_$$mutation --mutate $$mutation \
			> $(CHECKS)/scan_$$mutation.log 2>&1; then \
			echo "scan_shift.py passed a netlist with $$mutation"; exit 1; \
		fi; \
		grep -q '^FAIL chain 3:' $(CHECKS)/scan_$$mutation.log || { echo "scan_shift.py failed, but not on chain 3"; exit 1; }; \
		echo "scan_shift.py failed as it should on $$mutation:"; grep '^self-test\|^FAIL chain 3' $(CHECKS)/scan_$$mutation.log; \
	done

# no unknown control output after both resets
check-four-state:
	python3 scripts/four_state.py --work $(CHECKS)/four_state

check-four-state-selftest:
	@mkdir -p $(CHECKS)
	@if python3 scripts/four_state.py --work $(CHECKS)/four_state_bad --mutate > $(CHECKS)/four_state_bad.log 2>&1; then \
		echo "four_state.py passed an RTL copy without a reset"; exit 1; \
	fi
	@echo "four_state.py failed as it should:"; grep '^self-test\|^FAIL' $(CHECKS)/four_state_bad.log | tail -3

# insertion delay and skew of clk, one session a corner, on the final layout with its extraction
# at that corner (flow/final_corners.tcl), or estimated on an earlier database
CLOCK_DB ?= $(LATEST_DB)

check-clock-tree:
	@test -n "$(CLOCK_DB)" || { echo "no database in $(CHECK_RESULTS)"; exit 1; }
	@status=0; for corner in slow fast; do \
		spef=$(dir $(CLOCK_DB))6_final_$$corner.spef; test -f $$spef || spef=; \
		CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=$$corner CLOCK_SPEF=$$spef CLOCK_SDC=flow/sws_func.sdc \
			$(OPENROAD_CHECK) scripts/clock_tree.tcl || status=1; \
	done; exit $$status

# the placed database has no tree
check-clock-tree-selftest:
	@mkdir -p $(CHECKS)
	@if CLOCK_DB=$(PLACED_DB) CLOCK_CORNER=slow $(OPENROAD_CHECK) scripts/clock_tree.tcl > $(CHECKS)/clock_tree_bad.log 2>&1; then \
		echo "clock_tree.tcl passed a database without a clock tree"; exit 1; \
	fi
	@echo "clock_tree.tcl failed as it should:"; grep '^FAIL' $(CHECKS)/clock_tree_bad.log

# hold enable, twiddle and reference sample: setup and hold at both corners in both modes at each
# speed grade's period, on the final layout with its extraction at each corner, or estimated on an
# earlier database
check-critical-paths:
	@test -n "$(PATHS_DB)" || { echo "no database in $(CHECK_RESULTS)"; exit 1; }
	@status=0; for grade in $(foreach grade,$(GRADES),$(grade):$(call grade_period,$(grade))); do \
		period=$${grade#*:}; test -n "$$period" || { echo "no period for $${grade%%:*}"; exit 1; }; \
		for mode in func shift; do for corner in slow fast; do for check in setup hold; do \
		spef=$(dir $(PATHS_DB))6_final_$$corner.spef; test -f $$spef || spef=; \
		echo "grade $${grade%%:*}, period $$period ns, mode $$mode"; \
		SWS_PERIOD=$$period PATHS_DB=$(PATHS_DB) PATHS_CORNER=$$corner PATHS_CHECK=$$check PATHS_SDC=flow/sws_$$mode.sdc \
			PATHS_SPEF=$$spef $(OPENROAD_CHECK) scripts/critical_paths.tcl || status=1; \
	done; done; done; done; exit $$status

# A two-cycle setup path from the hold register must fail at each corner. Its hold check moves
# to the launch edge's next cycle as well, so the fast corner sees it too.
check-critical-paths-selftest:
	@test -n "$(PATHS_DB)" || { echo "no database in $(CHECK_RESULTS)"; exit 1; }
	@mkdir -p $(CHECKS)
	cp flow/sws_func.sdc $(CHECKS)/multicycle.sdc
	echo 'set_multicycle_path 2 -setup -from [get_cells {u_sequencer.hold*}]' >> $(CHECKS)/multicycle.sdc
	@for corner in slow fast; do \
		spef=$(dir $(PATHS_DB))6_final_$$corner.spef; test -f $$spef || spef=; \
		if PATHS_DB=$(PATHS_DB) PATHS_CORNER=$$corner PATHS_SDC=$(CHECKS)/multicycle.sdc PATHS_SPEF=$$spef \
			$(OPENROAD_CHECK) scripts/critical_paths.tcl > $(CHECKS)/critical_paths_bad.log 2>&1; then \
			echo "critical_paths.tcl passed a multicycle path at the $$corner corner"; exit 1; \
		fi; \
		echo "critical_paths.tcl failed as it should at the $$corner corner:"; grep '^FAIL\|exception' $(CHECKS)/critical_paths_bad.log | head -4; \
	done

# placed cells by origin, a record for the size and not a sign-off check
cell-breakdown:
	@test -n "$(BREAKDOWN_DB)" || { echo "no database in $(CHECK_RESULTS)"; exit 1; }
	CELL_DB=$(BREAKDOWN_DB) $(OPENROAD_CHECK) scripts/cell_breakdown.tcl

# without the prefixes load_slew and max_cap, the repair buffers of those names are left over
cell-breakdown-selftest:
	@test -n "$(BREAKDOWN_DB)" || { echo "no database in $(CHECK_RESULTS)"; exit 1; }
	@mkdir -p $(CHECKS)
	@if CELL_DB=$(BREAKDOWN_DB) CELL_REPAIR_PREFIXES="fanout input output rebuffer wire split hold eco_wire_buffer_" \
		$(OPENROAD_CHECK) scripts/cell_breakdown.tcl > $(CHECKS)/cell_breakdown_bad.log 2>&1; then \
		echo "cell_breakdown.tcl passed with two repair prefixes left out"; exit 1; \
	fi
	@grep -q 'max_cap\|load_slew' $(CHECKS)/cell_breakdown_bad.log || { echo "cell_breakdown.tcl failed, but not on the repair buffers"; exit 1; }
	@echo "cell_breakdown.tcl failed as it should:"; grep '^FAIL\|^unclassified' $(CHECKS)/cell_breakdown_bad.log

# clock network power by component at the typical corner, a record and not a sign-off check
# It takes the activity of a sign-off run's workload and, without POWER_SPEF, placement estimates.
POWER_DB ?= $(LATEST_DB)
POWER_ACTIVITY ?= build/signoff/sws/activity/activity.tcl
POWER_SPEF ?=
clock-power:
	@test -n "$(POWER_DB)" || { echo "no database in $(CHECK_RESULTS)"; exit 1; }
	POWER_DB=$(POWER_DB) POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_SPEF=$(POWER_SPEF) $(OPENROAD_CHECK) scripts/clock_power.tcl

# the path classes that the grades bind on, setup at slow and hold at fast, at each grade's period,
# on the final layout with its extraction at each corner, or estimated on an earlier database: a
# record for runs/ and not a sign-off check (scripts/grade_classes.tcl)
CLASSES_DB ?= $(LATEST_DB)
grade-classes:
	@test -n "$(CLASSES_DB)" || { echo "no database in $(CHECK_RESULTS)"; exit 1; }
	@mkdir -p $(CHECKS)
	@status=0; for grade in $(foreach grade,$(GRADES),$(grade):$(call grade_period,$(grade))); do \
		for check in slow:setup fast:hold; do \
		spef=$(dir $(CLASSES_DB))6_final_$${check%:*}.spef; test -f $$spef || spef=; \
		out=$(CHECKS)/classes_$${grade%%:*}_$${check#*:}.txt; \
		SWS_PERIOD=$${grade#*:} TIMING_DB=$(CLASSES_DB) TIMING_CORNER=$${check%:*} TIMING_CHECK=$${check#*:} \
			TIMING_SDC=flow/sws_func.sdc TIMING_SPEF=$$spef $(OPENROAD_CHECK) scripts/grade_classes.tcl > $$out 2>&1 \
			|| { tail -3 $$out; status=1; }; \
		grep '^#\|^[A-Za-z].* | ' $$out; \
	done; done; exit $$status

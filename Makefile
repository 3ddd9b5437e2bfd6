FLOW_HOME ?= /opt/orfs/flow
# the flow repeats exactly only at a fixed thread count; runs from route-25 on use eight
NUM_CORES ?= 8
SHELL := /bin/bash
SIGNOFF ?= signoff

WORK ?= build/flow
# the flow implements the layout at the 150 MHz grade's period, in ns (flow/config.mk), and
# sign-off times it at both grades
export SWS_PERIOD := $(shell sed -n 's/^export SWS_PERIOD ?= //p' flow/config.mk)
# the speed grades, each a sign-off configuration, and a grade's core clock period in ns as its
# configuration sets it for both modes
GRADES := sws_150 sws
grade_period = $(shell sed -n 's/^vars = { SWS_PERIOD = "\([0-9.]*\)" }$$/\1/p' signoff/$(1).toml | sort -u)
RESULTS := $(WORK)/results/ihp-sg13g2/sws/base
REPORTS := $(WORK)/reports/ihp-sg13g2/sws/base
STAMPS := $(WORK)/stamps
KIT_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef

# yosys-abc hangs under a long TMPDIR
export TMPDIR := /tmp

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES)

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# the flow reads the functional constraints only
SDC := flow/sws_flow.sdc flow/sws_func.sdc flow/sws_interfaces.sdc
SYNTH_INPUTS := design.json $(RTL) flow/config.mk $(SDC)
FLOORPLAN_INPUTS := flow/set_rc.tcl flow/floorplan.py flow/floorplan.toml flow/post_floorplan.tcl flow/macro_place.tcl \
	flow/make_tracks.tcl flow/tapcell.tcl flow/pdn.tcl flow/post_pdn.tcl
PLACE_INPUTS := flow/rebuffer_chains.tcl flow/scan_stitch.tcl flow/share_ties.tcl flow/read_registers.tcl flow/post_global_place.tcl flow/io_constraints.tcl flow/pre_detail_place.tcl \
	flow/post_place.tcl flow/place_image.tcl
CTS_INPUTS := flow/cts.mk flow/clock_trunk.tcl flow/post_cts.tcl flow/clock_report.tcl
ROUTE_INPUTS := flow/fastroute.tcl flow/decap.tcl
FINISH_INPUTS := flow/final_corners.tcl flow/route_image.tcl
ECO_INPUTS := flow/eco.tcl flow/final_corners.tcl flow/decap.tcl

.PHONY: all synth floorplan place cts route finish eco early early-150 ci-bench ci-layout check-floorplan check-floorplan-selftest bench bench-selftest ci \
	signoff signoff-checks clean FORCE

all: place

# Each stage reruns when the content of its own inputs changes, or when an earlier stage reran.
# A stamp holds the checksums of a stage's inputs and is rewritten only when they differ. After
# synthesis the flow's do- targets run one stage each, because the flow's own targets follow file
# dates and would rebuild every stage after an edit of the RTL.
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

INPUTS_synth = $(SYNTH_INPUTS)
INPUTS_floorplan = $(FLOORPLAN_INPUTS)
INPUTS_place = $(PLACE_INPUTS)
INPUTS_cts = $(CTS_INPUTS)
INPUTS_route = $(ROUTE_INPUTS)
INPUTS_finish = $(FINISH_INPUTS)
INPUTS_eco = $(ECO_INPUTS)

# run-time copies of the SRAM views with A_DOUT's capacitance limit in the file's own unit
SRAM_LIBS := $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(WORK)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$(corner).lib)

$(WORK)/lib/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14" ;/max_capacitance : 0.064 ;/' $< > $@
	grep -q 'max_capacitance : 0.064' $@

# synthesis
synth: $(WORK)/synth.done

$(WORK)/synth.done: $(STAMPS)/synth.sha $(SRAM_LIBS)
	$(ORFS) clean_synth
	$(ORFS) synth
	@if grep -q '\$$check\|\$$assert\|\$$assume\|\$$cover' $(RESULTS)/1_1_yosys_canonicalize.rtlil; then \
		echo "assertions left cells in the synthesized design"; exit 1; fi
	touch $@

# floorplan: outline and placement of macros, pins and keep-outs from the measured cell area
floorplan: $(WORK)/floorplan.done

$(WORK)/floorplan.done: $(WORK)/synth.done $(STAMPS)/floorplan.sha
	python3 flow/floorplan.py --netlist $(RESULTS)/1_2_yosys.v \
		--lef $(KIT_LEF)/sg13g2_stdcell.lef $(KIT_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
		--out $(WORK)/floorplan | tee $(REPORTS)/floorplan_generator.txt
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	touch $@

# placement, through detailed placement
place: $(WORK)/place.done

$(WORK)/place.done: $(WORK)/floorplan.done $(STAMPS)/place.sha
	$(ORFS) clean_place
	$(ORFS) do-place
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) \
		openroad -no_init -exit flow/place_image.tcl > $(WORK)/place_image.log 2>&1
	cat $(REPORTS)/3_place_summary.txt
	touch $@

# clock tree, with timing repair against the built tree
cts: $(WORK)/cts.done

$(WORK)/cts.done: $(WORK)/place.done $(STAMPS)/cts.sha
	$(ORFS) clean_cts
	$(ORFS) do-cts
	for corner in slow fast; do \
		SWS_CORNER=$$corner RESULTS_DIR=$(RESULTS) WORK_HOME=$(WORK) FLOW_HOME=$(FLOW_HOME) \
			openroad -no_init -exit flow/clock_report.tcl > $(REPORTS)/4_clock_$$corner.txt 2>&1 || exit 1; \
		grep 'insertion' $(REPORTS)/4_clock_$$corner.txt; \
	done
	touch $@

# global route with antenna repair, detailed route and fill cells
route: $(WORK)/route.done

$(WORK)/route.done: $(WORK)/cts.done $(STAMPS)/route.sha
	$(ORFS) clean_route
	$(ORFS) do-route
	touch $@

# final report, GDS and the layout picture
finish: $(WORK)/finish.done

$(WORK)/finish.done: $(WORK)/route.done $(STAMPS)/finish.sha
	$(ORFS) clean_finish
	$(ORFS) do-finish
	$(ORFS) do-gds
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) \
		openroad -no_init -exit flow/route_image.tcl > $(WORK)/route_image.log 2>&1
	touch $@

# ECO rounds on the finished layout, each against sign-off's extraction of the layout before it and
# its detailed router's markers: load, slew, clock-pin slew, clock fanout, setup, hold and the
# marked nets, with incremental routing. A round that finds nothing to mend ends the loop, and the
# layout it read becomes the flow variant eco.
ECO_RESULTS := $(WORK)/results/ihp-sg13g2/sws/eco
ECO_REPORTS := $(WORK)/reports/ihp-sg13g2/sws/eco
ECO_ROUNDS ?= 3

eco: $(WORK)/eco.done

$(WORK)/eco.done: $(WORK)/finish.done $(STAMPS)/eco.sha
	@source=base; drc=$(abspath $(REPORTS))/5_route_drc.rpt; for round in $$(seq 1 $(ECO_ROUNDS)); do \
		echo "eco round $$round on $$source"; \
		$(SIGNOFF) run signoff/sws.toml -D work=$(WORK) -D variant=$$source --only parasitics -j $(NUM_CORES) \
			--out build/signoff/parasitics-$$source > $(WORK)/parasitics-$$source.log || exit 1; \
		$(ORFS) FLOW_VARIANT=eco$$round clean_finish || exit 1; \
		$(ORFS) FLOW_VARIANT=eco$$round ECO_SOURCE_RESULTS=$(abspath $(WORK))/results/ihp-sg13g2/sws/$$source \
			ECO_SIGNOFF=$(abspath build/signoff/parasitics-$$source) ECO_SOURCE_DRC=$$drc RUN_SCRIPT=flow/eco.tcl \
			RUN_LOG_NAME_STEM=6_eco run || exit 1; \
		grep -h '^eco ' $(WORK)/logs/ihp-sg13g2/sws/eco$$round/6_eco.log; \
		test -f $(WORK)/results/ihp-sg13g2/sws/eco$$round/converged && break; \
		$(ORFS) FLOW_VARIANT=eco$$round do-6_report || exit 1; \
		cat $(WORK)/reports/ihp-sg13g2/sws/eco$$round/6_final_corners.txt; \
		source=eco$$round; drc=$(abspath $(WORK))/reports/ihp-sg13g2/sws/eco$$round/6_eco_route_drc.rpt; \
	done; \
	echo "eco final layout: $$source"; \
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) && mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) && \
	cp $(WORK)/results/ihp-sg13g2/sws/$$source/6_1_fill.odb $(WORK)/results/ihp-sg13g2/sws/$$source/6_1_fill.sdc \
		$(WORK)/results/ihp-sg13g2/sws/$$source/6_final.sdc $(ECO_RESULTS)/ && \
	echo $$source > $(ECO_RESULTS)/source
	$(ORFS) FLOW_VARIANT=eco do-6_report
	$(ORFS) FLOW_VARIANT=eco do-gds
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) \
		openroad -no_init -exit flow/route_image.tcl > $(WORK)/eco_image.log 2>&1
	touch $@

# the project's own checks on the routed design, listed by flow/checks.mk
-include flow/checks.mk
-include flow/views.mk
SIGNOFF_CHECKS ?=

signoff-checks: eco $(SIGNOFF_CHECKS)

# every stage from a clean tree and the hand-off views, then every check of the sign-off command on
# the ECO's layout at each speed grade, one after the other, and the project's own checks at both
# grades; SIGNOFF_ARGS=--record renews each grade's row of runs/signoff.csv
SIGNOFF_ARGS ?=
signoff: clean
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory -j $(NUM_CORES) views
	status=0; for grade in $(GRADES); do \
		$(SIGNOFF) run signoff/$$grade.toml -D work=$(WORK) -j $(NUM_CORES) $(SIGNOFF_ARGS) --out build/signoff/$$grade \
			|| status=1; \
	done; $(MAKE) --no-print-directory -k signoff-checks || status=1; exit $$status

# sign-off's constraint checks on the placed database, for each grade
early: place
	$(SIGNOFF) run signoff/sws.toml -D work=$(WORK) --early $(RESULTS)/3_place.odb --out build/signoff/early

early-150: place
	$(SIGNOFF) run signoff/sws_150.toml -D work=$(WORK) --early $(RESULTS)/3_place.odb --out build/signoff/early-150

# floorplan and scan targets on the placed design
check-floorplan: place
	python3 scripts/check_floorplan.py --def $(RESULTS)/3_5_place_dp.def --settings flow/floorplan.toml \
		--config flow/config.mk --netlist $(RESULTS)/1_2_yosys.v \
		--lef $(KIT_LEF)/sg13g2_stdcell.lef $(KIT_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# the check must fail on a pin on the wrong edge and on a macro moved out of its slot
check-floorplan-selftest: place
	@mkdir -p build/selftest
	sed 's/^side = "east"/side = "west"/' flow/floorplan.toml > build/selftest/wrong_side.toml
	python3 - $(RESULTS)/3_5_place_dp.def build/selftest/moved_macro.def <<< \
		'import re, sys; text = open(sys.argv[1]).read(); open(sys.argv[2], "w").write(re.sub(r"(RM_IHPSG13_1P_256x64_c2_bm_bist \+ (?:FIXED|FIRM|PLACED) \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 200000), text, count=1))'
	@for case in "--def $(RESULTS)/3_5_place_dp.def --settings build/selftest/wrong_side.toml" \
	             "--def build/selftest/moved_macro.def --settings flow/floorplan.toml"; do \
		if python3 scripts/check_floorplan.py $$case --config flow/config.mk --netlist $(RESULTS)/1_2_yosys.v \
			--lef $(KIT_LEF)/sg13g2_stdcell.lef $(KIT_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
			> build/selftest/last.log 2>&1; then \
			echo "check_floorplan.py passed a wrong input: $$case"; exit 1; \
		else \
			echo "check_floorplan.py failed as it should on: $$case"; grep FAIL build/selftest/last.log | head -3; \
		fi; \
	done

# bench, lock and design checks, then coverage and mutants on the passing bench
bench:
	$(SIGNOFF) run signoff/sws.toml -D work=$(WORK) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/bench

# The backpressure run must fail on one wrong bit of an expected result word, in each row that
# uses the case, the sustained rows at its end included. It runs the binary of the last bench
# check on a copy of the cases.
BENCH_BINARY := build/signoff/bench/bench/obj/bench

bench-selftest:
	@test -x $(BENCH_BINARY) || { echo "no bench binary in build/signoff/bench: run make bench first"; exit 1; }
	rm -rf build/selftest/bench
	mkdir -p build/selftest/bench/tests
	cp -r tests/cases build/selftest/bench/tests/cases
	python3 - build/selftest/bench/tests/cases/backpressure1.out.hex <<< \
		'import sys; lines = open(sys.argv[1]).read().split(); lines[17] = "%016x" % (int(lines[17], 16) ^ (1 << 13)); open(sys.argv[1], "w").write("\n".join(lines) + "\n")'
	@cd build/selftest/bench && $(CURDIR)/$(BENCH_BINARY) +test=backpressure +seed=2 +period_ns=6.99 > run.log 2>&1; \
		grep 'beats differ\|beat 17\|BENCH' run.log; \
		if ! grep -q '^BENCH FAIL' run.log || grep -q '^BENCH PASS' run.log; then \
			echo "the backpressure run passed a wrong expected word"; exit 1; fi; \
		if [ $$(grep -c '1 of 30 beats differ' run.log) -ne 3 ] || ! grep -q '^\[.*\] ERROR row 5 backpressure1: 1 of 30 beats differ' run.log; then \
			echo "the backpressure run failed, but not on exactly the three rows of backpressure1"; exit 1; fi; \
		echo "the backpressure run failed as it should on bit 13 of word 17 of backpressure1"

# The bench checks and the flow to placement run side by side, the flow on CI_FLOW_CORES threads
# and the bench on the rest; the checks on the placed database then run together.
CI_FLOW_CORES ?= 8
CI_BENCH_CORES = $(shell n=$$(( $(NUM_CORES) - $(CI_FLOW_CORES) )); echo $$(( n < 2 ? 2 : n )))

ci:
	$(MAKE) --no-print-directory -j 2 ci-bench ci-layout

ci-bench:
	$(MAKE) --no-print-directory bench NUM_CORES=$(CI_BENCH_CORES)
	$(MAKE) --no-print-directory bench-selftest

ci-layout:
	$(MAKE) --no-print-directory place NUM_CORES=$(CI_FLOW_CORES)
	$(MAKE) --no-print-directory -j 4 early early-150 check-floorplan check-floorplan-selftest NUM_CORES=$(CI_FLOW_CORES)

clean:
	rm -rf $(WORK) build/signoff/early build/signoff/early-150 build/signoff/bench build/signoff/sws build/signoff/sws_150 \
		build/signoff/parasitics-* build/selftest \
		$(VIEWS) $(VIEWS_RUN) $(VIEWS_EXTRACTION)

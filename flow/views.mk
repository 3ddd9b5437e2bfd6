# hand-off views of the final layout
VIEWS := build/views
VIEWS_RUN := build/views-run
VIEWS_RESULTS ?= $(ECO_RESULTS)
VIEWS_DB ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_GDS ?= $(VIEWS_RESULTS)/6_final.gds
VIEWS_NETLIST ?= $(VIEWS_RESULTS)/6_final.v
VIEWS_MODES := func shift
VIEWS_CORNERS := slow_1p08V_125C fast_1p32V_m40C
OPENROAD_VIEWS = openroad -no_init -exit -threads $(NUM_CORES)

# sign-off's own extraction of the final layout: maximum RC at slow, minimum RC at fast
VIEWS_EXTRACTION := build/signoff/parasitics-views
VIEWS_PARASITICS ?= $(VIEWS_EXTRACTION)/parasitics
VIEWS_VARIANT = $(notdir $(VIEWS_RESULTS))
VIEWS_WORK = $(patsubst %/results/ihp-sg13g2/sws/$(VIEWS_VARIANT),%,$(VIEWS_RESULTS))

$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_EXTRACTION)/parasitics/$(corner).spef) &: $(VIEWS_DB)
	$(SIGNOFF) run signoff/sws.toml -D work=$(VIEWS_WORK) -D variant=$(VIEWS_VARIANT) --only parasitics \
		-j $(NUM_CORES) --out $(VIEWS_EXTRACTION)

LIBERTY_slow_1p08V_125C = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(filter %_slow_1p08V_125C.lib,$(SRAM_LIBS))
LIBERTY_fast_1p32V_m40C = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(filter %_fast_1p32V_m55C.lib,$(SRAM_LIBS))

VIEWS_TIMING := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/sws_$(mode)_$(corner).lib))
# the hand-off constraints of each speed grade and mode: sws_MODE.sdc at 143 MHz, sws_150_MODE.sdc at 150 MHz
VIEWS_HANDOFF_SDC := $(foreach grade,$(GRADES),$(foreach mode,$(VIEWS_MODES),$(VIEWS)/$(grade)_$(mode).sdc))
VIEWS_FILES := $(VIEWS)/sws.gds $(VIEWS)/sws.lef $(VIEWS_TIMING) $(VIEWS)/sws.v $(VIEWS)/sws_max_rc.spef \
	$(VIEWS)/sws_min_rc.spef $(VIEWS_HANDOFF_SDC)

.PHONY: views views-commit check-views check-views-selftest

views: $(VIEWS_FILES)

$(VIEWS)/sws.gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/sws.v: $(VIEWS_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/sws_max_rc.spef: $(VIEWS_PARASITICS)/slow_1p08V_125C.spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/sws_min_rc.spef: $(VIEWS_PARASITICS)/fast_1p32V_m40C.spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/sws.lef: flow/abstract.tcl flow/abstract_lef.py $(VIEWS_DB) $(KIT_LEF)/sg13g2_tech.lef
	@mkdir -p $(@D) $(VIEWS_RUN)
	VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$(VIEWS_RUN)/sws_abstract.lef $(OPENROAD_VIEWS) flow/abstract.tcl \
		> $(VIEWS_RUN)/abstract.log 2>&1 || { tail -5 $(VIEWS_RUN)/abstract.log; exit 1; }
	VIEWS_DB=$(VIEWS_DB) VIEWS_ABSTRACT=$(VIEWS_RUN)/sws_abstract.lef VIEWS_TECH_LEF=$(KIT_LEF)/sg13g2_tech.lef \
		VIEWS_OUT=$@ $(OPENROAD_VIEWS) -python flow/abstract_lef.py > $(VIEWS_RUN)/abstract_lef.log 2>&1 \
		|| { tail -5 $(VIEWS_RUN)/abstract_lef.log; exit 1; }

# The views are timed from copies of the constraints without driving cells: each port gets a
# stated transition instead, and the chip times its own drivers.
$(VIEWS_RUN)/sws_interfaces.sdc: flow/sws_interfaces.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	@if grep -q 'driving_cell' $@ || ! grep -q '^set_driving_cell' $<; then \
		echo "$@: the driving cells are not dropped"; rm $@; exit 1; fi

$(VIEWS_RUN)/sws_%.sdc: flow/sws_%.sdc $(VIEWS_RUN)/sws_interfaces.sdc
	sed 's|^source flow/sws_interfaces.sdc$$|source $(VIEWS_RUN)/sws_interfaces.sdc|' $< > $@
	@grep -q '^source $(VIEWS_RUN)/sws_interfaces.sdc$$' $@ || { echo "$@: no source line replaced"; rm $@; exit 1; }

# Liberty tables over the clock pin's transition, the data pin's transition and the output load,
# each mode and corner in sessions of its own with only that corner loaded. The data transitions
# and the loads step together, one session for each pair, so that each session keeps one load.
# Inputs and outputs are held to the block's own transition limit, that of the flow's constraints.
VIEWS_CLOCK_TRANSITIONS := 0.03 0.1 0.25 0.5
VIEWS_DATA_TRANSITIONS := 0.02 0.05 0.1 0.2 0.4 0.7 1.0
VIEWS_LOADS := 0.001 0.005 0.015 0.04 0.08 0.15 0.3
VIEWS_STEPS := 1 2 3 4 5 6 7
VIEWS_MAX_TRANSITION := $(shell sed -n 's/^set ::flow_max_transition //p' flow/sws_flow.sdc)
VIEWS_VOLTAGE_slow_1p08V_125C := 1.08
VIEWS_TEMPERATURE_slow_1p08V_125C := 125
VIEWS_VOLTAGE_fast_1p32V_m40C := 1.32
VIEWS_TEMPERATURE_fast_1p32V_m40C := -40
comma := ,
OPENROAD_POINTS = openroad -no_init -exit -threads 1

define characterize
$(VIEWS_RUN)/ports_$(1)_$(2)_$(3).tsv: scripts/port_timing.tcl $(VIEWS_DB) $(VIEWS_RUN)/sws_$(1).sdc $(LIBERTY_$(2)) \
		$(VIEWS_PARASITICS)/$(2).spef
	@mkdir -p $$(@D)
	FACTS_DB=$(VIEWS_DB) FACTS_SDC=$(VIEWS_RUN)/sws_$(1).sdc FACTS_LIBRARY_FILES="$(LIBERTY_$(2))" \
		FACTS_SPEF=$(VIEWS_PARASITICS)/$(2).spef FACTS_OUT=$$@ FACTS_LEAKAGE=$(if $(filter 1,$(3)),1,0) \
		FACTS_POINTS="$(foreach clock,$(VIEWS_CLOCK_TRANSITIONS),$(clock) $(word $(3),$(VIEWS_DATA_TRANSITIONS)) $(word $(3),$(VIEWS_LOADS))$(comma))" \
		$(OPENROAD_POINTS) scripts/port_timing.tcl > $(VIEWS_RUN)/ports_$(1)_$(2)_$(3).log 2>&1 \
		|| { tail -5 $(VIEWS_RUN)/ports_$(1)_$(2)_$(3).log; exit 1; }
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(foreach step,$(VIEWS_STEPS),\
	$(eval $(call characterize,$(mode),$(corner),$(step))))))

define timing_model
$(VIEWS)/sws_$(1)_$(2).lib: flow/liberty_view.py $(foreach step,$(VIEWS_STEPS),$(VIEWS_RUN)/ports_$(1)_$(2)_$(step).tsv)
	@mkdir -p $$(@D)
	python3 flow/liberty_view.py --facts $(foreach step,$(VIEWS_STEPS),$(VIEWS_RUN)/ports_$(1)_$(2)_$(step).tsv) \
		--library sws_$(1)_$(2) --voltage $(VIEWS_VOLTAGE_$(2)) --temperature $(VIEWS_TEMPERATURE_$(2)) \
		--clock-transitions $(VIEWS_CLOCK_TRANSITIONS) --data-transitions $(VIEWS_DATA_TRANSITIONS) \
		--loads $(VIEWS_LOADS) --max-transition $(VIEWS_MAX_TRANSITION) --out $$@
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call timing_model,$(mode),$(corner)))))

# constraints of each grade and mode with the port budgets resolved against the slow corner's clock
# arrivals, at the grade's period
define handoff_sdc
$(VIEWS)/$(1)_$(2).sdc: flow/handoff_sdc.tcl flow/sws_$(2).sdc flow/sws_interfaces.sdc signoff/$(1).toml $(VIEWS_DB) \
		$(LIBERTY_slow_1p08V_125C) $(VIEWS_PARASITICS)/slow_1p08V_125C.spef
	@mkdir -p $$(@D) $(VIEWS_RUN)
	SWS_PERIOD=$(call grade_period,$(1)) VIEWS_DB=$(VIEWS_DB) VIEWS_SDC=flow/sws_$(2).sdc \
		VIEWS_LIBRARY_FILES="$(LIBERTY_slow_1p08V_125C)" VIEWS_SPEF=$(VIEWS_PARASITICS)/slow_1p08V_125C.spef VIEWS_OUT=$$@ \
		$(OPENROAD_VIEWS) flow/handoff_sdc.tcl > $(VIEWS_RUN)/$(1)_$(2)_sdc.log 2>&1 \
		|| { tail -5 $(VIEWS_RUN)/$(1)_$(2)_sdc.log; exit 1; }
endef
$(foreach grade,$(GRADES),$(foreach mode,$(VIEWS_MODES),$(eval $(call handoff_sdc,$(grade),$(mode)))))

# the LEF, Liberty and hand-off constraints are committed, with the pin table that the integration
# notes include
views-commit: $(VIEWS)/sws.lef $(VIEWS_TIMING) $(VIEWS_HANDOFF_SDC)
	@mkdir -p views
	cp $^ views/
	python3 scripts/pin_table.py --lef views/sws.lef --out doc/pins.rst

# the views against the database and the block's own timing in each mode at each corner
VIEWS_CHECK := $(CHECKS)/views
VIEWS_FACTS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK)/timing_$(mode)_$(corner).tsv))
VIEWS_CHECK_ARGUMENTS = --lef $(VIEWS)/sws.lef --layout $(VIEWS_CHECK)/layout.tsv --work $(VIEWS_CHECK) \
	--max-transition $(VIEWS_MAX_TRANSITION) \
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
		--timing $(mode) $(corner) $(VIEWS)/sws_$(mode)_$(corner).lib $(VIEWS_CHECK)/timing_$(mode)_$(corner).tsv))

SIGNOFF_CHECKS += check-views
selftests: check-views-selftest

$(VIEWS_CHECK)/layout.tsv: scripts/layout_facts.tcl $(VIEWS_DB)
	@mkdir -p $(@D)
	FACTS_DB=$(VIEWS_DB) FACTS_CELL_LEFS="$(KIT_LEF)/sg13g2_stdcell.lef $(KIT_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef" \
		FACTS_OUT=$@ $(OPENROAD_VIEWS) scripts/layout_facts.tcl > $(VIEWS_CHECK)/layout.log 2>&1 \
		|| { tail -5 $(VIEWS_CHECK)/layout.log; exit 1; }

# the block's timing at a point between the table's steps, and at the view's own limits
VIEWS_CHECK_POINT := 0.15 0.08 0.025

define port_timing
$(VIEWS_CHECK)/timing_$(1)_$(2).tsv: scripts/port_timing.tcl $(VIEWS_DB) $(VIEWS_RUN)/sws_$(1).sdc $(LIBERTY_$(2)) \
		$(VIEWS_PARASITICS)/$(2).spef $(VIEWS)/sws_$(1)_$(2).lib
	@mkdir -p $$(@D)
	FACTS_DB=$(VIEWS_DB) FACTS_SDC=$(VIEWS_RUN)/sws_$(1).sdc FACTS_LIBRARY_FILES="$(LIBERTY_$(2))" \
		FACTS_SPEF=$(VIEWS_PARASITICS)/$(2).spef FACTS_OUT=$$@ FACTS_POINTS="$(VIEWS_CHECK_POINT)" \
		FACTS_LIMITS=$(VIEWS)/sws_$(1)_$(2).lib \
		$(OPENROAD_VIEWS) scripts/port_timing.tcl > $(VIEWS_CHECK)/timing_$(1)_$(2).log 2>&1 \
		|| { tail -5 $(VIEWS_CHECK)/timing_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call port_timing,$(mode),$(corner)))))

# OpenSTA's own model of the block, which leaves out the derates, for the self-test
VIEWS_UNDERATED := $(VIEWS_CHECK)/underated_func_slow_1p08V_125C.lib
$(VIEWS_UNDERATED): scripts/timing_model.tcl $(VIEWS_DB) $(VIEWS_RUN)/sws_func.sdc $(LIBERTY_slow_1p08V_125C) \
		$(VIEWS_PARASITICS)/slow_1p08V_125C.spef
	@mkdir -p $(@D)
	VIEWS_DB=$(VIEWS_DB) VIEWS_SDC=$(VIEWS_RUN)/sws_func.sdc VIEWS_LIBRARY_FILES="$(LIBERTY_slow_1p08V_125C)" \
		VIEWS_SPEF=$(VIEWS_PARASITICS)/slow_1p08V_125C.spef VIEWS_LIBRARY=sws_func_slow_1p08V_125C VIEWS_OUT=$@ \
		$(OPENROAD_VIEWS) scripts/timing_model.tcl > $(VIEWS_CHECK)/underated.log 2>&1 \
		|| { tail -5 $(VIEWS_CHECK)/underated.log; exit 1; }

check-views: $(VIEWS)/sws.lef $(VIEWS_TIMING) $(VIEWS_CHECK)/layout.tsv $(VIEWS_FACTS)
	python3 scripts/check_views.py $(VIEWS_CHECK_ARGUMENTS)

# each wrong view must fail on its own item
check-views-selftest: $(VIEWS)/sws.lef $(VIEWS_TIMING) $(VIEWS_CHECK)/layout.tsv $(VIEWS_FACTS) $(VIEWS_UNDERATED)
	@for mutation in pin-edge lef-antenna obstruction-pin arc underated supply-signal; do \
		case $$mutation in \
			pin-edge) pattern='^FAIL lef pin ';; \
			lef-antenna) pattern='^FAIL lef antenna';; \
			obstruction-pin) pattern='^FAIL lef obstruction';; \
			arc) pattern='^FAIL liberty .*: setup ';; \
			underated) pattern='^FAIL liberty func slow_1p08V_125C: setup ';; \
			supply-signal) pattern='^FAIL liberty .*: supplies';; \
		esac; \
		if python3 scripts/check_views.py $(VIEWS_CHECK_ARGUMENTS) --mutate $$mutation --underated $(VIEWS_UNDERATED) \
			> $(VIEWS_CHECK)/selftest_$$mutation.log 2>&1; then \
			echo "check_views.py passed a view with $$mutation"; exit 1; \
		fi; \
		grep -q "$$pattern" $(VIEWS_CHECK)/selftest_$$mutation.log || { echo "check_views.py failed, but not on $$mutation"; exit 1; }; \
		echo "check_views.py failed as it should on $$mutation:"; grep '^self-test\|^FAIL' $(VIEWS_CHECK)/selftest_$$mutation.log | head -5; \
	done

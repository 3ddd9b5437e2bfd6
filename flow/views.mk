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
VIEWS_FILES := $(VIEWS)/sws.gds $(VIEWS)/sws.lef $(VIEWS_TIMING) $(VIEWS)/sws.v $(VIEWS)/sws_max_rc.spef \
	$(VIEWS)/sws_min_rc.spef $(foreach mode,$(VIEWS_MODES),$(VIEWS)/sws_$(mode).sdc)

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

$(VIEWS)/sws.lef: flow/abstract.tcl $(VIEWS_DB)
	@mkdir -p $(@D) $(VIEWS_RUN)
	VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$@ $(OPENROAD_VIEWS) flow/abstract.tcl > $(VIEWS_RUN)/abstract.log 2>&1 \
		|| { tail -5 $(VIEWS_RUN)/abstract.log; exit 1; }

# The timing models read copies of the constraints without a driving cell on clk and ring_clk.
# write_timing_model counts that cell into every arc, and the chip times its own clock driver
# again, so each arc would carry the buffer twice.
$(VIEWS_RUN)/sws_interfaces.sdc: flow/sws_interfaces.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell .*get_ports {clk ring_clk}' $< > $@
	@if grep -q 'set_driving_cell.*clk' $@ || ! grep -q '^set_driving_cell' $@; then \
		echo "$@: the clock driving cell is not the only one dropped"; rm $@; exit 1; fi

$(VIEWS_RUN)/sws_%.sdc: flow/sws_%.sdc $(VIEWS_RUN)/sws_interfaces.sdc
	sed 's|^source flow/sws_interfaces.sdc$$|source $(VIEWS_RUN)/sws_interfaces.sdc|' $< > $@
	@grep -q '^source $(VIEWS_RUN)/sws_interfaces.sdc$$' $@ || { echo "$@: no source line replaced"; rm $@; exit 1; }

# Liberty, one session for each mode and corner with only that corner loaded
define timing_model
$(VIEWS)/sws_$(1)_$(2).lib: flow/timing_model.tcl $(VIEWS_DB) $(VIEWS_RUN)/sws_$(1).sdc $(LIBERTY_$(2)) \
		$(VIEWS_PARASITICS)/$(2).spef
	@mkdir -p $$(@D)
	VIEWS_DB=$(VIEWS_DB) VIEWS_SDC=$(VIEWS_RUN)/sws_$(1).sdc VIEWS_LIBRARY_FILES="$(LIBERTY_$(2))" \
		VIEWS_SPEF=$(VIEWS_PARASITICS)/$(2).spef VIEWS_LIBRARY=sws_$(1)_$(2) VIEWS_OUT=$$@ \
		$(OPENROAD_VIEWS) flow/timing_model.tcl > $(VIEWS_RUN)/sws_$(1)_$(2).log 2>&1 \
		|| { tail -5 $(VIEWS_RUN)/sws_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call timing_model,$(mode),$(corner)))))

# constraints of each mode with the port budgets resolved against the slow corner's clock arrivals
$(VIEWS)/sws_%.sdc: flow/handoff_sdc.tcl flow/sws_%.sdc flow/sws_interfaces.sdc $(VIEWS_DB) \
		$(LIBERTY_slow_1p08V_125C) $(VIEWS_PARASITICS)/slow_1p08V_125C.spef
	@mkdir -p $(@D) $(VIEWS_RUN)
	VIEWS_DB=$(VIEWS_DB) VIEWS_SDC=flow/sws_$*.sdc VIEWS_LIBRARY_FILES="$(LIBERTY_slow_1p08V_125C)" \
		VIEWS_SPEF=$(VIEWS_PARASITICS)/slow_1p08V_125C.spef VIEWS_OUT=$@ \
		$(OPENROAD_VIEWS) flow/handoff_sdc.tcl > $(VIEWS_RUN)/sws_$*_sdc.log 2>&1 \
		|| { tail -5 $(VIEWS_RUN)/sws_$*_sdc.log; exit 1; }

# the LEF and Liberty views are committed, with the pin table that the integration notes include
views-commit: $(VIEWS)/sws.lef $(VIEWS_TIMING)
	@mkdir -p views
	cp $^ views/
	python3 scripts/pin_table.py --lef views/sws.lef --out doc/pins.rst

# the views against the database and the block's own timing in each mode at each corner
VIEWS_CHECK := $(CHECKS)/views
VIEWS_FACTS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK)/timing_$(mode)_$(corner).tsv))
VIEWS_CHECK_ARGUMENTS = --lef $(VIEWS)/sws.lef --layout $(VIEWS_CHECK)/layout.tsv --work $(VIEWS_CHECK) \
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
		--timing $(mode) $(corner) $(VIEWS)/sws_$(mode)_$(corner).lib $(VIEWS_CHECK)/timing_$(mode)_$(corner).tsv))

SIGNOFF_CHECKS += check-views
selftests: check-views-selftest

$(VIEWS_CHECK)/layout.tsv: scripts/layout_facts.tcl $(VIEWS_DB)
	@mkdir -p $(@D)
	FACTS_DB=$(VIEWS_DB) FACTS_OUT=$@ $(OPENROAD_VIEWS) scripts/layout_facts.tcl > $(VIEWS_CHECK)/layout.log 2>&1 \
		|| { tail -5 $(VIEWS_CHECK)/layout.log; exit 1; }

define port_timing
$(VIEWS_CHECK)/timing_$(1)_$(2).tsv: scripts/port_timing.tcl $(VIEWS_DB) $(VIEWS_RUN)/sws_$(1).sdc $(LIBERTY_$(2)) \
		$(VIEWS_PARASITICS)/$(2).spef
	@mkdir -p $$(@D)
	FACTS_DB=$(VIEWS_DB) FACTS_SDC=$(VIEWS_RUN)/sws_$(1).sdc FACTS_LIBRARY_FILES="$(LIBERTY_$(2))" \
		FACTS_SPEF=$(VIEWS_PARASITICS)/$(2).spef FACTS_OUT=$$@ \
		$(OPENROAD_VIEWS) scripts/port_timing.tcl > $(VIEWS_CHECK)/timing_$(1)_$(2).log 2>&1 \
		|| { tail -5 $(VIEWS_CHECK)/timing_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call port_timing,$(mode),$(corner)))))

check-views: $(VIEWS)/sws.lef $(VIEWS_TIMING) $(VIEWS_CHECK)/layout.tsv $(VIEWS_FACTS)
	python3 scripts/check_views.py $(VIEWS_CHECK_ARGUMENTS)

# a pin moved to another edge and a setup arc 0.1 ns off must each fail
check-views-selftest: $(VIEWS)/sws.lef $(VIEWS_TIMING) $(VIEWS_CHECK)/layout.tsv $(VIEWS_FACTS)
	@for mutation in pin-edge arc; do \
		if python3 scripts/check_views.py $(VIEWS_CHECK_ARGUMENTS) --mutate $$mutation \
			> $(VIEWS_CHECK)/selftest_$$mutation.log 2>&1; then \
			echo "check_views.py passed a view with $$mutation"; exit 1; \
		fi; \
		pattern=$$([ $$mutation = pin-edge ] && echo '^FAIL lef pin ' || echo '^FAIL liberty .*: setup '); \
		grep -q "$$pattern" $(VIEWS_CHECK)/selftest_$$mutation.log || { echo "check_views.py failed, but not on $$mutation"; exit 1; }; \
		echo "check_views.py failed as it should on $$mutation:"; grep '^self-test\|^FAIL' $(VIEWS_CHECK)/selftest_$$mutation.log; \
	done

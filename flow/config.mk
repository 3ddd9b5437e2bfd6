export DESIGN_NAME = sws
export DESIGN_NICKNAME = sws
export PLATFORM = ihp-sg13g2

# paths count from the project's root, where make runs
export VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# The layout serves two speed grades, 150 MHz and 143 MHz, and the flow implements the faster:
# the constraints read the core clock's period, in ns, from SWS_PERIOD.
export SWS_PERIOD ?= 6.66
# the functional mode with the flow's own repair target
export SDC_FILE = flow/sws_flow.sdc
export SWS_SDC_FILE = flow/sws_flow.sdc

# kit views
export SWS_SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SWS_SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SWS_SRAM).gds
# The flow platform's copies of the SRAM views give A_DOUT a max_capacitance of 6.4e-14 in pF,
# which the resizer refuses (RSZ-0169). The kit's own views give 0.064 pF. The flow reads
# run-time copies of the platform's views with 0.064 pF, and the SDC sets the same limit.
export ADDITIONAL_SLOW_LIBS = $(WORK_HOME)/lib/$(SWS_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(WORK_HOME)/lib/$(SWS_SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(WORK_HOME)/lib/$(SWS_SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = $(shell python3 -c 'print(round($(SWS_PERIOD) * 1000))')

# floorplan, from the generator's output for the measured cell area
-include $(WORK_HOME)/floorplan/sws_floorplan.mk
export SWS_FLOORPLAN_TCL = $(WORK_HOME)/floorplan/sws_floorplan.tcl
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = flow/make_tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export POST_FLOORPLAN_TCL = flow/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/macro_place.tcl
export TAPCELL_TCL = flow/tapcell.tcl
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/post_pdn.tcl
# estimates per corner, as sign-off extracts
export LAYER_PARASITICS_FILE = flow/set_rc.tcl

# placement
export PLACE_DENSITY = 0.60
# Timing-driven placement left 0.026 ns of setup to repair at global route where the
# wirelength-driven one left 0.203 ns, for 5.5% more wire (grt-14 against route-13). Its layouts
# then kept 172 to 184 markers on Metal4 to TopMetal1 in detailed routing (route-16, route-18),
# while the wirelength-driven ones routed clean in eight passes and met setup at sign-off's
# extraction (route-13, route-19).
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
# The floorplan's tie repair gives every tied pin a tie cell of its own. Once the loads are
# placed, up to eight loads within 40 um share one tie; then each SRAM's read register moves
# beside its A_DOUT pin (flow/read_registers.tcl).
export POST_GLOBAL_PLACE_TCL = flow/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = flow/pre_detail_place.tcl
export PRE_IO_PLACEMENT_TCL = flow/io_constraints.tcl
export POST_DETAIL_PLACE_TCL = flow/post_place.tcl

# repair margins
# Repair leaves margins for the nets that routing makes longer than placement estimated: route-2
# lost 0.07 ns of hold and up to 2 ns of setup, and missed slew and load limits, after repair.
export HOLD_SLACK_MARGIN = 0.15
export SETUP_SLACK_MARGIN = 0.2
export SLEW_MARGIN = 30
export CAP_MARGIN = 30

# clock tree, in a file of its own so that a change to it reruns the flow from the tree
include flow/cts.mk

# global route
# The layer adjustments are set just before global routing, so that placement keeps the
# platform's routability model and its results stay as they were.
export PRE_GLOBAL_ROUTE_TCL = flow/fastroute.tcl
# Repair runs again on global-route parasitics, because nets from the band to the channel
# registers detour around the SRAM strips and come out far longer than placement estimates.
export SKIP_INCREMENTAL_REPAIR = 0
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# detailed route
# Decap cells go into the free row space before detailed routing, so that the router and antenna
# repair see them, and the fill step after routing adds plain fill only.
export PRE_DETAIL_ROUTE_TCL = flow/decap.tcl
export DETAILED_ROUTE_END_ITERATION = 20
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# finish
# plain fill in the gaps that the decap cells leave
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export POST_FINAL_REPORT_TCL = flow/final_corners.tcl

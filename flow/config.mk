# Orontes-TM on sky130hd, ORFS design configuration

export DESIGN_NAME = orontes_tm
export DESIGN_NICKNAME = orontes_tm
export PLATFORM = sky130hd

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export VERILOG_TOP_PARAMS ?= INGRESS_DEPTH 4
export SDC_FILE = constraints/flow.sdc
export ORONTES_SDC = $(SDC_FILE)

# Kit views of the SRAMs; Liberty and LEF are run-time copies (flow/sram_views.sh)
SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEWS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LIB_DIR = $(WORK_HOME)/lib
SRAM_LIBS_SLOW = $(foreach macro,$(SRAM_MACROS),$(SRAM_LIB_DIR)/$(macro)_slow.lib)
SRAM_LIBS_FAST = $(foreach macro,$(SRAM_MACROS),$(SRAM_LIB_DIR)/$(macro)_fast.lib)
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_LIB_DIR)/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/gds/$(macro).gds)
export ADDITIONAL_LIBS = $(SRAM_LIBS_SLOW)

# Corners: the SRAMs have only a typical view, used at both
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS_SLOW)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS_FAST)

# Runs repeat exactly only with a fixed thread count
export NUM_CORES ?= 8

# Synthesis
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 12121

# Enable flops would become sedfxtp scan flops, 0.2 ns slower than a mux in
# front of sdfxtp, so synthesis builds enables from muxes.
export DONT_USE_CELLS = sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# Floorplan
FLOW_TCL = flow
# Hook scripts source each other from here
export ORONTES_FLOW_DIR = $(abspath $(FLOW_TCL))
export PRE_FLOORPLAN_TCL = $(FLOW_TCL)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_TCL)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_TCL)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_TCL)/pins.tcl
export TAPCELL_TCL = $(FLOW_TCL)/tapcell.tcl
export PDN_TCL = $(FLOW_TCL)/pdn.tcl
export UTILIZATION_TARGET = 48
# Outline held from RTL freeze (doc/sections/floorplan.rst): 780 rows and a
# die 3195.3 um wide
export CORE_ROWS = 780
export DIE_WIDTH = 3195.3
# Unit areas for the channels: synthesized cells grew by 1.36 up to detailed
# placement (scan flops, port buffers, repair)
export CELL_GROWTH = 1.5
export MACRO_HALO = 4

# Placement
# The units stay beside their macros and pins at this density instead of
# spreading over the core. The placer's routability mode counts the macros'
# area as overflow (46% of the tiles on this core) and never converges, so
# congestion is judged at global routing instead.
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 0

# Port buffers: the resizer's own pick is a delay cell (clkdlybuf4s15)
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4

# Departure product registers fixed before global placement; scan chains
# and the SRAM pin buffers after it
export PRE_GLOBAL_PLACE_TCL = $(FLOW_TCL)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_TCL)/post_global_place.tcl
# Timing repair removes no buffer, so that the SRAM pins keep theirs
export SKIP_BUFFER_REMOVAL = 1
export SCAN_CHAINS = 8
export SCAN_SYNC_FIRST_STAGES = *sync*.stage1*

# Detailed placement: conb_1 beside some cells breaks npc.2 in the GDS
export PRE_DETAIL_PLACE_TCL = $(FLOW_TCL)/tie_padding.tcl

# Clock tree: a trunk from the clk pin up the middle channel with a rib to a
# tap in each region (flow/pre_cts.tcl); the tree builder works below the
# taps and gates, and the taps, clock gates and SRAM clock pins are balanced
# after it (flow/post_cts.tcl). These arguments replace the stock ones,
# which would buffer the trunk again.
# Leaves of at most 16 flops within 50 um: at the placement density of 0.55
# a 50 um circle holds 16 flops at the median (9 to 24 for four in five).
# With clkbuf_8 leaves the register clock pins saw at most 0.136 ns of slew
# at tt at the tree stage of run 33 (sign-off allows 0.15 ns). Release 1.0 used
# clkbuf_16 throughout, and its leaves took 11.6 mW of the 148.3 mW
# (runs/p01_power_breakdown.rst); the clkbuf_8 tree cut the clock network's
# estimate by 3.2 mW (runs/r33_tree_buffers.rst). A tap's tree spans up to 800 um, so a
# branch gets a buffer every 300 um, about 65 fF of met3. The trunk has its
# own non-default rule, so the builder adds none.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 50 \
  -distance_between_buffers 300 -buf_list sky130_fd_sc_hd__clkbuf_8 -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -apply_ndr none -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_TCL)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_TCL)/post_cts.tcl
# Sign-off read hold 0.054 ns under the flow at ff on run 18 (a scan path
# between the gated and the register tree)
export HOLD_SLACK_MARGIN = 0.08
# Every repair_design keeps 20% below the slew and capacitance limits: the
# global routes' parasitics came out up to 10% under sign-off's extraction
# on the long nets of run 18, and detailed routing lengthens some of them.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# The repair before detailed routing also splits nets longer than 800 um:
# on run 20 sign-off found eleven single-sink nets of 1,000 to 1,300 um,
# each with 11 to 66 diodes, at 1.03 ns of slew at ss, which the global
# routes' estimate had passed.
export MAX_WIRE_LENGTH = 800

# Routing: signals on met1 to met4, met5 carries the grid only
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_TCL)/pre_grt.tcl
# Up to run 17 the global router kept a few hundred units of overflow in
# the tiles just outside the policer macros' data edges, which it counted as
# blocked (run 10). Since run 18 those edges lie on its tile lines and the
# route ends without overflow; the stage still keeps its routes rather than
# stop on a residue, so that the detailed router's violations are the
# measure, and the overflow is read from its report.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# Repair at global routing: while global routing kept overflow, each repair
# round's incremental route spent 30 more congestion iterations on it (run
# 10), and the repair was skipped. With the policer channel of run 18 the
# route ends without overflow, so the stage repairs against the global
# routes again.
export SKIP_INCREMENTAL_REPAIR = 0
# Detailed routing: in run 14 the violations fell from 32,170 to 177 by the
# 9th iteration and then stayed between 149 and 348 up to the 19th, nearly
# all shorts and spacing where global routes cross the south-east policer
# macro's corner, which the policer channel's new height (run 18) is meant
# to relieve. The router stops after its 20th iteration at the latest.
export DETAILED_ROUTE_END_ITERATION = 20
# Antennas are repaired on the global routes (flow/post_grt.tcl). Detailed
# routing still left 90 nets over the ratio in run 18, mostly on met3 where
# it routed longer than the guides, so up to two rounds of diodes and
# incremental routing follow it. With 2,006 diodes such a round started the
# router over (run 14); a hundred or so change little.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_TCL)/post_grt.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_TCL)/pre_drt.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

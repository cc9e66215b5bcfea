export DESIGN_NAME = sbt_engine
export PLATFORM    = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR    := $(PROJECT_DIR)/flow

# SOURCES
# The package must come first, since every unit imports it.
RTL_FILES ?= $(PROJECT_DIR)/rtl/sbt_pkg.sv \
             $(filter-out %/sbt_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE     ?= $(PROJECT_DIR)/constraints/func.sdc
# The flow drops SDC_FILE after synthesis, and the checks read it again.
export FLOW_SDC      = $(SDC_FILE)

# MACROS
SRAM_DIR ?= $(PROJECT_DIR)/macros/sram_128x64_1r1w
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(SRAM_DIR)/sram_128x64_1r1w.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(SRAM_DIR)/sram_128x64_1r1w.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# LIBRARIES AND CORNERS
# LVT first gives the flops and clock buffers; SLVT is last so that repair
# reaches for it only where LVT cannot close a path.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
# Both macros have a typical view only, so the same file serves both corners.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export SYNTH_REPEATABLE_BUILD  = 1
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export ABC_CLOCK_PERIOD_IN_PS  = 909
# The stock full-adder map gives ripple chains that miss the clock.
export ADDER_MAP_FILE =

# FLOORPLAN
# Die and core come from flow/floorplan.py, written before this stage runs.
export FLOORPLAN_PLAN ?= $(RESULTS_DIR)/plan
-include $(FLOORPLAN_PLAN)/floorplan.mk

export FP_UTILIZATION   = 49
export FP_CELL_GROWTH   = 9
export FP_GROWTH_LIMITS = 8 24
export FP_ASPECT        = 2.2
export FP_MACRO_KEEPOUT = 12
export FP_STRIP         = 9
export FP_PIN_CEILING   = 80
export FP_CHANNEL       = 18
export FP_MACRO_HALO    = 2
export FP_BAND_PITCH    = 11.52
export FP_BAND_SHARE    = 0.3333

# The reset and clock-domain synchronizers keep plain flops and stay off the
# scan chains.
export SCAN_EXCLUDE = u_reset_core|u_reset_csr|sync
export SCAN_CHAINS  = 16

export MACRO_ROWS_HALO_X   = $(FP_MACRO_HALO)
export MACRO_ROWS_HALO_Y   = $(FP_MACRO_HALO)
export MACRO_PLACE_HALO    = $(FP_MACRO_HALO) $(FP_MACRO_HALO)
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/post_floorplan.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/post_pdn.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/fastroute.tcl

# PLACEMENT
export PLACE_DENSITY        = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL        = $(FLOW_DIR)/scan_enable.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_checks.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The global router counts the reserved bands as M7 obstructions, which take
# a third of its M7 capacity, so M7 keeps the stock derating of 0.25 on top.
export M7_ADJUSTMENT     = 0.25

# TIMING REPAIR
# Margins in ps. The hold margin covers the gap between the flow's timing
# of both corners in one session and sign-off's, one corner at a time.
export HOLD_SLACK_MARGIN  = 20
export SETUP_SLACK_MARGIN = 0

# CLOCK TREE
# The platform estimates clock wires at M2's resistance; see set_rc.tcl.
export CLOCK_WIRE_LAYER      = M5
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl
# pre_cts.tcl copies each clock gate next to its registers, groups the gates
# and ungated registers under taps, and builds the trunk from the clock pin
# to the taps. The tree builder builds only under the taps, which it is
# given as -clk_nets, and the gates join the taps' trees as plain sinks.
export CLOCK_GATE_CELL       = ICGx5_ASAP7_75t_L
export CLOCK_GATE_FANOUT     = 24
export CLOCK_GATE_SPAN       = 30
export CLOCK_TAP_CELL        = BUFx12f_ASAP7_75t_L
export CLOCK_TAP_SINKS       = 96
export CLOCK_TAP_SPAN        = 60
export CLOCK_TRUNK_CELL      = BUFx16f_ASAP7_75t_L
export CLOCK_TRUNK_FANOUT    = 4
export CLOCK_TRUNK_REACH     = 60
export CTS_BUF_LIST          = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ARGS              = -sink_clustering_enable -sink_clustering_size 12 \
                               -sink_clustering_max_diameter 20 -balance_levels \
                               -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -no_insertion_delay
# post_cts.tcl hangs each macro on a buffer of its own one cell above the
# nearest register that drives its inputs, and clock_balance.tcl evens out
# the taps on the clock nets' own global route.
export CLOCK_MACRO_CELL      = BUFx8_ASAP7_75t_L
export CLOCK_MACRO_LEVELS    = 1
export CLOCK_DELAY_CELL      = BUFx2_ASAP7_75t_L
export CLOCK_DELAY_STEP      = 16
export CLOCK_TAP_TOLERANCE   = 20
export CLOCK_BALANCE_ROUNDS  = 4
# Clock drivers are resized for slew in the tree stage, on the clock nets'
# global route; see clock_slew.tcl for the limit.
export CLOCK_SLEW_LIMIT      = 55
export CLOCK_SLEW_BUFFERS    = BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L \
                               BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CLOCK_SLEW_GATES      = ICGx5_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L
export PRE_CTS_TCL           = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL          = $(FLOW_DIR)/post_cts.tcl
# Repair waits for the global route, whose parasitics include the data
# nets. The flow drops SDC_FILE by then, so it goes under its own name.
export SKIP_CTS_REPAIR_TIMING = 1
export SBT_SDC_FILE           = $(SDC_FILE)

# GLOBAL ROUTE
# Layer adjustments are in fastroute.tcl, with the floorplan, and
# pre_grt.tcl derates M2 and M3 further for the global router. Design rules,
# setup and hold are repaired by post_grt.tcl at both corners with the
# global route of every net, the first stage at which the data wires and
# the routed clock tree are both known. Hold margin in ps.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/post_grt.tcl
export GRT_HOLD_MARGIN         = 15
export GRT_HOLD_ITERATIONS     = 4000

# DETAILED ROUTE
# ASAP7's technology LEF has no antenna rules, so antenna repair has nothing
# to act on; check_antennas still runs after routing.

# FINISH
# Neither macro has a GDS: ours is an abstract, and the kit ships fakeram as
# LEF only. Sign-off reads their obstructions instead.
export GDS_ALLOW_EMPTY      = fakeram_256x64|sram_128x64_1r1w
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_rc.tcl

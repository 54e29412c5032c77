# ==============================================================================
#  config.mk  ORFS settings for oeiras_iommu
# ==============================================================================
# OEIRAS_ROOT is the repository root, passed in by flow.mk. The flow SDC
# reads it to find the functional SDC.
export OEIRAS_ROOT

export DESIGN_NAME     = oeiras_iommu
export DESIGN_NICKNAME = oeiras_iommu
export PLATFORM        = asap7

FLOW_SCRIPTS = $(OEIRAS_ROOT)/flow
MACRO_LEF    = $(PLATFORM_DIR)/lef
MACRO_LIB    = $(PLATFORM_DIR)/lib/NLDM

# ------------------------------------------------------------------------------
#  Sources and constraints
# ------------------------------------------------------------------------------
DESIGN_JSON = $(OEIRAS_ROOT)/design.json
json_list   = $(shell $(PYTHON_EXE) -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(sys.argv[2] + "/" + f for f in (d.get(sys.argv[3]) or [])))' $(DESIGN_JSON) $(OEIRAS_ROOT) $(1) 2>/dev/null)

export VERILOG_FILES        ?= $(call json_list,files)
export VERILOG_INCLUDE_DIRS ?= $(call json_list,inc)
export SDC_FILE             ?= $(OEIRAS_ROOT)/constraints/func.sdc

# The SDC is sourced again after the clock tree, when ORFS no longer sets SDC_FILE.
export OEIRAS_SDC = $(SDC_FILE)

# ------------------------------------------------------------------------------
#  Libraries and corners
# ------------------------------------------------------------------------------
export ASAP7_USE_VT = LVT RVT SLVT

export ADDITIONAL_LEFS = $(MACRO_LEF)/fakeram_256x64.lef \
                         $(MACRO_LEF)/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(MACRO_LIB)/fakeram_256x64.lib \
                         $(MACRO_LIB)/fakeram7_64x256.lib

export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
#  Synthesis
# ------------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ABC_AREA               = 0
export ADDER_MAP_FILE         =
# FSM recoding and the folding of registers into ROM read ports are turned
# off, so that every flip-flop keeps its RTL register for the sign-off rtl
# check. The fsm pass made the bank priority rotation and the flush sequencer
# one-hot, and memory_dff moved the SEC-DED syndrome registers behind the
# HEAVY syndrome table.
export SYNTH_ARGS             = -noabc -nofsm -nordff

# ------------------------------------------------------------------------------
#  Floorplan
# ------------------------------------------------------------------------------
# The outline is fixed, as the plan fixes it at RTL freeze (Floorplan): a
# core of 505.116 x 100.98 um (9,354 sites by 374 rows) with 2.16 um to
# the die's edge all round, a die of 509.436 x 105.30 um (53,643.6 um2).
# The core is the one that 54% utilization gave the frozen netlist (run
# p09: 505.17 um wide), taken down to a whole number of sites. Sized from
# the netlist instead, the repaired RTL widened it to 505.548 um and the
# die passed the specification's 53,680 um2 (run s06: 53,765.0 um2).
export DIE_AREA          = 0 0 509.436 105.30
export CORE_AREA         = 2.16 2.16 507.276 103.14

export FOOTPRINT_TCL       = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_ROWS_HALO_X   = 0.5
export MACRO_ROWS_HALO_Y   = 0.54
export TAPCELL_TCL         = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl

# ------------------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY         = 0.60

# The stage reports take two thirds of detailed placement. The flow's own
# report (flow-report) gives the figures instead.
export SKIP_REPORT_METRICS   = 1
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/free_rows.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_post.tcl

# ------------------------------------------------------------------------------
#  Clock tree and repair
# ------------------------------------------------------------------------------
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Hold slack lost between the global-route estimate and sign-off's
# extraction, over the 3,443 endpoints that repair had left within 8 to
# 14 ps (run r02): 1.8% lost more than 10 ps, 3.8% more than 8 and 7.6%
# more than 5. At 8 ps, run s01's routed database missed hold at FF on 18
# endpoints by up to 6.3 ps at sign-off (a loss of up to 14.3 ps). At 12,
# run s05 lost up to 12.9 ps, and its routed repair still added two hold
# buffers, whose wires it must route into the finished database. The
# margin is 16: the routed repair swaps threshold voltages and adds no
# hold buffer where it can.
export HOLD_SLACK_MARGIN      = 16
# The first routed database lost up to 41 ps of setup slack and met the
# 320 ps slew limit at the estimate on pins that missed it once extracted
# (run p07). Repair aims 30 ps above zero slack and 30% inside the slew
# limit: at 20%, three data pins of run s01 read 325 ps at SS on sign-off's
# extraction. Capacitance stays 20% inside.
export SETUP_SLACK_MARGIN     = 30
export SLEW_MARGIN            = 30
export CAP_MARGIN             = 20
# Clock leaf sinks over this slew at the slow corner and the placement
# estimate get a buffer of their own after the tree (cts_post.tcl).
export OEIRAS_CLOCK_LEAF_SLEW = 50
# Those sinks are split into groups no wider than this, in um, each with a
# buffer of its own (run s01: one buffer for sinks 100 um apart left them
# at 72.3 ps at TT).
export OEIRAS_CLOCK_LEAF_SPAN = 25
# Register sinks further than this from their leaf driver, in um (x plus
# y), get a buffer too (cts_post.tcl): the two pins that the routed
# repair of run s03 buffered lay 58 um from theirs.
export OEIRAS_CLOCK_LEAF_REACH = 40
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# The core reset synchronizer's second stage takes its clock this many ps
# earlier at the slow corner (cts_post.tcl): its reset tree lost 60 ps of
# data path and 24 ps of capture clock from the global-route estimate to
# sign-off's extraction on run s02 (run c02).
export OEIRAS_RESET_EARLY     = 100

# ------------------------------------------------------------------------------
#  Routing and reports
# ------------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_post.tcl
# Port registers are moved at global route when they lie more than 50 ps
# less this margin off their clock's mean (grt_post.tcl): from that
# estimate to sign-off's extraction, offsets moved by up to +15 ps on run
# s02 (run c02).
export OEIRAS_PORT_SKEW_GRT_MARGIN = 18
# The router's markers after every iteration, so that the first
# iteration's violations can be read by place; ORFS writes them from the
# fifth only.
export DETAILED_ROUTE_ARGS  = -verbose 1 -drc_report_iter_step 1
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_pre.tcl

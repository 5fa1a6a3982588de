# pxa_slice on ORFS, platform asap7

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_COMMON = $(PROJECT_ROOT)/flow/common
export FLOW_SLICE = $(PROJECT_ROOT)/flow/slice

export PLATFORM = asap7
export DESIGN_NAME = pxa_slice
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/pxa_slice.json))
export SDC_FILE = $(PROJECT_ROOT)/flow/sdc/pxa_slice.sdc

# Libraries
# LVT comes first, so flops and clock buffers are LVT. SLVT is needed for the
# context lookup at the slow corner, and its share of the cells (at most 32%)
# is counted after placement.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Synthesis
# The slice is synthesized flat with ABC's area script, which maps for delay.
# The critical path runs from the context lookup into the order-bit compare
# across the module boundary, and flat synthesis maps it about 180 ps faster
# than the kept hierarchy. The area script also takes half the time of the
# speed script for the same slack.
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_CANONICALIZE_TCL = $(FLOW_COMMON)/synth_canonicalize.tcl
export POST_SYNTH_TCL = $(FLOW_COMMON)/scan_swap.tcl

# Floorplan
export CORE_UTILIZATION = 58
export CORE_ASPECT_RATIO = 1.25
export CORE_MARGIN = 1.0
export FOOTPRINT_TCL = $(FLOW_SLICE)/pins.tcl
export PDN_TCL = $(FLOW_SLICE)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.65
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/global_place_hook.tcl

# Reports
# Placed timing is read by our own report, so the stock metrics are left out
# to save about half a minute a stage.
export SKIP_REPORT_METRICS = 1

# Clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_COMMON)/post_cts.tcl
export FLOW_SDC_FILE = $(SDC_FILE)
# Hold inside the slice read 4.4 ps worse in flat timing than in the slice's own sign-off (run 025: -1.6 ps
# flat at FF against +2.8 ps alone), so the slice keeps 20 ps of hold margin.
export HOLD_SLACK_MARGIN = 20
# Design repair fixes slew with a fifth to spare: run 031's slice, repaired with none, had 16 pins over the
# 320 ps limit at FF in sign-off (worst 335.4 ps, the scan-enable pins of one 60-load net behind a BUFx12f), and
# 5 at TT, where the flow's estimate had seen none.
export SLEW_MARGIN = 20

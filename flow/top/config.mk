# shortwing_pxa on ORFS, platform asap7

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_COMMON = $(PROJECT_ROOT)/flow/common
export FLOW_TOP = $(PROJECT_ROOT)/flow/top

export PLATFORM = asap7
export DESIGN_NAME = shortwing_pxa
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/shortwing_pxa.json))
export SDC_FILE = $(PROJECT_ROOT)/flow/sdc/shortwing_pxa_flow.sdc

# Macros
# The slice's views come from its own flow, and until then from an abstract of its latest database that
# flow/top.mk writes. Synthesis keeps the slice a black box of its RTL, and its Liberty stays out of
# synthesis because Yosys then finds the RTL's local parameters missing on the cell.
SLICE_FINAL = $(PROJECT_ROOT)/build/pxa_slice/results/asap7/pxa_slice/base
# The final views are taken only once the abstract and all three corners are there, since they are written
# one session at a time.
SLICE_FINAL_VIEWS = $(addprefix $(SLICE_FINAL)/pxa_slice,.lef _slow.lib _typ.lib _fast.lib)
export SLICE_VIEWS ?= $(if $(filter 4,$(words $(wildcard $(SLICE_FINAL_VIEWS)))),$(SLICE_FINAL),$(PROJECT_ROOT)/build/shortwing_pxa/slice_placed)
export SYNTH_BLACKBOXES = pxa_slice
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(wildcard $(SLICE_VIEWS)/pxa_slice.lef)
export ADDITIONAL_LIBS = $(SRAM_LIB)

# Libraries
# LVT first for flops and clock buffers, as in the slice.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(wildcard $(SLICE_VIEWS)/pxa_slice_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(wildcard $(SLICE_VIEWS)/pxa_slice_fast.lib)
# The typical corner serves the hand-off views only.
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIB) $(wildcard $(SLICE_VIEWS)/pxa_slice_typ.lib)

# Synthesis
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_CANONICALIZE_TCL = $(FLOW_TOP)/synth_canonicalize.tcl

# Scan flops
# The TAP sets up test, so its flops stay out of the chains, and trst_n resets them directly through the kit's
# asynchronous-reset flop, which has no scan twin. The reset synchronizers (the core and register resets, and
# the register port's core-ready flag) must assert with no clock running, which no ASAP7 scan flop can, and a
# chain through them would reset their domain while it shifts.
export POST_SYNTH_TCL = $(FLOW_COMMON)/scan_swap.tcl
export SCAN_SWAP_KEEP = u_tap/* u_core_reset_sync/* u_reg_reset_sync/* u_reg_port/u_core_ready_sync/*

# Floorplan
# The outline follows from the slice array and the band heights, so it is set in outline.tcl.
export PRE_FLOORPLAN_TCL = $(FLOW_TOP)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_TOP)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_TOP)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_TOP)/regions.tcl
export PDN_TCL = $(FLOW_TOP)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Rows stop 5 um short of each macro's side, so a 10 um channel holds no row and stays plain routing.
export MACRO_ROWS_HALO_X = 5
export MACRO_ROWS_HALO_Y = 2

# Placement
# Global placement fills each bin to its target density and no further, so a taller spine alone left its logic
# at the same density: run 021 (spine 70 um at 0.50) still held 72% cell area in its densest bin after the tree.
# At 0.35, with the smaller tree buffers, the densest spine bin holds 53% at global route (run 024) against
# 62% at 0.50 (run 023).
export PLACE_DENSITY = 0.35
# One site either side of every cell from detailed placement on. Run 015's global-routed top held 10 um bins at
# up to 91% cell area in the spine and in lanes 1 and 2, where repair and hold buffers had gathered, and its
# first detailed-route pass took 81 minutes with 32,627 violations, mostly on M2 and M3.
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
# Global placement pads by the same site, so that legalization does not pack the spine's middle past the density
# that global placement planned. Run 018 without it left 87% cell area in the spine's densest bins and 33,062
# first-pass violations, 81% of them there; run 019 with it read 72% and 24,523.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1

# Design repair fixes slew and load with a fifth to spare, since the router lengthens nets: run 018 left 282 pins
# over the 320 ps limit at SS, the worst two on spine-to-north nets that the router took from 120 to 245 um.
# Run 025, routed with 20, still had 78 pins over the limit at SS, the worst (u_csr/_3365_/B) at 411 ps on a
# spine-to-north net, so slew is repaired with two fifths to spare.
export SLEW_MARGIN = 40
export CAP_MARGIN = 20

# Scan chains by placement, one top segment ahead of each slice chain, evened out against the slice's own lengths
export POST_GLOBAL_PLACE_TCL = $(FLOW_TOP)/global_place_hook.tcl
# The scan_in ports are timed against core_clk, so each chain takes its core_clk flops first.
export DFT_FIRST_CLOCK = core_clk
export DFT_BLOCK_SCAN = pxa_slice=$(PROJECT_ROOT)/build/dft/pxa_slice/scan.json

# Clock tree and repair
# The flow's own repair after the tree is skipped, so that the SDC is read again with the tree built and the
# port budgets refer to the registers' mean clock arrival.
export PRE_CTS_TCL = $(FLOW_TOP)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The chains are stitched by place before the tree exists, and are ordered again by clock leaf after it, so
# that their shift paths need fewer hold buffers.
export POST_CTS_TCL = $(FLOW_TOP)/post_cts.tcl
export FLOW_SDC_FILE = $(SDC_FILE)
# Hold is repaired with 15 ps to spare: run 032's top read +10.0 ps at FF on its global route's estimate with
# 10, and -1.1 ps at FF once routed and extracted (one scan-input endpoint in the grant merge).
export HOLD_SLACK_MARGIN = 15
# Setup is repaired after the tree and at global route with 80 ps to spare: the crossbar's credit counters in the
# north band read +1.0 ps at run 024's global route and -80.9 ps on its extracted layout, a path of four long-wire
# buffer chains whose estimate falls short of the extraction by about that much.
export SETUP_SLACK_MARGIN = 80
# clock_balance.tcl counts a slice's registers at its clock pin's arrival plus this much: the midpoint of the
# slice's own insertion delay at SS, 185 to 243 ps in its slow view (run 008), and 197.7 to 222.9 ps on run
# 029's extracted slice with an ideal edge at its clock pin.
export CLOCK_SLICE_LATENCY = 210
# Buffers of the trees below the taps and gates. Left to choose, the tree builder took BUFx24 throughout: run 022's
# tree held 1,145 of them, 956 in the spine, where clock cells made up to 19% of the densest bins' area, and every
# one of them toggles while the block idles. With these two, run 023's spine holds 174 instead of 418 um2 of tree
# buffers.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
# Clock gates with at most this many sinks get no tree of their own (clock_trunk.tcl)
export CLOCK_GATE_DIRECT_SINKS = 8

# Routing
# Slew and load are repaired once more on the global route's last estimate, ahead of the detailed route
# (slew_repair.tcl): run 032's extracted top had 4 pins over the slew limit at SS, and its worst already read
# 286.6 ps on its own global route's last estimate, after the stage's setup and hold repair.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_TOP)/slew_repair.tcl
# The router runs to convergence. From run 024's global route it took 3 hours 23 minutes with 12 threads
# (run 025): 19,869 violations after the first pass (41 minutes), 2,527, 1,293 and 37 after the next three,
# and 0 after four short passes on the last tiles. The slice converged in 8 passes.
export DETAILED_ROUTE_END_ITERATION = 64

# Layout
export ADDITIONAL_GDS = $(SLICE_FINAL)/6_final.gds

# Placed checks
# The three resets are asynchronous inputs, bounded by a maximum delay instead of an input delay.
export CHECK_ASYNC_INPUTS = core_rst_n reg_rst_n trst_n

# Reports
# Our own scripts read the timing at each stage, so the stock metrics are left out to save time.
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(FLOW_TOP)/layer_rc.tcl

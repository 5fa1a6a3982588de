# shortwing_pxa through ORFS, from the project's root

FLOW_HOME ?= /opt/orfs/flow
TOP_WORK ?= $(CURDIR)/build/shortwing_pxa
TOP_RESULTS = $(TOP_WORK)/results/asap7/shortwing_pxa/base
TOP_THREADS ?= 8

# Same cell list as the slice: DFFHQx4 has no scan twin, and the platform sets the list itself.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	WORK_HOME=$(TOP_WORK) \
	NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS='$(TOP_DONT_USE)'

TOP_MODES = func shift capture mbist tap

# Until the slice has views of its own, the top is floorplanned and timed with an abstract of the slice's
# latest database, after its clock tree where that exists
SLICE_RESULTS_DIR = $(CURDIR)/build/pxa_slice/results/asap7/pxa_slice/base
SLICE_PLACED_ODB = $(SLICE_RESULTS_DIR)/3_3_place_gp.odb
SLICE_ABSTRACT_ODB = $(firstword $(wildcard $(SLICE_RESULTS_DIR)/4_cts.odb $(SLICE_PLACED_ODB)))
SLICE_PLACED_VIEWS = $(CURDIR)/build/shortwing_pxa/slice_placed

.PHONY: top-synth top-floorplan top-place top-check top-timing top-early top-bumps floorplan-check \
	top-dp top-cts top-grt top-route top-finish top-eco-clock top-eco top-eco-slew top-handoff

# The slice's views, or until it has them an abstract of its latest database
SLICE_FINAL_VIEWS = $(addprefix $(SLICE_RESULTS_DIR)/pxa_slice,.lef _slow.lib _typ.lib _fast.lib)
SLICE_VIEWS_PREREQ = $(if $(filter 4,$(words $(wildcard $(SLICE_FINAL_VIEWS)))),,$(SLICE_PLACED_VIEWS)/pxa_slice.lef)

SLICE_PLACED_ABSTRACT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/slice/config.mk \
	WORK_HOME=$(CURDIR)/build/pxa_slice \
	LOG_DIR=$(SLICE_PLACED_VIEWS) REPORTS_DIR=$(SLICE_PLACED_VIEWS) OBJECTS_DIR=$(SLICE_PLACED_VIEWS) \
	NUM_CORES=$(TOP_THREADS) \
	RUN_SCRIPT=$(CURDIR)/flow/top/slice_abstract.tcl SLICE_VIEWS_OUT=$(SLICE_PLACED_VIEWS) \
	SLICE_ABSTRACT_ODB=$(SLICE_ABSTRACT_ODB)

$(SLICE_PLACED_VIEWS)/pxa_slice.lef: $(SLICE_ABSTRACT_ODB)
	mkdir -p $(SLICE_PLACED_VIEWS)
	$(SLICE_PLACED_ABSTRACT) run CORNERS=fast RUN_LOG_NAME_STEM=abstract_fast
	$(SLICE_PLACED_ABSTRACT) run CORNERS=typ TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES)' RUN_LOG_NAME_STEM=abstract_typ
	$(SLICE_PLACED_ABSTRACT) run CORNERS=slow RUN_LOG_NAME_STEM=abstract_slow

# Synthesis and scan swap
# ORFS takes its copy of the SDC at synthesis, so the flow's constraints count as synthesis inputs. The mode
# constraints are read only by sign-off, the checks and the views.
TOP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/shortwing_pxa.json"))["files"]))')
TOP_SDC = $(addprefix flow/sdc/shortwing_pxa_,flow.sdc common.sdc register_port.sdc)
TOP_SYNTH_INPUTS = $(TOP_RTL) designs/shortwing_pxa.json $(TOP_SDC) flow/top/synth_canonicalize.tcl \
	flow/common/synth_canonicalize.tcl flow/common/pxa_clock_gate_icg.v flow/common/scan_swap.tcl

# The slice's abstract as the top's synthesis took it. ORFS reads the LEFs into the synthesis database, and every
# later stage keeps the slice's master from there, so a slice whose abstract changed in content (its size, pins
# or obstructions) builds the top again from synthesis. The copy keeps its date while the content is the same.
# Run 032's top was rebuilt from placement only, on a master from an earlier slice (66.938 x 83.173 um against
# run 033's 66.768 x 82.96 um), and its sign-off found the GDS and the LEF differ from the layout's.
TOP_SLICE_LEF = $(if $(filter 4,$(words $(wildcard $(SLICE_FINAL_VIEWS)))),$(SLICE_RESULTS_DIR),$(SLICE_PLACED_VIEWS))/pxa_slice.lef
TOP_SLICE_LEF_SEEN = $(TOP_WORK)/slice_abstract_seen.lef

.PHONY: top-slice-lef-seen
$(TOP_SLICE_LEF_SEEN): top-slice-lef-seen | $(SLICE_VIEWS_PREREQ)
	@mkdir -p $(TOP_WORK)
	@if cmp -s $(TOP_SLICE_LEF) $@; then :; else cp $(TOP_SLICE_LEF) $@; echo "$@: the slice's abstract changed"; fi

$(TOP_RESULTS)/1_synth.odb: $(TOP_SYNTH_INPUTS) $(TOP_SLICE_LEF_SEEN) | $(SLICE_VIEWS_PREREQ)
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

top-synth: $(TOP_RESULTS)/1_synth.odb

top-floorplan: $(TOP_RESULTS)/1_synth.odb
	$(TOP_ORFS) floorplan

# Floorplan through global placement and scan stitching, in one session
TOP_PLACE_INPUTS = flow/top/geometry.tcl flow/top/outline.tcl flow/top/pins.tcl flow/top/macros.tcl flow/top/regions.tcl \
	flow/top/pdn.tcl flow/common/floorplan_to_global_place.tcl flow/top/global_place_hook.tcl \
	flow/common/global_place_hook.tcl flow/dft/scan_stitch.tcl flow/dft/scan_procs.tcl \
	$(CURDIR)/build/dft/pxa_slice/scan.json

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_PLACE_INPUTS)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/floorplan_to_global_place.tcl RUN_LOG_NAME_STEM=2_floorplan_to_global_place

top-place: $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/check_placed.tcl RUN_LOG_NAME_STEM=3_check_flow \
		CHECK_ODB=3_3_place_gp.odb CHECK_MODE=flow
	$(MAKE) --no-print-directory top-timing

top-check: $(TOP_RESULTS)/3_3_place_gp.odb
	for mode in $(TOP_MODES); do \
		$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/check_placed.tcl RUN_LOG_NAME_STEM=3_check_$$mode \
			CHECK_ODB=3_3_place_gp.odb CHECK_MODE=$$mode SDC_FILE=$(CURDIR)/flow/sdc/shortwing_pxa_$$mode.sdc || exit 1; \
	done

# Placed timing in functional mode, a side run beside the flow's next stages
TOP_SIDE_THREADS ?= 2

top-timing:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/timing.tcl RUN_LOG_NAME_STEM=3_timing \
		SDC_FILE=$(CURDIR)/flow/sdc/shortwing_pxa_func.sdc NUM_CORES=$(TOP_SIDE_THREADS)

# Later stages, each restarting from the database before it
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

top-dp: $(TOP_RESULTS)/3_place.odb

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb flow/top/pre_cts.tcl flow/top/post_cts.tcl flow/common/post_cts.tcl \
	flow/top/clock_trunk.tcl flow/top/clock_balance.tcl flow/top/clock_eco.tcl flow/top/clock_eco_routed.tcl \
	flow/dft/scan_reorder.tcl flow/dft/scan_procs.tcl
	$(TOP_ORFS) do-cts

top-cts: $(TOP_RESULTS)/4_cts.odb

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb
	$(TOP_ORFS) do-5_1_grt

top-grt: $(TOP_RESULTS)/5_1_grt.odb

# Detailed routing is most of the run, so it takes more threads than the other stages, with the count still
# fixed so that runs repeat (run 025 converged with 12, beside side runs of 2 to 3 threads).
TOP_ROUTE_THREADS ?= 12
TOP_ORFS_ROUTE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	WORK_HOME=$(TOP_WORK) \
	NUM_CORES=$(TOP_ROUTE_THREADS) \
	DONT_USE_CELLS='$(TOP_DONT_USE)'

# The detailed route starts with slew repair on the global route's estimate (flow/top/slew_repair.tcl), so a change
# to it routes again from the global route's database, which stands.
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb flow/top/slew_repair.tcl
	$(TOP_ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-route: $(TOP_RESULTS)/5_route.odb

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb flow/top/layer_rc.tcl
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds

top-finish: $(TOP_RESULTS)/6_final.odb

# ECO on the routed database in two steps (flow/top/eco.tcl), each against the parasitics that a sign-off run
# extracted from the database before it (ECO_SPEF_DIR, that run's parasitics folder): the clock step from the
# flow's final database into the variant eco_clock, then the timing step from there into the variant eco. Each
# is finished and streamed in its own variant; sign-off reads a variant with -D top_results=<its results folder>.
TOP_ECO_CHECK = @test -f "$(ECO_SPEF_DIR)/SS.spef" -a -f "$(ECO_SPEF_DIR)/FF.spef" || \
	{ echo "ECO_SPEF_DIR must hold sign-off's SS.spef and FF.spef of the step's base"; exit 1; }
TOP_ECO_CLOCK_RESULTS = $(TOP_WORK)/results/asap7/shortwing_pxa/eco_clock

top-eco-clock: $(TOP_RESULTS)/6_final.odb
	$(TOP_ECO_CHECK)
	$(TOP_ORFS) FLOW_VARIANT=eco_clock run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl RUN_LOG_NAME_STEM=6_eco_clock \
		ECO_STEP=clock ECO_BASE_ODB=$(TOP_RESULTS)/6_final.odb ECO_SPEF_DIR=$(abspath $(ECO_SPEF_DIR))
	$(TOP_ORFS) FLOW_VARIANT=eco_clock do-6_report do-gds

# The timing step mends the slow clock nets itself by splitting, sizing and moving (clock_eco_mend_slow_nets),
# so it may also start from the flow's final database (TOP_ECO_BASE), as run 030 did, with one route after it.
TOP_ECO_BASE ?= $(TOP_ECO_CLOCK_RESULTS)/6_final.odb
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/shortwing_pxa/eco

top-eco:
	$(TOP_ECO_CHECK)
	@test -f $(TOP_ECO_BASE) || { echo "top-eco: $(TOP_ECO_BASE) is missing (make top-eco-clock writes it)"; exit 1; }
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl RUN_LOG_NAME_STEM=6_eco_timing \
		ECO_STEP=timing ECO_BASE_ODB=$(TOP_ECO_BASE) ECO_SPEF_DIR=$(abspath $(ECO_SPEF_DIR))
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds

# The slew step alone, for a layout whose timing passes (flow/top/eco.tcl): from the flow's final database into
# the variant eco_slew, repairing slew and load with ECO_SLEW_MARGIN percent to spare. A second round starts from
# the first one's database (TOP_ECO_SLEW_BASE) into a variant of its own (TOP_ECO_SLEW_VARIANT), against the
# parasitics that sign-off extracted from the first.
ECO_SLEW_MARGIN ?= 20
ECO_SLEW_DONT_USE ?= BUFx2_ASAP7_75t_*
TOP_ECO_SLEW_BASE ?= $(TOP_RESULTS)/6_final.odb
TOP_ECO_SLEW_VARIANT ?= eco_slew

top-eco-slew: $(TOP_ECO_SLEW_BASE)
	$(TOP_ECO_CHECK)
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_SLEW_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl \
		RUN_LOG_NAME_STEM=6_eco_slew ECO_STEP=slew ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_SLEW_DONT_USE='$(ECO_SLEW_DONT_USE)' \
		ECO_BASE_ODB=$(abspath $(TOP_ECO_SLEW_BASE)) ECO_SPEF_DIR=$(abspath $(ECO_SPEF_DIR))
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_SLEW_VARIANT) do-6_report do-gds

# Hand-off views: GDS, abstract, Liberty per corner, netlist, parasitics, each mode's constraints and the scan
# chains, from the flow's final database or from an ECO variant's (TOP_HANDOFF_VARIANT, such as eco_slew)
TOP_HANDOFF = $(TOP_WORK)/handoff
TOP_HANDOFF_VARIANT ?= base
TOP_HANDOFF_RESULTS = $(TOP_WORK)/results/asap7/shortwing_pxa/$(TOP_HANDOFF_VARIANT)
TOP_VIEWS = $(TOP_ORFS) FLOW_VARIANT=$(TOP_HANDOFF_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/top/write_views.tcl \
	HANDOFF_DIR=$(TOP_HANDOFF) VIEW_SDC_FILE=$(CURDIR)/flow/sdc/shortwing_pxa_func.sdc

top-handoff: $(TOP_HANDOFF_RESULTS)/6_final.odb
	mkdir -p $(TOP_HANDOFF)
	$(TOP_VIEWS) VIEW=lib CORNERS=slow RUN_LOG_NAME_STEM=7_views_slow
	$(TOP_VIEWS) VIEW=lib CORNERS=typ RUN_LOG_NAME_STEM=7_views_typ
	$(TOP_VIEWS) VIEW=lib CORNERS=fast RUN_LOG_NAME_STEM=7_views_fast
	$(TOP_VIEWS) VIEW=abstract CORNERS=slow RUN_LOG_NAME_STEM=7_views_abstract
	for mode in $(TOP_MODES); do \
		$(TOP_VIEWS) VIEW=sdc VIEW_MODE=$$mode VIEW_SDC_FILE=$(CURDIR)/flow/sdc/shortwing_pxa_$$mode.sdc CORNERS=slow \
			RUN_LOG_NAME_STEM=7_views_sdc_$$mode || exit 1; \
		test -s $(TOP_HANDOFF)/shortwing_pxa_$$mode.sdc || exit 1; \
	done
	cp $(TOP_HANDOFF_RESULTS)/6_final.gds $(TOP_HANDOFF)/shortwing_pxa.gds
	cp $(TOP_HANDOFF_RESULTS)/6_final.spef $(TOP_HANDOFF)/shortwing_pxa.spef
	$(MAKE) --no-print-directory top-scan TOP_SCAN_ODB=$(TOP_HANDOFF_RESULTS)/6_final.odb
	cp $(CURDIR)/build/dft/shortwing_pxa/scan.json $(TOP_HANDOFF)/shortwing_pxa_scan.json
	ls -l $(TOP_HANDOFF)

top-early: top-synth
	signoff run signoff/shortwing_pxa.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(TOP_THREADS)

# Bump feed points in the sign-off configuration, from the floorplan's M9 straps
top-bumps: top-floorplan
	openroad -python -exit -no_splash flow/top/bumps.py $(TOP_RESULTS)/2_floorplan.odb signoff/shortwing_pxa.toml

# Floorplan and scan targets on both levels, then the check's own bad input, which it must reject
TOP_CHECK_ODB ?= $(TOP_RESULTS)/2_floorplan.odb
CHECK_CASES = $(TOP_WORK)/check_cases

floorplan-check: top-floorplan
	python3 scripts/check_floorplan.py --level slice --odb $(SLICE_PLACED_ODB) --config flow/slice/config.mk
	python3 scripts/check_floorplan.py --level top --odb $(TOP_CHECK_ODB) --config flow/top/config.mk --slice-odb $(SLICE_PLACED_ODB)
	mkdir -p $(CHECK_CASES)
	PLACED_ODB=$(SLICE_PLACED_ODB) CASE_ODB=$(CHECK_CASES)/slice_pin_on_west_edge.odb \
		openroad -exit -no_splash tests/cases/slice_pin_on_west_edge.tcl > $(CHECK_CASES)/slice_pin_on_west_edge.log 2>&1
	python3 scripts/check_floorplan.py --level slice --odb $(CHECK_CASES)/slice_pin_on_west_edge.odb \
		--config flow/slice/config.mk > $(CHECK_CASES)/slice_pin_on_west_edge.txt 2>&1; \
		status=$$?; cat $(CHECK_CASES)/slice_pin_on_west_edge.txt; \
		if [ $$status -eq 1 ] && grep -q '^FAIL pin_sides: .*gnt_valid\[0\] (west)' $(CHECK_CASES)/slice_pin_on_west_edge.txt; then \
			echo "floorplan-check: the pin on the west edge was rejected, as it must be"; \
		else \
			echo "floorplan-check: the pin on the west edge was not rejected (exit $$status)"; exit 1; \
		fi

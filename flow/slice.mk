# pxa_slice through ORFS, from the project's root

FLOW_HOME ?= /opt/orfs/flow
SLICE_WORK = $(CURDIR)/build/pxa_slice
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/pxa_slice/base
SLICE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pxa_slice.json"))["files"]))')

# DFFHQx4 has no scan twin, and the platform sets DONT_USE_CELLS itself, so
# the list is given here in full. SDFH stays usable so that the resizer can
# size scan flops after the swap.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*

SLICE_THREADS ?= 8
SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/slice/config.mk \
	WORK_HOME=$(SLICE_WORK) \
	NUM_CORES=$(SLICE_THREADS) \
	DONT_USE_CELLS='$(SLICE_DONT_USE)' \
	PRE_DETAIL_ROUTE_TCL=$(CURDIR)/flow/slice/scan_enable_split.tcl

SLICE_MODES = flow func shift capture

.PHONY: slice-synth slice-place slice-check slice-timing slice-early slice-cts slice-route slice-finish slice-abstract \
	slice-handoff

# Synthesis and scan swap
# ORFS takes its copy of the SDC at synthesis, so the SDC counts as a synthesis input.
SLICE_SYNTH_INPUTS = $(SLICE_RTL) designs/pxa_slice.json flow/slice/config.mk flow/sdc/pxa_slice.sdc \
	flow/common/synth_canonicalize.tcl flow/common/pxa_clock_gate_icg.v flow/common/scan_swap.tcl

$(SLICE_RESULTS)/1_synth.odb: $(SLICE_SYNTH_INPUTS)
	$(SLICE_ORFS) do-yosys-canonicalize do-yosys do-1_synth

slice-synth: $(SLICE_RESULTS)/1_synth.odb

# Floorplan through global placement
SLICE_PLACE_INPUTS = flow/slice/pins.tcl flow/slice/pdn.tcl \
	flow/common/floorplan_to_global_place.tcl flow/common/global_place_hook.tcl flow/dft/scan_stitch.tcl

$(SLICE_RESULTS)/3_3_place_gp.odb: $(SLICE_RESULTS)/1_synth.odb $(SLICE_PLACE_INPUTS)
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/floorplan_to_global_place.tcl RUN_LOG_NAME_STEM=2_floorplan_to_global_place

slice-place: $(SLICE_RESULTS)/3_3_place_gp.odb
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/check_placed.tcl RUN_LOG_NAME_STEM=3_check_flow \
		CHECK_ODB=3_3_place_gp.odb CHECK_MODE=flow
	$(MAKE) --no-print-directory slice-timing

# Placed checks in every mode; sign-off's early run covers these modes in CI
slice-check: $(SLICE_RESULTS)/3_3_place_gp.odb
	for mode in $(SLICE_MODES); do \
		$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/check_placed.tcl RUN_LOG_NAME_STEM=3_check_$$mode \
			CHECK_ODB=3_3_place_gp.odb CHECK_MODE=$$mode || exit 1; \
	done

slice-timing: $(SLICE_RESULTS)/3_3_place_gp.odb
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_placed.tcl RUN_LOG_NAME_STEM=3_timing \
		REPORT_ODB=3_3_place_gp.odb

slice-early: $(SLICE_RESULTS)/3_3_place_gp.odb
	signoff run signoff/pxa_slice.toml --early $(SLICE_RESULTS)/3_3_place_gp.odb

# Later stages
# Each stage is marked by its ORFS log, so that nothing reruns while the
# final database is newer than its inputs, and the databases stay plain
# files for the scan, check and top rules that read them. ORFS's own finish
# target always streams the GDS again, so the stream is a rule of its own.
SLICE_LOGS = $(SLICE_WORK)/logs/asap7/pxa_slice/base

$(SLICE_LOGS)/4_1_cts.log: $(SLICE_RESULTS)/3_3_place_gp.odb flow/common/post_cts.tcl
	$(SLICE_ORFS) cts

# The detailed route starts with the scan-enable split (flow/slice/scan_enable_split.tcl), so a change to it
# routes again from the global route's database, which stands.
$(SLICE_LOGS)/5_3_fillcell.log: $(SLICE_LOGS)/4_1_cts.log flow/slice/scan_enable_split.tcl
	$(SLICE_ORFS) $(SLICE_RESULTS)/5_1_grt.odb
	$(SLICE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(SLICE_LOGS)/6_report.log: $(SLICE_LOGS)/5_3_fillcell.log
	$(SLICE_ORFS) $(SLICE_LOGS)/6_report.log $(SLICE_RESULTS)/6_final.v $(SLICE_RESULTS)/6_final.sdc

$(SLICE_RESULTS)/6_final.gds: $(SLICE_LOGS)/6_report.log
	$(SLICE_ORFS) $(SLICE_RESULTS)/6_1_merged.gds
	cp $(SLICE_RESULTS)/6_1_merged.gds $@

slice-cts: $(SLICE_LOGS)/4_1_cts.log

slice-route: $(SLICE_LOGS)/5_3_fillcell.log

slice-finish: $(SLICE_LOGS)/6_report.log $(SLICE_RESULTS)/6_final.gds

# Views for the top
# Every Liberty view is written in a session with only its own corner
# loaded, in shift so that it keeps the scan_en arcs that the top times
# there, and the abstract and each mode's SDC in sessions of their own.
SLICE_VIEW_INPUTS = $(SLICE_LOGS)/6_report.log flow/sdc/pxa_slice.sdc flow/common/write_views.tcl
SLICE_VIEW_FILES = $(SLICE_RESULTS)/pxa_slice.lef $(foreach corner,slow typ fast,$(SLICE_RESULTS)/pxa_slice_$(corner).lib)
SLICE_HANDOFF = $(SLICE_WORK)/handoff

SLICE_WRITE_VIEWS = $(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl \
	TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES)'

$(SLICE_RESULTS)/pxa_slice_%.lib: $(SLICE_VIEW_INPUTS)
	rm -f $@
	$(SLICE_WRITE_VIEWS) RUN_LOG_NAME_STEM=7_views_$* CORNERS=$* VIEW=lib VIEW_MODE=shift
	test -s $@

$(SLICE_RESULTS)/pxa_slice.lef: $(SLICE_VIEW_INPUTS)
	rm -f $@
	$(SLICE_WRITE_VIEWS) RUN_LOG_NAME_STEM=7_views_abstract CORNERS=slow VIEW=abstract
	test -s $@

$(SLICE_HANDOFF)/pxa_slice_%.sdc: $(SLICE_VIEW_INPUTS)
	rm -f $@
	mkdir -p $(SLICE_HANDOFF)
	$(SLICE_WRITE_VIEWS) RUN_LOG_NAME_STEM=7_views_sdc_$* CORNERS=slow VIEW=sdc VIEW_MODE=$* VIEW_SDC=$@
	test -s $@

slice-abstract: $(SLICE_VIEW_FILES)

# Hand-off folder
# Layout, netlist, parasitics, each mode's SDC as read on the final layout,
# the views and the scan chains. ASAP7 has one set of extraction
# rules, so one SPEF serves every corner.
SLICE_HANDOFF_FILES = $(addprefix $(SLICE_HANDOFF)/,pxa_slice.gds pxa_slice.v pxa_slice.spef \
	pxa_slice_func.sdc pxa_slice_shift.sdc pxa_slice_capture.sdc \
	pxa_slice.lef pxa_slice_slow.lib pxa_slice_typ.lib pxa_slice_fast.lib scan.json)

$(SLICE_HANDOFF)/pxa_slice.gds: $(SLICE_RESULTS)/6_final.gds
	mkdir -p $(SLICE_HANDOFF)
	cp $< $@

$(SLICE_HANDOFF)/pxa_slice.v $(SLICE_HANDOFF)/pxa_slice.spef: $(SLICE_HANDOFF)/pxa_slice.%: $(SLICE_LOGS)/6_report.log
	mkdir -p $(SLICE_HANDOFF)
	cp $(SLICE_RESULTS)/6_final.$* $@

$(SLICE_HANDOFF)/pxa_slice%: $(SLICE_RESULTS)/pxa_slice%
	mkdir -p $(SLICE_HANDOFF)
	cp $< $@

# The scan description is made by its own make, which then reads the final database.
$(SLICE_HANDOFF)/scan.json: $(SLICE_LOGS)/6_report.log flow/dft/scan_description.py
	$(MAKE) --no-print-directory slice-scan
	mkdir -p $(SLICE_HANDOFF)
	cp $(CURDIR)/build/dft/pxa_slice/scan.json $@

slice-handoff: $(SLICE_HANDOFF_FILES)

# The ECO's routing steps on the slice's final database (flow/common/eco_route_probe.tcl, record 025): with no
# edit and the non-default rules kept, the router's markers on standing clock-root wires; then with 40 buffers
# and the rules set aside for the route, as flow/top/eco.tcl does
SLICE_ECO_PROBE = $(SLICE_WORK)/eco_probe
SLICE_PROBE_THREADS ?= 3
SLICE_PROBE_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/slice/config.mk \
	WORK_HOME=$(SLICE_ECO_PROBE)/work \
	NUM_CORES=$(SLICE_PROBE_THREADS) \
	DONT_USE_CELLS='$(SLICE_DONT_USE)' \
	run RUN_SCRIPT=$(CURDIR)/flow/common/eco_route_probe.tcl PROBE_ODB=$(SLICE_RESULTS)/6_final.odb

.PHONY: slice-eco-probe
slice-eco-probe: $(SLICE_LOGS)/6_report.log
	mkdir -p $(SLICE_ECO_PROBE)/keep $(SLICE_ECO_PROBE)/aside
	$(SLICE_PROBE_RUN) RUN_LOG_NAME_STEM=eco_probe_keep PROBE_EDIT=0 PROBE_NDR=keep PROBE_END_ITER=2 \
		PROBE_OUT=$(SLICE_ECO_PROBE)/keep
	$(SLICE_PROBE_RUN) RUN_LOG_NAME_STEM=eco_probe_aside PROBE_EDIT=40 PROBE_NDR=aside PROBE_END_ITER=5 \
		PROBE_OUT=$(SLICE_ECO_PROBE)/aside

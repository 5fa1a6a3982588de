# The project's own checks of targets that signoff does not measure, from the project's root

FLOW_HOME ?= /opt/orfs/flow
CHECKS_WORK ?= $(CURDIR)/build/checks
CHECK_THREADS ?= 3

SLICE_RESULTS ?= $(CURDIR)/build/pxa_slice/results/asap7/pxa_slice/base
TOP_RESULTS ?= $(CURDIR)/build/shortwing_pxa/results/asap7/shortwing_pxa/base

.PHONY: own-checks own-check-cases reset-xcheck reset-xcheck-rtl reset-xcheck-netlist reset-xcheck-case \
	slvt-share slvt-share-case clock-skew clock-skew-case flat-timing flat-timing-case

own-checks: reset-xcheck slvt-share clock-skew flat-timing

own-check-cases: reset-xcheck-case slvt-share-case clock-skew-case flat-timing-case

# Four-state reset simulation
reset-xcheck: reset-xcheck-rtl reset-xcheck-netlist

reset-xcheck-rtl:
	CHECKS_WORK=$(CHECKS_WORK) scripts/reset_xcheck.sh rtl

reset-xcheck-netlist:
	CHECKS_WORK=$(CHECKS_WORK) TOP_NETLIST=$(TOP_RESULTS)/1_2_yosys.v SLICE_NETLIST=$(SLICE_RESULTS)/1_2_yosys.v \
		scripts/reset_xcheck.sh netlist

# The case is a reset synchronizer that has lost its reset, and the lanes' credit outputs must be caught unknown.
reset-xcheck-case:
	mkdir -p $(CHECKS_WORK)
	CHECKS_WORK=$(CHECKS_WORK) scripts/reset_xcheck.sh rtl --case tests/cases/reset_sync_without_reset.sv \
		> $(CHECKS_WORK)/reset_xcheck_case.txt 2>&1; \
		status=$$?; cat $(CHECKS_WORK)/reset_xcheck_case.txt; \
		if [ $$status -eq 1 ] && grep -q '^XCHECK FAIL: lr_req_credit unknown after reset' $(CHECKS_WORK)/reset_xcheck_case.txt; then \
			echo "reset-xcheck-case: the lost reset was caught, as it must be"; \
		else \
			echo "reset-xcheck-case: the lost reset was not caught (exit $$status)"; exit 1; \
		fi

# SLVT share, on the furthest database of each level
SLVT_SLICE_INPUT ?= $(lastword $(wildcard $(addprefix $(SLICE_RESULTS)/,1_2_yosys.v 3_3_place_gp.odb 3_5_place_dp.odb 4_cts.odb 6_final.odb)))
SLVT_TOP_INPUT ?= $(lastword $(wildcard $(addprefix $(TOP_RESULTS)/,1_2_yosys.v 3_3_place_gp.odb 3_5_place_dp.odb 4_cts.odb 6_final.odb)))

slvt-share:
	@test -n "$(SLVT_SLICE_INPUT)" -a -n "$(SLVT_TOP_INPUT)" || { echo "FAIL slvt_share: a level has no netlist or database"; exit 1; }
	python3 scripts/slvt_share.py --top $(SLVT_TOP_INPUT) --block $(SLVT_SLICE_INPUT)

slvt-share-case:
	mkdir -p $(CHECKS_WORK)
	python3 scripts/slvt_share.py --top tests/cases/slvt_share_over_limit.v --block tests/cases/slvt_share_over_limit.v \
		> $(CHECKS_WORK)/slvt_share_case.txt 2>&1; \
		status=$$?; cat $(CHECKS_WORK)/slvt_share_case.txt; \
		if [ $$status -eq 1 ] && grep -q '^FAIL slvt_share: 48.1% of 52 cells are SLVT' $(CHECKS_WORK)/slvt_share_case.txt; then \
			echo "slvt-share-case: the SLVT-heavy netlists were rejected, as they must be"; \
		else \
			echo "slvt-share-case: the SLVT-heavy netlists were not rejected (exit $$status)"; exit 1; \
		fi

# Flat read of both levels
# Each level is read at the furthest stage with a clock tree: its final netlist and SPEF once routed, else a
# netlist and placement parasitics written here from its tree database, else its synthesized netlist, on which
# the clock is ideal and both checks fail. The stage is fixed when make starts, since the flows may move on
# during a run.
CHECKS_FLAT = $(CHECKS_WORK)/flat

flat_stage = $(if $(and $(wildcard $(1)/6_final.v),$(wildcard $(1)/6_final.spef)),routed,$(if $(wildcard $(1)/4_cts.odb),cts,synthesized))
flat_netlist = $(if $(filter routed,$(2)),$(1)/6_final.v,$(if $(filter cts,$(2)),$(CHECKS_FLAT)/$(3)_cts.v,$(1)/1_2_yosys.v))
flat_spef = $(if $(filter routed,$(2)),$(1)/6_final.spef,$(if $(filter cts,$(2)),$(CHECKS_FLAT)/$(3)_cts.spef))

SLICE_FLAT_STAGE := $(call flat_stage,$(SLICE_RESULTS))
TOP_FLAT_STAGE := $(call flat_stage,$(TOP_RESULTS))
FLAT_STAGE := $(firstword $(filter synthesized,$(SLICE_FLAT_STAGE) $(TOP_FLAT_STAGE)) $(filter cts,$(SLICE_FLAT_STAGE) $(TOP_FLAT_STAGE)) routed)
SLICE_FLAT_NETLIST := $(call flat_netlist,$(SLICE_RESULTS),$(SLICE_FLAT_STAGE),pxa_slice)
TOP_FLAT_NETLIST := $(call flat_netlist,$(TOP_RESULTS),$(TOP_FLAT_STAGE),shortwing_pxa)

FLAT_ENV = FLOW_HOME=$(FLOW_HOME) FLAT_STAGE=$(FLAT_STAGE) FLAT_SLICES=8 \
	FLAT_TOP_NETLIST=$(TOP_FLAT_NETLIST) FLAT_SLICE_NETLIST=$(SLICE_FLAT_NETLIST) \
	FLAT_TOP_SPEF=$(call flat_spef,$(TOP_RESULTS),$(TOP_FLAT_STAGE),shortwing_pxa) \
	FLAT_SLICE_SPEF=$(call flat_spef,$(SLICE_RESULTS),$(SLICE_FLAT_STAGE),pxa_slice)

# Netlist and placement parasitics of a tree database, without the physical-only cells that have no timing view
define write_tree_views
	mkdir -p $(CHECKS_FLAT)
	printf '%s\n' \
		'foreach lib [glob $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{R,L,SL}VT_SS_nldm_*.lib*] { read_liberty $$lib }' \
		'read_liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib' \
		'read_db $(1)' \
		'source $(FLOW_HOME)/platforms/asap7/setRC.tcl' \
		'write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $(2).v' \
		'estimate_parasitics -placement -spef_file $(2).spef' > $(2).tcl
	openroad -exit -no_splash -threads 1 $(2).tcl > $(2).log 2>&1 || { grep -v '^Warning' $(2).log | tail -n 20; exit 1; }
endef

$(CHECKS_FLAT)/pxa_slice_cts.v: $(SLICE_RESULTS)/4_cts.odb
	$(call write_tree_views,$<,$(CHECKS_FLAT)/pxa_slice_cts)

$(CHECKS_FLAT)/shortwing_pxa_cts.v: $(TOP_RESULTS)/4_cts.odb
	$(call write_tree_views,$<,$(CHECKS_FLAT)/shortwing_pxa_cts)

# A run passes only on its own PASS line, with every constraint matched.
define flat_verdict
	grep -h '^$(1) \|^FAIL \|^PASS $(3)' $(2); \
	if grep -q 'not found' $(2); then echo "FAIL $(1): a constraint matches nothing"; grep 'not found' $(2); exit 1; fi; \
	if grep -q 'is not a valid \(start\|end\)point' $(2); then \
		echo "FAIL $(1): a constraint names a pin that the flat read does not take"; \
		grep 'is not a valid \(start\|end\)point' $(2) | head -n 5; exit 1; fi; \
	grep -q '^PASS $(1) ' $(2)
endef

# Core clock skew across the hierarchy, in functional mode
CLOCK_SKEW_CORNERS = slow fast

clock-skew: $(SLICE_FLAT_NETLIST) $(TOP_FLAT_NETLIST)
	$(MAKE) --no-print-directory -f flow/checks.mk -k -j $(CHECK_THREADS) $(addprefix clock-skew-,$(CLOCK_SKEW_CORNERS))

clock-skew-%: $(SLICE_FLAT_NETLIST) $(TOP_FLAT_NETLIST)
	mkdir -p $(CHECKS_FLAT)
	$(FLAT_ENV) FLAT_CORNER=$* FLAT_SDC=flow/sdc/shortwing_pxa_func.sdc \
		sta -no_splash -exit scripts/clock_skew.tcl > $(CHECKS_FLAT)/clock_skew_$*.log 2>&1; \
		$(call flat_verdict,clock_skew,$(CHECKS_FLAT)/clock_skew_$*.log,\|^group \|^top \|^u_slice[0-9] )

# The case delays every slice's clock by sixteen buffers, and the spread must be rejected at both corners.
clock-skew-case:
	mkdir -p $(CHECKS_FLAT)
	for corner in slow fast; do \
		FLOW_HOME=$(FLOW_HOME) FLAT_CORNER=$$corner FLAT_STAGE=cts FLAT_SLICES=8 \
			FLAT_TOP_NETLIST=tests/cases/flat_late_slice_clock.v FLAT_SLICE_NETLIST=tests/cases/flat_late_slice_clock.v \
			FLAT_TOP_SPEF= FLAT_SLICE_SPEF= FLAT_SDC=tests/cases/flat_late_slice_clock.sdc \
			sta -no_splash -exit scripts/clock_skew.tcl > $(CHECKS_FLAT)/clock_skew_case_$$corner.log 2>&1; \
		status=$$?; grep '^clock_skew\|^FAIL\|^PASS' $(CHECKS_FLAT)/clock_skew_case_$$corner.log; \
		if [ $$status -eq 1 ] && grep -q "^FAIL clock_skew $$corner (cts): spread .* is over 100 ps" $(CHECKS_FLAT)/clock_skew_case_$$corner.log; then \
			echo "clock-skew-case: the late slice clock was rejected at $$corner, as it must be"; \
		else \
			echo "clock-skew-case: the late slice clock was not rejected at $$corner (exit $$status)"; exit 1; \
		fi; \
	done

# Flat timing in every mode of the top, at both corners
FLAT_MODES = func shift capture mbist tap
FLAT_CORNERS = slow fast
FLAT_RUNS = $(foreach mode,$(FLAT_MODES),$(addprefix $(mode)-,$(FLAT_CORNERS)))

flat-timing: $(SLICE_FLAT_NETLIST) $(TOP_FLAT_NETLIST)
	$(MAKE) --no-print-directory -f flow/checks.mk -k -j $(CHECK_THREADS) $(addprefix flat-timing-,$(FLAT_RUNS))

flat-timing-%: $(SLICE_FLAT_NETLIST) $(TOP_FLAT_NETLIST)
	mkdir -p $(CHECKS_FLAT)
	$(FLAT_ENV) FLAT_MODE=$(firstword $(subst -, ,$*)) FLAT_CORNER=$(lastword $(subst -, ,$*)) \
		FLAT_SDC=flow/sdc/shortwing_pxa_$(firstword $(subst -, ,$*)).sdc \
		sta -no_splash -exit scripts/flat_timing.tcl > $(CHECKS_FLAT)/flat_timing_$*.log 2>&1; \
		$(call flat_verdict,flat_timing,$(CHECKS_FLAT)/flat_timing_$*.log)

# The same case: the path from the top's flop into each slice must miss hold at both corners.
flat-timing-case:
	mkdir -p $(CHECKS_FLAT)
	for corner in slow fast; do \
		FLOW_HOME=$(FLOW_HOME) FLAT_CORNER=$$corner FLAT_MODE=case FLAT_STAGE=cts FLAT_SLICES=8 \
			FLAT_TOP_NETLIST=tests/cases/flat_late_slice_clock.v FLAT_SLICE_NETLIST=tests/cases/flat_late_slice_clock.v \
			FLAT_TOP_SPEF= FLAT_SLICE_SPEF= FLAT_SDC=tests/cases/flat_late_slice_clock.sdc \
			sta -no_splash -exit scripts/flat_timing.tcl > $(CHECKS_FLAT)/flat_timing_case_$$corner.log 2>&1; \
		status=$$?; grep '^flat_timing\|^FAIL\|^PASS' $(CHECKS_FLAT)/flat_timing_case_$$corner.log; \
		if [ $$status -eq 1 ] && grep -q "^FAIL flat_timing case $$corner (cts): hold misses" $(CHECKS_FLAT)/flat_timing_case_$$corner.log; then \
			echo "flat-timing-case: the hold miss into the slices was caught at $$corner, as it must be"; \
		else \
			echo "flat-timing-case: the hold miss into the slices was not caught at $$corner (exit $$status)"; exit 1; \
		fi; \
	done
	FLOW_HOME=$(FLOW_HOME) FLAT_CORNER=slow FLAT_MODE=case FLAT_STAGE=cts FLAT_SLICES=8 \
		FLAT_TOP_NETLIST=tests/cases/flat_late_slice_clock.v FLAT_SLICE_NETLIST=tests/cases/flat_late_slice_clock.v \
		FLAT_TOP_SPEF= FLAT_SLICE_SPEF= FLAT_SDC="tests/cases/flat_late_slice_clock.sdc tests/cases/flat_hier_endpoint.sdc" \
		sta -no_splash -exit scripts/flat_timing.tcl > $(CHECKS_FLAT)/flat_timing_case_hier.log 2>&1; \
	( $(call flat_verdict,flat_timing,$(CHECKS_FLAT)/flat_timing_case_hier.log) ) > $(CHECKS_FLAT)/flat_timing_case_hier.txt; \
		status=$$?; cat $(CHECKS_FLAT)/flat_timing_case_hier.txt; \
		if [ $$status -ne 0 ] && grep -q '^FAIL flat_timing: a constraint names a pin that the flat read does not take' \
			$(CHECKS_FLAT)/flat_timing_case_hier.txt; then \
			echo "flat-timing-case: the exception at a hierarchical pin was rejected, as it must be"; \
		else \
			echo "flat-timing-case: the exception at a hierarchical pin was not rejected (exit $$status)"; exit 1; \
		fi

# Checks on the final netlists and databases: static drop at the virus load, idle power and MBIST through the TAP
FINAL_THREADS ?= 2
ACTIVITY = $(CHECKS_WORK)/activity
ACTIVITY_SCOPE = shortwing_pxa_tb/dut

# Until the top is routed, the bench runs on its synthesized netlist, and the checks that need the top's final
# netlist or database report what they can and fail.
TOP_FINAL_STAGE := $(if $(wildcard $(TOP_RESULTS)/6_final.v),routed,synthesized)
FINAL_TOP_NETLIST := $(if $(filter routed,$(TOP_FINAL_STAGE)),$(TOP_RESULTS)/6_final.v,$(TOP_RESULTS)/1_2_yosys.v)
FINAL_SLICE_NETLIST := $(SLICE_RESULTS)/6_final.v

.PHONY: final-checks final-check-cases ir-drop ir-drop-case idle-power idle-power-case mbist-netlist mbist-netlist-case

final-checks: ir-drop idle-power mbist-netlist

final-check-cases: ir-drop-case idle-power-case mbist-netlist-case

# Activity of three windows of the bench on the netlists: the whole virus load, the workload's first 1,000
# cycles at full rate, and the idle period that follows it
$(ACTIVITY)/virus.vcd $(ACTIVITY)/workload.vcd $(ACTIVITY)/idle.vcd &: $(FINAL_TOP_NETLIST) $(FINAL_SLICE_NETLIST) \
		scripts/bench_activity.py tb/shortwing_pxa_tb.sv tb/fakeram_256x64.sv model/pxa_model_pkg.sv
	python3 scripts/bench_activity.py --work $(ACTIVITY) --threads $(FINAL_THREADS) \
		--netlist $(FINAL_TOP_NETLIST) --netlist $(FINAL_SLICE_NETLIST) \
		--window virus=virus:virus_start_ns:virus_end_ns \
		--window workload=workload:window_start_ns:window_end_ns:1000 \
		--window idle=workload:idle_start_ns:idle_end_ns

# Static IR drop at 1.25 times the virus load, each slice from its pins and the top from the bumps
IR_DROP_ARGS = --slice-results $(SLICE_RESULTS) --top-results $(TOP_RESULTS) --config signoff/shortwing_pxa.toml \
	--vcd $(ACTIVITY)/virus.vcd --scope $(ACTIVITY_SCOPE) --threads $(FINAL_THREADS)

ir-drop: $(ACTIVITY)/virus.vcd
	python3 scripts/ir_drop.py $(IR_DROP_ARGS) --work $(CHECKS_WORK)/ir_drop

# The case keeps only the lowest M6 strap of each of the slice's power pins, and the slice's own drop must be
# rejected.
IR_CASE = $(CHECKS_WORK)/ir_drop_case

ir-drop-case: $(ACTIVITY)/virus.vcd
	mkdir -p $(IR_CASE)
	SLICE_ODB=$(SLICE_RESULTS)/6_final.odb CASE_ODB=$(IR_CASE)/pxa_slice_one_power_pin.odb \
		openroad -exit -no_splash tests/cases/ir_slice_one_power_pin.tcl > $(IR_CASE)/case.log 2>&1 \
		|| { tail -n 20 $(IR_CASE)/case.log; exit 1; }
	python3 scripts/ir_drop.py $(IR_DROP_ARGS) --work $(IR_CASE) --slice-only --copies u_slice0 \
		--slice-odb $(IR_CASE)/pxa_slice_one_power_pin.odb > $(IR_CASE)/ir_drop.txt 2>&1; \
		status=$$?; cat $(IR_CASE)/ir_drop.txt; \
		if [ $$status -eq 1 ] && grep -q '^FAIL ir_drop: u_slice0 VDD own drop .* alone is over 21.0 mV' $(IR_CASE)/ir_drop.txt; then \
			echo "ir-drop-case: the slice fed from one edge was rejected, as it must be"; \
		else \
			echo "ir-drop-case: the slice fed from one edge was not rejected (exit $$status)"; exit 1; \
		fi

# Idle standard-cell power against the workload's, both levels flat
IDLE_ENV = FLOW_HOME=$(FLOW_HOME) IDLE_STAGE=$(TOP_FINAL_STAGE) IDLE_SCOPE=$(ACTIVITY_SCOPE) \
	IDLE_TOP_NETLIST=$(FINAL_TOP_NETLIST) IDLE_TOP_SPEF=$(if $(filter routed,$(TOP_FINAL_STAGE)),$(TOP_RESULTS)/6_final.spef) \
	IDLE_SLICE_NETLIST=$(FINAL_SLICE_NETLIST) IDLE_SLICE_SPEF=$(SLICE_RESULTS)/6_final.spef \
	IDLE_SDC=flow/sdc/shortwing_pxa_func.sdc \
	IDLE_WORKLOAD_VCD=$(ACTIVITY)/workload.vcd IDLE_IDLE_VCD=$(ACTIVITY)/idle.vcd

idle-power: $(ACTIVITY)/workload.vcd $(ACTIVITY)/idle.vcd
	mkdir -p $(CHECKS_WORK)/idle_power
	$(IDLE_ENV) IDLE_CASE= IDLE_WORK=$(CHECKS_WORK)/idle_power sta -no_splash -exit scripts/idle_power.tcl \
		> $(CHECKS_WORK)/idle_power/idle_power.log 2>&1; \
		status=$$?; grep '^idle_power\|^FAIL\|^PASS' $(CHECKS_WORK)/idle_power/idle_power.log; \
		[ $$status -eq 0 ] && grep -q '^PASS idle_power' $(CHECKS_WORK)/idle_power/idle_power.log

# The case holds every clock gate of every slice open in the idle period. It must reach gates in all eight
# slices, and the idle power must be rejected.
idle-power-case: $(ACTIVITY)/workload.vcd $(ACTIVITY)/idle.vcd
	mkdir -p $(CHECKS_WORK)/idle_power_case
	$(IDLE_ENV) IDLE_CASE=tests/cases/idle_slice_gates_open.tcl IDLE_WORK=$(CHECKS_WORK)/idle_power_case \
		sta -no_splash -exit scripts/idle_power.tcl > $(CHECKS_WORK)/idle_power_case/idle_power.log 2>&1; \
		status=$$?; grep '^idle\|^FAIL\|^PASS' $(CHECKS_WORK)/idle_power_case/idle_power.log; \
		if [ $$status -eq 1 ] && [ "$$(grep '^idle case: u_slice[0-7]/.* held open, [1-9][0-9]* clock pins' $(CHECKS_WORK)/idle_power_case/idle_power.log | cut -d/ -f1 | sort -u | wc -l)" -eq 8 ] \
			&& grep -q "^FAIL idle_power .*: idle is .* over 15%" $(CHECKS_WORK)/idle_power_case/idle_power.log; then \
			echo "idle-power-case: the slices' open clock gates were caught, as they must be"; \
		else \
			echo "idle-power-case: the slices' open clock gates were not caught (exit $$status)"; exit 1; \
		fi

# MBIST through the TAP on the final netlists; until the top is routed, on both synthesized netlists
MBIST_TOP_NETLIST = $(FINAL_TOP_NETLIST)
MBIST_SLICE_NETLIST = $(if $(filter routed,$(TOP_FINAL_STAGE)),$(FINAL_SLICE_NETLIST),$(SLICE_RESULTS)/1_2_yosys.v)
MBIST_ENV = CHECKS_WORK=$(CHECKS_WORK) FLOW_HOME=$(FLOW_HOME) TOP_NETLIST=$(MBIST_TOP_NETLIST) SLICE_NETLIST=$(MBIST_SLICE_NETLIST)

mbist-netlist:
	$(MBIST_ENV) scripts/mbist_netlist.sh
	@test "$(TOP_FINAL_STAGE)" = routed || { echo "FAIL mbist_netlist: the top has no final netlist, so the run above is on the synthesized netlists"; exit 1; }

# The case sticks one bit at 1 in bank 0 of every pending queue, and exactly those four SRAMs must fail.
mbist-netlist-case:
	mkdir -p $(CHECKS_WORK)
	$(MBIST_ENV) scripts/mbist_netlist.sh --case tests/cases/mbist_stuck_bit.sv > $(CHECKS_WORK)/mbist_netlist_case.txt 2>&1; \
		status=$$?; cat $(CHECKS_WORK)/mbist_netlist_case.txt; \
		if [ $$status -eq 1 ] && grep -q '^FAIL mbist_netlist: fail flags 0x55, running 0' $(CHECKS_WORK)/mbist_netlist_case.txt; then \
			echo "mbist-netlist-case: the stuck bits were caught in SRAMs 0, 2, 4 and 6, as they must be"; \
		else \
			echo "mbist-netlist-case: the stuck bits were not caught as expected (exit $$status)"; exit 1; \
		fi

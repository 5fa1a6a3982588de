# Scan chain descriptions and shift simulations, from the project's root

DFT_WORK ?= $(CURDIR)/build/dft
DFT_THREADS ?= 4

# The specification's balance target: the longest chain within 3% of the mean
DFT_MAX_OVER_MEAN = 1.03

SLICE_RESULTS ?= $(CURDIR)/build/pxa_slice/results/asap7/pxa_slice/base
TOP_RESULTS ?= $(CURDIR)/build/shortwing_pxa/results/asap7/shortwing_pxa/base

# The furthest database each level has reached, unless given
SLICE_SCAN_ODB ?= $(lastword $(wildcard $(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_RESULTS)/3_5_place_dp.odb $(SLICE_RESULTS)/6_final.odb))
TOP_SCAN_ODB ?= $(lastword $(wildcard $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_RESULTS)/3_5_place_dp.odb $(TOP_RESULTS)/6_final.odb))

# A description whose content has not changed keeps its date, so that the top's placement, which reads the
# slice's, is not built again after a slice step that leaves every scan flop as it was.
DFT_KEEP_IF_SAME = if cmp -s $@.new $@; then rm $@.new; echo "$@: unchanged"; else mv $@.new $@; fi

SLICE_SCAN = $(DFT_WORK)/pxa_slice
TOP_SCAN = $(DFT_WORK)/shortwing_pxa

.PHONY: scan slice-scan slice-scan-sim slice-scan-broken top-scan top-scan-sim top-scan-broken

scan: slice-scan-sim slice-scan-broken top-scan-sim top-scan-broken

# Descriptions
slice-scan: $(SLICE_SCAN)/scan.json

$(SLICE_SCAN)/scan.json: $(SLICE_SCAN_ODB) flow/dft/scan_description.py
	@test -n "$(SLICE_SCAN_ODB)" || { echo "slice-scan: no placed pxa_slice database in $(SLICE_RESULTS)"; exit 1; }
	mkdir -p $(SLICE_SCAN)
	DFT_ODB=$(SLICE_SCAN_ODB) DFT_OUT=$@.new DFT_FIGURES=$(SLICE_SCAN)/scan.txt DFT_NETLIST=$(SLICE_SCAN)/netlist.v DFT_MAX_OVER_MEAN=$(DFT_MAX_OVER_MEAN) \
		openroad -python -exit flow/dft/scan_description.py > $(SLICE_SCAN)/scan.log 2>&1 \
		|| { grep -v '^\[WARNING' $(SLICE_SCAN)/scan.log; exit 1; }
	cat $(SLICE_SCAN)/scan.txt
	$(DFT_KEEP_IF_SAME)

top-scan: $(TOP_SCAN)/scan.json

# The slices' chains, which the top's chains pass through
TOP_BLOCK_SCAN ?= pxa_slice=$(SLICE_SCAN)/scan.json

$(TOP_SCAN)/scan.json: $(TOP_SCAN_ODB) $(SLICE_SCAN)/scan.json flow/dft/scan_description.py
	@test -n "$(TOP_SCAN_ODB)" || { echo "top-scan: no placed shortwing_pxa database in $(TOP_RESULTS)"; exit 1; }
	mkdir -p $(TOP_SCAN)
	DFT_ODB=$(TOP_SCAN_ODB) DFT_OUT=$@.new DFT_FIGURES=$(TOP_SCAN)/scan.txt DFT_NETLIST=$(TOP_SCAN)/netlist.v DFT_MAX_OVER_MEAN=$(DFT_MAX_OVER_MEAN) \
		DFT_BLOCK_SCAN=$(TOP_BLOCK_SCAN) \
		openroad -python -exit flow/dft/scan_description.py > $(TOP_SCAN)/scan.log 2>&1 \
		|| { grep -v '^\[WARNING' $(TOP_SCAN)/scan.log; exit 1; }
	cat $(TOP_SCAN)/scan.txt
	$(DFT_KEEP_IF_SAME)

# Shift simulations
slice-scan-sim: $(SLICE_SCAN)/scan.json
	python3 scripts/scan_shift_sim.py --description $< --netlist $(SLICE_SCAN)/netlist.v \
		--work $(SLICE_SCAN)/sim --threads $(DFT_THREADS)

top-scan-sim: $(TOP_SCAN)/scan.json
	python3 scripts/scan_shift_sim.py --description $< --netlist $(TOP_SCAN)/netlist.v \
		--netlist $(SLICE_SCAN)/netlist.v --model tb/fakeram_256x64.sv \
		--work $(TOP_SCAN)/sim --threads $(DFT_THREADS)

# The case cuts one chain in the netlist and records another one flop too long,
# and the simulation must fail on exactly those two.
DFT_CASE = tests/cases/scan_broken_chains.json

slice-scan-broken: $(SLICE_SCAN)/scan.json
	python3 scripts/scan_shift_sim.py --description $< --netlist $(SLICE_SCAN)/netlist.v \
		--work $(SLICE_SCAN)/sim_broken --threads $(DFT_THREADS) --case $(DFT_CASE)

top-scan-broken: $(TOP_SCAN)/scan.json
	python3 scripts/scan_shift_sim.py --description $< --netlist $(TOP_SCAN)/netlist.v \
		--netlist $(SLICE_SCAN)/netlist.v --model tb/fakeram_256x64.sv \
		--work $(TOP_SCAN)/sim_broken --threads $(DFT_THREADS) --case $(DFT_CASE)

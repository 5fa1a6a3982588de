# After the tree: the core clock's taps and gates balanced, scan chains by clock leaf, then the repair that
# the slice uses too
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
# The clock corrections that run 025's routed tree called for (clock_eco.tcl): the slices' branch rebuilt with a
# buffer at each slice's pin, the SRAM gates sized up, far leaves moved onto their registers. The edits are made
# in the database, so the estimate is made again before the balance's buffer insertion reads it.
source $::env(FLOW_TOP)/clock_eco.tcl
clock_eco_sram_gates
clock_eco_slices
clock_eco_far_leaves
# Leaves whose registers lie in two far groups are split, and SRAM gates far from their pins moved, as the routed
# ECO does (clock_eco_routed.tcl)
source $::env(FLOW_TOP)/clock_eco_routed.tcl
clock_eco_mend_slow_nets [clock_eco_wide_leaves]
estimate_parasitics -placement
source $::env(FLOW_TOP)/clock_balance.tcl
source $::env(PROJECT_ROOT)/flow/dft/scan_reorder.tcl

# The hold misses that the repair below starts from, one line per endpoint, for the run records
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
report_checks -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -format end \
  > $::env(REPORTS_DIR)/4_hold_before_repair.rpt

source $::env(FLOW_COMMON)/post_cts.tcl

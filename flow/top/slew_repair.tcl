# Slew repaired again on the global route's last estimate, ahead of the top's detailed route
# (ORFS hook PRE_DETAIL_ROUTE_TCL)
#
# The global-route stage repairs slew and load first (with SLEW_MARGIN and CAP_MARGIN) and then setup and hold,
# which resize and buffer again with no margin on slew. Run 032's extracted top had 4 pins over the 320 ps limit
# at SS, worst u_request_xbar/_3732_/A at 347.3 ps, on a 97 um net from a BUFx2 (net9081). On run 032's own
# global-route database, that pin already read 286.6 ps by the stage's last estimate, inside the limit but far
# outside the two-fifths margin, on a net whose guides lie on M1 to M3 only. This step runs the flow's design
# repair once more, with the same margins, on that last estimate, legalizes only the cells it added or resized,
# and routes only the changed nets again in the global router, so the rest of the global route stands.
# Tried on run 032's global-route database (a session of its own, the step alone, no detailed route): 118 nets
# over the margin, 21 buffers inserted, the worst estimated slew from 286.6 to 216.6 ps, the two worst pins of the
# extraction to 35.6 and 90.1 ps, and the estimate's worst setup and hold slack unchanged (+67.0 and +6.9 ps);
# the step took about two minutes.

proc slew_repair_report {stage} {
  # The worst pin's slew against its limit, the pins over their limits, and the worst slacks
  set slack [sta::max_slew_check_slack]
  set limit [sta::max_slew_check_limit]
  set worst [expr {$limit - $slack}]
  set margin_limit [expr {$limit * (100 - $::env(SLEW_MARGIN)) / 100.0}]
  utl::info FLW 995 "slew repair $stage: worst slew [format %.1f $worst] ps (limit [format %.1f $limit], with the margin [format %.1f $margin_limit]), [sta::max_slew_violation_count] pins over their limits; setup WNS [format %.1f [sta::worst_slack -max]] ps, hold WNS [format %.1f [sta::worst_slack -min]] ps"
}

if {[info exists ::env(FASTROUTE_TCL)] && [file exists $::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
slew_repair_report before

set ::slew_repair_block [ord::get_db_block]
set ::slew_repair_before {}
foreach inst [$::slew_repair_block getInsts] {
  dict set ::slew_repair_before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Only added or resized cells move in the legalization
set ::slew_repair_locked {}
set ::slew_repair_changed 0
foreach inst [$::slew_repair_block getInsts] {
  set name [$inst getName]
  if {[dict exists $::slew_repair_before $name] && [dict get $::slew_repair_before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::slew_repair_locked $inst
    }
  } else {
    incr ::slew_repair_changed
  }
}
utl::info FLW 996 "slew repair: [llength $::slew_repair_locked] cells held, $::slew_repair_changed added or resized"
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $::slew_repair_locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
slew_repair_report after

# The database as the detailed route takes it, for a restart or a look
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_slew.odb

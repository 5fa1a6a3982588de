# The ECO's routing steps on a final database, as flow/top/eco.tcl runs them, on a small block (make slice-eco-probe)
# PROBE_ODB: the database. PROBE_EDIT: how many buffers to put in front of flop data inputs (0 routes with no edit).
# PROBE_NDR: "keep" routes with the non-default rules as they stand, "aside" takes them off the nets whose wires
# stand for the route. PROBE_END_ITER: the last of the router's passes, counted from 0. The router's markers go to PROBE_OUT/drc.rpt*.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PROBE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
if {$::env(PROBE_NDR) ni {keep aside}} {
  utl::error FLW 940 "eco probe: PROBE_NDR is '$::env(PROBE_NDR)', not keep or aside"
}
set block [ord::get_db_block]
remove_fillers
global_route -start_incremental

set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [$inst getLocation]
}
set added 0
if {$::env(PROBE_EDIT) > 0} {
  foreach inst [$block getInsts] {
    if {$added >= $::env(PROBE_EDIT)} {
      break
    }
    if {![string match "SDFH*" [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm D]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list "[$inst getName]/D"] \
      -buffer_name eco_probe_buf_$added -net_name eco_probe_net_$added
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr added
  }
  # Only the new buffers move, as in the ECO
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
utl::info FLW 941 "eco probe: $added buffers added"

set aside 0
if {$::env(PROBE_NDR) eq "aside"} {
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr aside
    }
  }
}
utl::info FLW 942 "eco probe: non-default rule set aside on $aside nets whose wires stand"

global_route -end_incremental
detailed_route -output_drc $::env(PROBE_OUT)/drc.rpt -verbose 1 -droute_end_iter $::env(PROBE_END_ITER) \
  -drc_report_iter_step 1

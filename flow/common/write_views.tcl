# Hand-off views of a hardened level, one corner or the abstract per session
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# One corner per session. With several corners loaded, write_timing_model
# gives every view the slow corner's clock-to-output, which hides hold
# misses at the top.
set corners $::env(CORNERS)
if {[llength $corners] != 1} {
  utl::error FLW 920 "write_views: one corner per session, not {$corners}"
}
set view_corner [lindex $corners 0]
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set view $::env(VIEW)
set ::clock_tree_built 1

# Timing view
# The SDC's port drivers are left out, because write_timing_model would
# count the clock port's driver into every arc of the model. The model is
# taken in a mode with scan_en free (VIEW_MODE), so it keeps the scan_en arcs
# that the level above times in shift. Its other arcs are those of func.
if {$view eq "lib"} {
  set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  source $::env(FLOW_SDC_FILE)
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell

  write_timing_model -scene $view_corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
  exit
}

# Constraints of one mode
if {$view eq "sdc"} {
  set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
  source $::env(FLOW_SDC_FILE)
  write_sdc -no_timestamp $::env(VIEW_SDC)
  exit
}

# Abstract
if {$view eq "abstract"} {
  set ::env(SIGNOFF_MODE) func
  source $::env(FLOW_SDC_FILE)
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  exit
}

utl::error FLW 921 "write_views: no view $view"

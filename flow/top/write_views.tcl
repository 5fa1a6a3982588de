# Hand-off views of the routed top: a timing view at one corner, or the abstract, netlist and constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# One corner per session. With several corners loaded, write_timing_model gives every view the slow corner's
# clock-to-output, which hides hold misses at the next level up.
set corners $::env(CORNERS)
if {[llength $corners] != 1} {
  utl::error FLW 940 "top views: one corner per session, not {$corners}"
}
set view_corner [lindex $corners 0]
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
set out $::env(HANDOFF_DIR)

# Timing view
# The SDC's port drivers are left out, because write_timing_model would count the clock port's driver into
# every arc of the model.
if {$::env(VIEW) eq "lib"} {
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  source $::env(VIEW_SDC_FILE)
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
  write_timing_model -scene $view_corner $out/$::env(DESIGN_NAME)_$view_corner.lib
  exit
}

# Constraints of one mode
# They are written with the tree built, so the port budgets carry their reference pins.
if {$::env(VIEW) eq "sdc"} {
  source $::env(VIEW_SDC_FILE)
  write_sdc -no_timestamp $out/$::env(DESIGN_NAME)_$::env(VIEW_MODE).sdc
  exit
}

# Abstract and netlist
if {$::env(VIEW) eq "abstract"} {
  source $::env(VIEW_SDC_FILE)
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/$::env(DESIGN_NAME).v
  exit
}

utl::error FLW 941 "top views: no view $::env(VIEW)"

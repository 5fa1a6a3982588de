# Flat timing of shortwing_pxa and its eight slices in one mode at one corner, run by flow/checks.mk

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set stage $::env(FLAT_STAGE)
set tree [expr {$stage in {routed cts}}]
set label "$mode $corner ($stage)"

# Libraries
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
foreach vt {R L SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}

# The SRAM has a typical view only. It serves at both corners, with the SDC's derate.
read_liberty $lib_dir/fakeram_256x64.lib

# Netlists
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -no_black_boxes shortwing_pxa

set slices [get_cells -quiet -filter "ref_name == pxa_slice" *]
puts "flat_timing $label: [llength $slices] slices, [llength [get_cells -hierarchical *]] instances"

# Parasitics
# The slice's SPEF is read once for each instance, under that instance's path.
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
}
if {$::env(FLAT_SLICE_SPEF) ne ""} {
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
  }
}
if {$::env(FLAT_TOP_SPEF) eq "" || $::env(FLAT_SLICE_SPEF) eq ""} {
  puts "flat_timing $label: a level without parasitics is timed with ideal wires"
}

# Constraints
set ::clock_tree_built $tree
# Both levels are linked as netlists, so the slices' pins are hierarchical (see the at-speed exceptions)
set ::flat_read 1
foreach sdc $::env(FLAT_SDC) {
  source $sdc
}
if {$tree} {
  set_propagated_clock [all_clocks]
}

# Paths
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew capacitance fanout}
report_checks -path_delay min -fields {slew capacitance fanout}

# Figures, in ps
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
puts [format "flat_timing %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $label $setup_wns $setup_tns \
  $hold_wns $hold_tns]

# Verdict
set failures {}
if {[llength $slices] != $::env(FLAT_SLICES)} {
  lappend failures "[llength $slices] slices linked, not $::env(FLAT_SLICES)"
}
if {abs($setup_wns) > 1e20 || abs($hold_wns) > 1e20} {
  lappend failures "no timed path"
}
if {$setup_wns < 0} {
  lappend failures [format "setup misses by %.1f ps" [expr {-$setup_wns}]]
}
if {$hold_wns < 0} {
  lappend failures [format "hold misses by %.1f ps" [expr {-$hold_wns}]]
}
if {!$tree} {
  lappend failures "clocks are ideal, since no clock tree is built at the $stage stage"
}
foreach failure $failures {
  puts "FAIL flat_timing $label: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS flat_timing $label"

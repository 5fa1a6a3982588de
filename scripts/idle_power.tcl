# Standard-cell power of the whole block, slices included, in the sustained workload and at idle, run by
# flow/checks.mk

# The specification's limit: idle at most this share of the workload's standard-cell power
set limit_pct 15.0

# Pins whose activity must come from the dump, as sign-off asks of its own power run
set annotated_share 0.95
set label "typical ($::env(IDLE_STAGE))"

# Typical corner, as for sign-off's own power figure
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{R,L,SL}VT_TT_nldm_*.lib*] {
  read_liberty $lib
}
read_liberty $lib_dir/fakeram_256x64.lib

# Both levels, flat
read_verilog $::env(IDLE_SLICE_NETLIST)
read_verilog $::env(IDLE_TOP_NETLIST)
link_design -no_black_boxes shortwing_pxa
set slices [get_cells -filter "ref_name == pxa_slice" *]
if {[llength $slices] != 8} {
  puts "FAIL idle_power $label: [llength $slices] slices in the top, expected 8"
  exit 1
}

# Parasitics; the slice's SPEF is read once for each instance
if {$::env(IDLE_TOP_SPEF) ne ""} {
  read_spef $::env(IDLE_TOP_SPEF)
}
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(IDLE_SLICE_SPEF)
}

set ::clock_tree_built [expr {$::env(IDLE_STAGE) eq "routed"}]
# Both levels are linked as netlists, so the slices' pins are hierarchical (see the at-speed exceptions)
set ::flat_read 1
source $::env(IDLE_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Standard cells are every leaf cell but the SRAM macros
set scene [sta::cmd_scene]
set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]
if {[llength $srams] != 8} {
  puts "FAIL idle_power $label: [llength $srams] SRAMs, expected 8"
  exit 1
}

# Where the power goes: each level's registers, clock gates, clock-tree buffers (the tree builder's, the
# trunk's, the taps' and the balance buffers, by name) and the rest
proc cell_class {inst} {
  set ref [get_property $inst ref_name]
  if {[regexp {^(SDF|DFF|DLL|DHL|ASYNC)} $ref]} {
    return register
  }
  if {[string match ICG* $ref]} {
    return gate
  }
  if {[regexp {^(clkbuf_|clkload|clk_balance|clk_trunk|clk_tap)} [file tail [get_full_name $inst]]]} {
    return tree
  }
  return other
}

proc power_mw {insts} {
  set total 0.0
  foreach inst $insts {
    set total [expr {$total + [lindex [sta::instance_power $inst $::scene] 3]}]
  }
  return [expr {$total * 1e3}]
}

# Each window's activity in turn
foreach window {workload idle} vcd [list $::env(IDLE_WORKLOAD_VCD) $::env(IDLE_IDLE_VCD)] {
  read_vcd -scope $::env(IDLE_SCOPE) $vcd
  if {$window eq "idle" && $::env(IDLE_CASE) ne ""} {
    source $::env(IDLE_CASE)
  }
  report_activity_annotation > $::env(IDLE_WORK)/annotation_$window.txt
  set counts [dict create]
  set file [open $::env(IDLE_WORK)/annotation_$window.txt]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\w+)\s+(\d+)$} $line -> name count]} {
      dict set counts $name $count
    }
  }
  close $file
  set unannotated [expr {[dict exists $counts unannotated] ? [dict get $counts unannotated] : -1}]
  set annotated [expr {[tcl::mathop::+ 0 {*}[dict values $counts]] - $unannotated}]
  puts "idle_power $window: $annotated pins annotated from the dump, $unannotated not"
  if {$unannotated < 0 || $annotated < $annotated_share * ($annotated + $unannotated)} {
    puts "FAIL idle_power $label: the $window dump annotates too few pins"
    exit 1
  }
  report_power
  set design [sta::design_power $scene]
  set total_mw [expr {[lindex $design 3] * 1e3}]
  set sram_mw [power_mw $srams]
  set slice_mw 0.0
  foreach slice $slices {
    set slice_mw [expr {$slice_mw + [power_mw [get_cells [get_full_name $slice]/*]]}]
  }
  array unset class_mw
  foreach level {slices top} {
    foreach class {register gate tree other} {
      set class_mw($level,$class) 0.0
    }
  }
  foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical] || [get_property $inst ref_name] eq "fakeram_256x64"} {
      continue
    }
    set level [expr {[string match u_slice* [get_full_name $inst]] ? "slices" : "top"}]
    set key $level,[cell_class $inst]
    set class_mw($key) [expr {$class_mw($key) + [lindex [sta::instance_power $inst $::scene] 3] * 1e3}]
  }
  foreach level {slices top} {
    puts [format "idle_power %-8s %-6s registers %7.3f, clock gates %7.3f, clock tree %7.3f, other cells %7.3f mW" \
      $window $level $class_mw($level,register) $class_mw($level,gate) $class_mw($level,tree) $class_mw($level,other)]
  }
  set cells_mw($window) [expr {$total_mw - $sram_mw}]
  puts [format "idle_power %-8s total %8.3f mW, SRAMs %7.3f mW, standard cells %8.3f mW (slices %8.3f, top %8.3f)" \
    $window $total_mw $sram_mw $cells_mw($window) $slice_mw [expr {$cells_mw($window) - $slice_mw}]]
}

# Verdict
# The share is judged on the routed top alone, because the top's clock tree, which carries much of the idle
# power, does not exist before.
set share [expr {100.0 * $cells_mw(idle) / $cells_mw(workload)}]
set failed 0
if {$share > $limit_pct} {
  puts [format "FAIL idle_power %s: idle is %.1f%% of the workload's standard-cell power, over %.0f%%" $label $share $limit_pct]
  set failed 1
}
if {$::env(IDLE_STAGE) ne "routed"} {
  puts [format "FAIL idle_power %s: idle is %.1f%% of the workload's standard-cell power, not judged without the top's clock tree" \
    $label $share]
  set failed 1
}
if {$failed} {
  exit 1
}
puts [format "PASS idle_power %s: idle is %.1f%% of the workload's standard-cell power, limit %.0f%%" $label $share $limit_pct]

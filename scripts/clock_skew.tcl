# Core clock skew across shortwing_pxa and its eight slices at one corner, run by flow/checks.mk

set corner $::env(FLAT_CORNER)
set stage $::env(FLAT_STAGE)
set tree [expr {$stage in {routed cts}}]
set label "$corner ($stage)"

# The specification's limit, in ps
set limit 100.0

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
read_liberty $lib_dir/fakeram_256x64.lib

# Netlists
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -no_black_boxes shortwing_pxa

set slices [get_cells -quiet -filter "ref_name == pxa_slice" *]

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
  puts "clock_skew $label: a level without parasitics is timed with ideal wires"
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

# Registers of each level
# The SRAMs are macros, not registers of a tree, so they are left out here and timed by the flat timing run.
set groups [dict create top {}]
foreach slice $slices {
  dict set groups [get_full_name $slice] {}
}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
    continue
  }
  set name [get_full_name $pin]
  set group top
  foreach slice [dict keys $groups] {
    if {[string first "$slice/" $name] == 0} {
      set group $slice
      break
    }
  }
  dict lappend groups $group $pin
}

set failures {}
if {[llength $slices] != $::env(FLAT_SLICES)} {
  lappend failures "[llength $slices] slices linked, not $::env(FLAT_SLICES)"
}
dict for {group pins} $groups {
  if {![llength $pins]} {
    lappend failures "no core_clk register found in $group"
  }
}

# Arrivals
# Each register counts with the latest arrival of the rising clock, which includes the SDC's late derate.
# Without a tree the clock is ideal, and only the registers are counted.
puts [format "%-12s %9s %12s %12s %12s" group registers "earliest ps" "latest ps" "spread ps"]
set arrivals {}
dict for {group pins} $groups {
  if {!$tree || ![llength $pins]} {
    puts [format "%-12s %9d" $group [llength $pins]]
    continue
  }
  set times {}
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    lappend times $time
    lappend arrivals [list $time [get_full_name $pin]]
  }
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  puts [format "%-12s %9d %12.1f %12.1f %12.1f" $group [llength $pins] $earliest $latest [expr {$latest - $earliest}]]
}

# Spread over the whole block
if {[llength $arrivals]} {
  set ranked [lsort -real -index 0 $arrivals]
  lassign [lindex $ranked 0] earliest earliest_pin
  lassign [lindex $ranked end] latest latest_pin
  set spread [expr {$latest - $earliest}]
  puts [format "clock_skew %s: %d registers, core_clk arrives from %.1f ps (%s) to %.1f ps (%s), spread %.1f ps" \
    $label [llength $arrivals] $earliest $earliest_pin $latest $latest_pin $spread]
  if {$latest <= 0.0} {
    lappend failures "core_clk reaches every register at 0 ps, so the tree is missing"
  }
  if {$spread > $limit} {
    lappend failures [format "spread %.1f ps is over %.0f ps" $spread $limit]
  }
}
if {!$tree} {
  lappend failures "core_clk is ideal, since no clock tree is built at the $stage stage"
}

# Verdict
foreach failure $failures {
  puts "FAIL clock_skew $label: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS clock_skew $label"

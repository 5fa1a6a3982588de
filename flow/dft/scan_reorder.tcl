# Scan chains reordered by clock leaf, once the clock tree is built
# Each chain keeps its flops, so the balance of the chains stands. Within each run of one clock (between the
# scan input, lockup latches and the slice), flops are taken leaf by leaf, the latest leaf first and nearest
# first within a leaf. A shift path then joins two flops of one leaf, or passes from a later leaf to an
# earlier one, so the skew between branches works for its hold instead of against it.

source [file join [file dirname [info script]] scan_procs.tcl]

set block [ord::get_db_block]

# The element that drives a net, through buffers
proc reorder_driver {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc reorder_is_flop {iterm} {
  expr {$iterm ne "NULL" && [string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "QN"}
}

proc reorder_is_latch {iterm} {
  expr {$iterm ne "NULL" && [string match DLL* [[[$iterm getInst] getMaster] getName]]}
}

# Clock arrival at every register, with the tree propagated and placement parasitics
proc reorder_arrivals {} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    dict set arrivals [$inst getName] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

# Leaves by their mean arrival, latest first, and within a leaf the nearest flop next
proc reorder_order {flops x y arrivals} {
  set sums [dict create]
  set counts [dict create]
  foreach flop $flops {
    lassign $flop inst -> -> leaf
    dict incr counts $leaf
    set time [expr {[dict exists $arrivals [$inst getName]] ? [dict get $arrivals [$inst getName]] : 0.0}]
    dict set sums $leaf [expr {([dict exists $sums $leaf] ? [dict get $sums $leaf] : 0.0) + $time}]
  }
  set leaves {}
  dict for {leaf count} $counts {
    lappend leaves [list $leaf [expr {[dict get $sums $leaf] / $count}]]
  }
  set order {}
  foreach entry [lsort -real -decreasing -index 1 $leaves] {
    set leaf [lindex $entry 0]
    set members {}
    foreach flop $flops {
      if {[lindex $flop 3] eq $leaf} {
        lappend members $flop
      }
    }
    while {[llength $members]} {
      set best 0
      set best_distance -1
      set index 0
      foreach flop $members {
        set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set flop [lindex $members $best]
      lappend order $flop
      lassign $flop -> x y
      set members [lreplace $members $best $best]
    }
  }
  return $order
}

# Leaf changes along a run
proc reorder_hops {leaves} {
  set hops 0
  foreach a [lrange $leaves 0 end-1] b [lrange $leaves 1 end] {
    if {$a ne $b} {
      incr hops
    }
  }
  return $hops
}

# One run of flops that ends on the input pin end_pin; gives the element ahead of the run
proc reorder_one_run {end_pin} {
  set flops {}
  set driver [reorder_driver [$end_pin getNet]]
  while {[reorder_is_flop $driver]} {
    set inst [$driver getInst]
    lappend flops $inst
    set driver [reorder_driver [[$inst findITerm SI] getNet]]
  }
  if {![llength $flops]} {
    return $driver
  }
  set flops [lreverse $flops]
  set head_net [[[lindex $flops 0] findITerm SI] getNet]

  set members {}
  set leaves {}
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    lappend leaves $leaf
    lappend members [list $inst {*}[$inst getLocation] $leaf]
  }
  incr ::reorder_hops_before [reorder_hops $leaves]
  lassign [[lindex $flops 0] getLocation] x y
  set order [reorder_order $members $x $y $::reorder_arrivals]

  # The flop that ends a run also feeds a lockup latch or the slice, which must not be a synchronizer's first stage.
  set clock [scan_clock_root [[lindex $flops 0] findITerm CLK]]
  set last [expr {[llength $order] - 1}]
  while {$last >= 0 && [scan_first_stage [lindex $order $last 0] $clock]} {
    incr last -1
  }
  if {$last >= 0 && $last < [llength $order] - 1} {
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  }

  # Stitch the run again
  set net $head_net
  set leaves {}
  foreach flop $order {
    lassign $flop inst -> -> leaf
    lappend leaves $leaf
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
  }
  incr ::reorder_hops_after [reorder_hops $leaves]
  $end_pin disconnect
  $end_pin connect $net

  # A lockup latch after the run takes the clock of the run's new last flop, and moves beside it, so that the
  # leaf net does not stretch to the latch's old place (run 018: clock-pin slew up to 248 ps at TT and the latest
  # sink of the skew check on lockup latches), and the next detailed placement legalizes it there.
  if {[string match DLL* [[[$end_pin getInst] getMaster] getName]]} {
    set latch [$end_pin getInst]
    set latch_clock [$latch findITerm CLK]
    $latch_clock disconnect
    $latch_clock connect [[[lindex $order end 0] findITerm CLK] getNet]
    $latch setLocation {*}[[lindex $order end 0] getLocation]
    incr ::reorder_latches_moved
  }
  incr ::reorder_runs
  return $driver
}

# The counts are global, since the flow sources this file inside a procedure.
set ::reorder_arrivals [reorder_arrivals]
set ::reorder_runs 0
set ::reorder_hops_before 0
set ::reorder_hops_after 0
set ::reorder_latches_moved 0
for {set chain 0} {[set port [$block findBTerm "scan_out\[$chain\]"]] ne "NULL"} {incr chain} {
  # The chain's top segment ends on the scan input of the slice whose scan output reaches the port.
  set out_driver [reorder_driver [$port getNet]]
  if {$out_driver eq "NULL" || ![[[$out_driver getInst] getMaster] isBlock]} {
    utl::error FLW 960 "scan reorder: scan_out\[$chain\] is not driven by a slice"
  }
  set end [[$out_driver getInst] findITerm [string map {scan_out scan_in} [[$out_driver getMTerm] getName]]]
  while {$end ne "NULL"} {
    set driver [reorder_driver [$end getNet]]
    if {[reorder_is_latch $driver]} {
      set end [[$driver getInst] findITerm D]
      continue
    }
    set ahead [reorder_one_run $end]
    set end NULL
    if {[reorder_is_latch $ahead]} {
      set end [[$ahead getInst] findITerm D]
    }
  }
}

# Buffers that the old order left without a load
set removed 0
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && [llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}
utl::info FLW 961 "scan reorder: $::reorder_runs runs, leaf changes $::reorder_hops_before before and $::reorder_hops_after after, $::reorder_latches_moved lockup latches moved to their new clock leaf, $removed idle buffers removed"

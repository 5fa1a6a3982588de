# Scan chains by placement, after global placement
# We stitch in odb because execute_dft_plan takes no ASAP7 scan flop for a
# scan cell (DFT-0007, the Liberty has no test_cell) and so plans no chain.

set db [ord::get_db]
set block [ord::get_db_block]

source [file join [file dirname [info script]] scan_procs.tcl]

# Buffers on a port's net that feed nothing else, in order from the port
proc scan_port_buffers {bterm} {
  set buffers {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] != 1} {
      break
    }
    set sink [lindex $sinks 0]
    set inst [$sink getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [[$sink getMTerm] getName] ne "A"} {
      break
    }
    lappend buffers $inst
    set net [[$inst findITerm Y] getNet]
  }
  return $buffers
}

# Flops shared out among chain ends in proportion to each chain's count
proc scan_bisect {flops ends} {
  if {[llength $ends] == 1} {
    return [list [lindex $ends 0 0] $flops]
  }
  set xs {}
  set ys {}
  foreach end $ends {
    lappend xs [lindex $end 1]
    lappend ys [lindex $end 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]

  set ends [lsort -integer -index $axis $ends]
  set half [expr {[llength $ends] / 2}]
  set first_ends [lrange $ends 0 [expr {$half - 1}]]
  set count 0
  foreach end $first_ends {
    incr count [lindex $end 3]
  }
  set flops [lsort -integer -index $axis $flops]
  return [concat \
    [scan_bisect [lrange $flops 0 [expr {$count - 1}]] $first_ends] \
    [scan_bisect [lrange $flops $count end] [lrange $ends $half end]]]
}

# Greedy nearest-neighbour path from a point
proc scan_nearest_order {flops x y} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend order $flop
    lassign $flop -> x y
    set flops [lreplace $flops $best $best]
  }
  return $order
}

# Lockup latch after a flop, on the flop's clock net
# DLLx1 is open while the clock is low, so a flop behind it whose clock edge
# comes late still takes the bit of the previous cycle.
proc scan_lockup {block flop net number} {
  regexp {_ASAP7_75t_(L|R|SL)$} [[$flop getMaster] getName] -> vt
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_$vt] scan_lockup_$number]
  $latch setLocation {*}[$flop getLocation]
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  set output [odb::dbNet_create $block scan_lockup_${number}_q]
  [$latch findITerm Q] connect $output
  return $output
}

# Chains and their ends
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  utl::error FLW 930 "scan: no scan_in ports"
}
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 931 "scan: no net scan_en"
}

set heads {}
set block_pins {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set buffers [scan_port_buffers $port]
  set head [$port getNet]
  if {[llength $buffers]} {
    set head [[[lindex $buffers end] findITerm Y] getNet]
  }
  set block_pin NULL
  if {$head ne "NULL"} {
    foreach iterm [$head getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock] && [string match {scan_in\[*\]} [[$iterm getMTerm] getName]]} {
        set block_pin $iterm
      }
    }
  }

  # The RTL wires the port straight to the block. The buffers on that wire go,
  # so that the top segment starts from the port itself.
  if {$block_pin ne "NULL"} {
    $block_pin disconnect
    if {[$head getFirstOutput] ne "NULL" && [llength [$head getITerms]] > 1} {
      utl::error FLW 936 "scan: scan_in\[$chain\] feeds more than [[$block_pin getInst] getName]"
    }
    foreach buffer $buffers {
      set output [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
    set head [$port getNet]
  }
  if {$head eq "NULL"} {
    set head [odb::dbNet_create $block scan_chain_${chain}_in]
    $port connect $head
  }
  lappend heads $head
  lappend block_pins $block_pin
}

# Flops by clock
# Flops of the clocks in DFT_UNSCANNED_CLOCKS (the TAP's) stay out of the
# chains with SE tied low, so that they keep working while the chains shift.
set unscanned tck
if {[info exists ::env(DFT_UNSCANNED_CLOCKS)]} {
  set unscanned $::env(DFT_UNSCANNED_CLOCKS)
}
set flops {}
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match SDFH* [$master getName]]} {
    continue
  }
  set clock [scan_clock_root [$inst findITerm CLK]]
  if {$clock eq ""} {
    utl::error FLW 932 "scan: no clock port found behind [$inst getName]"
  }
  if {$clock in $unscanned} {
    regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$vt] scan_tie_[incr left_out]]
    $tie setLocation {*}[$inst getLocation]
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block scan_tie_${left_out}_net]
    [$tie findITerm L] connect $tie_net
    [$inst findITerm SE] disconnect
    [$inst findITerm SE] connect $tie_net
    continue
  }
  [$inst findITerm SE] connect $scan_enable
  lappend flops [list $inst {*}[$inst getLocation] $clock]
}
if {[llength $flops] < $chain_count} {
  utl::error FLW 933 "scan: [llength $flops] scan flops for $chain_count chains"
}

# Block chain lengths
# DFT_BLOCK_SCAN names each hardened block's scan description (MASTER=JSON,
# comma separated), so that each top segment can make up for the length of
# the block chain behind it.
package require json
set block_chains [dict create]
if {[info exists ::env(DFT_BLOCK_SCAN)]} {
  foreach entry [split $::env(DFT_BLOCK_SCAN) ,] {
    lassign [split $entry =] master path
    set file [open $path]
    set description [::json::json2dict [read $file]]
    close $file
    foreach inner [dict get $description chains] {
      dict set block_chains $master [dict get $inner scan_in] [dict get $inner length]
    }
  }
}
set totals {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set block_pin [lindex $block_pins $chain]
  set length 0
  if {$block_pin ne "NULL"} {
    set key [list [[[$block_pin getInst] getMaster] getName] [[$block_pin getMTerm] getName]]
    if {[dict exists $block_chains {*}$key]} {
      set length [dict get $block_chains {*}$key]
    } else {
      utl::warn FLW 935 "scan: no length for [join $key /], so segments are not evened out against it"
    }
  }
  lappend totals $length
}

# Share out
# Each flop goes to the chain that is shortest so far.
set counts [lrepeat $chain_count 0]
for {set flop 0} {$flop < [llength $flops]} {incr flop} {
  set shortest 0
  for {set chain 1} {$chain < $chain_count} {incr chain} {
    if {[lindex $totals $chain] < [lindex $totals $shortest]} {
      set shortest $chain
    }
  }
  lset totals $shortest [expr {[lindex $totals $shortest] + 1}]
  lset counts $shortest [expr {[lindex $counts $shortest] + 1}]
}
set ends {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set block_pin [lindex $block_pins $chain]
  if {$block_pin ne "NULL"} {
    set location [$block_pin getAvgXY]
  } else {
    set location [[$block findBTerm "scan_out\[$chain\]"] getFirstPinLocation]
  }
  lappend ends [list $chain {*}[lrange $location end-1 end] [lindex $counts $chain]]
}
set segments [scan_bisect $flops $ends]

# Stitch
set latch_count 0
set lengths {}
foreach {chain members} $segments {
  lassign [[$block findBTerm "scan_in\[$chain\]"] getFirstPinLocation] -> x y

  # One run of flops for each clock, nearest clock first
  set nearest [dict create]
  foreach flop $members {
    lassign $flop -> flop_x flop_y clock
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {![dict exists $nearest $clock] || $distance < [dict get $nearest $clock]} {
      dict set nearest $clock $distance
    }
  }
  set clocks {}
  foreach {clock distance} [lsort -integer -stride 2 -index 1 $nearest] {
    lappend clocks $clock
  }
  # The scan_in ports are timed against DFT_FIRST_CLOCK, and the at-speed modes bound a port's path only into
  # that clock's flops, so its run comes first and every change of clock is through a lockup latch.
  if {[info exists ::env(DFT_FIRST_CLOCK)] && [set first [lsearch -exact $clocks $::env(DFT_FIRST_CLOCK)]] > 0} {
    set clocks [linsert [lreplace $clocks $first $first] 0 $::env(DFT_FIRST_CLOCK)]
  }
  set order {}
  foreach clock $clocks {
    set run {}
    foreach flop $members {
      if {[lindex $flop 3] eq $clock} {
        lappend run $flop
      }
    }
    set run [scan_nearest_order $run $x $y]

    # The flop that ends a run also feeds a lockup latch or the port, which
    # the crossing check does not accept from a synchronizer's first stage.
    set last [expr {[llength $run] - 1}]
    while {$last >= 0 && [scan_first_stage [lindex $run $last 0] $clock]} {
      incr last -1
    }
    if {$last >= 0 && $last < [llength $run] - 1} {
      set run [concat [lreplace $run $last $last] [list [lindex $run $last]]]
    }
    lappend order {*}$run
    lassign [lindex $run end] -> x y
  }

  set previous [lindex $heads $chain]
  set block_pin [lindex $block_pins $chain]
  set last_clock ""
  set last_inst NULL
  foreach flop $order {
    lassign $flop inst -> -> clock
    if {$last_clock ne "" && $clock ne $last_clock} {
      set previous [scan_lockup $block $last_inst $previous [incr latch_count]]
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block [$inst getName]_qn]
    }
    set previous [$output getNet]
    set last_clock $clock
    set last_inst $inst
  }

  # Into the block, whose scan_out is the chain's tail
  if {$block_pin ne "NULL"} {
    if {$last_inst ne "NULL"} {
      set previous [scan_lockup $block $last_inst $previous [incr latch_count]]
    }
    $block_pin connect $previous
    set tail_pin [[$block_pin getInst] findITerm [string map {scan_in scan_out} [[$block_pin getMTerm] getName]]]
    set previous [$tail_pin getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain_${chain}_out]
      $tail_pin connect $previous
    }
    set last_inst [$block_pin getInst]
  }

  # The RTL ties scan_out low, and the tail takes the tie's place
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$port_net getFirstOutput]
  set tie NULL
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
  } else {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain]
    $buffer setLocation {*}[$last_inst getLocation]
    $buffer setPlacementStatus PLACED
    if {$driver ne "NULL"} {
      set tie [$driver getInst]
      $driver disconnect
    }
    [$buffer findITerm Y] connect $port_net
  }
  set old_net [[$buffer findITerm A] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $previous
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [$old_net getFirstOutput] ne "NULL"} {
    set tie [[$old_net getFirstOutput] getInst]
    odb::dbNet_destroy $old_net
  }
  if {$tie ne "NULL" && [regexp {^TIE} [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
  }
  lappend lengths [llength $order]
}

global_connect
utl::info FLW 934 "scan: [llength $flops] flops in $chain_count chains, [expr {[llength $segments] / 2}] stitched, segment lengths [lsort -integer -unique $lengths], $latch_count lockup latches, $left_out flops left out"

# Clock ECO on the routed top, sourced by eco.tcl in its clock step
#
# Run 024's extracted tree (sign-off's parasitics at TT) showed three kinds of clock-pin slew over the 60 ps
# limit, each with its cause in the layout:
# - the slices' clock pins, 186 to 213 ps: the tree builder hung four slices on each of two BUFx8 leaves in
#   the spine, each leaf net 80 um wide and 70 um tall, and one of the two leaves sat behind a balance buffer
#   that the estimate before routing had asked for, so that the slices' pins arrived 65 ps apart (clock-skew)
# - the SRAMs' clock pins, 93 to 107 ps: an ICGx2 drives the macro's 25 fF clock pin directly
# - leaves under the grant merge's FIFO entry gates, 60 to 177 ps: leaf buffers 30 to 90 um from the centroid
#   of their registers, where the tree builder's topology put them
# The procedures below rebuild the slices' branch as a symmetric tree with a buffer at each slice's pin, size up
# the SRAM gates, and move far leaves to their registers. The flow's after-tree step (post_cts.tcl) calls them
# on the new tree, ahead of the balance, so that the first route starts from the corrected tree; the routed
# ECO's clock step then finds the slices' branch rebuilt and leaves it. The settings are global, since the flow
# sources its hook scripts inside a procedure. Every instance that they touch is left PLACED, so
# that eco.tcl legalizes it with the other new and resized cells, and every net whose pins change or move is
# routed again there.

set ::clock_eco_slice_buffer BUFx12f_ASAP7_75t_L
set ::clock_eco_branch_buffer BUFx24_ASAP7_75t_L
set ::clock_eco_sram_gate ICGx4_ASAP7_75t_R
# Buffers ahead of the slices' branch, where all eight slices share them. Run 024's extracted tree had the slices'
# tap at 182 ps at SS and the slices' pins 125 to 186 ps behind it, at 308 to 368 ps, and their earliest registers
# 234 to 239 ps after the pins, at 541.6 to 607.0 ps, against the top's registers at 511.4 to 586.7 ps; within
# the 100 ps window the slices' earliest registers may lie between about 487 and 583 ps. The rebuilt branch (two
# BUFx24 stages over the same distances and a BUFx12f at the pin) is estimated at about 120 ps, which puts the
# slices' earliest registers near 530 ps with no added delay; each BUFx4 would add about 25 ps. The estimate is
# rough, so the figure is judged on the extraction after this step (clock-skew) and set again from there.
set ::clock_eco_slice_delay 0
set ::clock_eco_delay_buffer BUFx4_ASAP7_75t_L
# A slow leaf further than this from its registers' centroid (Manhattan, um) is moved onto it
set ::clock_eco_leaf_distance 10.0
# Clock-pin slew, ps, at the slow corner, over which a leaf is moved or sized up
set ::clock_eco_leaf_slew 60.0

proc clock_eco_dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc clock_eco_um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc clock_eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc clock_eco_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

proc clock_eco_place_center {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Puts a new buffer of the given master ahead of one input pin, on a net of its own, centred at x y
proc clock_eco_insert_ahead {iterm master name x y} {
  set block [ord::get_db_block]
  set old [$iterm getNet]
  set buf [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  $iterm disconnect
  $iterm connect $net
  [$buf findITerm Y] connect $net
  [$buf findITerm A] connect $old
  clock_eco_place_center $buf $x $y
  return $buf
}

# Takes a buffer out of a clock path: its loads move to its input net, and the buffer and its output net go
proc clock_eco_bypass {inst} {
  set block [ord::get_db_block]
  set in [[clock_eco_input $inst] getNet]
  set out_term [clock_eco_driver_of_inst $inst]
  set out [$out_term getNet]
  foreach iterm [$out getITerms] {
    if {$iterm ne $out_term} {
      $iterm disconnect
      $iterm connect $in
    }
  }
  $out_term disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}

proc clock_eco_driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# The slices' branch: from the driver of the slices' pins up to the first buffer that drives more than the
# branch, every balance buffer is taken out, each leaf moves to the middle of its slices' pins and is sized up,
# the buffer above the leaves moves to their middle and is sized up, a delay goes ahead of it, and each slice
# gets a buffer at its pin.
proc clock_eco_slices {} {
  global clock_eco_slice_buffer clock_eco_branch_buffer clock_eco_slice_delay clock_eco_delay_buffer
  set block [ord::get_db_block]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pxa_slice"} {
      lappend slices $inst
    }
  }
  if {[llength $slices] != 8} {
    utl::error FLW 970 "clock eco: [llength $slices] slices, not 8"
  }
  # Already rebuilt (after the tree): each slice has its pin buffer
  set rebuilt 0
  foreach slice $slices {
    if {[$block findInst "clk_slice_[$slice getName]"] ne "NULL"} {
      incr rebuilt
    }
  }
  if {$rebuilt == 8} {
    utl::info FLW 981 "clock eco: the slices' branch was rebuilt after the tree, and is left"
    return
  } elseif {$rebuilt != 0} {
    utl::error FLW 982 "clock eco: $rebuilt of 8 slices have a pin buffer"
  }
  set leaves [dict create]
  foreach slice $slices {
    set pin [$slice findITerm core_clk]
    set net [$pin getNet]
    set driver [clock_eco_driver $net]
    if {$driver eq "NULL"} {
      utl::error FLW 971 "clock eco: [$slice getName]/core_clk has no driver"
    }
    dict lappend leaves [[$driver getInst] getName] $slice
  }
  # Balance buffers between the leaves and the buffer above them
  set tops {}
  dict for {leaf_name leaf_slices} $leaves {
    set leaf [$block findInst $leaf_name]
    while 1 {
      set in [[clock_eco_input $leaf] getNet]
      set up [[clock_eco_driver $in] getInst]
      if {[string match clk_balance_* [$up getName]]} {
        utl::info FLW 972 "clock eco: balance buffer [$up getName] taken out above $leaf_name"
        clock_eco_bypass $up
      } else {
        break
      }
    }
    lappend tops [$up getName]
  }
  set tops [lsort -unique $tops]
  if {[llength $tops] != 1} {
    utl::error FLW 973 "clock eco: the slices' leaves hang on [llength $tops] buffers ($tops), not one"
  }
  # Leaves to the middle of their slices' pins, sized up
  set leaf_points {}
  dict for {leaf_name leaf_slices} $leaves {
    set leaf [$block findInst $leaf_name]
    set xs {}
    set ys {}
    foreach slice $leaf_slices {
      lassign [[$slice findITerm core_clk] getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
    set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $leaf swapMaster [[ord::get_db] findMaster $clock_eco_branch_buffer]
    clock_eco_place_center $leaf $cx $cy
    lappend leaf_points [list $cx $cy]
    utl::info FLW 974 [format "clock eco: leaf %s (%d slices) to %.2f %.2f as %s" $leaf_name [llength $leaf_slices] \
      [clock_eco_um $cx] [clock_eco_um $cy] $clock_eco_branch_buffer]
  }
  set top [$block findInst [lindex $tops 0]]
  set xs {}
  set ys {}
  foreach point $leaf_points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  $top swapMaster [[ord::get_db] findMaster $clock_eco_branch_buffer]
  clock_eco_place_center $top $cx $cy
  utl::info FLW 975 [format "clock eco: branch buffer %s to %.2f %.2f as %s" [$top getName] [clock_eco_um $cx] \
    [clock_eco_um $cy] $clock_eco_branch_buffer]
  # The delay that the sharper edges and the missing balance buffer take out is put back ahead of the branch,
  # where all eight slices share it (clock_eco_slice_delay)
  set pin [$top findITerm A]
  for {set k 0} {$k < $clock_eco_slice_delay} {incr k} {
    clock_eco_insert_ahead $pin $clock_eco_delay_buffer "clk_slice_delay_$k" $cx [expr {$cy + $k * [clock_eco_dbu 1.0]}]
    set pin [[$block findInst "clk_slice_delay_$k"] findITerm A]
  }
  utl::info FLW 980 "clock eco: $clock_eco_slice_delay $clock_eco_delay_buffer ahead of the slices' branch"
  # A buffer at each slice's pin, in the spine beside the slice's edge
  foreach slice $slices {
    set pin [$slice findITerm core_clk]
    lassign [$pin getAvgXY] ok x y
    set box [$slice getBBox]
    set gap [clock_eco_dbu 3.0]
    if {abs($y - [$box yMax]) < abs($y - [$box yMin])} {
      set by [expr {[$box yMax] + $gap}]
    } else {
      set by [expr {[$box yMin] - $gap}]
    }
    set name "clk_slice_[$slice getName]"
    clock_eco_insert_ahead $pin $clock_eco_slice_buffer $name $x $by
    utl::info FLW 976 [format "clock eco: %s at %.2f %.2f drives %s/core_clk" $name [clock_eco_um $x] \
      [clock_eco_um $by] [$slice getName]]
  }
}

# The SRAMs' clock gates drive a macro pin directly
proc clock_eco_sram_gates {} {
  global clock_eco_sram_gate
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $clock_eco_sram_gate]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "pxa_slice"} {
      continue
    }
    set clk [$inst findITerm clk]
    if {$clk eq "NULL" || [$clk getNet] eq "NULL"} {
      continue
    }
    set gate [[clock_eco_driver [$clk getNet]] getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} {
      $gate swapMaster $master
      $gate setPlacementStatus PLACED
      incr count
    }
  }
  utl::info FLW 977 "clock eco: $count SRAM clock gates sized up to $clock_eco_sram_gate"
  if {$count != 8} {
    utl::error FLW 978 "clock eco: $count SRAM clock gates found, not 8"
  }
}

# Leaf buffers whose registers see too slow an edge: the worst clock-pin slew on each net, read from the routed
# parasitics before any change (the slow corner's, which is above the typical corner that the limit is judged at)
proc clock_eco_slow_nets {limit} {
  set nets [dict create]
  foreach pin [get_pins -hierarchical -filter "is_clock == 1 && direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      set net [sta::sta_to_db_net [get_net -of_objects $pin]]
      set name [$net getName]
      if {![dict exists $nets $name] || [dict get $nets $name] < $slew} {
        dict set nets $name $slew
      }
    }
  }
  return $nets
}

# A leaf on such a net moves onto its registers' centroid when it stands further than clock_eco_leaf_distance
# from it, and is sized up otherwise
proc clock_eco_leaves {slow_nets} {
  global clock_eco_leaf_distance clock_eco_slice_buffer
  set block [ord::get_db_block]
  set moved 0
  set sized 0
  set other 0
  dict for {name slew} $slow_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      incr other
      continue
    }
    set out [clock_eco_driver $net]
    if {$out eq "NULL"} {
      incr other
      continue
    }
    set inst [$out getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      incr other
      continue
    }
    set sx 0
    set sy 0
    set n 0
    set leaf 1
    foreach iterm [$net getITerms] {
      if {$iterm eq $out || [string match clkload* [[$iterm getInst] getName]]} {
        continue
      }
      set load [[$iterm getInst] getMaster]
      if {![$load isSequential] || [string match ICG* [$load getName]] || [$load isBlock]} {
        set leaf 0
        break
      }
      lassign [$iterm getAvgXY] ok x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr n
    }
    if {!$leaf || $n < 1} {
      incr other
      continue
    }
    set cx [expr {$sx / $n}]
    set cy [expr {$sy / $n}]
    lassign [$out getAvgXY] ok dx dy
    set distance [clock_eco_um [expr {abs($cx - $dx) + abs($cy - $dy)}]]
    if {$distance > $clock_eco_leaf_distance} {
      clock_eco_place_center $inst $cx $cy
      incr moved
    } else {
      $inst swapMaster [[ord::get_db] findMaster $clock_eco_slice_buffer]
      $inst setPlacementStatus PLACED
      incr sized
    }
  }
  utl::info FLW 979 "clock eco: of [dict size $slow_nets] clock nets over the slew, $moved leaves moved onto their registers, $sized sized up, $other left (not a buffer's leaf net)"
}

# After the tree, before the balance: every leaf buffer of the tree builder (clkbuf_*) that drives only
# registers and stands further than clock_eco_leaf_distance from their centroid moves onto it. Run 025's routed
# tree had leaves 23 to 90 um from their registers under the merge's FIFO entry gates, where the clock-pin slew
# exceeded the limit; the balance and the repair after it then work on the corrected leaves.
proc clock_eco_far_leaves {} {
  global clock_eco_leaf_distance
  set block [ord::get_db_block]
  set moved 0
  set leaves 0
  set farthest 0.0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set out [clock_eco_driver_of_inst $inst]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
      continue
    }
    set sx 0
    set sy 0
    set n 0
    set leaf 1
    foreach iterm [[$out getNet] getITerms] {
      if {$iterm eq $out || [string match clkload* [[$iterm getInst] getName]]} {
        continue
      }
      set load [[$iterm getInst] getMaster]
      if {![$load isSequential] || [string match ICG* [$load getName]] || [$load isBlock]} {
        set leaf 0
        break
      }
      lassign [$iterm getAvgXY] ok x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr n
    }
    if {!$leaf || $n < 1} {
      continue
    }
    incr leaves
    set cx [expr {$sx / $n}]
    set cy [expr {$sy / $n}]
    lassign [$out getAvgXY] ok dx dy
    set distance [clock_eco_um [expr {abs($cx - $dx) + abs($cy - $dy)}]]
    if {$distance > $clock_eco_leaf_distance} {
      clock_eco_place_center $inst $cx $cy
      incr moved
      set farthest [expr {max($farthest, $distance)}]
    }
  }
  utl::info FLW 983 [format "clock eco: %d of %d leaves moved onto their registers, the farthest %.1f um away" \
    $moved $leaves $farthest]
}

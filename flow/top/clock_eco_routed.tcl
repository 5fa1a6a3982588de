# Clock corrections of the routed ECO's timing step (eco.tcl) and of the flow's tree stage (post_cts.tcl), each of
# which sources clock_eco.tcl first for its helpers.
# Routed ECO, timing step: the clock nets that sign-off's extraction shows over the slew at the slow corner,
# mended in the same step as the timing repair so that one route follows. Run 029's extracted tree had 19 clock
# pins over the 60 ps limit at TT (58 over 60 ps at SS), on three kinds of net:
# - leaves under the grant merge's FIFO entry gates whose registers lie in two groups about 130 um apart (an
#   entry's mark bits in the west of the spine, its grant bits in the middle), with the leaf between them: such a
#   leaf is split, one buffer of its master at each group's centroid on the same input net
# - compact leaves: the buffer is sized up to clock_eco_slice_buffer
# - an SRAM's clock gate 19.8 um from the macro's clock pin (the other seven stand 6.7 to 9.6 um from theirs):
#   a gate further than clock_eco_leaf_distance from its pin moves beside it
# A changed net keeps the parasitics that sign-off extracted for it until sign-off extracts the new layout; a
# split leaf's new net has none, so the repair sees its registers a few picoseconds early.
# Registers of a leaf further apart than this (um, along either axis) are split into two groups
set ::clock_eco_split_span 60.0

proc clock_eco_mend_slow_nets {slow_nets} {
  global clock_eco_leaf_distance clock_eco_slice_buffer clock_eco_split_span
  set block [ord::get_db_block]
  set split 0
  set sized 0
  set gates 0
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
    set master [[$inst getMaster] getName]
    # An SRAM's clock gate
    if {[string match ICG* $master]} {
      set macro_pin "NULL"
      foreach iterm [$net getITerms] {
        if {$iterm ne $out && [[[$iterm getInst] getMaster] isBlock]} {
          set macro_pin $iterm
        }
      }
      if {$macro_pin eq "NULL"} {
        incr other
        continue
      }
      lassign [$macro_pin getAvgXY] ok px py
      lassign [$out getAvgXY] ok dx dy
      if {[clock_eco_um [expr {abs($px - $dx) + abs($py - $dy)}]] > $clock_eco_leaf_distance} {
        set gy [[$inst getBBox] yMin]
        clock_eco_place_center $inst $px [expr {$gy + [[$inst getMaster] getHeight] / 2}]
        incr gates
      } else {
        incr other
      }
      continue
    }
    if {![string match BUF* $master]} {
      incr other
      continue
    }
    # A leaf: its registers, without the tree builder's dummy loads
    set sinks {}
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
      lappend sinks [list $iterm $x $y]
    }
    if {!$leaf || [llength $sinks] < 2} {
      incr other
      continue
    }
    # The axis of the wider spread, and the widest gap along it
    set best_axis 1
    set best_gap 0
    set best_at 0
    foreach axis {1 2} {
      set sorted [lsort -integer -index $axis $sinks]
      for {set i 1} {$i < [llength $sorted]} {incr i} {
        set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
        if {$gap > $best_gap} {
          set best_gap $gap
          set best_axis $axis
          set best_at $i
        }
      }
    }
    if {[clock_eco_um $best_gap] > $clock_eco_split_span} {
      set sorted [lsort -integer -index $best_axis $sinks]
      set first [lrange $sorted 0 [expr {$best_at - 1}]]
      set second [lrange $sorted $best_at end]
      set in [[clock_eco_input $inst] getNet]
      set new [odb::dbInst_create $block [$inst getMaster] "clk_split_$split"]
      set new_net [odb::dbNet_create $block "clk_split_${split}_net"]
      $new_net setSigType CLOCK
      [$new findITerm A] connect $in
      [$new findITerm Y] connect $new_net
      foreach sink $second {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $new_net
      }
      foreach group [list $first $second] buffer [list $inst $new] {
        set sx 0
        set sy 0
        foreach sink $group {
          set sx [expr {$sx + [lindex $sink 1]}]
          set sy [expr {$sy + [lindex $sink 2]}]
        }
        clock_eco_place_center $buffer [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
      }
      incr split
    } else {
      $inst swapMaster [[ord::get_db] findMaster $clock_eco_slice_buffer]
      $inst setPlacementStatus PLACED
      incr sized
    }
  }
  utl::info FLW 984 "clock eco: of [dict size $slow_nets] clock nets over the slew, $split leaves split, $sized sized up, $gates SRAM gates moved to their pins, $other left"
}

# Tree stage (post_cts.tcl): the same mends, ahead of the balance, on the nets that they would find once routed.
# Before routing the slew is not known, so the nets are chosen by place: every leaf whose registers lie in two
# groups further apart than clock_eco_split_span, and every SRAM clock gate, which moves beside its macro's pin
# if it stands further than clock_eco_leaf_distance from it. Run 029's tree stage had left two leaves of this
# kind (registers about 130 um apart) and one SRAM gate 19.8 um from its pin, all over the clock-pin slew limit
# once extracted. The values in the dict are unused (0).
proc clock_eco_wide_leaves {} {
  global clock_eco_split_span
  set block [ord::get_db_block]
  set found [dict create]
  foreach net [$block getNets] {
    set out [clock_eco_driver $net]
    if {$out eq "NULL"} {
      continue
    }
    set master [[$out getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      foreach iterm [$net getITerms] {
        if {$iterm ne $out && [[[$iterm getInst] getMaster] isBlock]} {
          dict set found [$net getName] 0
        }
      }
      continue
    }
    if {![string match BUF* [$master getName]]} {
      continue
    }
    # A leaf: only registers' clock pins, without the tree builder's dummy loads
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $out || [string match clkload* [[$iterm getInst] getName]]} {
        continue
      }
      set load [[$iterm getInst] getMaster]
      if {![$load isSequential] || [string match ICG* [$load getName]] || [$load isBlock]
          || [[$iterm getMTerm] getName] ne "CLK"} {
        set xs {}
        break
      }
      lassign [$iterm getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] < 2} {
      continue
    }
    foreach values [list $xs $ys] {
      set sorted [lsort -integer $values]
      for {set i 1} {$i < [llength $sorted]} {incr i} {
        if {[clock_eco_um [expr {[lindex $sorted $i] - [lindex $sorted [expr {$i - 1}]]}]] > $clock_eco_split_span} {
          dict set found [$net getName] 0
        }
      }
    }
  }
  utl::info FLW 985 "clock eco: [dict size $found] leaves wider than $clock_eco_split_span um and SRAM gates to mend"
  return $found
}

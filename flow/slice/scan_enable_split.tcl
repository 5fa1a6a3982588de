# Scan-enable nets split by place, ahead of the slice's detailed route (ORFS hook PRE_DETAIL_ROUTE_TCL)
#
# The flow's design repair buffers scan_en by the global route's estimate, which took every net of its tree as
# within the slew limit. Sign-off's extraction of the routed slice did not: run 031 had 16 scan-enable pins over
# the 320 ps limit at FF, all on one net of 60 loads behind a BUFx12f, and run 032 (slew repaired with a fifth to
# spare) had 22, worst 360 ps, all on one net of 63 loads behind a BUFx10 that spans 22 by 20 um; the driver's
# own slew there is 16 ps, so the time is in the routed wire. In the same extraction the tree's nets of 8 to 11
# loads read 21 to 28 ps at their loads, and one of 30 loads 77 ps. The estimate is not close enough on such
# nets to be trusted with the margin, so this step limits them by count instead: every net of the scan-enable
# tree with more than scan_enable_max_loads loads has its loads cut by place into groups of at most that many
# (halving the largest group across its wider spread, at the median), and each group gets a buffer of its own
# at its centroid, on the net's driver. Only the new buffers are legalized, and only the changed nets are
# routed again by the global router, so the rest of the global route stands.
#
# Scan enable is held at 0 in the functional and capture modes and changes only between shift and capture, so the
# one more buffer on its paths costs nothing that is timed at speed; in shift it adds delay, which is on the side
# of hold.

# ORFS sources its hooks inside a procedure, so the settings are global by name.
set ::scan_enable_max_loads 16
set ::scan_enable_buffer BUFx6f_ASAP7_75t_L

proc se_split_um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The nets of the scan-enable tree: scan_en and every net behind a buffer on it
proc se_split_tree {} {
  set block [ord::get_db_block]
  set root [$block findNet scan_en]
  if {$root eq "NULL"} {
    utl::error FLW 990 "scan enable split: no net scan_en"
  }
  set nets [list $root]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match HB* $master]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $nets
}

# Loads of a net as {iterm x y}
proc se_split_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend loads [list $iterm $x $y]
    }
  }
  return $loads
}

# Groups of at most max loads: the largest group is halved across its wider spread until all fit
proc se_split_groups {loads max} {
  set groups [list $loads]
  while 1 {
    set big -1
    set size $max
    for {set i 0} {$i < [llength $groups]} {incr i} {
      if {[llength [lindex $groups $i]] > $size} {
        set size [llength [lindex $groups $i]]
        set big $i
      }
    }
    if {$big < 0} {
      return $groups
    }
    set group [lindex $groups $big]
    set xs [lmap l $group {lindex $l 1}]
    set ys [lmap l $group {lindex $l 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$dx >= $dy ? 1 : 2}]
    set sorted [lsort -integer -index $axis $group]
    set half [expr {[llength $sorted] / 2}]
    set groups [lreplace $groups $big $big [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  }
}

proc se_split_nets {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::scan_enable_buffer]
  if {$master eq "NULL"} {
    utl::error FLW 991 "scan enable split: no master $::scan_enable_buffer"
  }
  set tree [se_split_tree]
  set new_insts {}
  set count 0
  foreach net $tree {
    set loads [se_split_loads $net]
    if {[llength $loads] <= $::scan_enable_max_loads} {
      continue
    }
    set groups [se_split_groups $loads $::scan_enable_max_loads]
    set sizes {}
    foreach group $groups {
      set buffer [odb::dbInst_create $block $master "se_split_$count"]
      set out_net [odb::dbNet_create $block "se_split_${count}_net"]
      set sx 0
      set sy 0
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $out_net
        set sx [expr {$sx + [lindex $load 1]}]
        set sy [expr {$sy + [lindex $load 2]}]
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out_net
      set cx [expr {$sx / [llength $group]}]
      set cy [expr {$sy / [llength $group]}]
      $buffer setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      lappend new_insts $buffer
      lappend sizes [llength $group]
      incr count
    }
    utl::info FLW 992 "scan enable split: [$net getName] ([llength $loads] loads) into [llength $groups] groups of $sizes"
  }
  utl::info FLW 993 "scan enable split: [llength $tree] nets in the tree, $count buffers added"
  return $new_insts
}

set block [ord::get_db_block]
# The flow's routing layers and adjustments, as its global route had them
if {[info exists ::env(FASTROUTE_TCL)] && [file exists $::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
global_route -start_incremental

set new_insts [se_split_nets]
if {[llength $new_insts] > 0} {
  # Only the new buffers move in the legalization
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach inst $new_insts {
    set box [$inst getBBox]
    utl::info FLW 994 "scan enable split: [$inst getName] at [se_split_um [$box xMin]] [se_split_um [$box yMin]] um"
  }
}
global_route -end_incremental
# The database as the detailed route takes it, for a restart or a look
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_se.odb

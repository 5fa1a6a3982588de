# Core clock trunk and taps, ahead of the tree
#
# The tree builder's own H-tree over all of core_clk's sinks splits the die where the slices stand, so its
# branch nets cross the 83 um slice rows back and forth between the north band and the spine. On run 014 the
# north band's free-running leaves hung from a 134 um third-level net and took the clock 225 ps after the
# spine's gated registers (M5 wire estimate, SS). Here the sinks are split by band into taps of their own,
# free-running registers apart from clock gates, and the trunk from the port to the taps is built here: a
# buffer in the south band beside the port, one in the spine and one in the north band, each driving the
# next. The tree builder then builds a tree below each tap and each clock gate only (-clk_nets), where the
# sinks of one net lie in one band. clock_balance.tcl evens the taps and gates out after the tree.

# The flow clears PLACE_SITE before this stage; the rows still name it.
if {![info exists ::env(PLACE_SITE)]} {
  set ::env(PLACE_SITE) [[[lindex [[ord::get_db_block] getRows] 0] getSite] getName]
}
source $::env(FLOW_TOP)/geometry.tcl

set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set tap_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]

proc trunk_dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# A buffer at a point in microns, driving a new net; its input is left for the caller
proc trunk_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [trunk_dbu $x] [trunk_dbu $y]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# The flow sources this hook inside a procedure, so the band edges that trunk_band reads are set globally.
set ::trunk_lower_y $lower_y
set ::trunk_upper_y $upper_y

proc trunk_band {y} {
  if {$y < $::trunk_lower_y} {
    return south
  } elseif {$y < $::trunk_upper_y} {
    return spine
  }
  return north
}

set root [[$block findBTerm core_clk] getNet]
set groups [dict create]
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  if {[$master isBlock]} {
    set key slices
  } else {
    set kind [expr {[string match ICG* [$master getName]] ? "gated" : "free"}]
    set key [trunk_band [expr {$y + [$master getHeight] / (2.0 * $dbu)}]]_$kind
  }
  dict lappend groups $key [list $iterm $x $y]
}

# Trunk along the port's column
set port_x [expr {[lindex [[$block findBTerm core_clk] getFirstPinLocation] 1] / double($dbu)}]
set spine_y [expr {$lower_y + $slice_h + $spine / 2}]
set north_mid [expr {$north_y + ($core_y1 - $north_y) / 2}]
set trunk0 [trunk_buffer clk_trunk_south $trunk_master $port_x [expr {$core_y0 + $south_band / 2}]]
set trunk1 [trunk_buffer clk_trunk_spine $trunk_master $port_x $spine_y]
set trunk2 [trunk_buffer clk_trunk_north $trunk_master $port_x $north_mid]
set trunk_nets [dict create south [[$trunk0 findITerm Y] getNet] spine [[$trunk1 findITerm Y] getNet] \
  north [[$trunk2 findITerm Y] getNet]]
# The slices' clock pins face the spine
dict set trunk_nets slices [dict get $trunk_nets spine]

# Taps at their sinks' centre, each on its band's trunk net
set tap_nets {}
dict for {key members} $groups {
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
  set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
  set band [lindex [split $key _] 0]
  if {$key eq "slices"} {
    set y $spine_y
  }
  set tap [trunk_buffer clk_tap_$key $tap_master $x $y]
  set net [[$tap findITerm Y] getNet]
  foreach member $members {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $net
  }
  [$tap findITerm A] connect [dict get $trunk_nets $band]
  lappend tap_nets [$net getName]
  utl::info FLW 940 "clock trunk: tap clk_tap_$key with [llength $members] sinks at ([format %.1f $x], [format %.1f $y])"
}

[$trunk0 findITerm A] connect $root
[$trunk1 findITerm A] connect [dict get $trunk_nets south]
[$trunk2 findITerm A] connect [dict get $trunk_nets spine]

# Nets that get a tree: the taps, every clock gate's output, and the other clocks' nets through buffers and
# gates. Nets behind an inverter are left out, because the flow clones clock inverters after this hook
# (repair_clock_inverters), and the nets that it replaces would no longer be found.
# A gate with a few sinks drives them itself: given a tree, two SRAM gates behind a lane's gate got two levels
# of buffers that made the SRAMs' branch the latest of all, by 140 ps (run 016's trials).
set clk_nets $tap_nets
set direct_gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] - 1 > $::env(CLOCK_GATE_DIRECT_SINKS)} {
      lappend clk_nets [$net getName]
    } else {
      incr direct_gates
    }
  }
}
utl::info FLW 948 "clock trunk: $direct_gates clock gates of at most $::env(CLOCK_GATE_DIRECT_SINKS) sinks drive them directly"
foreach port {reg_clk tck} {
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend clk_nets [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
}
set clk_nets [lsort -unique $clk_nets]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets [join $clk_nets " "]]
if {[info exists ::env(CTS_BUF_LIST)] && $::env(CTS_BUF_LIST) ne ""} {
  lappend ::env(CTS_ARGS) -buf_list $::env(CTS_BUF_LIST)
}
set ::clock_trunk_nets [lmap name {clk_trunk_south clk_trunk_spine clk_trunk_north} {set name ${name}_net}]
utl::info FLW 941 "clock trunk: 3 trunk buffers, [llength $tap_nets] taps, trees on [llength $clk_nets] nets"

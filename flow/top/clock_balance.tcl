# Core clock balance after the tree
#
# clock_trunk.tcl split core_clk's sinks into taps by band, and the tree builder built a tree below each tap
# and each clock gate on its own, so the taps and gates reach their registers at different times. Here each
# register group (the registers on one leaf buffer, or on a clock gate or tap directly) is brought to the
# latest group's mean arrival by buffers ahead of its tap, gate or leaf buffer: a tap takes what all the groups
# below it need, a gate what all of its groups still need, and a leaf the rest. A slice's registers count as its clock pin's arrival plus the slice's own insertion delay
# (CLOCK_SLICE_LATENCY, ps). Arrivals are the slow corner's, with the wire estimate that the tree was built
# against.

set balance_master BUFx4_ASAP7_75t_L
set balance_tolerance 12.0
set balance_rounds 6
set slice_latency $::env(CLOCK_SLICE_LATENCY)
set block [ord::get_db_block]

# The tree builder's dummy loads (clkload*) drive nothing
proc balance_is_dummy {iterm} {
  foreach other [[$iterm getInst] getITerms] {
    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# A net whose loads are all registers or macros, besides dummy loads
proc balance_leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [balance_is_dummy $iterm]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && (![$master isSequential] || [string match ICG* [$master getName]])} {
      return 0
    }
  }
  return 1
}

# The balance points above a register, innermost first: clock gates and the tap
proc balance_points {iterm} {
  set points {}
  set net [$iterm getNet]
  # The buffer that drives the register is a point of its own, so that the leaves of one tree can be evened
  # out too
  # out too. A buffer that also drives other buffers or gates, as the tree builder's wire repair leaves, is
  # not a leaf: a delay there would reach the groups below it too.
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]] && [balance_leaf_net $net]} {
    lappend points [[$driver getInst] getName]
  }
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match clk_tap_* $name]} {
      lappend points $name
      return $points
    } elseif {[string match ICG* $master]} {
      lappend points $name
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

proc balance_input {point} {
  expr {[string match ICG* [[[[ord::get_db_block] findInst $point] getMaster] getName]] ? "CLK" : "A"}
}

# Registers that share a net with buffers or gates of the tree get a buffer of their own, so that they can be
# delayed apart from what hangs below those. Without it the registers on each lane gate's net (beside its two
# SRAM gates) and a slice on its tap's net stayed over 100 ps early (run 016's trials).
proc balance_is_register {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[[$iterm getMTerm] getName] in {CLK clk core_clk}
    && ([$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]]))}
}
set split 0
set core_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^(clk_tap_|clkbuf_|wire)} $name] || [string match ICG* $master]} {
    set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend core_nets [$output getNet]
    }
  }
}
foreach net $core_nets {
  set registers {}
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[balance_is_register $iterm]} {
      lappend registers [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    } elseif {![balance_is_dummy $iterm]} {
      incr others
    }
  }
  if {[llength $registers] > 0 && $others > 0} {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    incr split
    insert_buffer -buffer_cell $balance_master -load_pins $registers \
      -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
      -buffer_name clk_balance_split_$split -net_name clk_balance_split_${split}_net
  }
}
utl::info FLW 949 "clock balance: $split nets of registers and tree cells split"

# Registers on core_clk with their balance points
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin_name [expr {[$master getName] eq "pxa_slice" ? "core_clk" : "clk"}]
    set offset [expr {[$master getName] eq "pxa_slice" ? $slice_latency : 0.0}]
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    set pin_name CLK
    set offset 0.0
  } else {
    continue
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set points [balance_points $iterm]
  if {[llength $points] > 0} {
    lappend sinks [list [$inst getName]/$pin_name $offset $points]
  }
}
if {[llength $sinks] == 0} {
  utl::error FLW 942 "clock balance: no register below a clock tap"
}

proc balance_measure {sinks} {
  estimate_parasitics -placement
  set sums [dict create]
  set counts [dict create]
  set lowest 1e9
  set highest -1e9
  foreach sink $sinks {
    lassign $sink pin offset points
    set time [expr {[get_property [get_pins $pin] arrival_max_rise] + $offset}]
    set group [lindex $points 0]
    dict set sums $group [expr {([dict exists $sums $group] ? [dict get $sums $group] : 0.0) + $time}]
    dict incr counts $group
    set lowest [expr {min($lowest, $time)}]
    set highest [expr {max($highest, $time)}]
  }
  set means [dict create]
  dict for {group sum} $sums {
    dict set means $group [expr {$sum / [dict get $counts $group]}]
  }
  return [list $means $lowest $highest]
}

# Each group's path of points from the tap inwards
set paths [dict create]
foreach sink $sinks {
  dict set paths [lindex $sink 2 0] [lreverse [lindex $sink 2]]
}

# One BUFx4 in a chain delays about 25.6 ps (run 016's trials); the first round takes whole buffers at 26 ps,
# so that no group passes the target, and later rounds use what the first one did.
set step 26.0
set inserted 0
for {set round 1} {$round <= $balance_rounds} {incr round} {
  lassign [balance_measure $sinks] means lowest highest
  # The target is the latest group's mean before any buffer is added, and stays there: a group that a
  # buffer takes past it is left late rather than every other group chasing it.
  if {$round == 1} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
    set order [lsort -real -stride 2 -index 1 $means]
    utl::info FLW 947 "clock balance: earliest groups [lrange $order 0 9]"
    utl::info FLW 947 "clock balance: latest groups [lrange $order end-9 end]"
  }
  set early [tcl::mathfunc::min {*}[dict values $means]]
  utl::info FLW 943 "clock balance: round $round, group means [format %.1f $early] to [format %.1f $target] ps,\
    registers [format %.1f $lowest] to [format %.1f $highest] ps, [dict size $means] groups"

  # What each point can take: the least that any group below it still needs, after its outer points
  set needs [dict create]
  dict for {group path} $paths {
    set need [expr {$target - [dict get $means $group]}]
    foreach point $path {
      if {![dict exists $needs $point] || $need < [dict get $needs $point]} {
        dict set needs $point $need
      }
    }
  }
  set given [dict create]
  set added 0
  dict for {group path} $paths {
    set above 0.0
    foreach point $path {
      if {![dict exists $given $point]} {
        set take [expr {[dict get $needs $point] - $above}]
        # Whole buffers that fit in what is needed, so that a group comes to the target from below
        set count [expr {$take > $balance_tolerance ? max(1, int(floor($take / $step))) : 0}]
        if {$take < 0.75 * $step} {
          set count 0
        }
        dict set given $point [list [expr {$count * $step}] $count]
        set inst [$block findInst $point]
        lassign [$inst getLocation] x y
        if {$count > 0 && [info exists ::env(CLOCK_BALANCE_DEBUG)]} {
          puts "DEBUG round $round point $point take [format %.1f $take] count $count"
        }
        for {set i 0} {$i < $count} {incr i} {
          incr inserted
          insert_buffer -buffer_cell $balance_master -load_pins [get_pins $point/[balance_input $point]] \
            -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
            -buffer_name clk_balance_$inserted -net_name clk_balance_${inserted}_net
          incr added
        }
      }
      set above [expr {$above + [lindex [dict get $given $point] 0]}]
    }
  }
  if {$added == 0} {
    break
  }
  # The delay of one buffer, from what the first round's buffers did
  if {$round == 1} {
    lassign [balance_measure $sinks] after
    set moved 0.0
    set moved_count 0
    dict for {point taken} $given {
      lassign $taken take count
      if {$count > 0 && [string match clk_tap_* $point]} {
        foreach {group path} $paths {
          if {[lindex $path 0] eq $point && [llength $path] == 1} {
            set moved [expr {$moved + ([dict get $after $group] - [dict get $means $group]) / $count}]
            incr moved_count
          }
        }
      }
    }
    if {$moved_count > 0 && $moved > 0} {
      set step [expr {$moved / $moved_count}]
    }
    utl::info FLW 944 "clock balance: one buffer delays [format %.1f $step] ps"
  }
}
lassign [balance_measure $sinks] means lowest highest
set order [lsort -real -stride 2 -index 1 $means]
utl::info FLW 947 "clock balance: earliest groups after [lrange $order 0 9]"
utl::info FLW 947 "clock balance: latest groups after [lrange $order end-9 end]"
utl::info FLW 945 "clock balance: $inserted buffers, group means [format %.1f [tcl::mathfunc::min {*}[dict values $means]]] to\
  [format %.1f [tcl::mathfunc::max {*}[dict values $means]]] ps, registers [format %.1f $lowest] to [format %.1f $highest] ps"

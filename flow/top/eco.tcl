# ECO on the routed top, against sign-off's own extracted parasitics, in one of three steps (ECO_STEP)
# The routed database is read with the SPEF that sign-off extracted at each corner. The clock step rebuilds the
# parts of the tree that the extracted layout showed slow (clock_eco.tcl); the timing step repairs the remaining
# slew, hold and setup misses by sizing and buffering. The clock step comes first and is extracted again before
# the timing step, since a repair against a tree whose changed nets have no parasitics would see the wrong
# arrivals (a trial on run 024 put in 421 hold buffers with the clock step and 104 without). In either step only
# the nets whose pins changed or moved are routed again. The slew step repairs slew and load only, for a layout
# whose timing already passes: run 036 met setup (+3.5 ps at SS) and hold (+6.6 ps at FF) and had one pin over the
# slew limit, where the timing step's hold repair to its 15 ps margin would put in hundreds of buffers.
if {$::env(ECO_STEP) ni {clock timing slew}} {
  utl::error FLW 953 "eco: ECO_STEP is '$::env(ECO_STEP)', not clock, timing or slew"
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
# The parasitics come before the constraints, so that the port budgets refer to the register that the extracted
# arrivals put nearest the mean, as in sign-off (run 029's sign-off found input hold misses at FF against that
# register, which the flow's estimate had not chosen).
read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
source $::env(FLOW_SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

puts "before the ECO:"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_check_types -max_slew -max_capacitance -violators

# Pins of every net, to find the nets that the repair touches
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

set block [ord::get_db_block]
# The flow's routing layers and adjustments, as its global route had them
source $::env(FASTROUTE_TCL)
remove_fillers
set before [net_pins $block]
global_route -start_incremental

# Cells as they stand before the ECO: only new, resized and moved cells may move in the legalization, so the
# rest of the routing stands
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

if {$::env(ECO_STEP) eq "clock"} {
  source $::env(FLOW_TOP)/clock_eco.tcl
  set slow_clock_nets [clock_eco_slow_nets $::clock_eco_leaf_slew]
  clock_eco_slices
  clock_eco_sram_gates
  clock_eco_leaves $slow_clock_nets
}

# Slew and load only, with ECO_SLEW_MARGIN percent of the limit to spare, since the router lengthens the nets
# that it routes again
# Its buffers on long wires are sized by the placement estimate of a net that is not yet routed. Runs 037 and 038
# each left pins over the limit on a net behind one of their own BUFx2_ASAP7_75t_L (wire20799: 344.5 ps; wire20850:
# 325.8 ps), so the weakest buffers are kept out of the step (ECO_SLEW_DONT_USE, record 025).
if {$::env(ECO_STEP) eq "slew"} {
  if {[info exists ::env(ECO_SLEW_DONT_USE)] && $::env(ECO_SLEW_DONT_USE) ne ""} {
    set_dont_use $::env(ECO_SLEW_DONT_USE)
  }
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
}

# Repair
if {$::env(ECO_STEP) eq "timing"} {
  # The clock nets over the slew, by splitting, sizing and moving only (clock_eco_routed.tcl), ahead of the repair
  source $::env(FLOW_TOP)/clock_eco.tcl
  source $::env(FLOW_TOP)/clock_eco_routed.tcl
  clock_eco_mend_slow_nets [clock_eco_slow_nets $::clock_eco_leaf_slew]

  # Hold first, then setup, both with the flow's margins.
  # Slew and load first, since run 018 left pins over the slew limit on nets that the router had lengthened
  repair_design
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations 2000
  repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -skip_last_gasp

  # Hold misses that the repair leaves
  # repair_timing can stop on a few endpoints (RSZ-0064). Delay cells are put in front of the pin itself, one at
  # a time until the path meets hold, so that no other load of the net is slowed.
  set delay_cell HB4xp67_ASAP7_75t_R
  set added 0
  foreach path [find_timing_paths -path_delay min -group_path_count 5000 -slack_max 0] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    for {set cell 0} {$cell < 12} {incr cell} {
      if {[get_property $pin slack_min] >= 0} {
        break
      }
      insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name eco_hold_$added -net_name eco_hold_net_$added
      incr added
    }
  }
  utl::info FLW 951 "eco: $added delay cells in front of hold endpoints"
}

puts "after the repair, before legalization and routing:"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Legalization of the new, resized and moved cells only. A resized cell left locked would overlap its
# neighbours (seen on run 024: seven overlaps, DPL-0033).
set locked {}
set changed 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    incr changed
  }
}
utl::info FLW 952 "eco: $changed new, resized or moved cells to legalize"
# With the flow's padding of one site either side, as its own detailed placement had. Run 030's first try
# legalized its 653 new and changed cells without it, and its router ended each of its first two passes with
# 2,074 spacing markers on M1, where no net is routed (MIN_ROUTING_LAYER is M2); run 027 had 1,530 there after
# its second pass. The second try, with the padding, ended its first pass with the same 2,074, so the padding
# is not their cause; the router's own check on the unchanged final database finds no M1 marker (record 021).
# The likely cause is the router's reading of standing wires under a non-default rule (below, record 025).
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose M1 or M2 guides cross a new, resized or moved cell, by the cell's outline after legalization.
# Their wires stand where the cell's pins need access, and in the router's first three passes on a routed
# database a net that keeps its wires is an obstacle that is not ripped up. Run 026's clock step, which kept
# them, had 1,953 violations in the first fifth of the router's first pass. Run 027 takes their wires too: it
# had more, not fewer (3,266 at that point, 12,600 after the first pass, 3,043 after the second, of them 1,530
# spacing markers on M1 and 1,041 on M2 that the second pass did not reduce), and its third pass stopped with
# DRT-1231 (a scan enable pin without access point). So this selection did not serve; it runs only with ECO_REROUTE_CROSSING set to 1, as run 027 ran.
proc eco_nets_over_cells {block insts bin} {
  set boxes {}
  set bins [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set index [llength $boxes]
    lappend boxes $rect
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
      for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
        dict lappend bins "$bx,$by" $index
      }
    }
  }
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set hit 0
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ni {M1 M2}} {
        continue
      }
      set g [$guide getBox]
      set gxl [$g xMin]; set gyl [$g yMin]; set gxh [$g xMax]; set gyh [$g yMax]
      for {set bx [expr {$gxl / $bin}]} {$bx <= $gxh / $bin && !$hit} {incr bx} {
        for {set by [expr {$gyl / $bin}]} {$by <= $gyh / $bin && !$hit} {incr by} {
          if {![dict exists $bins "$bx,$by"]} {
            continue
          }
          foreach index [dict get $bins "$bx,$by"] {
            lassign [lindex $boxes $index] xl yl xh yh
            if {$gxl < $xh && $gxh > $xl && $gyl < $yh && $gyh > $yl} {
              set hit 1
              break
            }
          }
        }
      }
      if {$hit} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed_insts $inst
  }
}
# Run 030 keeps those wires (ECO_REROUTE_CROSSING 0), as run 026 did, which had the fewer violations.
set crossing {}
if {[info exists ::env(ECO_REROUTE_CROSSING)] && $::env(ECO_REROUTE_CROSSING)} {
  set crossing [eco_nets_over_cells $block $changed_insts [expr {5 * [$block getDbUnitsPerMicron]}]]
}

# Wires of the changed nets
set after [net_pins $block]
set rerouted 0
dict for {name terms} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
set crossed 0
foreach net $crossing {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr crossed
  }
}
utl::info FLW 950 "eco: $rerouted nets with changed pins and $crossed nets over changed cells to route again"

# Non-default rules of the nets whose wires stand
# The router reads a standing wire of a net with a non-default rule (the clock roots' double spacing) against
# that rule, finds it too close to the rails, and leaves it, since it does not rip up standing wires. On the
# slice's final database (run 035) with no edit at all, its first pass ended with 52 spacing markers, 8 on M1
# and 44 on M2, every one on a clock root or its delay buffers' nets against VDD, VSS or a neighbour, and the
# next two passes left all 52; with the rule taken off those 27 nets the same pass ended with none (record 025).
# Run 030's 2,074 M1 markers, which no pass reduced either, look like the same kind, but they were not read by
# net, so that is not shown on the top yet. The rule is taken off only for the route, and put back afterwards, so
# that the database keeps it; nets routed again here keep theirs.
set ndr_kept {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
    lappend ndr_kept [list $net $rule]
    $net setNonDefaultRule NULL
  }
}
utl::info FLW 954 "eco: non-default rule set aside on [llength $ndr_kept] nets whose wires stand"

# Routing
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -drc_report_iter_step 5
foreach entry $ndr_kept {
  lassign $entry net rule
  $net setNonDefaultRule $rule
}
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

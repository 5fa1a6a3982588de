# Placement regions for the north and south bands

source $::env(FLOW_TOP)/geometry.tcl

proc band_region {block name box pattern} {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 914 "regions: nothing in $name matches $pattern"
  }
  utl::info FLW 915 "regions: $count instances in $name"
}

set halo_y $::env(MACRO_ROWS_HALO_Y)
set north_y0 [expr {$north_y + $halo_y}]

# Each lane's ingress and pending queue stay between its two SRAMs. Left free, the placer pulls them into the
# spine beside the crossbar, and every SRAM word and link word then crosses the upper slices.
for {set lane 0} {$lane < 4} {incr lane} {
  set lane_x [expr {$core_x0 + $lane * $lane_w}]
  band_region $block lane$lane [list $lane_x $north_y0 [expr {$lane_x + $lane_w}] $core_y1] "^g_lane\\\\?\\\[$lane\\\\?\\\]"
}

# The grant merge's egress port registers drive the grant outputs, so they sit beside their own die's pins and
# the crossing from the spine falls inside the cycle instead of the port's budget (run 018: output setup -60.2 ps
# at SS on dd0_gnt_data[7], from a register in the spine). Each die's registers and their clock gate keep to
# the lane under its pins: with the whole north band to choose from, run 029's dd2 registers stood three long-wire
# buffers from their pins (output setup -20.5 ps at SS on dd2_gnt_data[27], 190 ps of wire buffers). The local
# raster's pins are on the west edge, so its registers keep to the strip west of lane 0's first SRAM.
# Die 0 is the local raster, dies 1 to 3 the die-to-die links over lanes 1 to 3 (see pins.tcl).
for {set die 0} {$die < 4} {incr die} {
  set bits {}
  for {set bit [expr {32 * $die}]} {$bit < 32 * $die + 32} {incr bit} {
    lappend bits $bit
  }
  set lane_x [expr {$core_x0 + $die * $lane_w}]
  if {$die == 0} {
    set box [list $core_x0 $north_y0 [expr {$core_x0 + $west_entry}] $core_y1]
  } else {
    set box [list [expr {$lane_x + $sram_gap + $sram_w}] $north_y0 [expr {$lane_x + $lane_w - $sram_gap - $sram_w}] $core_y1]
  }
  band_region $block egress$die $box \
    "^u_grant_merge/(port_data\\\\?\\\[([join $bits |])\\\\?\\\]|egress_valid\\\\?\\\[$die\\\\?\\\]|g_port\\\\?\\\[$die\\\\?\\\]\\.u_port_gate/)"
}

# The crossbar's credit counters and dispatch registers sit with the lanes, so that a lane's head request and
# its slice credit meet in one cycle without a trip to the spine. MBIST drives all eight SRAMs.
band_region $block north_band [list $core_x0 $north_y0 $core_x1 $core_y1] \
  {^(u_request_xbar/(credits|dispatch)|u_mbist/)}

# The TAP, register port and its reset synchronizer next to their pins. The core reset synchronizer is left to
# the placer, because its output reaches every core flop and all eight slices.
band_region $block south_band [list $core_x0 $core_y0 $core_x1 [expr {$lower_y - $halo_y}]] \
  {^(u_tap|u_reg_port|u_reg_reset_sync)/}

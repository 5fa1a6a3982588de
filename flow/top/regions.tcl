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

# The crossbar's credit counters and dispatch registers sit with the lanes, so that a lane's head request and
# its slice credit meet in one cycle without a trip to the spine. MBIST drives all eight SRAMs. The grant merge's
# egress port registers drive the grant outputs on the north edge, so they sit there too and the crossing from
# the spine falls inside the cycle instead of the port's budget (run 018: output setup -60.2 ps at SS on
# dd0_gnt_data[7], from a register in the spine).
band_region $block north_band [list $core_x0 $north_y0 $core_x1 $core_y1] \
  {^(u_request_xbar/(credits|dispatch)|u_mbist/|u_grant_merge/(port_data|egress_valid)\\?\[)}

# The TAP, register port and its reset synchronizer next to their pins. The core reset synchronizer is left to
# the placer, because its output reaches every core flop and all eight slices.
band_region $block south_band [list $core_x0 $core_y0 $core_x1 [expr {$lower_y - $halo_y}]] \
  {^(u_tap|u_reg_port|u_reg_reset_sync)/}

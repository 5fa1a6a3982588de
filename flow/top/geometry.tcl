# Floorplan geometry shared by the outline, pin and macro scripts, in um

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_w [expr {[$site getWidth] / double($dbu)}]
set row_h [expr {[$site getHeight] / double($dbu)}]

proc snap {value origin pitch} {
  expr {$origin + round(($value - $origin) / $pitch) * $pitch}
}

# Bands, from south to north
# The north band holds the SRAMs and the south band the slow ports. The spine between the slice rows carries
# the grant merge, the crossbar registers and the CSR, about 5,700 um2 of cells once the tree and its hold
# buffers are in. At 35 um it was 61% full, and its horizontal layers could not carry the grant and request
# buses that run along it to all eight slices, so it went to 50 um (43% full, and 43% more horizontal tracks).
# At 50 um the router's first pass still left 24,523 violations, 80% of them in the spine (run 019), whose
# guides asked for most of its M2 and M3 tracks, and the north band's lanes held most of the rest. The spine is
# 70 um and the north band 60 um, so that placement can spread their logic at a lower density (run 024).
set core_margin 1.08
set south_band 12.15
set spine 70.20
set north_band 60.21
set channel 10.0
set side_margin 4.0

# place_macro moves each slice by up to a track pitch to bring its pins onto the tracks, so the columns are
# laid out 0.1 um closer than the channel limit.
set channel_margin 0.1

# Macros
set slice_master [[ord::get_db] findMaster pxa_slice]
if {$slice_master eq "NULL"} {
  utl::error FLW 910 "floorplan: no master pxa_slice"
}
set slice_w [expr {[$slice_master getWidth] / double($dbu)}]
set slice_h [expr {[$slice_master getHeight] / double($dbu)}]
set sram_master [[ord::get_db] findMaster fakeram_256x64]
set sram_w [expr {[$sram_master getWidth] / double($dbu)}]
set sram_h [expr {[$sram_master getHeight] / double($dbu)}]
set sram_gap 2.0

# The local raster link enters lane 0 from the west edge, so its western SRAM stands this far in from the
# lane's edge, leaving rows between the pins and the macro for the port register and decode.
set west_entry 20.0

# Outline, from the slice array and the bands
set array_w [expr {4 * $slice_w + 3 * $channel}]
set core_w [expr {ceil(($array_w + 2 * $side_margin) / $site_w) * $site_w}]
set core_h [expr {ceil(($south_band + 2 * $slice_h + $spine + $north_band) / $row_h) * $row_h}]
set die_w [expr {$core_w + 2 * $core_margin}]
set die_h [expr {$core_h + 2 * $core_margin}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_w}]
set core_y1 [expr {$core_y0 + $core_h}]

# Slice array on the site grid, with channels of at most the channel width
set column_pitch [expr {floor(($slice_w + $channel - $channel_margin) / $site_w) * $site_w}]
set array_x [snap [expr {$core_x0 + ($core_w - $array_w) / 2}] $core_x0 $site_w]
set lower_y [snap [expr {$core_y0 + $south_band}] $core_y0 $row_h]
set upper_y [snap [expr {$lower_y + $slice_h + $spine}] $core_y0 $row_h]
set north_y [expr {$upper_y + $slice_h}]

# North band lanes, lr, dd0, dd1 and dd2 from west to east, each with a bank of SRAM at either end
set lane_w [expr {$core_w / 4}]

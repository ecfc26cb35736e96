# LANE REGIONS
# Each lane is fenced in a region of its own for both global placements. The hook runs before the
# first global placement, which makes the regions, and again before resizing, which removes them,
# because the buffers that repair adds join no group.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The global placer subtracts the keep-out's blockage from every region (GPL-0301, utilization
# near 140%). The blockage is opened for global placement and its box kept as a block property.
# The rows under the keep-out are cut, so no cell is placed there meanwhile.
if {[llength [$block getRegions]] == 0} {
  source $::env(CNB_FLOORPLAN)

  # LANE AREA
  set lane_area [dict create]
  set lane_cells [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^g_lane\[([0-9]+)\]\.u_lane/} [string map {\\ {}} [$inst getName]] -> lane]} {
      continue
    }
    set master [$inst getMaster]
    dict incr lane_area $lane [expr {[$master getWidth] * [$master getHeight]}]
    dict lappend lane_cells $lane $inst
  }
  set lanes [llength [dict keys $lane_cells]]
  for {set lane 0} {$lane < $lanes} {incr lane} {
    if {![dict exists $lane_cells $lane]} {
      utl::error FLW 971 "Lane $lane of g_lane\[0..[expr {$lanes - 1}]\].u_lane has no cells."
    }
  }

  # BAND
  # From under wgt1 to under the basis macro, flush with the row's lower edge. Under the covariance
  # banks alone, three lanes sized as below would need about 125 um of a band 95 um wide. Each
  # lane is sized from its cell area at the placement density, with a margin of 1.25.
  set margin 1.25
  set density $::env(PLACE_DENSITY)
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set core [$block getCoreArea]
  set macro_width [[[ord::get_db] findMaster fakeram_256x128] getWidth]

  set band_x0 [expr {round([lindex [dict get $::cnb_macro_slots wgt1] 0] * $dbu)}]
  set band_x0 [expr {max([$core xMin], [$core xMin] + ($band_x0 - [$core xMin]) / $site_width * $site_width)}]
  set band_x1 [expr {round([lindex [dict get $::cnb_macro_slots basis] 0] * $dbu) + $macro_width}]
  set band_x1 [expr {min([$core xMax], [$core xMin] + ($band_x1 - [$core xMin]) / $site_width * $site_width)}]
  set band_y1 [expr {round([lindex [dict get $::cnb_macro_slots cov0] 1] * $dbu)}]

  set needed [lmap lane [lsort -integer [dict keys $lane_area]] {expr {[dict get $lane_area $lane] * $margin / $density}}]
  set total [tcl::mathop::+ {*}$needed]
  set rows [expr {int(ceil($total / ($band_x1 - $band_x0) / $row_height))}]
  set band_y0 [expr {$band_y1 - $rows * $row_height}]
  if {$band_y0 < [$core yMin]} {
    utl::error FLW 972 "The lane band needs $rows rows, more than the core holds under the macro row."
  }

  # REGIONS
  set x0 $band_x0
  set share 0.0
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set share [expr {$share + [lindex $needed $lane]}]
    if {$lane == $lanes - 1} {
      set x1 $band_x1
    } else {
      set x1 [expr {$band_x0 + round(($band_x1 - $band_x0) * $share / $total / $site_width) * $site_width}]
    }
    set region [odb::dbRegion_create $block lane$lane]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $band_y0 $x1 $band_y1
    set group [odb::dbGroup_create $region lane$lane]
    foreach inst [dict get $lane_cells $lane] {
      $group addInst $inst
    }
    utl::info FLW 973 [format "Lane %d: %d cells, %.1f um2, region (%.3f %.3f) (%.3f %.3f) um." $lane \
      [llength [dict get $lane_cells $lane]] [expr {[dict get $lane_area $lane] / double($dbu * $dbu)}] \
      [expr {$x0 / double($dbu)}] [expr {$band_y0 / double($dbu)}] \
      [expr {$x1 / double($dbu)}] [expr {$band_y1 / double($dbu)}]]
    set x0 $x1
  }

  # KEEP-OUT BLOCKAGE
  set opened 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    odb::dbStringProperty_create $block cnb_keepout_blockage$opened \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft]]
    odb::dbBlockage_destroy $blockage
    incr opened
  }
  utl::info FLW 974 "Opened $opened placement blockages for global placement."
} else {
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }

  set restored 0
  while {[set property [odb::dbStringProperty_find $block cnb_keepout_blockage$restored]] ne "NULL"} {
    lassign [$property getValue] x0 y0 x1 y1 soft
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    if {$soft} {
      $blockage setSoft
    }
    odb::dbProperty_destroy $property
    incr restored
  }
  utl::info FLW 975 "Removed the lane regions and restored $restored placement blockages."
}

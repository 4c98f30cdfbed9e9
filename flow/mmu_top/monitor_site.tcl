set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_box [lmap value $monitor_site {expr {round($value * $dbu)}}]

# no cells, and no wires on M1 to M6
create_blockage -region $monitor_site
foreach layer {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$site_box
}

# rows through the site are split in two, so that no tap or filler lands in it
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $site_box 1] || [$box yMin] >= [lindex $site_box 3]} {
    continue
  }
  set site [$row getSite]
  set step [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set row_x [$box xMin]
  set row_y [$box yMin]
  set sites [$row getSiteCount]
  odb::dbRow_destroy $row
  set west_sites [expr {([lindex $site_box 0] - $row_x) / $step}]
  set east_x [expr {$row_x + (([lindex $site_box 2] - $row_x + $step - 1) / $step) * $step}]
  set east_sites [expr {$sites - ($east_x - $row_x) / $step}]
  odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $step
  odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $step
}

read_db $::env(RESULTS_DIR)/2_1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells and macros as they stand after the flop swap and the tie cells
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] || [$master getType] eq "BLOCK"} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}

# square core on the site and row grid
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set utilization [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set side [expr {sqrt($area / $utilization)}]
set margin $::env(CORE_MARGIN_PADS)
set left [expr {ceil($margin / $site_width) * $site_width}]
set bottom [expr {ceil($margin / $row_height) * $row_height}]
set right [expr {$left + round($side / $site_width) * $site_width}]
set top [expr {$bottom + round($side / $row_height) * $row_height}]
set die [expr {ceil(max($right, $top) + $margin)}]

set core_area [expr {($right - $left) * ($top - $bottom)}]
utl::info FLW 960 [format "%.0f um2 of cells and macros fill a core of %.1f by %.1f um to %.2f%%, die %.0f um" \
  $area [expr {$right - $left}] [expr {$top - $bottom}] [expr {100.0 * $area / $core_area}] $die]

# die goal
# an outline over the sign-off's die area goal stops the flow here rather than at sign-off
set limits_file [open $::env(DIE_GOAL_FILE)]
set limits [read $limits_file]
close $limits_file
if {![regexp {figure = "die_area_um2"\s+max = ([0-9.]+)} $limits -> die_goal]} {
  utl::error FLW 961 "no die_area_um2 goal in $::env(DIE_GOAL_FILE)"
}
set die_area [expr {$die * $die}]
if {$die_area > $die_goal} {
  utl::error FLW 962 [format "a die of %.0f um2 is over the goal of %.0f um2" $die_area $die_goal]
}
utl::info FLW 963 [format "die of %.0f um2, goal %.0f um2" $die_area $die_goal]

set output [open $::env(FLOOR_SIZE_FILE) w]
puts $output [format "export DIE_AREA = 0 0 %.0f %.0f" $die $die]
puts $output [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $left $bottom $right $top]
close $output

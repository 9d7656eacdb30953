# M7 tracks of the top. Every third M7 track across the outline belongs to the chip, so we
# rebuild the platform's M7 grid from the two free tracks of each group of three. The router and
# the pin placer then never see a reserved track. The platform's own track script has run before.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]

# platform M7 grid
set old_grid [$block findTrackGrid $m7]
lassign [$old_grid getGridPatternX 0] first x_count pitch
lassign [$old_grid getGridPatternY 0] y_origin y_count y_step
odb::dbTrackGrid_destroy $old_grid

# two free tracks in three
set period [expr {3 * $pitch}]
set last [expr {$first + ($x_count - 1) * $pitch}]
set grid [odb::dbTrackGrid_create $block $m7]
foreach k {1 2} {
    set origin [expr {$first + $k * $pitch}]
    $grid addGridPatternX $origin [expr {($last - $origin) / $period + 1}] $period
}
$grid addGridPatternY $y_origin $y_count $y_step
puts "M7 tracks: reserved x = [expr {double($first) / $dbu}] + [expr {double($period) / $dbu}] * j um"

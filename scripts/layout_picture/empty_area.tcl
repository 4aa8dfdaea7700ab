# Empty area of the rows: openroad -no_init -exit empty_area.tcl with DB in the
# environment. Counts 5 um bins that macros and blockages leave free and that
# standard cells fill to less than a tenth.
read_db $::env(DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set bin [expr {5 * [$block getDbUnitsPerMicron]}]
set columns [expr {([$core xMax] - [$core xMin]) / $bin}]
set rows [expr {([$core yMax] - [$core yMin]) / $bin}]

# Area of a box in each bin it overlaps
proc add_box {name box} {
    upvar #0 $name area
    lassign $box x0 y0 x1 y1
    set first_column [expr {max(0, ($x0 - [$::core xMin]) / $::bin)}]
    set last_column [expr {min($::columns - 1, ($x1 - [$::core xMin]) / $::bin)}]
    set first_row [expr {max(0, ($y0 - [$::core yMin]) / $::bin)}]
    set last_row [expr {min($::rows - 1, ($y1 - [$::core yMin]) / $::bin)}]
    for {set column $first_column} {$column <= $last_column} {incr column} {
        for {set row $first_row} {$row <= $last_row} {incr row} {
            set left [expr {[$::core xMin] + $column * $::bin}]
            set bottom [expr {[$::core yMin] + $row * $::bin}]
            set width [expr {min($x1, $left + $::bin) - max($x0, $left)}]
            set height [expr {min($y1, $bottom + $::bin) - max($y0, $bottom)}]
            if {$width > 0 && $height > 0} {
                dict incr area $column,$row [expr {wide($width) * $height}]
            }
        }
    }
}

proc bbox {object} {
    set box [$object getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set cells [dict create]
set blocked [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        add_box blocked [bbox $inst]
    } elseif {[$master getType] eq "CORE"} {
        add_box cells [bbox $inst]
    }
}
foreach blockage [$block getBlockages] {
    add_box blocked [bbox $blockage]
}

set bin_area [expr {double($bin) * $bin}]
set free 0
set empty 0
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set key $column,$row
        if {[dict exists $blocked $key] && [dict get $blocked $key] > 0.05 * $bin_area} continue
        incr free
        if {![dict exists $cells $key] || [dict get $cells $key] < 0.1 * $bin_area} {
            incr empty
        }
    }
}
if {$free == 0} {
    error "empty_area: no free bin in $::env(DB)"
}
puts [format "empty_area: %d of %d free 5 um bins, %.0f um2 (%.1f%%)" \
    $empty $free [expr {$empty * 25.0}] [expr {100.0 * $empty / $free}]]

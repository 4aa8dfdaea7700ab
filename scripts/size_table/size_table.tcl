# Size of each unit, from a synthesis that keeps the hierarchy

set small_unit 50

proc fail {message} {
    puts stderr "size_table: $message"
    exit 1
}

# Cells, flops, macros and standard-cell area by unit
# A unit is a child of the top, or of a channel. Clock gates are sequential
# in the kit but are not counted as flops.
proc count_cells {database} {
    if {![file readable $database]} {
        fail "cannot read $database"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $database
    set block [[$db getChip] getBlock]
    set dbu [$block getDbUnitsPerMicron]
    set units {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set path [lrange [split [$inst getName] /] 0 end-1]
        set depth [expr {[lindex $path 0] in {u_ch0 u_ch1} ? 1 : 0}]
        set unit [join [lrange $path 0 $depth] .]
        if {![dict exists $units $unit]} {
            dict set units $unit {cells 0 flops 0 macros 0 area 0.0}
        }
        if {[$master isBlock]} {
            dict with units $unit {incr macros}
            continue
        }
        set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        dict with units $unit {
            incr cells
            set area [expr {$area + $cell_area}]
            if {[$master isSequential] && ![string match ICG* [$master getName]]} {
                incr flops
            }
        }
    }
    odb::dbDatabase_destroy $db
    return $units
}

proc sum {units} {
    set total {cells 0 flops 0 macros 0 area 0.0}
    foreach figures [dict values $units] {
        foreach key {cells flops macros area} {
            dict set total $key [expr {[dict get $total $key] + [dict get $figures $key]}]
        }
    }
    return $total
}

# Children of the top ("") or of a channel, largest first
proc children {units parent} {
    set found {}
    dict for {unit figures} $units {
        if {$parent eq "" && $unit ni {"" u_ch0 u_ch1} && ![string match u_ch*.* $unit]} {
            lappend found [list $unit [dict get $figures cells]]
        } elseif {$parent ne "" && [string match $parent.* $unit]} {
            lappend found [list [string range $unit [string length $parent.] end] [dict get $figures cells]]
        }
    }
    return [lmap item [lsort -integer -decreasing -index 1 $found] {lindex $item 0}]
}

proc path {parent name} {
    return [expr {$parent eq "" ? $name : "$parent.$name"}]
}

proc row {label figures} {
    puts "   * - $label"
    foreach key {cells flops macros} {
        puts "     - [with_commas [dict get $figures $key]]"
    }
    puts "     - [with_commas [expr {round([dict get $figures area])}]]"
}

proc with_commas {number} {
    regsub -all {\d(?=(\d{3})+$)} $number {&,} number
    return $number
}

# Own cells of a parent and its small units, summed
proc rest {units parent names} {
    set rest [dict filter $units key $parent]
    foreach name $names {
        dict set rest $name [dict get $units [path $parent $name]]
    }
    return [sum $rest]
}

if {![info exists ::env(DATABASE)] || ![info exists ::env(FLAT_DATABASE)]} {
    fail "set DATABASE to the hierarchical synthesis and FLAT_DATABASE to the flow's"
}
set units [count_cells $::env(DATABASE)]
if {![dict exists $units u_ch0.u_ffe] || ![dict exists $units u_ch1.u_ffe]} {
    fail "$::env(DATABASE) keeps no channel hierarchy (no cells under u_ch0/u_ffe)"
}

puts ".. list-table:: Standard cells, flops and macros by unit after synthesis"
puts "   :header-rows: 1"
puts ""
puts "   * - Unit"
puts "     - Cells"
puts "     - Flops"
puts "     - Macros"
puts "     - Area (um²)"

# Channel units
# A unit whose two copies come out alike gets one row for both.
set small_names {}
foreach name [children $units u_ch0] {
    set first [dict get $units u_ch0.$name]
    if {[dict get $first cells] < $small_unit} {
        lappend small_names $name
        continue
    }
    set second [expr {[dict exists $units u_ch1.$name] ? [dict get $units u_ch1.$name] : ""}]
    if {$first eq $second} {
        row "``u_ch0.$name``, ``u_ch1.$name`` (per channel)" $first
    } else {
        row "``u_ch0.$name``" $first
        row "``u_ch1.$name``" $second
    }
}
set label "own cells and [llength $small_names] units under $small_unit cells"
set first [rest $units u_ch0 $small_names]
set second [rest $units u_ch1 $small_names]
if {$first eq $second} {
    row "``u_ch0``, ``u_ch1``, $label (per channel)" $first
} else {
    row "``u_ch0``, $label" $first
    row "``u_ch1``, $label" $second
}
foreach channel {u_ch0 u_ch1} {
    row "``$channel`` in all" [sum [dict filter $units key $channel $channel.*]]
}

# Units outside the channels
set small_names {}
foreach name [children $units ""] {
    if {[dict get $units $name cells] < $small_unit} {
        lappend small_names $name
        continue
    }
    row "``$name``" [dict get $units $name]
}
row "``edenton_trg``, own cells and [llength $small_names] units under $small_unit cells" [rest $units "" $small_names]

row "block, hierarchical synthesis" [sum $units]
row "block, flat synthesis of the flow" [sum [count_cells $::env(FLAT_DATABASE)]]

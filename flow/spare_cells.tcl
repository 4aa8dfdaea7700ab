# Spare cells for metal-only fixes, sourced by place.tcl after global placement

set block [ord::get_db_block]
set db [ord::get_db]

proc to_microns {value} {
    return [ord::dbu_to_microns $value]
}

proc to_dbu {value} {
    return [ord::microns_to_dbu $value]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Cluster contents
# Each cluster takes one small fix: two state bits, a two-way select
# (AO22 with an inverter), a few gate terms and a compare bit.
set spare_gates {
    NAND2x1_ASAP7_75t_L 2
    NOR2x1_ASAP7_75t_L 2
    INVx1_ASAP7_75t_L 2
    BUFx2_ASAP7_75t_L 1
    AO22x1_ASAP7_75t_L 2
    OA21x2_ASAP7_75t_L 1
    XOR2x1_ASAP7_75t_L 1
}
set spare_flop DFFHQNx1_ASAP7_75t_L
set spare_flops 2
set spare_tie TIELOx1_ASAP7_75t_L

# Cluster places
# Six clusters along each channel's logic band, 20 um from the midline, and
# two beside the AHB slave, at the centre of its placed cells.
set core [$block getCoreArea]
set core_x0 [to_microns [$core xMin]]
set core_x1 [to_microns [$core xMax]]
set midline [expr {([to_microns [$core yMin]] + [to_microns [$core yMax]]) / 2.0}]
set band_clusters 6
set band_offset 20.0
set band_pitch [expr {($core_x1 - $core_x0) / $band_clusters}]

set clusters {}
for {set k 0} {$k < $band_clusters} {incr k} {
    set x [expr {$core_x0 + ($k + 0.5) * $band_pitch}]
    lappend clusters [list ch0_$k $x [expr {$midline - $band_offset}]]
    lappend clusters [list ch1_$k $x [expr {$midline + $band_offset}]]
}

set ahb_x 0.0
set ahb_y 0.0
set ahb_cells 0
foreach inst [$block getInsts] {
    if {[string match u_ahb.* [$inst getName]] && [$inst isPlaced]} {
        lassign [center $inst] x y
        set ahb_x [expr {$ahb_x + $x}]
        set ahb_y [expr {$ahb_y + $y}]
        incr ahb_cells
    }
}
if {$ahb_cells == 0} {
    error "spare_cells: no placed cell of u_ahb"
}
set ahb_x [expr {$ahb_x / $ahb_cells}]
set ahb_y [expr {$ahb_y / $ahb_cells}]
lappend clusters [list ahb_0 [expr {$ahb_x - 4.0}] $ahb_y]
lappend clusters [list ahb_1 [expr {$ahb_x + 4.0}] $ahb_y]

# Clock of the nearest flop
# A spare flop takes the clock net of the nearest placed flop, so that a fix
# can use it without a new clock wire. The tree builder then balances it as a
# sink of that branch.
set flop_clocks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master]} {
        continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
    }
    lassign [center $inst] x y
    lappend flop_clocks [list $x $y [$clock getNet]]
}

proc nearest_clock {x y} {
    set best ""
    set best_distance 1e9
    foreach flop $::flop_clocks {
        lassign $flop flop_x flop_y net
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    if {$best eq ""} {
        error "spare_cells: no clocked flop near $x $y"
    }
    return $best
}

proc make_spare {name master_name x y} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spare_cells: no master $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus PLACED
    foreach supply {VDD VSS} {
        [$inst findITerm $supply] connect [$::block findNet $supply]
    }
    return $inst
}

# Cells
# Every input is tied low through the cluster's own tie cell. The gates and
# ties are dont_touch. The flops stay free, since a dont_touch flop stops the
# tree builder.
set spare_count 0
foreach cluster $clusters {
    lassign $cluster name x y
    set tie [make_spare spare_${name}_tie $spare_tie $x $y]
    set tie_net [odb::dbNet_create $block spare_${name}_low]
    [$tie findITerm L] connect $tie_net
    $tie setDoNotTouch 1

    set slot 0
    set cells {}
    foreach {master_name count} $spare_gates {
        for {set i 0} {$i < $count} {incr i} {
            lappend cells $master_name
        }
    }
    for {set i 0} {$i < $spare_flops} {incr i} {
        lappend cells $spare_flop
    }

    foreach master_name $cells {
        set cell_x [expr {$x - 3.0 + 1.5 * ($slot % 5)}]
        set cell_y [expr {$y - 0.54 + 0.27 * ($slot / 5)}]
        set inst [make_spare spare_${name}_$slot $master_name $cell_x $cell_y]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            if {[$mterm getName] eq "CLK"} {
                $iterm connect [nearest_clock $cell_x $cell_y]
            } else {
                $iterm connect $tie_net
            }
        }
        if {$master_name ne $spare_flop} {
            $inst setDoNotTouch 1
        }
        incr slot
        incr spare_count
    }
    $tie_net setDoNotTouch 1
}
puts "spare_cells: $spare_count spare cells in [llength $clusters] clusters"

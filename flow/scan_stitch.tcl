source [file dirname [info script]]/settings.tcl

read_db $build/5_place.odb
read_libraries
set db [ord::get_db]
set block [ord::get_db_block]

# Port behind a net, through buffers, gates and the scan muxes
proc source_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input "NULL"
        foreach pin {CLK A1 A} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL"} {
                break
            }
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops by root branch and clock domain
# Before the tree, each flop's clock pin sits on its root branch net.
set branches [dict create]
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        dict lappend branches [[$inst findITerm CLK] getNet] $inst
    }
}
set domains [dict create]
dict for {net flops} $branches {
    set port [source_port $net]
    if {$port eq ""} {
        error "scan_stitch: clock net [$net getName] reaches no clock port"
    }
    dict lappend domains $port $net
}

# Chains per domain
# The constraints time each chain's ports on its domain's clock, chains 0 to
# 13 on clk_smp, 14 on hclk and 15 on clk_acq, so the split is fixed here.
set chain_counts [dict create clk_smp 14 hclk 1 clk_acq 1]
if {[tcl::mathop::+ {*}[dict values $chain_counts]] != $scan_chains} {
    error "scan_stitch: the chain split does not give $scan_chains chains"
}
set flop_count 0
dict for {net flops} $branches {
    incr flop_count [llength $flops]
}

# Tour units
# A synchronizer's stages form one unit, stitched in stage order, so that no
# chain ends on a first stage and the first stage feeds only the second.
proc tour_units {flops} {
    set groups [dict create]
    foreach inst $flops {
        set name [$inst getName]
        if {[regexp {^(.*)\.stage\\\[([0-9]+)\\\]} $name -> prefix stage]} {
            dict lappend groups $prefix [list $stage $inst]
        } else {
            dict set groups $name [list [list 0 $inst]]
        }
    }
    set units {}
    dict for {key members} $groups {
        set unit {}
        foreach member [lsort -integer -index 0 $members] {
            lappend unit [lindex $member 1]
        }
        lappend units $unit
    }
    return $units
}

# Nearest-neighbour order of units, entering at a unit's first flop and
# leaving at its last
proc nearest_tour {units start} {
    set remaining {}
    foreach unit $units {
        lassign [location [lindex $unit 0]] x y
        lappend remaining [list $x $y $unit]
    }
    lassign $start px py
    set tour {}
    while {[llength $remaining]} {
        set best 0
        set best_distance inf
        set index 0
        foreach item $remaining {
            set distance [expr {abs([lindex $item 0] - $px) + abs([lindex $item 1] - $py)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $index
            }
            incr index
        }
        set unit [lindex $remaining $best 2]
        set remaining [lreplace $remaining $best $best]
        lappend tour $unit
        lassign [location [lindex $unit end]] px py
    }
    return $tour
}

# Chains by domain
# Each domain's branches are walked south to north, and the walk is cut into
# chains of equal length at unit boundaries.
# The domains take their chains in the constraints' order.
set domain_order {clk_smp hclk clk_acq}
if {[lsort [dict keys $domains]] ne [lsort $domain_order]} {
    error "scan_stitch: clock domains [dict keys $domains], expected $domain_order"
}
set core [$block getCoreArea]
set chains {}
foreach port $domain_order {
    set nets [dict get $domains $port]
    set ordered {}
    foreach net $nets {
        set sum 0
        set flops [dict get $branches $net]
        foreach inst $flops {
            incr sum [lindex [location $inst] 1]
        }
        lappend ordered [list [expr {$sum / [llength $flops]}] $net]
    }
    set walk {}
    set here [list [$core xMin] [$core yMin]]
    set size 0
    foreach item [lsort -integer -index 0 $ordered] {
        set flops [dict get $branches [lindex $item 1]]
        incr size [llength $flops]
        set tour [nearest_tour [tour_units $flops] $here]
        lappend walk {*}$tour
        set here [location [lindex $tour end end]]
    }
    set count [dict get $chain_counts $port]
    set length [expr {int(ceil(double($size) / $count))}]
    set chain {}
    foreach unit $walk {
        lappend chain {*}$unit
        if {$count > 1 && [llength $chain] >= $length} {
            lappend chains [list $port $chain]
            incr size -[llength $chain]
            incr count -1
            set length [expr {int(ceil(double($size) / $count))}]
            set chain {}
        }
    }
    lappend chains [list $port $chain]
}
if {[llength $chains] != $scan_chains} {
    error "scan_stitch: [llength $chains] chains built, $scan_chains wanted"
}

# Stitch
# Each flop's QN feeds the next SI, so the chain inverts at every flop. A
# lockup latch, clocked by the launching branch, goes where a chain passes
# from one root branch to another.
set lockup_master [$db findMaster $lockup_cell]
set buffer_master [$db findMaster $scan_buffer_cell]
set row [expr {round($row_height * [$block getDbUnitsPerMicron])}]
set lockups 0
set summary {}
set k 0
foreach item $chains {
    lassign $item port chain

    # scan_in buffer at the port
    set scan_in [$block findBTerm "scan_in\[$k\]"]
    set pin [$scan_in getBBox]
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$k]
    $buffer setLocation [$pin xMin] [expr {[$core yMax] - $row}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$scan_in getNet]
    set net [odb::dbNet_create $block scan_in_buffered_$k]
    [$buffer findITerm Y] connect $net

    set previous ""
    set chain_lockups 0
    foreach inst $chain {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        set previous_clock [expr {$previous eq "" ? "" : [[$previous findITerm CLK] getNet]}]
        if {$previous ne "" && $previous_clock ne [[$inst findITerm CLK] getNet]} {
            set latch [odb::dbInst_create $block $lockup_master scan_lockup_$lockups]
            lassign [location $previous] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect $previous_clock
            set net [odb::dbNet_create $block scan_lockup_${lockups}_q]
            [$latch findITerm Q] connect $net
            incr lockups
            incr chain_lockups
        }
        $scan_input connect $net
        set net [[$inst findITerm QN] getNet]
        set previous $inst
    }

    # scan_out through the port's buffer
    set scan_out [[$block findBTerm "scan_out\[$k\]"] getNet]
    set driver ""
    foreach iterm [$scan_out getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "scan_stitch: scan_out\[$k\] has no port buffer"
    }
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $net

    lappend summary [format "%2d  %-8s %5d  %d  %s  %s" $k $port [llength $chain] $chain_lockups \
        [[lindex $chain 0] getName] [$previous getName]]
    incr k
}

# Tie cells left without a load
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
    }
    if {!$loads} {
        odb::dbInst_destroy $inst
    }
}

# Scan enables
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set enable [[$inst findITerm SE] getNet]
        if {$enable eq "NULL" || [source_port $enable] ne "scan_en"} {
            error "scan_stitch: [$inst getName] SE does not reach scan_en"
        }
    }
}

# Detailed placement
detailed_placement -max_displacement {60 60}
check_placement -verbose

file mkdir $build/reports
set report [open $build/reports/6_scan_chains.rpt w]
puts $report "chain domain  flops  lockups  first  last"
puts $report [join $summary \n]
puts $report "lockup latches $lockups"
close $report
puts [join $summary \n]
puts "scan_stitch: [llength $chains] chains, $flop_count flops, $lockups lockup latches"

write_db $build/6_stitch.odb

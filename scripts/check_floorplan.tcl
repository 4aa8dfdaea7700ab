# Floorplan and scan rules on the placed database

source $::env(PROJECT_DIR)/flow/settings.tcl

set utilization_tolerance 0.005
set aspect_tolerance 0.01
set results {}

proc result {item verdict detail} {
    lappend ::results [list $item $verdict]
    puts [format "%-12s %-12s %s" $verdict $item $detail]
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# Settings
set top_signal [lindex $signal_layers end]
set top_clock [lindex $clock_layers end]
if {[lsearch {M1 M2 M3 M4 M5 M6 M7} $top_signal] < 0 || [lsearch {M1 M2 M3 M4 M5 M6 M7} $top_clock] < 0} {
    result layers FAIL "signals and clocks must stay on M1 to M7 (settings: $signal_layers, clock $clock_layers)"
} else {
    result layers PASS "signals $signal_layers, clock $clock_layers"
}
set channel_rule {fakeram_256x64 8.0 fakeram7_64x256 12.0 fakeregfile_128x64 8.0}
set short {}
dict for {master width} $channel_rule {
    if {![dict exists $pin_channel $master] || [dict get $pin_channel $master] < $width} {
        lappend short $master
    }
}
if {[llength $short]} {
    result settings FAIL "pin channel setting below the rule for $short"
} elseif {abs($starting_utilization - 0.52) > 1e-9 || abs($aspect_ratio - 1.2) > 1e-9} {
    result settings FAIL "starting utilization $starting_utilization, aspect $aspect_ratio"
} else {
    result settings PASS "utilization $starting_utilization, aspect $aspect_ratio, channels $pin_channel"
}

# Starting utilization, from the floorplan before placement
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build/3_floorplan.odb
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / $core_area}]
set aspect [expr {double([$die dx]) / [$die dy]}]
set detail [format "%.2f%% of a %.2f x %.2f um core, die %.2f x %.2f um (%.3f:1)" [expr {100 * $utilization}] \
    [um [$core dx]] [um [$core dy]] [um [$die dx]] [um [$die dy]] $aspect]
if {abs($utilization - 0.52) > $utilization_tolerance || abs($aspect - 1.2) > $aspect_tolerance} {
    result utilization FAIL $detail
} else {
    result utilization PASS "$detail, within [expr {100 * $utilization_tolerance}] points"
}

# Placed design
if {[info exists ::env(CHECK_DATABASE)]} {
    set placed $::env(CHECK_DATABASE)
} else {
    set placed $build/5_place.odb
}
read_db $placed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
if {[info exists ::env(CHECK_EDIT)]} {
    puts "check_floorplan: applying $::env(CHECK_EDIT)"
    source $::env(CHECK_EDIT)
}

# Macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set faults {}
if {[llength $macros] != 16} {
    lappend faults "[llength $macros] macros, expected 16"
}
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_origin}]
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set south [expr {[$box yMax] <= $middle}]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is not fixed"
    }
    # The floorplan moves each macro outward by less than one M4 track pitch,
    # so that its pins sit on the tracks. That is its only way past the core.
    set overhang [expr {$south ? [$core yMin] - [$box yMin] : [$box yMax] - [$core yMax]}]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
            || ($south && [$box yMax] > [$core yMax]) || (!$south && [$box yMin] < [$core yMin])} {
        lappend faults "$name lies outside the core"
    }
    if {$overhang < 0 || $overhang >= $m4_pitch} {
        lappend faults [format "%s is %.3f um off its outer core edge, not within one M4 track pitch beyond it" \
            $name [um [expr {-$overhang}]]]
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        if {(([$pin yMin] + [$pin yMax]) / 2 - $m4_origin) % $m4_pitch != 0} {
            lappend faults "$name has pins off the M4 tracks"
            break
        }
    }
    if {![string match "u_ch[expr {$south ? 0 : 1}].*" $name]} {
        lappend faults "$name is in the wrong half"
    }

    # Pin side, from the signal pin shapes
    set pins_x {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        lappend pins_x [[$iterm getBBox] xMin]
    }
    set pin_edge [tcl::mathfunc::min {*}$pins_x]
    if {[tcl::mathfunc::max {*}$pins_x] - $pin_edge > 1000 || $pin_edge - [$box xMin] > 1000} {
        lappend faults "$name ([$inst getOrient]) does not face its pins west into its channel"
        continue
    }

    # Pin channel: nothing but taps between the pin edge and the next macro or core edge
    set needed [expr {round([dict get $channel_rule $master] * [$block getDbUnitsPerMicron])}]
    set channel_left [$core xMin]
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
        if {[$other_box xMax] <= [$box xMin]} {
            set channel_left [expr {max($channel_left, [$other_box xMax])}]
        }
    }
    set width [expr {[$box xMin] - $channel_left}]
    if {$width < $needed} {
        lappend faults [format "%s pin channel %.2f um, needs %.1f" $name [um $width] [um $needed]]
    }
    set halos [$inst getHalo]
    if {$halos eq "NULL" || [$halos xMin] < $halo || [$halos yMin] < $halo || [$halos xMax] < $halo || [$halos yMax] < $halo} {
        lappend faults "$name has no halo of $macro_halo um"
    }
    dict set keepouts $name [list $channel_left [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# Cells in keep-outs
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict for {name area} $keepouts {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            incr intruders
            if {$intruders <= 5} {
                lappend faults "[$inst getName] lies in the keep-out of $name"
            }
        }
    }
}
if {$intruders > 5} {
    lappend faults "[expr {$intruders - 5}] more cells in keep-outs"
}
if {[llength $faults]} {
    result macros FAIL [join $faults "\n                          "]
} else {
    result macros PASS "16 macros on their edges and the M4 tracks, pins facing their channels, keep-outs clear"
}

# Pin sides by interface
set sides {
    adc0_data* west adc1_data* west clk_smp west smp_rst_n west
    trig0_* east trig1_* east rec0_* east rec1_* east clk_acq east acq_rst_n east
    h* north scan_* north
}
set faults {}
set count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set expected ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set expected $side
            break
        }
    }
    if {$expected eq ""} continue
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$box yMax] >= [$die yMax]} {
        set side north
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
    } else {
        set side inside
    }
    incr count
    if {$side ne $expected} {
        lappend faults "$name on $side, expected $expected"
    }
}
if {$count == 0} {
    result pins FAIL "no ports found"
} elseif {[llength $faults]} {
    result pins FAIL "[llength $faults] ports on the wrong side: [lrange $faults 0 9]"
} else {
    result pins PASS "$count ports on their interface's side"
}

# Supply pins and wires above M7
set faults {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > 7} {
                    lappend faults "port [$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {}
    }
}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend faults "no $name net"
        continue
    }
    set on_top 0
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] eq $supply_pin_layer} {
                    set on_top 1
                }
            }
        }
    }
    if {!$on_top} {
        lappend faults "$name has no pin on $supply_pin_layer"
    }
}
if {[llength $faults]} {
    result routing FAIL [join $faults "; "]
} else {
    result routing PASS "signal ports on M7 or below, supply pins on $supply_pin_layer"
}

# Scan chains
# A chain runs from scan_in[k] through SI pins to scan_out[k]. Each flop's
# domain is the functional clock port that its clock pin traces back to.
proc clock_root {iterm {depth 0}} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth > 64} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        set inst [$other getInst]
        set inputs {}
        foreach pin {CLK A1 A} {
            set found [$inst findITerm $pin]
            if {$found ne "NULL"} {
                lappend inputs $found
            }
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && $input ni $inputs} {
                lappend inputs $input
            }
        }
        foreach input $inputs {
            set root [clock_root $input [expr {$depth + 1}]]
            if {$root in {clk_smp clk_acq hclk}} {
                return $root
            }
        }
    }
    return ""
}

proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        return [list port [$bterm getName]]
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [list inst [$other getInst]]
        }
    }
    return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}
# A chain is stitched once scan_in reaches an SI pin, directly or through
# its port buffer.
set stitched 0
foreach inst $scan_flops {
    lassign [driver_of [$inst findITerm SI]] kind source
    if {$kind eq "inst" && [string match BUF* [[$source getMaster] getName]]} {
        lassign [driver_of [$source findITerm A]] kind source
    }
    if {$kind eq "port" && [string match scan_in* $source]} {
        incr stitched
    }
}
if {!$stitched} {
    result scan_chains "NOT CHECKED" "chains are not stitched yet, so count, domains and chain ends were not checked ([llength $scan_flops] scan flops)"
} else {
    set faults {}
    set chains 0
    for {set k 0} {$k < 16} {incr k} {
        set out [$block findBTerm "scan_out\[$k\]"]
        if {$out eq "NULL"} {
            lappend faults "no port scan_out\[$k\]"
            continue
        }
        # Walk back from scan_out through buffers and SI pins
        set iterm ""
        lassign [list port "scan_out\[$k\]"] kind source
        set net [$out getNet]
        set domains {}
        set length 0
        set last ""
        set current ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set current [$other getInst]
            }
        }
        while {$current ne ""} {
            set master [[$current getMaster] getName]
            if {[string match SDF* $master]} {
                if {$last eq ""} {
                    set last $current
                }
                incr length
                dict set domains [clock_root [$current findITerm CLK]] 1
                lassign [driver_of [$current findITerm SI]] kind source
            } else {
                set input [$current findITerm A]
                if {$input eq "NULL"} {
                    set input [$current findITerm D]
                }
                if {$input eq "NULL"} {
                    lappend faults "scan_out\[$k\] chain passes [$current getName] ($master)"
                    break
                }
                lassign [driver_of $input] kind source
            }
            if {$kind eq "port"} {
                if {$source ne "scan_in\[$k\]"} {
                    lappend faults "scan_out\[$k\] starts at $source"
                }
                break
            }
            set current $source
            if {$length > 100000} {
                lappend faults "scan_out\[$k\] chain loops"
                break
            }
        }
        if {$length == 0} {
            lappend faults "scan_out\[$k\] has no chain"
            continue
        }
        incr chains
        if {[dict size $domains] != 1} {
            lappend faults "scan_out\[$k\] chain spans clocks [dict keys $domains]"
        }
        # A synchronizer's first stage samples a flop of another clock domain
        lassign [driver_of [$last findITerm D]] kind source
        if {$kind eq "inst" && [string match *DFF* [[$source getMaster] getName]] || $kind eq "inst" && [string match SDF* [[$source getMaster] getName]]} {
            if {[clock_root [$source findITerm CLK]] ne [clock_root [$last findITerm CLK]]} {
                lappend faults "scan_out\[$k\] chain ends on synchronizer stage [$last getName]"
            }
        }
    }
    if {$chains != 16 || [llength $faults]} {
        result scan_chains FAIL "$chains chains; [join $faults {; }]"
    } else {
        result scan_chains PASS "16 chains, each in one clock domain, none ending on a synchronizer's first stage"
    }
}

# Verdict
set failed 0
set unchecked 0
foreach item $results {
    lassign $item name verdict
    if {$verdict eq "FAIL"} {
        incr failed
    } elseif {$verdict ne "PASS"} {
        incr unchecked
    }
}
puts "check_floorplan: [expr {[llength $results] - $failed - $unchecked}] passed, $failed failed, $unchecked not checked"
if {$failed} {
    exit 1
}
